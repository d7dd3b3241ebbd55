# Replay tests

import copy
import csv
import re
from concurrent.futures import ThreadPoolExecutor

import pytest

import netlists
from conftest import CASES, run_tool, write_config
from legrandite import changes, replay
from netlists import EXCLUSIONS

LIST = CASES / "replay_changes.tcl"
OUTCOMES = {"applies", *replay.REASONS} | EXCLUSIONS

START = {
    "u1": ("INVx2_S", {"A": "n1", "Y": "n2"}),
    "u2": ("BUFx4_R", {"A": "n2", "Y": "n3"}),
    "u3": ("BUFx2_R", {"A": "n3", "Y": "n4"}),
    "u4": ("INVx2_S", {"A": "n4", "Y": "n5"}),
    "u5": ("NAND2x1_S", {"A": "n5", "B": "n1", "Y": "n6"}),
    **{f"u{index}": ("INVx2_S", {"A": f"n{index}", "Y": f"n{index + 1}"}) for index in range(6, 12)},
}
START_NETS = {"n1": "in", "n12": "out", **{f"n{index}": None for index in range(2, 12)}}

# The pass's own result: u3 removed with its loads on n3, every swap made
RESULT = copy.deepcopy(START)
del RESULT["u3"]
RESULT.update({"u1": ("INVx2_R", START["u1"][1]), "u2": ("BUFx2_R", START["u2"][1]),
               "u4": ("INVx2_L", {"A": "n3", "Y": "n5"}), "u5": ("NAND2x1_R", START["u5"][1])})
RESULT.update({f"u{index}": ("INVx2_R", START[f"u{index}"][1]) for index in (6, 8, 9, 10, 11)})
RESULT["u7"] = ("INVx2_L", START["u7"][1])
RESULT_NETS = {net: port for net, port in START_NETS.items() if net != "n4"}

# A netlist drop
DROP = copy.deepcopy(START)
del DROP["u9"]
DROP.update({
    "u1": ("INVx2_L", START["u1"][1]),                  # a Vt twin of the recorded -from master
    "u2": ("BUFx4_S", START["u2"][1]),                  # a twin under a downsize line
    "u3": ("BUFx2_L", START["u3"][1]),                  # the buffer has another master
    "u5": ("NAND2x1_R", START["u5"][1]),                # already the target
    "u6": ("INVx1_L", START["u6"][1]),                  # smaller than recorded: no upsize
    "u7": ("INVx2_R", START["u7"][1]),                  # the target's flavour would leak more
    "u8": ("NAND2x1_S", {"A": "n8", "B": "n1", "Y": "n9"}),
    "u10": ("INVx2_S", {"A": "n9", "Y": "n11"}),
})
DROP_NETS = {net: port for net, port in START_NETS.items() if net != "n10"}
EXPECTED_DROP = {
    "u3": ("master_changed", None), "u2": ("applies", "BUFx4_R"), "u1": ("applies", "INVx2_R"),
    "u4": ("nets_changed", None), "u5": ("already_applied", None), "u6": ("master_changed", None),
    "u7": ("master_changed", None), "u8": ("function_changed", None), "u9": ("instance_missing", None),
    "u10": ("nets_changed", None), "u11": ("dont_touch", None),
}


def plan(library, cells, nets, listed=None, excluded=None):
    design = netlists.build(cells, nets)
    lines = replay.plan(listed or changes.parse(LIST), library, netlists.connectivity(design), excluded or {})
    for line in lines:
        print(f"{line.number:3} {line.change.instance:4} {line.outcome:16} {line.target} {line.detail}")
    return design, lines


def outcomes(lines):
    return {line.change.instance: line.outcome for line in lines}


def test_list_on_its_own_start_applies_every_line(tiny_library):
    _, lines = plan(tiny_library, START, START_NETS)
    assert set(outcomes(lines).values()) == {"applies"}
    listed = changes.parse(LIST)
    assert [line.target for line in lines] == [change.to_master for change in listed.changes]


def test_list_applied_twice_is_already_applied(tiny_library):
    _, lines = plan(tiny_library, RESULT, RESULT_NETS)
    assert len(lines) == 11
    assert set(outcomes(lines).values()) == {"already_applied"}


def test_netlist_drop_names_every_skipped_line(tiny_library):
    _, lines = plan(tiny_library, DROP, DROP_NETS, excluded={"u11": "dont_touch"})
    assert len(lines) == 11
    for line in lines:
        expected, target = EXPECTED_DROP[line.change.instance]
        assert line.outcome == expected, f"{line.change.instance}: {line.outcome}, not {expected}"
        assert line.outcome in OUTCOMES
        if target:
            assert line.target == target, f"{line.change.instance}: target {line.target}, not {target}"


def test_replay_never_upsizes_or_raises_leakage(tiny_library):
    _, lines = plan(tiny_library, DROP, DROP_NETS, excluded={"u11": "dont_touch"})
    applied = [line for line in lines if line.outcome == "applies"]
    assert applied
    for line in applied:
        present = DROP[line.change.instance][0]
        target = tiny_library.masters[line.target]
        assert target.width <= tiny_library.masters[present].width + 1e-9, f"{line.change.instance} upsized"
        assert tiny_library.leakage(line.target) < tiny_library.leakage(present)
        assert line.target in tiny_library.vt_group(present) + tiny_library.downsize_targets(present)


def test_replay_after_a_back_out_gives_its_own_start(tiny_library, tmp_path):
    listed = changes.parse(LIST)
    removal = listed.changes[0]
    removal.moved_pins = ["u4/A"]
    listed.back_out(removal, changes.Failure("hold", "func/FF", "u5/A", -0.4))
    listed.write(tmp_path / "backed.tcl")
    reread = changes.parse(tmp_path / "backed.tcl")
    _, lines = plan(tiny_library, START, START_NETS, listed=reread)
    found = outcomes(lines)
    assert found.get("u3") != "applies"
    assert {instance: outcome for instance, outcome in found.items() if instance != "u3"} == \
        {instance: "applies" for instance in START if instance != "u3"}


def test_physical_lines_replay_round_by_round(tiny_library, tmp_path):
    # Round 2 is listed before round 1, and the Vt lines come between them
    text = LIST.read_text().splitlines()
    removal, swap, vt = text[2], text[3], text[4:]
    reordered = tmp_path / "reordered.tcl"
    reordered.write_text("\n".join(text[:2] + [swap] + vt[:3] + [removal] + vt[3:]) + "\n")
    _, lines = plan(tiny_library, START, START_NETS, listed=changes.parse(reordered))
    groups = replay.by_round(lines)
    print([(number, [line.change.instance for line in group]) for number, group in groups])
    assert [(number, [line.change.instance for line in group]) for number, group in groups] == \
        [(1, ["u3"]), (2, ["u2"])]
    assert all(line.change.stage == "physical" for _, group in groups for line in group)


def test_lines_of_one_round_keep_their_order(tiny_library, tmp_path):
    text = LIST.read_text().splitlines()
    both = tmp_path / "one_round.tcl"
    both.write_text("\n".join(text[:2] + [text[3].replace("-round 2", "-round 1"), text[2]] + text[4:]) + "\n")
    _, lines = plan(tiny_library, START, START_NETS, listed=changes.parse(both))
    groups = replay.by_round(lines)
    assert [(number, [line.change.instance for line in group]) for number, group in groups] == \
        [(1, ["u2", "u3"])]
    assert replay.by_round([line for line in lines if line.change.stage == "vt"]) == []


def test_replay_table_columns(tiny_library, tmp_path):
    listed = changes.parse(LIST)
    _, lines = plan(tiny_library, DROP, DROP_NETS, listed=listed, excluded={"u11": "dont_touch"})
    replay.write_tsv(tmp_path / "replay.tsv", lines, listed)
    with open(tmp_path / "replay.tsv", newline="") as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    assert rows[0] == ["line", "instance", "command", "outcome", "target", "detail"]
    assert len(rows) == 1 + len(listed.changes)
    numbers = [int(row[0]) for row in rows[1:]]
    assert numbers == sorted(numbers) and len(set(numbers)) == len(numbers)
    for row in rows[1:]:
        assert row[3] in OUTCOMES
        assert (row[4] != "-") == (row[3] == "applies"), row


# Reduced block


def verilog_cells(path):
    """Instance to master and pin to net, from a flat structural netlist."""
    text = re.sub(r"//.*", "", path.read_text())
    cells = {}
    for master, name, body in re.findall(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        cells[name] = (master, pins)
    return cells


@pytest.fixture(scope="module")
def replays(mini_pass, tmp_path_factory):
    """The pass's list replayed on its own start and on its own result, side by side."""
    folder = tmp_path_factory.mktemp("replays")
    twice = copy.deepcopy(mini_pass["data"])
    twice["design"]["odb"] = str(mini_pass["out"] / "result.odb")
    twice["design"]["verilog"] = str(mini_pass["out"] / "result.v")
    configs = {"start": mini_pass["config"], "twice": write_config(folder / "twice.toml", twice)}

    def run(name):
        out = folder / name
        result = run_tool("replay", configs[name], "--changes", mini_pass["out"] / "changes.tcl", "--out", out,
                          "--no-pass", timeout=300)
        return name, result, out

    with ThreadPoolExecutor(max_workers=2) as pool:
        return {name: (result, out) for name, result, out in pool.map(run, configs)}


def replay_rows(replays, name):
    result, out = replays[name]
    assert result.returncode == 0, f"exit {result.returncode}\n{result.stderr[-2000:]}"
    with open(out / "replay.tsv", newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t")), out


@pytest.mark.block
def test_block_replay_on_its_own_start_gives_the_pass_netlist(mini_pass, replays):
    rows, out = replay_rows(replays, "start")
    assert rows and {row["outcome"] for row in rows} == {"applies"}
    passed, replayed = verilog_cells(mini_pass["out"] / "result.v"), verilog_cells(out / "result.v")
    assert len(passed) > 100
    assert replayed == passed


@pytest.mark.block
def test_block_list_applied_twice_is_already_applied(replays):
    rows, _ = replay_rows(replays, "twice")
    assert rows and {row["outcome"] for row in rows} == {"already_applied"}
