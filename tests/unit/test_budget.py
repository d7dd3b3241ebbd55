# Round size, round options and the first round's nets

from types import SimpleNamespace

import pytest

import netlists
from conftest import CASES, assert_input_error, progress, run_tool, snapshot, tiny_config, write_config
from legrandite import candidates, cli
from legrandite import config as configuration
from legrandite.candidates import Candidate
from legrandite.errors import InputError
from legrandite.select import Stage
from legrandite.timing import Violation

BATCH_NETS = 200


class Workers:
    """Stand-in for the session: every batch passes, except that a move named in failing breaks a
    setup floor for as long as it is applied, and a move on a net already touched is refused."""

    def __init__(self, failing=()):
        self.failing = set(failing)
        self.live: set[str] = set()
        self.batches: list[list[str]] = []
        self.touched: set[str] = set()
        self.physical = self

    def progress(self, text):
        progress(text)

    def request_times(self):
        return "none"

    def true_up(self):
        return False

    def measure(self):
        return {}

    def violations(self, figures, floors):
        return [Violation("setup", "func/SS", f"{name}/Y", -1.0, 0.0) for name in sorted(self.live & self.failing)]

    def apply(self, batch, stage):
        self.batches.append([candidate.instance for candidate in batch])
        self.live |= {candidate.instance for candidate in batch}

    def undo(self, batch):
        self.live -= {candidate.instance for candidate in batch}

    def failing_pins(self, violation):
        return [violation.endpoint]

    def neighbours(self, pins):
        return []

    def side_input_fanin(self, pins):
        return []

    def nearest(self, pins, live):
        return []

    def record_back_out(self, candidate, violation):
        pass

    def physical_refusal(self, candidate, used_nets):
        if set(candidate.nets) & (self.touched | used_nets):
            return "shared_net", None, None
        return None

    def note(self, candidate):
        self.touched |= set(candidate.nets)

    def setup_bar(self, scenario):
        return 0.0

    def refresh(self, pending):
        pass

    def rescore(self, candidates):
        pass


def move(name, nets, score, kind="downsize", saved=10.0):
    return Candidate(instance=name, master="BUFx4_ASAP7_75t_R", move=kind, targets=["BUFx2_ASAP7_75t_R"],
                     target="BUFx2_ASAP7_75t_R", saved_nw=saved, delay_ps=1.0, score=score,
                     slacks={"func/SS": 500.0}, nets=list(nets))


def two_net_moves(count):
    return [move(f"u{index}", [f"n{index}a", f"n{index}b"], score=100.0 - index) for index in range(count)]


def run_round(moves, round_nets, limit=BATCH_NETS, workers=None):
    workers = workers or Workers()
    stage = Stage(workers, "physical", floors={}, guard_ps=4.0, limit=limit)
    stage.total_nets = round_nets
    stage.run(moves)
    touched = {net for candidate in moves if candidate.state == "applied" for net in candidate.nets}
    for candidate in moves:
        print(f"{candidate.instance} {candidate.nets} -> {candidate.state} {candidate.reason}")
    progress(f"round of {round_nets} nets: {len(workers.batches)} batches, {len(touched)} nets touched")
    return stage, workers, touched


def outcome(moves):
    return {candidate.instance: (candidate.state, candidate.reason) for candidate in moves}


# Round size


def test_round_stops_once_its_nets_are_used():
    moves = two_net_moves(5)
    _, workers, touched = run_round(moves, round_nets=4)
    assert workers.batches == [["u0", "u1"]]
    assert len(touched) == 4
    # The rest stay untried, for later rounds
    assert outcome(moves) == {"u0": ("applied", "applied"), "u1": ("applied", "applied"),
                              "u2": ("left", "not_reached"), "u3": ("left", "not_reached"),
                              "u4": ("left", "not_reached")}


def test_round_spans_batches():
    moves = two_net_moves(5)
    _, workers, touched = run_round(moves, round_nets=6, limit=4)
    assert workers.batches == [["u0", "u1"], ["u2"]]
    assert len(touched) == 6
    assert [outcome(moves)[name] for name in ("u3", "u4")] == [("left", "not_reached")] * 2


def test_move_that_would_cross_the_round_is_not_taken():
    # The batch has room for all three, but u1 would take the round to six nets.
    moves = [move("u0", ["a", "b", "c", "d"], 30.0), move("u1", ["e", "f"], 20.0), move("u2", ["g"], 10.0)]
    _, _, touched = run_round(moves, round_nets=5)
    assert outcome(moves) == {"u0": ("applied", "applied"), "u1": ("left", "not_reached"),
                              "u2": ("applied", "applied")}
    assert len(touched) == 5


def test_single_move_larger_than_the_round_is_not_taken():
    # An empty batch takes one move past batch_nets, but never past round_nets.
    moves = [move("u0", ["a", "b", "c", "d"], 30.0), move("u1", ["e"], 20.0)]
    _, workers, touched = run_round(moves, round_nets=3, limit=2)
    assert outcome(moves)["u0"] == ("left", "not_reached")
    assert outcome(moves)["u1"] == ("applied", "applied")
    assert touched == {"e"}
    assert workers.batches == [["u1"]]


def test_backed_out_moves_do_not_use_the_round():
    moves = [move("u0", ["a", "b"], 40.0), move("u1", ["c", "d"], 30.0), move("u2", ["e", "f"], 20.0),
             move("u3", ["g", "h", "i"], 10.0)]
    _, workers, touched = run_round(moves, round_nets=4, workers=Workers(failing={"u0"}))
    assert outcome(moves) == {"u0": ("backed_out", "backed_out_setup"), "u1": ("applied", "applied"),
                              "u2": ("applied", "applied"), "u3": ("left", "not_reached")}
    assert touched == {"c", "d", "e", "f"}
    assert workers.batches == [["u0", "u1"], ["u2"]]


def test_move_on_a_net_of_the_round_is_left_shared():
    moves = [move("u0", ["a", "b"], 40.0), move("u1", ["b", "c"], 30.0), move("u2", ["d"], 20.0)]
    _, workers, _ = run_round(moves, round_nets=10)
    assert outcome(moves) == {"u0": ("applied", "applied"), "u1": ("left", "shared_net"),
                              "u2": ("applied", "applied")}
    assert workers.batches == [["u0", "u2"]]


def test_without_a_round_limit_every_move_is_taken():
    moves = two_net_moves(5)
    _, workers, _ = run_round(moves, round_nets=None, limit=4)
    assert len(workers.batches) == 3
    assert {state for state, _ in outcome(moves).values()} == {"applied"}


# The first round's nets, which check writes


class Placed:
    """Stand-in for a pass after start-up: a 20 by 10 um die and instances 1 um square at given origins."""

    def __init__(self, moves, origins):
        instances = {name: SimpleNamespace(x=x, y=y, master="CELL") for name, (x, y) in origins.items()}
        design = SimpleNamespace(instances=instances)
        library = SimpleNamespace(masters={"CELL": SimpleNamespace(width=1.0, height=1.0)})
        self.session = SimpleNamespace(die=lambda: (0.0, 0.0, 20.0, 10.0), design=design, library=library)
        self.moves = moves

    def classify(self, physical):
        return [], self.moves, []


def first_round_nets(moves, origins, round_nets=5, regions=2):
    nets = cli.physical_nets(Placed(moves, origins), SimpleNamespace(round_nets=round_nets, regions=regions))
    progress(f"first round's nets: {nets}")
    return nets


def test_first_round_takes_the_strip_with_the_most_savings():
    # The left strip holds the best-scored move, the right one the most leakage in all
    moves = [move("u_left", ["a"], 90.0, saved=25.0), move("u_right1", ["b", "c"], 30.0, saved=20.0),
             move("u_right2", ["d"], 50.0, saved=10.0)]
    origins = {"u_left": (2.0, 4.0), "u_right1": (12.0, 4.0), "u_right2": (16.0, 1.0)}
    assert first_round_nets(moves, origins) == ["d", "b", "c"]


def test_first_round_nets_stay_within_round_nets_with_one_move_a_net():
    moves = [move("u0", ["a", "b", "c"], 30.0), move("u1", ["d", "e", "f"], 20.0), move("u2", ["a", "g"], 15.0),
             move("u3", ["h"], 10.0)]
    origins = {name: (3.0 + index, 2.0) for index, name in enumerate(["u0", "u1", "u2", "u3"])}
    assert first_round_nets(moves, origins) == ["a", "b", "c", "h"]


def test_centre_on_a_strip_boundary_belongs_to_the_higher_strip():
    # u_edge's origin is left of the boundary at 10 um, but its centre lies on it
    moves = [move("u_low", ["a"], 10.0, saved=12.0), move("u_edge", ["b"], 20.0, saved=8.0),
             move("u_high", ["c"], 30.0, saved=8.0)]
    origins = {"u_low": (5.0, 5.0), "u_edge": (9.5, 5.0), "u_high": (15.0, 5.0)}
    assert first_round_nets(moves, origins) == ["c", "b"]


# Hold buffers

# The flow's hold repair puts its buffers between a port and the port's input buffer, and before an
# output port's buffer. hold_in and hold_mid sit in front of u_inbuf; hold_out drives an output port.
HOLD_CELLS = {
    "hold_in": ("BUFx2_R", {"A": "in_a", "Y": "n1"}),
    "hold_mid": ("BUFx2_R", {"A": "n1", "Y": "n2"}),
    "u_inbuf": ("BUFx4_L", {"A": "n2", "Y": "n3"}),
    "u_inv": ("INVx2_S", {"A": "n3", "Y": "n4"}),
    "hold_lone": ("BUFx2_R", {"A": "in_b", "Y": "n5"}),
    "u_inv2": ("INVx2_S", {"A": "n5", "Y": "n6"}),
    "u_outbuf": ("BUFx4_L", {"A": "n4", "Y": "n7"}),
    "hold_out": ("BUFx2_R", {"A": "n7", "Y": "out_y"}),
    "hold_fan": ("BUFx2_R", {"A": "in_c", "Y": "n8"}),
    "u_fanbuf": ("BUFx4_L", {"A": "n8", "Y": "n9"}),
    "u_fanout": ("INVx2_S", {"A": "n8", "Y": "n10"}),
}
HOLD_NETS = {"in_a": "in", "in_b": "in", "in_c": "in", "out_y": "out", **{f"n{index}": None for index in range(1, 11)}}


def removals(library, cells):
    design = netlists.build(cells, HOLD_NETS)
    _, physical, excluded = candidates.classify(library, design, netlists.connectivity(design),
                                                netlists.context(design), True)
    found = {row.instance: row.reason for row in physical + excluded if row.move == "remove_buffer"}
    progress(f"buffer removals: {found}")
    return found


def test_hold_buffer_in_front_of_an_input_buffer_is_a_candidate(tiny_library):
    found = removals(tiny_library, HOLD_CELLS)
    assert found["hold_in"] == "not_reached", "the port keeps u_inbuf, or hold_mid, once hold_in is removed"
    assert found["hold_mid"] == "not_reached"
    assert found["u_inbuf"] == "not_reached"


def test_port_keeps_the_buffer_that_nothing_replaces(tiny_library):
    found = removals(tiny_library, HOLD_CELLS)
    assert found["hold_lone"] == "port_buffer", "in_b would be left without a buffer"
    assert found["hold_out"] == "port_buffer", "a buffer that drives an output port is never removed"
    assert found["hold_fan"] == "port_buffer", "u_fanout would sit on in_c without a buffer"


def test_input_buffer_becomes_the_port_buffer_once_alone(tiny_library):
    # Earlier rounds removed both hold buffers, so u_inbuf now sits on the port and drives an inverter
    cells = {name: cell for name, cell in HOLD_CELLS.items() if name not in ("hold_in", "hold_mid")}
    cells["u_inbuf"] = ("BUFx4_L", {"A": "in_a", "Y": "n3"})
    assert removals(tiny_library, cells)["u_inbuf"] == "port_buffer"


def test_hold_buffer_names_default_to_hold(tmp_path):
    assert load(tmp_path, tiny_config(tmp_path)).options.hold_buffers == ["hold*"]


# Configuration


def load(folder, data):
    return configuration.load(write_config(folder / "budget.toml", data))


def test_round_defaults(tmp_path):
    options = load(tmp_path, tiny_config(tmp_path)).options
    assert (options.round_nets, options.regions) == (50, 8)
    assert (options.reroute_minutes, options.physical_minutes) == (60.0, 12.0)
    assert options.batch_nets == BATCH_NETS
    assert not hasattr(options, "rerouted_nets") and not hasattr(options, "net_set")


@pytest.mark.parametrize("key, value", [("round_nets", 0), ("round_nets", -1), ("round_nets", "many"),
                                        ("regions", 0), ("reroute_minutes", 0.0), ("physical_minutes", -3.0)])
def test_bad_round_option_is_an_input_error(tmp_path, key, value):
    data = tiny_config(tmp_path)
    data["options"] = {key: value}
    with pytest.raises(InputError) as caught:
        load(tmp_path, data)
    print("InputError:", caught.value)
    assert "budget.toml" in str(caught.value) and key in str(caught.value)


# Through the command line


def command_line(tmp_path, command, options=None, extra=()):
    data = tiny_config(tmp_path)
    if options:
        data["options"] = options
    path = write_config(tmp_path / "inputs" / "budget.toml", data)
    changes = tmp_path / "inputs" / "changes.tcl"
    changes.write_text("# legrandite change list\n")
    arguments = ["--changes", changes] if command == "replay" else []
    inputs = [tmp_path / "inputs", tmp_path / "design", CASES]
    before = snapshot(*inputs)
    result = run_tool(command, path, "--out", tmp_path / "out", *arguments, *extra, timeout=60)
    assert snapshot(*inputs) == before, "an input was changed"
    return result


@pytest.mark.parametrize("command", ["recover", "replay"])
def test_command_line_refuses_an_empty_round(tmp_path, command):
    result = command_line(tmp_path, command, options={"round_nets": 0})
    assert_input_error(result, "budget.toml")
    assert "round_nets" in result.stderr


@pytest.mark.parametrize("command", ["recover", "replay"])
def test_command_line_refuses_the_old_net_set(tmp_path, command):
    (tmp_path / "nets.txt").write_text("n1\n")
    result = command_line(tmp_path, command, options={"net_set": str(tmp_path / "nets.txt")})
    assert_input_error(result, "budget.toml")
    assert "unknown key 'options.net_set'" in result.stderr


@pytest.mark.parametrize("command", ["recover", "replay"])
def test_command_line_refuses_a_net_list(tmp_path, command):
    (tmp_path / "nets.txt").write_text("n1\n")
    result = command_line(tmp_path, command, extra=["--nets", tmp_path / "nets.txt"])
    assert_input_error(result, "--nets")
