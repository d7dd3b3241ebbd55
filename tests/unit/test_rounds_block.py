# Routed rounds on the reduced block

import csv
import fnmatch
import re
import time
from collections import Counter
from pathlib import Path
from types import SimpleNamespace

import pytest

from conftest import mini_config, mini_data, progress, run_tool, write_config
from legrandite import changes

HEADER = ["round", "region", "selected", "kept", "backed_out", "nets", "route_s", "tool_s", "outcome"]
PHYSICAL_MOVES = ("downsize", "remove_buffer")
ROUND_FILES = ("round.odb", "round.def", "round.v", "changes.tcl", "rerouted_nets.txt")
# Small rounds in three strips keep each route short. The reach is cut as in the pass test of the
# physical stage, or nearly every move of this small block would be refused as near_bar.
# A round of 10 nets routed in 10 to 112 s beside a full-size flow, so 6 minutes of routes give at
# least three rounds and bound the pass.
# The reroute budget must hold three rounds: on the reduced start of the mended RTL the first two
# routes took 66.5 and 166.8 s, and 6 minutes then ended the stage after round 2.
OPTIONS = {"regions": 3, "round_nets": 10, "batch_nets": 10, "noise_ps": 1.5, "noise_radius_um": 0.5,
           "reroute_minutes": 8.0, "physical_minutes": 4.0}
# Round 2 is failed after its extraction, so that round 3 must route from the files of round 1.
DROPPED = 2
PASS_TIMEOUT_S = 3600
REPLAY_TIMEOUT_S = 2400
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "tri", "supply0", "supply1"}


# Readers


def read_rows(path: Path) -> list[dict]:
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def round_table(path: Path) -> list[dict]:
    """rounds.tsv with its numbers typed, checked for its header and its numbering from 1."""
    with open(path, newline="") as stream:
        table = list(csv.reader(stream, delimiter="\t"))
    assert table and table[0] == HEADER, f"{path}: header {table[:1]}"
    rows = []
    for number, words in enumerate(table[1:], start=2):
        assert len(words) == len(HEADER), f"{path}: line {number} has {len(words)} columns"
        row = dict(zip(HEADER, words))
        for key in ("round", "selected", "kept", "backed_out", "nets"):
            row[key] = int(row[key])
        for key in ("route_s", "tool_s"):
            row[key] = float(row[key])
        assert re.fullmatch(r"verified|empty|dropped: \S.*", row["outcome"]), f"{path}: line {number}: {row}"
        rows.append(row)
    assert [row["round"] for row in rows] == list(range(1, len(rows) + 1)), f"{path}: rounds out of order"
    assert all(row["outcome"] != "empty" for row in rows[:-1]), f"{path}: an empty round before the last"
    return rows


def verilog_name(name: str) -> str:
    return name[1:].strip() if name.startswith("\\") else name


def database_name(name: str) -> str:
    """A change list names instances as the database does, with brackets escaped."""
    return re.sub(r"\\(.)", r"\1", name)


def netlist_cells(path: Path) -> dict:
    """Instance name to master and pin-to-net map, from a flat structural netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = re.sub(r"\bendmodule\b", ";", text)
    cells = {}
    for statement in text.split(";"):
        found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found.group(1) in KEYWORDS:
            continue
        master, name, body = found.groups()
        pins = {pin: verilog_name(net) for pin, net in re.findall(r"\.\s*(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body)}
        name = verilog_name(name)
        assert name not in cells, f"{path}: instance {name} appears twice"
        cells[name] = (master, pins)
    assert cells, f"{path}: no instance found"
    return cells


def physical_lines(change_list) -> list:
    return [change for change in change_list.changes if change.stage == "physical"]


def net_names(path: Path) -> set[str]:
    return set(path.read_text().split())


def summary_section(text: str, title: str) -> list[str]:
    lines = text.splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith(title)]
    assert starts, f"summary.txt has no section '{title}'"
    entries = []
    for line in lines[starts[0] + 1:]:
        if not line.startswith("  "):
            break
        entries.append(line)
    return entries


# Checks


def check_netlist(start: dict, edited: dict, live: list, label: str):
    """The edited netlist differs from the start by exactly the live lines: their removals and the final
    master of each swapped instance. Cells without connections (fillers) may come and go."""
    removed = {database_name(change.instance) for change in live if change.kind == "remove_buffer"}
    masters = {database_name(change.instance): change.to_master for change in live if change.kind == "swap_master"}
    logic_start = {name for name, (_, pins) in start.items() if pins}
    logic_edited = {name for name, (_, pins) in edited.items() if pins}
    added = sorted(logic_edited - logic_start)
    assert not added, f"{label}: {len(added)} instances not in the start, first {added[:3]}"
    missing = logic_start - logic_edited
    assert not missing - removed, f"{label}: removed with no live remove_buffer line: {sorted(missing - removed)[:5]}"
    assert not removed - missing, f"{label}: live remove_buffer line but still present: {sorted(removed - missing)[:5]}"
    changed = {name for name in logic_edited if edited[name][0] != start[name][0]}
    assert not changed - set(masters), f"{label}: master changed with no live line: {sorted(changed - set(masters))[:5]}"
    wrong = {name: (edited.get(name, ("absent",))[0], master) for name, master in masters.items()
             if edited.get(name, ("absent",))[0] != master}
    assert not wrong, f"{label}: {len(wrong)} swaps not as listed (found, listed), first {list(wrong.items())[:3]}"
    progress(f"{label}: {len(removed)} removals and {len(masters)} swaps, as listed")


def start_cells(data: dict) -> dict:
    return netlist_cells(Path(data["design"]["verilog"]))


# Pass


@pytest.fixture(scope="module")
def rounds_pass(tmp_path_factory):
    """One pass in routed rounds with round DROPPED failed after its extraction."""
    data = mini_data(mini_config())
    data.setdefault("options", {}).update(OPTIONS)
    data.setdefault("route", {})["threads"] = 3
    folder = tmp_path_factory.mktemp("rounds")
    config = write_config(folder / "pass.toml", data)
    out = folder / "out"
    started = time.monotonic()
    with pytest.MonkeyPatch.context() as patch:
        patch.setenv("LEGRANDITE_DROP_ROUND", str(DROPPED))
        result = run_tool("recover", config, "--out", out, timeout=PASS_TIMEOUT_S)
    if result.returncode != 0:
        pytest.fail(f"recover in rounds exited {result.returncode}:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")
    progress(f"pass in rounds: {time.monotonic() - started:.0f} s")
    for row in round_table(out / "rounds.tsv"):
        progress(f"round {row['round']} in {row['region']}: {row['outcome']}, {row['kept']} of {row['selected']} kept, "
                 f"{row['nets']} nets, route {row['route_s']} s, tool {row['tool_s']} s")
    return SimpleNamespace(config=config, data=data, out=out)


@pytest.mark.block
@pytest.mark.route
def test_pass_in_rounds_writes_each_verified_round(rounds_pass):
    out = rounds_pass.out
    rows = round_table(out / "rounds.tsv")
    verified = [row for row in rows if row["outcome"] == "verified"]
    assert len(verified) >= 2, f"{len(verified)} verified rounds, at least 2 wanted"
    for row in verified:
        assert row["route_s"] > 0 and row["tool_s"] > 0, f"round {row['round']} has no time: {row}"
        assert row["kept"] + row["backed_out"] == row["selected"], f"round {row['round']}: {row}"
        assert re.fullmatch(r"\d+ [xy] \d+\.\d{3}-\d+\.\d{3}", row["region"]), row["region"]

    # Check the report against the rows
    report = read_rows(out / "report.tsv")
    physical = [row for row in report if row["move"] in PHYSICAL_MOVES]
    applied = [row for row in physical if row["state"] == "applied"]
    progress(f"{len(physical)} physical rows, {len(applied)} applied, "
             f"reasons {dict(Counter(row['reason'] for row in physical))}")
    assert sum(row["kept"] for row in verified) == len(applied)
    if rows[-1]["outcome"] != "empty":
        assert any(row["reason"] == "not_reached" for row in physical), "the budget ended the stage, yet no candidate is not_reached"

    # Check the round of every physical line
    listed = changes.parse(out / "changes.tcl")
    numbers = {row["round"]: row for row in rows if row["outcome"] != "empty"}
    for change in listed.changes:
        if change.stage == "physical":
            assert change.round in numbers, f"line {change.source_line} has round {change.round}"
        else:
            assert change.round is None, f"vt line {change.source_line} has round {change.round}"
    live = Counter(change.round for change in physical_lines(listed) if not change.backed_out)
    assert live == Counter({row["round"]: row["kept"] for row in rows if row["kept"]}), \
        f"live lines by round {dict(live)} against rounds.tsv"

    # Check the files of each verified round
    corners = [corner["name"] for corner in rounds_pass.data["corner"]]
    for row in verified:
        folder = out / "rounds" / str(row["round"])
        for name in ROUND_FILES + tuple(f"{corner}.spef" for corner in corners):
            assert (folder / name).is_file(), f"{folder / name} is missing"

    # Check the rerouted nets
    per_round = {row["round"]: net_names(out / "rounds" / str(row["round"]) / "rerouted_nets.txt") for row in verified}
    union = net_names(out / "rerouted_nets.txt")
    progress(f"rerouted nets by round {[len(nets) for nets in per_round.values()]}, {len(union)} in all")
    rounds_union = set().union(*per_round.values())
    assert union == rounds_union, \
        f"rerouted_nets.txt: {len(union - rounds_union)} nets in no round, {len(rounds_union - union)} left out"
    largest = net_names(out / "largest_round_nets.txt")
    most = max(len(nets) for nets in per_round.values())
    assert largest in [nets for nets in per_round.values() if len(nets) == most], \
        f"largest_round_nets.txt holds {len(largest)} nets, not those of a round of {most}"

    # Check the result against the live lines
    check_netlist(start_cells(rounds_pass.data), netlist_cells(out / "result.v"), listed.live(), "result.v")

    # Check the summary
    summary = (out / "summary.txt").read_text()
    assert "meets every floor" in summary
    holds = summary_section(summary, "hold buffers")
    counted = 0
    for line in holds:
        found = re.fullmatch(r"  (\S.*\S) (\d+)", line)
        assert found, f"hold buffer line not understood: {line!r}"
        counted += int(found.group(2))
    patterns = rounds_pass.data["options"].get("hold_buffers", ["hold*"])
    named = [name for name in start_cells(rounds_pass.data)
             if any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name.rsplit("/", 1)[-1], pattern)
                    for pattern in patterns)]
    progress(f"{len(named)} hold buffers in the start, summary: {holds}")
    assert counted == len(named)
    alone = summary_section(summary, "physical candidates left alone")
    by_reason = Counter(row["reason"] for row in physical)
    listed_reasons = set()
    for line in alone:
        found = re.fullmatch(r"  (\S+) (\d+) (\d+(?:\.\d+)?) nW", line)
        assert found, f"left-alone line not understood: {line!r}"
        listed_reasons.add(found.group(1))
        assert int(found.group(2)) == by_reason[found.group(1)], f"{line!r}: report.tsv has {by_reason[found.group(1)]}"
    unlisted = {row["reason"] for row in physical if row["state"] == "left"} - listed_reasons
    assert not unlisted, f"reasons of physical candidates left alone missing from the summary: {sorted(unlisted)}"


@pytest.mark.block
@pytest.mark.route
def test_dropped_round_leaves_the_next_round_consistent(rounds_pass):
    out = rounds_pass.out
    rows = {row["round"]: row for row in round_table(out / "rounds.tsv")}
    assert DROPPED + 1 in rows, f"the pass ran {len(rows)} rounds, too few to route one after round {DROPPED}"
    dropped, following = rows[DROPPED], rows[DROPPED + 1]
    assert dropped["outcome"] == "dropped: LEGRANDITE_DROP_ROUND"
    assert dropped["kept"] == 0 and dropped["selected"] > 0
    assert following["outcome"] == "verified", f"round {DROPPED + 1} is {following['outcome']}"
    earlier = [number for number, row in rows.items() if number < DROPPED and row["outcome"] == "verified"]
    assert earlier, f"no round before {DROPPED} was verified"

    # Check the dropped round's lines and report rows
    listed = changes.parse(out / "changes.tcl")
    lines = [change for change in physical_lines(listed) if change.round == DROPPED]
    assert not [change for change in lines if not change.backed_out], f"a live line carries round {DROPPED}"
    routed = [change for change in lines
              if (change.failure.check, change.failure.scenario, change.failure.endpoint, change.failure.slack_ps)
              == ("route", "-", "-", None)]
    assert len(routed) == dropped["selected"], f"{len(routed)} route lines for {dropped['selected']} moves"
    report = read_rows(out / "report.tsv")
    lost = [row for row in report if row["reason"] == "round_dropped"]
    assert sorted(row["instance"] for row in lost) == sorted(change.instance for change in routed), \
        f"{len(lost)} round_dropped rows in report.tsv for {len(routed)} dropped lines"
    assert {row["state"] for row in lost} == {"backed_out"}

    # Check that the next round's list holds the last verified round's
    before = changes.parse(out / "rounds" / str(max(earlier)) / "changes.tcl")
    after = changes.parse(out / "rounds" / str(DROPPED + 1) / "changes.tcl")
    after_lines = [change.line() for change in physical_lines(after)]
    kept_lines = [change.line() for change in physical_lines(before)]
    assert after_lines[:len(kept_lines)] == kept_lines, f"round {DROPPED + 1}'s list does not begin with round {max(earlier)}'s"
    assert all(change.backed_out for change in physical_lines(after) if change.round == DROPPED)
    assert sum(1 for change in after.live() if change.round == DROPPED + 1) == following["kept"]

    # Check each verified round's netlist and the result
    start = start_cells(rounds_pass.data)
    for number, row in rows.items():
        if row["outcome"] == "verified":
            folder = out / "rounds" / str(number)
            check_netlist(start, netlist_cells(folder / "round.v"), changes.parse(folder / "changes.tcl").live(),
                          f"round {number}")
    check_netlist(start, netlist_cells(out / "result.v"), listed.live(), "result.v")


# Replay


@pytest.fixture(scope="module")
def replayed(rounds_pass, tmp_path_factory):
    out = tmp_path_factory.mktemp("replay_rounds") / "out"
    started = time.monotonic()
    result = run_tool("replay", rounds_pass.config, "--changes", rounds_pass.out / "changes.tcl", "--out", out,
                      "--no-pass", timeout=REPLAY_TIMEOUT_S)
    progress(f"replay in rounds: {time.monotonic() - started:.0f} s")
    return SimpleNamespace(result=result, out=out)


@pytest.mark.block
@pytest.mark.route
def test_replay_goes_round_by_round_to_the_pass_netlist(rounds_pass, replayed):
    result, out = replayed.result, replayed.out
    assert result.returncode == 0, f"replay exited {result.returncode}\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}"
    rows = read_rows(out / "replay.tsv")
    assert rows and {row["outcome"] for row in rows} == {"applies"}, Counter(row["outcome"] for row in rows)

    # Check the replayed rounds against the recorded ones
    recorded = changes.parse(rounds_pass.out / "changes.tcl")
    live = [change for change in physical_lines(recorded) if not change.backed_out]
    numbers = sorted({change.round for change in live})
    table = round_table(out / "rounds.tsv")
    progress(f"recorded rounds with live lines {numbers}, replayed "
             f"{[(row['round'], row['kept'], row['outcome']) for row in table]}")
    assert [row["outcome"] for row in table] == ["verified"] * len(numbers), \
        f"{len(table)} replayed rounds for {len(numbers)} recorded rounds with live lines"
    for row, number in zip(table, numbers):
        wanted = Counter((change.kind, change.instance, change.to_master) for change in live if change.round <= number)
        folder = out / "rounds" / str(row["round"])
        found = Counter((change.kind, change.instance, change.to_master)
                        for change in changes.parse(folder / "changes.tcl").live() if change.stage == "physical")
        assert row["kept"] == sum(1 for change in live if change.round == number), f"replayed round {row}"
        assert found == wanted, f"replayed round {row['round']} does not hold recorded rounds up to {number}"

    # Compare the netlists
    passed, again = netlist_cells(rounds_pass.out / "result.v"), netlist_cells(out / "result.v")
    differing = sorted(name for name in passed.keys() | again.keys() if passed.get(name) != again.get(name))
    progress(f"{len(passed)} instances in the pass's result.v, {len(differing)} differ in the replay's")
    assert not differing, f"first differences: {[(name, passed.get(name), again.get(name)) for name in differing[:3]]}"
