# Net budget and net set of the physical stage

import copy
from types import SimpleNamespace

import pytest

from conftest import CASES, assert_input_error, progress, run_tool, snapshot, tiny_config, write_config
from legrandite import cli
from legrandite import config as configuration
from legrandite.candidates import Candidate
from legrandite.errors import InputError
from legrandite.recover import Pass
from legrandite.select import Stage
from legrandite.timing import Violation

BATCH_NETS = 200


class Workers:
    """Stand-in for the session: every batch passes, except that a move named in failing breaks a
    setup floor for as long as it is applied."""

    def __init__(self, failing=()):
        self.failing = set(failing)
        self.live: set[str] = set()
        self.batches: list[list[str]] = []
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
        return None

    def note(self, candidate):
        pass

    def setup_bar(self, scenario):
        return 0.0

    def refresh(self, pending):
        pass

    def rescore(self, candidates):
        pass


def move(name, nets, score, kind="downsize"):
    return Candidate(instance=name, master="BUFx4_ASAP7_75t_R", move=kind, targets=["BUFx2_ASAP7_75t_R"],
                     target="BUFx2_ASAP7_75t_R", saved_nw=10.0, delay_ps=1.0, score=score,
                     slacks={"func/SS": 500.0}, nets=list(nets))


def two_net_moves(count):
    return [move(f"u{index}", [f"n{index}a", f"n{index}b"], score=100.0 - index) for index in range(count)]


def run_stage(moves, total_nets, limit=BATCH_NETS, workers=None):
    workers = workers or Workers()
    stage = Stage(workers, "physical", floors={}, guard_ps=4.0, limit=limit)
    stage.total_nets = total_nets
    stage.run(moves)
    touched = {net for candidate in moves if candidate.state == "applied" for net in candidate.nets}
    for candidate in moves:
        print(f"{candidate.instance} {candidate.nets} -> {candidate.state} {candidate.reason}")
    progress(f"budget {total_nets}: {len(workers.batches)} batches, {len(touched)} nets touched")
    return stage, workers, touched


def outcome(moves):
    return {candidate.instance: (candidate.state, candidate.reason) for candidate in moves}


# Net budget


def test_stage_stops_once_the_budget_is_used():
    moves = two_net_moves(5)
    _, workers, touched = run_stage(moves, total_nets=4)
    assert workers.batches == [["u0", "u1"]]
    assert len(touched) == 4
    assert outcome(moves) == {"u0": ("applied", "applied"), "u1": ("applied", "applied"),
                              "u2": ("left", "net_budget"), "u3": ("left", "net_budget"),
                              "u4": ("left", "net_budget")}


def test_budget_spans_batches():
    moves = two_net_moves(5)
    _, workers, touched = run_stage(moves, total_nets=6, limit=4)
    assert workers.batches == [["u0", "u1"], ["u2"]]
    assert len(touched) == 6
    assert [outcome(moves)[name] for name in ("u3", "u4")] == [("left", "net_budget")] * 2


def test_move_that_would_cross_the_budget_is_not_taken():
    # The batch has room for all three, but u1 would take the stage to six nets.
    moves = [move("u0", ["a", "b", "c", "d"], 30.0), move("u1", ["e", "f"], 20.0), move("u2", ["g"], 10.0)]
    _, _, touched = run_stage(moves, total_nets=5)
    assert outcome(moves) == {"u0": ("applied", "applied"), "u1": ("left", "net_budget"),
                              "u2": ("applied", "applied")}
    assert len(touched) == 5


def test_single_move_larger_than_the_budget_is_not_taken():
    # An empty batch takes one move past batch_nets, but never past the stage's budget.
    moves = [move("u0", ["a", "b", "c", "d"], 30.0), move("u1", ["e"], 20.0)]
    _, workers, touched = run_stage(moves, total_nets=3, limit=2)
    assert outcome(moves)["u0"] == ("left", "net_budget")
    assert outcome(moves)["u1"] == ("applied", "applied")
    assert touched == {"e"}
    assert workers.batches == [["u1"]]


def test_backed_out_moves_do_not_use_the_budget():
    moves = [move("u0", ["a", "b"], 40.0), move("u1", ["c", "d"], 30.0), move("u2", ["e", "f"], 20.0),
             move("u3", ["g", "h", "i"], 10.0)]
    _, workers, touched = run_stage(moves, total_nets=4, workers=Workers(failing={"u0"}))
    assert outcome(moves) == {"u0": ("backed_out", "backed_out_setup"), "u1": ("applied", "applied"),
                              "u2": ("applied", "applied"), "u3": ("left", "net_budget")}
    assert touched == {"c", "d", "e", "f"}
    assert workers.batches == [["u0", "u1"], ["u2"]]


def test_without_a_budget_every_move_is_taken():
    moves = two_net_moves(5)
    _, workers, _ = run_stage(moves, total_nets=None, limit=4)
    assert len(workers.batches) == 3
    assert {state for state, _ in outcome(moves).values()} == {"applied"}


def test_check_lists_no_more_nets_than_the_budget():
    moves = [move("u0", ["a", "b", "c"], 30.0), move("u1", ["d", "e", "f"], 20.0), move("u2", ["a", "g"], 10.0)]
    stand_in = SimpleNamespace(classify=lambda physical: ([], moves, []))
    nets = cli.physical_nets(stand_in, 5)
    print("physical nets:", nets)
    assert nets == ["a", "b", "c", "g"]


# Net set


def net_set_pass(path):
    return SimpleNamespace(config=SimpleNamespace(options=SimpleNamespace(net_set=path)),
                           progress=SimpleNamespace(say=progress))


@pytest.fixture
def net_list(tmp_path):
    path = tmp_path / "physical_nets.txt"
    path.write_text("n1\nn2\nn3\nn4\n")
    return path


def test_move_outside_the_net_set_is_left(net_list):
    moves = [move("u_in", ["n1", "n2"], 30.0), move("u_out", ["n3", "n9"], 20.0),
             move("u_buffer", ["n4", "n8"], 10.0, kind="remove_buffer")]
    inside = Pass.inside_net_set(net_set_pass(net_list), moves)
    print(outcome(moves))
    assert [candidate.instance for candidate in inside] == ["u_in"]
    assert outcome(moves) == {"u_in": ("left", "not_reached"), "u_out": ("left", "outside_net_set"),
                              "u_buffer": ("left", "outside_net_set")}


def test_without_a_net_set_every_move_stays(tmp_path):
    moves = [move("u0", ["n1"], 30.0), move("u1", ["n9"], 20.0)]
    inside = Pass.inside_net_set(net_set_pass(None), moves)
    assert inside == moves
    assert {reason for _, reason in outcome(moves).values()} == {"not_reached"}


def test_moves_outside_the_net_set_use_no_budget(net_list):
    # The best-scored move lies outside the set and would use the whole budget.
    moves = [move("u_out", ["n8", "n9"], 50.0), move("u1", ["n1", "n2"], 30.0), move("u2", ["n3", "n4"], 20.0)]
    inside = Pass.inside_net_set(net_set_pass(net_list), moves)
    run_stage(inside, total_nets=2)
    assert outcome(moves) == {"u_out": ("left", "outside_net_set"), "u1": ("applied", "applied"),
                              "u2": ("left", "net_budget")}


# Configuration


def load(folder, data):
    return configuration.load(write_config(folder / "budget.toml", data))


def test_budget_defaults(tmp_path):
    options = load(tmp_path, tiny_config(tmp_path)).options
    assert options.rerouted_nets == 200
    assert options.net_set is None


def test_net_set_counts_from_the_configuration_folder(tmp_path, net_list):
    data = tiny_config(tmp_path)
    data["options"] = {"net_set": net_list.name, "rerouted_nets": 50}
    options = load(tmp_path, data).options
    assert options.net_set.resolve() == net_list.resolve()
    assert options.rerouted_nets == 50


@pytest.mark.parametrize("value", [0, -1, "many"])
def test_bad_budget_is_an_input_error(tmp_path, value):
    data = tiny_config(tmp_path)
    data["options"] = {"rerouted_nets": value}
    with pytest.raises(InputError) as caught:
        load(tmp_path, data)
    print("InputError:", caught.value)
    assert "budget.toml" in str(caught.value) and "rerouted_nets" in str(caught.value)


def test_missing_net_set_is_an_input_error(tmp_path):
    data = tiny_config(tmp_path)
    data["options"] = {"net_set": str(tmp_path / "absent_nets.txt")}
    with pytest.raises(InputError) as caught:
        load(tmp_path, data)
    print("InputError:", caught.value)
    assert "absent_nets.txt" in str(caught.value)


# Through the command line


def command_line(tmp_path, command, options=None, nets=None):
    data = tiny_config(tmp_path)
    if options:
        data["options"] = options
    path = write_config(tmp_path / "inputs" / "budget.toml", data)
    changes = tmp_path / "inputs" / "changes.tcl"
    changes.write_text("# legrandite change list\n")
    extra = ["--changes", changes] if command == "replay" else []
    extra += ["--nets", nets] if nets else []
    inputs = [tmp_path / "inputs", tmp_path / "design", CASES]
    before = snapshot(*inputs)
    result = run_tool(command, path, "--out", tmp_path / "out", *extra, timeout=60)
    assert snapshot(*inputs) == before, "an input was changed"
    return result


@pytest.mark.parametrize("command", ["recover", "replay"])
def test_command_line_refuses_a_zero_budget(tmp_path, command):
    result = command_line(tmp_path, command, options={"rerouted_nets": 0})
    assert_input_error(result, "budget.toml")


@pytest.mark.parametrize("command", ["recover", "replay"])
def test_command_line_refuses_a_missing_net_set(tmp_path, command):
    result = command_line(tmp_path, command, options={"net_set": str(tmp_path / "absent_nets.txt")})
    assert_input_error(result, "absent_nets.txt")


@pytest.mark.parametrize("command", ["recover", "replay"])
def test_command_line_refuses_missing_nets(tmp_path, command):
    result = command_line(tmp_path, command, nets=tmp_path / "absent_nets.txt")
    assert_input_error(result, "absent_nets.txt")
