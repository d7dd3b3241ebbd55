# In-place Vt swaps and their true-up

import time

import pytest

from conftest import mini_config, mini_data, progress, write_config
from legrandite import config as configuration
from legrandite import timing
from legrandite import worker as workers
from legrandite.candidates import Candidate, instance_pins
from legrandite.recover import Progress, Session
from legrandite.select import Stage
from legrandite.timing import SUMMARY_KEYS, TOLERANCE_PS, Violation

# swaps made on the reduced block, and how often one of them is swapped back
BLOCK_SWAPS = 300
SWAP_BACK_EVERY = 3
# The sign-off SDC helper picks the register nearest each clock's mean arrival as the reference of the
# I/O delays, once, when the SDC is read. An edited session keeps the start's choice and a fresh load
# may pick another, which moves every I/O path a little. Ask for the choice to explain a mismatch.
REFERENCES = ("if {[array exists ::clock_arrival::chosen]} "
              "{puts [lsort [array names ::clock_arrival::chosen]]} else {puts none}")


class Workers:
    """Stand-in for the session. Swaps are made in place and stay stale until true_up remakes them. A move
    named in failing breaks a setup floor while it is applied, and one named in latent only once it has
    been remade, as a cell whose in-place timing hid a loss would. With remakes off, every swap remakes its
    cell at once, as in the physical stage, and true_up has nothing left to do."""

    def __init__(self, failing=(), latent=(), remakes=True):
        self.failing = set(failing)
        self.latent = set(latent)
        self.remakes = remakes
        self.live: set[str] = set()
        self.stale: set[str] = set()
        self.remade: set[str] = set()
        self.events: list[tuple] = []
        self.backed_out: list[str] = []

    def progress(self, text):
        progress(text)

    def request_times(self):
        return "none"

    def measure(self):
        failing = sorted(self.live & self.failing) + sorted(self.live & self.latent & self.remade)
        self.events.append(("measure", frozenset(self.live), frozenset(self.stale), tuple(failing)))
        return {"func/SS": failing}

    def violations(self, figures, floors):
        return [Violation("setup", "func/SS", f"{name}/Y", -1.0, 0.0) for name in figures["func/SS"]]

    def true_up(self):
        remade = self.remakes and bool(self.stale)
        if remade:
            self.remade |= self.stale
            self.stale.clear()
        self.events.append(("true_up", remade))
        return remade

    def swap(self, names):
        if self.remakes:
            self.stale |= names
            self.remade -= names
        else:
            self.remade |= names

    def apply(self, batch, stage):
        names = {candidate.instance for candidate in batch}
        self.events.append(("apply", frozenset(names)))
        self.live |= names
        self.swap(names)

    def undo(self, batch):
        names = {candidate.instance for candidate in batch}
        self.events.append(("undo", frozenset(names)))
        self.live -= names
        self.swap(names)

    def failing_pins(self, violation):
        return [violation.endpoint]

    def neighbours(self, pins):
        return []

    def side_input_fanin(self, pins):
        return []

    def record_back_out(self, candidate, violation):
        self.backed_out.append(candidate.instance)

    def setup_bar(self, scenario):
        return 0.0

    def refresh(self, pending):
        pass

    def rescore(self, candidates):
        pass

    # Tallies

    def count(self, kind):
        return sum(1 for event in self.events if event[0] == kind)

    def true_ups(self):
        return [event[1] for event in self.events if event[0] == "true_up"]


def swap(name, score):
    return Candidate(instance=name, master="NAND2x1_ASAP7_75t_SL", move="vt", targets=["NAND2x1_ASAP7_75t_R"],
                     target="NAND2x1_ASAP7_75t_R", saved_nw=5.0, delay_ps=0.5, score=score,
                     slacks={"func/SS": 300.0})


def swaps(count):
    return [swap(f"u{index}", 100.0 - index) for index in range(count)]


def run_stage(moves, workers, limit=10):
    stage = Stage(workers, "vt", floors={}, guard_ps=1.0, limit=limit)
    stage.run(moves)
    for event in workers.events:
        print(event)
    progress(f"{stage.batches} batches: {workers.count('measure')} timings, true-ups {workers.true_ups()}, "
             f"backed out {workers.backed_out}")
    return stage


def outcome(moves):
    return {candidate.instance: (candidate.state, candidate.reason) for candidate in moves}


def check_batches(workers):
    """Every true-up follows a passing timing, and every batch is kept on a passing timing of cells that
    were all remade."""
    batches, current = [], None
    for event in workers.events:
        if event[0] == "apply":
            current = []
            batches.append(current)
        if current is not None:
            current.append(event)
    assert batches, "no batch was applied"

    for number, events in enumerate(batches, 1):
        for index, event in enumerate(events):
            if event[0] == "true_up":
                before = events[index - 1]
                assert before[0] == "measure" and not before[3], \
                    f"batch {number}: true-up at event {index} without a passing timing before it"
        timings = [index for index, event in enumerate(events) if event[0] == "measure"]
        remade = [index for index, event in enumerate(events) if event[0] == "true_up" and event[1]]
        assert timings, f"batch {number} was never timed"
        last = events[timings[-1]]
        assert not last[3], f"batch {number} was kept on a failing timing: {last[3]}"
        assert not last[2], f"batch {number} was kept with cells not remade: {sorted(last[2])}"
        if remade:
            assert timings[-1] > remade[-1], f"batch {number} was kept without a timing after its true-up"


# Passing batches


def test_clean_batch_is_timed_again_after_its_true_up():
    moves = swaps(3)
    workers = Workers()
    run_stage(moves, workers)
    check_batches(workers)
    assert workers.true_ups()[0] is True
    # entry, the batch, and the batch again after its cells were remade
    assert workers.count("measure") == 3
    assert outcome(moves) == {name: ("applied", "applied") for name in ("u0", "u1", "u2")}


def test_every_batch_gets_its_own_true_up():
    moves = swaps(4)
    workers = Workers()
    run_stage(moves, workers, limit=2)
    check_batches(workers)
    assert workers.count("apply") == 2
    assert workers.true_ups().count(True) == 2
    assert workers.count("measure") == 1 + 2 * 2
    assert {state for state, _ in outcome(moves).values()} == {"applied"}


def test_batch_is_kept_without_another_timing_when_nothing_was_remade():
    moves = swaps(4)
    workers = Workers(remakes=False)
    run_stage(moves, workers, limit=2)
    check_batches(workers)
    assert workers.true_ups() == [False, False], "the stage did not ask for a true-up after each passing round"
    assert workers.count("measure") == 1 + 2
    assert {state for state, _ in outcome(moves).values()} == {"applied"}


# Failures


def test_failure_seen_only_after_the_true_up_is_backed_out():
    moves = swaps(3)
    workers = Workers(latent={"u1"})
    run_stage(moves, workers)
    check_batches(workers)
    assert outcome(moves) == {"u0": ("applied", "applied"), "u1": ("backed_out", "backed_out_setup"),
                              "u2": ("applied", "applied")}
    assert workers.backed_out == ["u1"]
    assert ("undo", frozenset({"u1"})) in workers.events

    # The swap back of u1 was made in place too, so it is remade and the batch timed once more.
    assert workers.true_ups().count(True) == 2
    # entry, passing, failing after the true-up, passing after the back-out, passing after the second true-up
    assert workers.count("measure") == 5


def test_failure_before_the_true_up_is_backed_out_first():
    moves = swaps(3)
    workers = Workers(failing={"u0"})
    run_stage(moves, workers)
    check_batches(workers)
    assert outcome(moves)["u0"] == ("backed_out", "backed_out_setup")
    assert [outcome(moves)[name] for name in ("u1", "u2")] == [("applied", "applied")] * 2
    undo = workers.events.index(("undo", frozenset({"u0"})))
    first_true_up = next(index for index, event in enumerate(workers.events) if event[0] == "true_up")
    assert undo < first_true_up, "a true-up ran while the batch still failed"
    assert workers.count("measure") == 4


# Reduced block


def one_mode(folder):
    """The reduced block with its first mode only, which keeps it to three workers."""
    data = mini_data(mini_config())
    data["mode"] = data["mode"][:1]
    return configuration.load(write_config(folder / "true_up.toml", data))


def vt_swaps(session, count):
    """Cells spread over the block that the Vt stage could swap, each to a less leaky member of its group."""
    library, design, connectivity = session.library, session.design, session.connectivity
    found = []
    for name in sorted(design.instances):
        instance = design.instances[name]
        master = library.masters[instance.master]
        if master.is_macro or master.is_physical_only or master.is_tie:
            continue
        if instance.dont_touch or name in session.dont_touch_instances:
            continue
        _, outputs = instance_pins(library, connectivity, name)
        if any(connectivity.net_of(name, pin) in session.clock_nets for pin in outputs):
            continue
        targets = library.vt_targets(instance.master)
        if targets:
            found.append(Candidate(name, instance.master, "vt", targets=[targets[0]], target=targets[0]))
    assert len(found) >= count, f"only {len(found)} cells of the reduced block can be swapped"
    step = len(found) // count
    return found[::step][:count]


def differences(ours, fresh):
    """Every summary figure and endpoint slack that differs by more than the tolerance, and the largest
    difference in ps."""
    faults, largest = [], 0.0
    assert sorted(ours) == sorted(fresh)
    for scenario in fresh:
        mine, theirs = ours[scenario], fresh[scenario]
        for key in SUMMARY_KEYS:
            if key in timing.COUNTS:
                if mine.summary[key] != theirs.summary[key]:
                    faults.append(f"{scenario} {key} {mine.summary[key]} against {theirs.summary[key]}")
                continue
            gap = abs(mine.summary[key] - theirs.summary[key])
            largest = max(largest, gap)
            if gap > TOLERANCE_PS:
                faults.append(f"{scenario} {key} {mine.summary[key]:.4f} against {theirs.summary[key]:.4f}")
        missing = set(mine.endpoints) ^ set(theirs.endpoints)
        if missing:
            faults.append(f"{scenario}: {len(missing)} endpoints timed on one side only, first {sorted(missing)[0]}")
        for pin in set(mine.endpoints) & set(theirs.endpoints):
            for side, now, then in zip(("setup", "hold"), mine.endpoints[pin], theirs.endpoints[pin]):
                if (now is None) != (then is None):
                    faults.append(f"{scenario} {pin} {side}: timed on one side only")
                elif now is not None:
                    largest = max(largest, abs(now - then))
                    if abs(now - then) > TOLERANCE_PS:
                        faults.append(f"{scenario} {pin} {side} {now:.4f} against {then:.4f}")
    return faults, largest


def fresh_figures(session, config, prefix, logs, names):
    """Figures of new workers that load the written database with the same SPEF, and the masters of the
    named cells there."""
    progress(f"starting {len(session.scenarios)} fresh workers on {prefix.name}.odb")
    pool = workers.Pool(session.scenarios, config, logs, odb=prefix.with_suffix(".odb"))
    try:
        answers = pool.broadcast("lg::summary\nlg::endpoints\nlg::electrical")
        first = session.scenarios[0].name
        words = " ".join(workers.word(name) for name in sorted(names))
        text = pool.call(first, f"foreach name [list {words}] {{\n"
                                "  puts \"MASTER $name [[[[ord::get_db_block] findInst $name] getMaster] getName]\"\n}")
        references = pool.broadcast(REFERENCES)
    finally:
        pool.close()
    masters = dict(line.split()[1:3] for line in text.splitlines() if line.startswith("MASTER "))
    return {name: timing.parse_figures(name, answer) for name, answer in answers.items()}, masters, references


@pytest.mark.block
def test_true_up_gives_the_timing_of_a_fresh_session(tmp_path):
    started = time.monotonic()
    config = one_mode(tmp_path)
    session = Session(config, tmp_path / "session", Progress())
    try:
        session.start()
        progress(f"{len(session.scenarios)} workers up after {time.monotonic() - started:.0f} s")
        assert session.true_up() is False, "true_up remade cells before any swap"

        # Swap in place, then swap every third one back
        batch = vt_swaps(session, BLOCK_SWAPS)
        back = batch[::SWAP_BACK_EVERY]
        session.apply(batch, "vt")
        session.undo(back)
        expected = {candidate.instance: candidate.target for candidate in batch}
        expected.update({candidate.instance: candidate.master for candidate in back})
        progress(f"{len(batch)} cells swapped in place, {len(back)} of them back")
        in_place = session.measure()

        # Remake them and time again
        assert session.true_up() is True, "true_up did not remake the cells swapped in place"
        trued = session.measure()
        assert session.true_up() is False, "true_up remade cells again with nothing swapped since"
        for name, text in session.pool.broadcast("lg::true_up").items():
            assert text.split() == ["OK", "0"], f"{name} still held cells swapped in place: {text!r}"

        prefix = tmp_path / "trued"
        session.write(prefix)
        references = session.pool.broadcast(REFERENCES)
    finally:
        session.close()
    fresh, masters, fresh_references = fresh_figures(session, config, prefix, tmp_path / "fresh", expected)

    # Compare with the fresh workers
    wrong = {name: masters.get(name) for name, master in expected.items() if masters.get(name) != master}
    assert not wrong, f"{len(wrong)} cells have other masters in the written database, first {next(iter(wrong.items()))}"
    _, before = differences(in_place, fresh)
    faults, after = differences(trued, fresh)
    endpoints = sum(len(entry.endpoints) for entry in fresh.values())
    progress(f"{endpoints} endpoints: largest difference from a fresh session {before:.4f} ps in place, "
             f"{after:.4f} ps after the true-up, {time.monotonic() - started:.0f} s in all")
    moved = [f"{name}: {references[name].strip()} against {fresh_references[name].strip()}"
             for name in references if references[name] != fresh_references[name]]

    # A listed miss: an edited session keeps the I/O reference registers that the sign-off SDC helper chose
    # at load, and a fresh load of the edited layout may choose others (README, known issues). Expect it
    # only here and only when the choice moved, so that every other fault fails the test.
    if faults and moved:
        progress(f"{len(faults)} figures differ from a fresh session, first {faults[0]}; the I/O reference "
                 f"registers moved: {'; '.join(moved)}")
        pytest.xfail("the SDC helper chose other I/O reference registers on a fresh load")
    assert not faults, f"{len(faults)} figures differ from a fresh session:\n" + "\n".join(faults[:20])
