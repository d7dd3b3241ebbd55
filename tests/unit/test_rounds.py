# Routed rounds

import re
from pathlib import Path
from types import SimpleNamespace

import pytest

from legrandite import changes, replay, rounds
from legrandite.changes import Change, ChangeList, Failure
from legrandite.errors import InputError
from legrandite.rounds import Budget, RoundRow, Strip

SHA = "3f2a9c0e5b7d41a8c6e2f09b1d3a7c5e8f0b2d4a6c8e0f1a3b5c7d9e1f2a4b6c"
HEADER = "round\tregion\tselected\tkept\tbacked_out\tnets\troute_s\ttool_s\toutcome"


def spans(found: list[Strip]) -> list[tuple]:
    return [(strip.index, strip.axis, round(strip.low_um, 6), round(strip.high_um, 6)) for strip in found]


# Strips


def test_wide_die_is_cut_in_x():
    found = rounds.strips((0.0, 0.0, 30.0, 10.0), 3)
    print(spans(found))
    assert spans(found) == [(0, "x", 0.0, 10.0), (1, "x", 10.0, 20.0), (2, "x", 20.0, 30.0)]
    assert [strip.text() for strip in found] == ["0 x 0.000-10.000", "1 x 10.000-20.000", "2 x 20.000-30.000"]


def test_tall_die_is_cut_in_y():
    found = rounds.strips((2.0, 1.0, 12.0, 41.0), 4)
    print(spans(found))
    assert spans(found) == [(0, "y", 1.0, 11.0), (1, "y", 11.0, 21.0), (2, "y", 21.0, 31.0), (3, "y", 31.0, 41.0)]
    assert found[2].text() == "2 y 21.000-31.000"


def test_square_die_is_cut_in_x():
    assert {strip.axis for strip in rounds.strips((0.0, 0.0, 20.0, 20.0), 2)} == {"x"}


def test_strips_have_equal_size_and_cover_the_die():
    found = rounds.strips((5.0, 0.0, 52.3, 12.1), 3)
    widths = [strip.high_um - strip.low_um for strip in found]
    print(spans(found), widths)
    assert [strip.index for strip in found] == [0, 1, 2]
    assert widths == pytest.approx([47.3 / 3] * 3)
    assert found[0].low_um == pytest.approx(5.0) and found[-1].high_um == pytest.approx(52.3)
    for lower, upper in zip(found, found[1:]):
        assert upper.low_um == pytest.approx(lower.high_um, abs=1e-9)


def test_boundary_belongs_to_the_higher_strip():
    found = rounds.strips((5.0, 0.0, 52.3, 12.1), 3)
    assert rounds.strip_of(found, 5.0, 6.0) == 0
    assert rounds.strip_of(found, found[1].low_um, 6.0) == 1
    assert rounds.strip_of(found, found[2].low_um, 0.0) == 2
    assert rounds.strip_of(found, 52.3, 12.1) == 2, "the die's far edge must belong to the last strip"

    tall = rounds.strips((0.0, 0.0, 10.0, 40.0), 4)
    assert [rounds.strip_of(tall, 5.0, y) for y in (0.0, 9.99, 10.0, 20.0, 30.0, 40.0)] == [0, 0, 1, 2, 3, 3]


@pytest.mark.parametrize("point", [(4.9, 6.0), (52.4, 6.0), (20.0, -0.1), (20.0, 12.2)])
def test_point_outside_the_die_is_an_error(point):
    found = rounds.strips((5.0, 0.0, 52.3, 12.1), 3)
    with pytest.raises(ValueError):
        rounds.strip_of(found, *point)


def test_point_beside_a_tall_die_is_an_error():
    # The strips span y, so only the x check can catch this point.
    with pytest.raises(ValueError):
        rounds.strip_of(rounds.strips((0.0, 0.0, 10.0, 40.0), 4), 11.0, 20.0)


def test_one_region_is_the_whole_die():
    found = rounds.strips((0.0, 0.0, 30.0, 10.0), 1)
    assert spans(found) == [(0, "x", 0.0, 30.0)]
    assert [rounds.strip_of(found, x, y) for x, y in ((0.0, 0.0), (15.0, 5.0), (30.0, 10.0))] == [0, 0, 0]


def test_strip_contains_its_own_centre_only():
    found = rounds.strips((0.0, 0.0, 10.0, 40.0), 4)
    for strip in found:
        centre = (strip.low_um + strip.high_um) / 2
        holders = [other.index for other in found if other.contains(5.0, centre)]
        assert holders == [strip.index], f"the centre of strip {strip.index} lies in strips {holders}"


# Strip choice


@pytest.mark.parametrize("savings, chosen", [
    ({0: 5.0, 1: 9.0, 2: 3.0}, 1),
    ({0: 2.0, 1: 7.0, 2: 7.0}, 1),
    ({3: 4.0, 1: 4.0, 2: 1.0}, 1),
    ({0: 0.0, 1: 0.5}, 1),
    ({0: 0.0, 1: -1.0}, None),
    ({}, None),
])
def test_choose_strip(savings, chosen):
    assert rounds.choose_strip(savings) == chosen


# Budget


def test_budget_allows_four_rounds_at_a_quarter():
    budget = Budget(reroute_minutes=60.0, physical_minutes=12.0)
    started = []
    while budget.fits() and len(started) < 10:
        started.append(len(started) + 1)
        budget.spend(900.0, 180.0)
    print(f"{len(started)} rounds, {budget.route_used_s} s routed, {budget.tool_used_s} s of tool time")
    assert started == [1, 2, 3, 4]
    assert budget.route_used_s == pytest.approx(3600.0) and budget.tool_used_s == pytest.approx(720.0)


def test_first_round_always_fits():
    assert Budget(reroute_minutes=0.1, physical_minutes=0.1).fits()


def test_next_round_is_expected_at_the_dearest_so_far():
    # 0.5 + 0.1 of the budget is spent; the dearest round (0.5) no longer fits, the last one (0.1) would.
    budget = Budget(reroute_minutes=10.0, physical_minutes=10.0)
    budget.spend(300.0, 10.0)
    assert budget.fits()
    budget.spend(60.0, 10.0)
    assert not budget.fits()

    dear_later = Budget(reroute_minutes=10.0, physical_minutes=10.0)
    dear_later.spend(60.0, 10.0)
    dear_later.spend(240.0, 10.0)
    assert dear_later.fits(), "0.1 + 0.4 spent and 0.4 expected is within the budget"
    dear_later.spend(120.0, 10.0)
    assert not dear_later.fits(), "0.7 spent and 0.4 expected is over the budget"


def test_dear_rounds_stop_early():
    budget = Budget(reroute_minutes=60.0, physical_minutes=12.0)
    count = 0
    while budget.fits() and count < 10:
        count += 1
        budget.spend(0.4 * 3600.0, 10.0)
    assert count == 2


@pytest.mark.parametrize("route_s, tool_s", [(1900.0, 10.0), (10.0, 400.0)])
def test_either_budget_spent_stops_the_stage(route_s, tool_s):
    budget = Budget(reroute_minutes=60.0, physical_minutes=12.0)
    budget.spend(route_s, tool_s)
    assert budget.route_used_s == pytest.approx(route_s) and budget.tool_used_s == pytest.approx(tool_s)
    assert not budget.fits()


# Round loop


class Stage:
    """select and verify for run_stage, with a clock that only selection advances."""

    def __init__(self, moves, route_s=100.0, tool_s=20.0, select_s=5.0, outcomes=None):
        self.moves = list(moves)
        self.route_s, self.tool_s, self.select_s = route_s, tool_s, select_s
        self.outcomes = outcomes or {}
        self.now = 1000.0
        self.selected: list[int] = []
        self.verified: list[int] = []

    def clock(self):
        return self.now

    def select(self, number):
        self.selected.append(number)
        self.now += self.select_s
        item = self.moves.pop(0) if self.moves else None
        if item is None:
            return None
        region, moves = item
        return SimpleNamespace(region=region, moves=moves)

    def verify(self, number, selection):
        self.verified.append(number)
        outcome = self.outcomes.get(number, "verified")
        kept = 0 if outcome != "verified" else len(selection.moves) - 1
        backed_out = len(selection.moves) - kept
        return RoundRow(number, selection.region, len(selection.moves), kept, backed_out, 2 * len(selection.moves),
                        self.route_s, self.tool_s, outcome)


def test_rounds_run_until_one_selects_nothing():
    stage = Stage([("0 x 0.000-10.000", ["a", "b", "c"]), ("2 x 20.000-30.000", ["d", "e"]),
                   ("1 x 10.000-20.000", [])])
    budget = Budget(reroute_minutes=60.0, physical_minutes=12.0)
    rows, reason = rounds.run_stage(budget, stage.select, stage.verify, clock=stage.clock)
    for row in rows:
        print(row)
    assert reason == "empty"
    assert [row.round for row in rows] == [1, 2, 3]
    assert stage.selected == [1, 2, 3] and stage.verified == [1, 2]
    assert [row.outcome for row in rows] == ["verified", "verified", "empty"]
    assert [row.region for row in rows] == ["0 x 0.000-10.000", "2 x 20.000-30.000", "1 x 10.000-20.000"]
    assert (rows[2].selected, rows[2].kept, rows[2].backed_out) == (0, 0, 0)

    # Check the selection time on each row and in the budget
    assert [row.tool_s for row in rows[:2]] == pytest.approx([25.0, 25.0])
    assert budget.route_used_s == pytest.approx(200.0)
    assert budget.tool_used_s == pytest.approx(50.0)


def test_nothing_selected_ends_the_stage_with_one_empty_row():
    stage = Stage([None, ("0 x 0.000-10.000", ["a"])])
    rows, reason = rounds.run_stage(Budget(60.0, 12.0), stage.select, stage.verify, clock=stage.clock)
    assert reason == "empty"
    assert len(rows) == 1
    assert (rows[0].round, rows[0].region, rows[0].selected, rows[0].outcome) == (1, "-", 0, "empty")
    assert stage.selected == [1] and stage.verified == []


def test_spent_budget_ends_the_stage_before_selection():
    budget = Budget(reroute_minutes=60.0, physical_minutes=12.0)
    budget.spend(3600.0, 0.0)
    stage = Stage([("0 x 0.000-10.000", ["a"])])
    rows, reason = rounds.run_stage(budget, stage.select, stage.verify, clock=stage.clock)
    assert (rows, reason) == ([], "budget")
    assert stage.selected == []


def test_dropped_round_does_not_end_the_stage():
    stage = Stage([("0 x 0.000-10.000", ["a", "b"])] * 3 + [None], outcomes={2: "dropped: timing"})
    rows, reason = rounds.run_stage(Budget(60.0, 12.0), stage.select, stage.verify, clock=stage.clock)
    assert reason == "empty"
    assert [row.outcome for row in rows] == ["verified", "dropped: timing", "verified", "empty"]
    assert rows[1].kept == 0


# Stage end at full size


def test_large_pool_stops_on_the_budget():
    # 7,891 candidates taken 30 at a time, each round 18 minutes of route and 3.4 minutes of tool time
    pool = [("3 x 120.000-160.000", [f"move{index}" for index in range(start, start + 30)])
            for start in range(0, 7891, 30)]
    stage = Stage(pool, route_s=18 * 60.0, tool_s=3.4 * 60.0 - 60.0, select_s=60.0)
    budget = Budget(reroute_minutes=60.0, physical_minutes=12.0)
    rows, reason = rounds.run_stage(budget, stage.select, stage.verify, clock=stage.clock)
    print(f"{len(rows)} rounds, {len(stage.moves)} selections left, {budget.route_used_s} s routed, "
          f"{budget.tool_used_s:.1f} s of tool time")
    assert reason == "budget"
    assert len(rows) == 3
    assert [row.tool_s for row in rows] == pytest.approx([204.0] * 3)
    assert len(stage.moves) > 250


def test_pool_of_near_bar_moves_ends_on_the_first_round():
    stage = Stage([None] * 264)
    rows, reason = rounds.run_stage(Budget(60.0, 12.0), stage.select, stage.verify, clock=stage.clock)
    assert reason == "empty"
    assert [row.outcome for row in rows] == ["empty"]
    assert stage.selected == [1], "a round that selects nothing was repeated"


# rounds.tsv

ROWS = [
    RoundRow(1, "2 x 40.000-60.000", 12, 10, 2, 18, 95.4, 31.2, "verified"),
    RoundRow(2, "0 x 0.000-20.000", 8, 0, 8, 11, 410.0, 22.7, "dropped: timing after the second route"),
    RoundRow(3, "-", 0, 0, 0, 0, 0.0, 3.1, "empty"),
]


def test_rounds_table_round_trip(tmp_path):
    path = tmp_path / "rounds.tsv"
    rounds.write_tsv(path, ROWS)
    text = path.read_text()
    print(text)
    lines = text.splitlines()
    assert lines[0] == HEADER
    assert lines[1] == "1\t2 x 40.000-60.000\t12\t10\t2\t18\t95.4\t31.2\tverified"
    assert len(lines) == 1 + len(ROWS)
    assert rounds.read_tsv(path) == ROWS


def test_seconds_are_written_with_one_decimal(tmp_path):
    path = tmp_path / "rounds.tsv"
    rounds.write_tsv(path, [RoundRow(1, "0 y 0.000-9.000", 3, 3, 0, 5, 123.456, 7.0, "verified")])
    assert path.read_text().splitlines()[1].split("\t")[6:8] == ["123.5", "7.0"]


@pytest.mark.parametrize("number, line", [
    (1, "round\tregion\tselected\tkept\tbacked_out\tnets\troute_s\toutcome"),
    (2, "1\t0 x 0.000-10.000\t4\t4\t0\t6\t12.0\tverified"),
    (3, "two\t0 x 0.000-10.000\t4\t4\t0\t6\t12.0\t3.0\tverified"),
    (3, "2\t0 x 0.000-10.000\t4\tfour\t0\t6\t12.0\t3.0\tverified"),
    (3, "2\t0 x 0.000-10.000\t4\t4\t0\t6\tslow\t3.0\tverified"),
    (3, "2\t0 x 0.000-10.000\t4\t4\t0\t6\t12.0\t3.0\tfinished"),
])
def test_bad_rounds_row_is_an_input_error(tmp_path, number, line):
    good = "1\t0 x 0.000-10.000\t4\t4\t0\t6\t12.0\t3.0\tverified"
    lines = [HEADER, good, good.replace("1\t", "2\t", 1)]
    lines[number - 1] = line
    path = tmp_path / "broken_rounds.tsv"
    path.write_text("\n".join(lines) + "\n")
    with pytest.raises(InputError) as caught:
        rounds.read_tsv(path)
    print("InputError:", caught.value)
    assert str(path) in str(caught.value)
    assert re.search(rf"\bline {number}\b", str(caught.value)), f"line {number} is not named"


# Change list


def physical_swap(instance: str, number: int, failure: Failure | None = None) -> Change:
    change = Change("swap_master", instance, "physical", "BUFx4_R", "BUFx2_R", nets=[("A", f"{instance}_a"),
                    ("Y", f"{instance}_y")], round=number)
    change.failure = failure
    return change


def physical_removal(instance: str, number: int, failure: Failure | None = None) -> Change:
    change = Change("remove_buffer", instance, "physical", "BUFx2_R", in_net=f"{instance}_a",
                    out_net=f"{instance}_y", round=number)
    change.failure = failure
    return change


def vt_swap(instance: str) -> Change:
    return Change("swap_master", instance, "vt", "INVx2_S", "INVx2_R", nets=[("A", "n1"), ("Y", "n2")])


def three_rounds() -> ChangeList:
    listed = ChangeList(Path("start/6_final.odb"), SHA)
    listed.add(physical_swap("u1", 1))
    listed.add(physical_removal("hold1", 1))
    listed.add(physical_swap("u2", 1, Failure("setup", "func/SS", "r1/D", -0.4)))
    listed.add(physical_removal("hold2", 2, Failure("route")))
    listed.add(physical_swap("u3", 2, Failure("route")))
    listed.add(physical_removal("hold3", 3))
    listed.add(physical_swap("u4", 3))
    listed.add(vt_swap("u5"))
    listed.add(vt_swap("u6"))
    return listed


def test_physical_lines_carry_their_round(tmp_path):
    path = tmp_path / "changes.tcl"
    three_rounds().write(path)
    lines = path.read_text().splitlines()
    print("\n".join(lines))
    moves = [line for line in lines[2:] if not line.startswith("# ")]
    assert len(moves) == 9
    for line in moves:
        if "-stage physical" in line:
            assert re.search(r" -stage physical -round [123]( ;# .*)?$", line), line
        else:
            assert line.endswith(" -stage vt") and "-round" not in line, line
    assert "remove_buffer hold1 -master BUFx2_R -in hold1_a -out hold1_y -stage physical -round 1" in lines
    assert ("#backed_out remove_buffer hold2 -master BUFx2_R -in hold2_a -out hold2_y -stage physical -round 2 "
            ";# route - - -") in lines


def test_list_of_three_rounds_parses_back(tmp_path):
    path = tmp_path / "changes.tcl"
    listed = three_rounds()
    listed.write(path)
    again = changes.parse(path)
    found = [(change.instance, change.stage, change.round, change.backed_out) for change in again.changes]
    print(found)
    assert found == [(change.instance, change.stage, change.round, change.backed_out) for change in listed.changes]
    assert [change.round for change in again.changes] == [1, 1, 1, 2, 2, 3, 3, None, None]


@pytest.mark.parametrize("number, line", [
    (4, "swap_master u2 -from BUFx4_R -to BUFx2_R -nets {A a Y y} -stage physical"),
    (4, "remove_buffer hold1 -master BUFx2_R -in a -out y -stage physical"),
    (4, "#backed_out remove_buffer hold1 -master BUFx2_R -in a -out y -stage physical ;# route - - -"),
    (4, "swap_master u2 -from INVx2_S -to INVx2_R -nets {A a Y y} -stage vt -round 1"),
    (4, "swap_master u2 -from BUFx4_R -to BUFx2_R -nets {A a Y y} -stage physical -round two"),
])
def test_round_on_the_wrong_line_is_an_input_error(tmp_path, number, line):
    path = tmp_path / "bad_rounds.tcl"
    path.write_text(f"# legrandite change list\n# start start.odb sha256 {SHA}\n"
                    "swap_master u1 -from INVx2_S -to INVx2_R -nets {A n1 Y n2} -stage vt\n"
                    f"{line}\n")
    with pytest.raises(InputError) as caught:
        changes.parse(path)
    print("InputError:", caught.value)
    assert str(path) in str(caught.value)
    assert re.search(rf"\bline {number}\b", str(caught.value)), f"line {number} is not named"


# Replay order


def test_replay_groups_physical_lines_by_round(tmp_path):
    listed = ChangeList(Path("start.odb"), SHA)
    for instance, number in (("a", 2), ("x", None), ("b", 1), ("c", 2), ("d", 1), ("y", None), ("e", 3)):
        listed.add(vt_swap(instance) if number is None else physical_swap(instance, number))
    path = tmp_path / "mixed.tcl"
    listed.write(path)
    lines = [replay.Line(change.source_line, change, "applies", change.to_master)
             for change in changes.parse(path).changes]
    groups = replay.by_round(lines)
    print([(number, [line.change.instance for line in group]) for number, group in groups])
    assert [(number, [line.change.instance for line in group]) for number, group in groups] == \
        [(1, ["b", "d"]), (2, ["a", "c"]), (3, ["e"])]
    by_instance = {line.change.instance: line for line in lines}
    assert all(line is by_instance[line.change.instance] for _, group in groups for line in group)


def test_replay_of_a_vt_list_has_no_rounds():
    listed = [replay.Line(number, vt_swap(f"u{number}"), "applies", "INVx2_R") for number in (3, 4)]
    assert replay.by_round(listed) == []
