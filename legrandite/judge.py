# Sign-off comparison

import argparse
import json
import math
import re
import sys
import time
from dataclasses import dataclass
from pathlib import Path

from legrandite import changes as changelist
from legrandite import config as configuration
from legrandite import library as builder
from legrandite import noise
from legrandite.errors import InputError, ToolError

LEAKAGE_CUT = 0.15
MATCH_UM = 0.001
SETUP_KINDS = ("setup", "output_setup", "recovery", "gating_setup")
HOLD_KINDS = ("hold", "output_hold", "removal", "gating_hold")
ELECTRICAL_KINDS = ("slew", "capacitance")
ROUTING_ITEMS = ("opens", "shorts")
GROUPS = ("leakage", "timing", "layout", "logic")

SLACK_TEXT = re.compile(r"^(?P<value>[-+0-9.eE]+) ns \(at least [-+0-9.eE]+\)")
MISSES = re.compile(r"; (?P<count>\d+) of \d+ endpoints miss, by (?P<total>[-+0-9.eE]+) ns in all")
PINS_OVER = re.compile(r"^(?P<count>\d+) pins over\b")
ROUTER_MARKER = re.compile(r"^(?P<rule>.+?)/(?P<layer>[^/:\s]+): (?P<nets>.*) at (?P<x>\S+) (?P<y>\S+) um$")
POWER_CORNER = re.compile(r"\bcorner (?P<corner>\S+)$")


class Unjudged(Exception):
    """A file, check, figure or line that the bar needs is missing or unreadable."""


@dataclass
class Bar:
    name: str
    passed: bool
    text: str


# Reading one sign-off run

class Run:
    def __init__(self, folder, label):
        self.folder = Path(folder)
        self.label = label
        self._report = None
        self._power = None

    @property
    def report(self) -> dict:
        if self._report is None:
            path = self.folder / "report.json"
            if not path.is_file():
                raise Unjudged(f"{self.label}: {path} is missing")
            try:
                report = json.loads(path.read_text())
            except (OSError, ValueError) as error:
                raise Unjudged(f"{self.label}: {path} is not readable JSON ({error})") from None
            if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
                raise Unjudged(f"{self.label}: {path} holds no checks")
            self._report = report
        return self._report

    def check(self, name, judged=True) -> dict:
        """A check that ran; judged=False also takes one that sign-off found not applicable."""
        report = self.report
        if name in (report.get("not_run") or []):
            raise Unjudged(f"{self.label}: sign-off did not run the {name} check")
        found = report["checks"].get(name)
        if not isinstance(found, dict) or not isinstance(found.get("items"), list):
            raise Unjudged(f"{self.label}: report.json has no {name} check")
        if found.get("status") == "n/a":
            if judged:
                notes = "; ".join(found.get("notes") or [])
                raise Unjudged(f"{self.label}: the {name} check was not applicable" + (f" ({notes})" if notes else ""))
            return found
        broken = [item for item in found["items"] if item.get("status") == "error"]
        if broken:
            raise Unjudged(f"{self.label}: the {name} check could not run: {broken[0].get('name')}: "
                           f"{broken[0].get('text')}")
        return found

    def items(self, check) -> dict:
        return {item.get("name"): item for item in self.check(check)["items"]}

    def figure(self, name, check=None) -> float:
        """A figure of the check where it records one, else of the whole run."""
        value = None
        if check is not None:
            value = ((self.report["checks"].get(check) or {}).get("figures") or {}).get(name, {}).get("value")
        if value is None:
            value = (self.report.get("figures") or {}).get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Unjudged(f"{self.label}: report.json has no figure {name}")
        return float(value)

    def file(self, relative) -> Path:
        path = self.folder / relative
        if not path.is_file():
            raise Unjudged(f"{self.label}: {path} is missing")
        return path

    def power(self) -> dict[str, tuple[str, float]]:
        """{instance: (master, leakage in W)} of power/instances.tsv."""
        if self._power is None:
            self._power = read_power(self)
        return self._power


# Leakage

def read_power(run: Run) -> dict[str, tuple[str, float]]:
    run.check("power")
    path = run.file("power/instances.tsv")
    lines = path.read_text().splitlines()
    if not lines:
        raise Unjudged(f"{run.label}: {path} is empty")
    header = lines[0].split("\t")
    try:
        columns = [header.index(name) for name in ("instance", "cell", "leakage_w")]
    except ValueError:
        raise Unjudged(f"{run.label}: {path}: the header lacks instance, cell or leakage_w") from None
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError(f"{len(fields)} fields, not {len(header)}")
            instance, master, watts = (fields[column] for column in columns)
            leakage = float(watts)
            if not math.isfinite(leakage) or leakage < 0 or not instance or not master:
                raise ValueError(f"leakage {watts!r}")
            if instance in rows:
                raise ValueError(f"{instance} is listed twice")
        except ValueError as error:
            raise Unjudged(f"{run.label}: {path} line {number} cannot be read ({error})") from None
        rows[instance] = (master, leakage)
    if not rows:
        raise Unjudged(f"{run.label}: {path} lists no instance")
    return rows


def power_corner(run: Run) -> str | None:
    """The corner that sign-off measured power at, where its report states it."""
    item = run.items("power").get("total")
    found = POWER_CORNER.search(item.get("text", "")) if item else None
    return found["corner"] if found else None


class Macros:
    """Tells macros from standard cells, by the tool's library where a configuration is given."""

    def __init__(self, config_path=None, runs=()):
        self.library = None
        self.source = ""
        self.names = set()
        if config_path is not None:
            began = time.monotonic()
            print(f"judge: reading the library of {config_path}", flush=True)
            try:
                self.library = builder.build(configuration.load(Path(config_path)))
            except (InputError, ToolError) as error:
                raise Unjudged(str(error)) from None
            print(f"judge: {len(self.library.masters)} masters in {time.monotonic() - began:.1f} s", flush=True)
            self.names = {name for name, master in self.library.masters.items() if master.is_macro}
            self.source = "the configuration's library"
            return

        # Without a configuration, the macros that sign-off's macros check compared
        for run in runs:
            found = run.check("macros", judged=False)
            if found.get("status") == "n/a":
                continue
            self.names |= {name.split("/", 1)[1] for name in (item.get("name", "") for item in found["items"])
                           if name.startswith(("lef/", "liberty/", "supply/"))}
        self.source = "sign-off's macros check"

    def is_macro(self, master) -> bool:
        if self.library is not None and master not in self.library.masters:
            raise Unjudged(f"the master {master} is not in {self.source}, so it is not known whether it is a macro")
        return master in self.names


def judge_leakage(start: Run, result: Run, config=None) -> Bar:
    rows = [run.power() for run in (start, result)]
    macros = Macros(config, (start, result))
    totals = [sum(watts for master, watts in side.values() if not macros.is_macro(master)) for side in rows]
    corners = [power_corner(run) for run in (start, result)]
    if corners[0] != corners[1]:
        raise Unjudged(f"the start's power is at corner {corners[0]} and the result's at {corners[1]}")
    typical = macros.library.typical if macros.library is not None else None
    if corners[0] and typical and corners[0] != typical:
        raise Unjudged(f"sign-off measured power at corner {corners[0]}, not at the typical corner {typical}")
    if totals[0] <= 0:
        raise Unjudged(f"{start.label}: the standard cells leak nothing")

    ratio = totals[1] / totals[0]
    # Allow for the rounding of the sum, so that exactly 85% passes.
    passed = ratio <= (1 - LEAKAGE_CUT) * (1 + 1e-9)
    corner = f"at {corners[0]}" if corners[0] else "at the power corner"
    text = (f"{corner}: {nanowatts(totals[0])} -> {nanowatts(totals[1])} nW, {100 * (ratio - 1):+.1f}% "
            f"(needs {-100 * LEAKAGE_CUT:.0f}% or less, macros by {macros.source})")
    return Bar("leakage", passed, text + other_corners(start, result, macros))


def other_corners(start: Run, result: Run, macros: Macros) -> str:
    library = macros.library
    if library is None:
        return "; slow and fast are not in the sign-off runs"
    parts = []
    for corner in library.corners:
        if corner == library.typical:
            continue
        totals = []
        for run in (start, result):
            masters = [master for master, _ in run.power().values() if not macros.is_macro(master)]
            try:
                totals.append(sum(library.leakage(master, corner) for master in masters) * 1e-9)
            except InputError as error:
                raise Unjudged(str(error)) from None
        change = f", {100 * (totals[1] / totals[0] - 1):+.1f}%" if totals[0] > 0 else ""
        parts.append(f"{corner} {nanowatts(totals[0])} -> {nanowatts(totals[1])} nW{change}")
    if not parts:
        return ""
    return "; by Liberty's state average, for information: " + ", ".join(parts)


def nanowatts(watts) -> str:
    return f"{watts * 1e9:.1f}"


# Timing

def slack_items(run: Run) -> dict[str, dict[str, dict]]:
    """{scenario: {kind: item}} of the slack check."""
    found = {}
    for name, item in run.items("slack").items():
        kind, _, scenario = (name or "").partition("/")
        if scenario.count("/") == 1:
            found.setdefault(scenario, {})[kind] = item
    if not found:
        raise Unjudged(f"{run.label}: the slack check names no MODE/CORNER item")
    return found


def slack_misses(run: Run, scenario, kind, item) -> tuple[int, float]:
    """(endpoints that miss, their total negative slack in ns) of one item."""
    text = item.get("text", "")
    if not SLACK_TEXT.match(text):
        raise Unjudged(f"{run.label}: the item {kind}/{scenario} cannot be read: {text!r}")
    found = MISSES.search(text)
    if found is None:
        if "endpoints miss" in text:
            raise Unjudged(f"{run.label}: the item {kind}/{scenario} cannot be read: {text!r}")
        return 0, 0.0
    return int(found["count"]), float(found["total"])


def scenario_items(start: Run, result: Run, kinds, check="slack"):
    """[(scenario, kind, start item, result item)] of both runs; an item that one run lacks is an error."""
    if check == "slack":
        sides = [slack_items(run) for run in (start, result)]
    else:
        sides = []
        for run in (start, result):
            found = {}
            for name, item in run.items(check).items():
                kind, _, scenario = (name or "").partition("/")
                if kind in kinds and scenario.count("/") == 1:
                    found.setdefault(scenario, {})[kind] = item
            if not found:
                raise Unjudged(f"{run.label}: the {check} check names no {' or '.join(kinds)} item")
            sides.append(found)
    pairs = []
    for scenario in sorted(sides[0].keys() | sides[1].keys()):
        for kind in kinds:
            both = [side.get(scenario, {}).get(kind) for side in sides]
            if (both[0] is None) != (both[1] is None):
                lacking = start if both[0] is None else result
                raise Unjudged(f"{lacking.label}: the item {kind}/{scenario} is missing, and the other run has it")
            if both[0] is not None:
                pairs.append((scenario, kind, *both))
    return pairs


def same_constraints(start: Run, result: Run):
    """Both runs must have read the same SDC files, where their reports list them."""
    constraints = [{path: digest for path, digest in (run.report.get("inputs") or {}).items() if path.endswith(".sdc")}
                   for run in (start, result)]
    if constraints[0] != constraints[1]:
        differing = sorted(path for path in constraints[0].keys() | constraints[1].keys()
                           if constraints[0].get(path) != constraints[1].get(path))
        raise Unjudged(f"the runs read different constraints: {', '.join(differing[:3])}")


def judge_setup(start: Run, result: Run) -> Bar:
    same_constraints(start, result)
    pairs = scenario_items(start, result, SETUP_KINDS)
    scenarios = sorted({scenario for scenario, *_ in pairs} | set(slack_items(start)) | set(slack_items(result)))
    worse, parts = [], []
    for scenario in scenarios:
        mode, corner = scenario.split("/")
        name = f"setup_slack_{mode}_{corner}_ns"
        wns = [run.figure(name, "slack") for run in (start, result)]
        tns = [0.0, 0.0]
        for where, kind, *items in pairs:
            if where == scenario:
                for side, (run, item) in enumerate(zip((start, result), items)):
                    tns[side] -= slack_misses(run, scenario, kind, item)[1]
        if wns[1] < wns[0] or tns[1] < tns[0]:
            worse.append(scenario)
        parts.append(f"{scenario} {ps(wns[0])}/{ps(tns[0])} -> {ps(wns[1])}/{ps(tns[1])}")
    text = "WNS/TNS ps: " + ", ".join(parts)
    return Bar("timing/setup", not worse, text + (f"; worse in {', '.join(worse)}" if worse else ""))


def judge_hold(start: Run, result: Run) -> Bar:
    same_constraints(start, result)
    totals = {}
    for scenario, kind, *items in scenario_items(start, result, HOLD_KINDS):
        entry = totals.setdefault(scenario, [0, 0])
        for side, (run, item) in enumerate(zip((start, result), items)):
            entry[side] += slack_misses(run, scenario, kind, item)[0]
    if not totals:
        raise Unjudged("neither run has a hold item")
    more = [scenario for scenario, (before, after) in totals.items() if after > before]
    text = "endpoints that miss: " + ", ".join(f"{scenario} {before} -> {after}"
                                               for scenario, (before, after) in sorted(totals.items()))
    return Bar("timing/hold", not more, text + (f"; more in {', '.join(more)}" if more else ""))


def judge_electrical(start: Run, result: Run) -> Bar:
    same_constraints(start, result)
    pairs = scenario_items(start, result, ELECTRICAL_KINDS, "electrical")
    if not pairs:
        raise Unjudged("neither run has a slew or capacitance item")
    more, parts = [], []
    for scenario, kind, *items in pairs:
        before, after = (pins_over(run, scenario, kind, item) for run, item in zip((start, result), items))
        parts.append(f"{kind} {scenario} {before} -> {after}")
        if after > before:
            more.append(f"{kind} {scenario}")
    text = "pins over: " + ", ".join(parts)
    return Bar("timing/slew_cap", not more, text + (f"; more in {', '.join(more)}" if more else ""))


def pins_over(run, scenario, kind, item) -> int:
    found = PINS_OVER.match(item.get("text", ""))
    if found is None:
        raise Unjudged(f"{run.label}: the item {kind}/{scenario} cannot be read: {item.get('text')!r}")
    return int(found["count"])


def ps(nanoseconds) -> str:
    return f"{nanoseconds * 1000:.1f}"


# Layout

def judge_placement(result: Run) -> Bar:
    check = result.check("placement")
    failed = [f"{item.get('name')}: {item.get('text')}" for item in check["items"] if item.get("status") != "pass"]
    passed = check.get("status") == "pass" and not failed
    text = f"result's placement check {check.get('status')}"
    return Bar("layout/placement", passed, text + (f" ({'; '.join(failed[:3])})" if failed else ""))


def router_markers(run: Run) -> list[tuple]:
    run.check("routing")
    path = run.file("routing/violations.txt")
    markers = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip():
            continue
        found = ROUTER_MARKER.match(line.strip())
        try:
            if found is None:
                raise ValueError("no RULE/LAYER: NETS at X Y um")
            markers.append((found["rule"], found["layer"], (float(found["x"]), float(found["y"]))))
        except ValueError as error:
            raise Unjudged(f"{run.label}: {path} line {number} cannot be read ({error})") from None
    return markers


def deck_markers(run: Run) -> list[tuple]:
    check = run.check("drc")
    if not any(item.get("name") == "deck" and item.get("status") == "pass" for item in check["items"]):
        raise Unjudged(f"{run.label}: the drc check shows no run of the deck")
    path = run.file("drc/violations.txt")
    markers = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if not words:
            continue
        try:
            if len(words) != 5:
                raise ValueError("no RULE X0 Y0 X1 Y1")
            markers.append((words[0], "", tuple(float(word) for word in words[1:])))
        except ValueError as error:
            raise Unjudged(f"{run.label}: {path} line {number} cannot be read ({error})") from None
    return markers


def unmatched(start_markers, result_markers) -> list[tuple]:
    """Result markers with no start marker of the same rule and layer at the same place; each start marker matches once."""
    free = {}
    for rule, layer, place in start_markers:
        free.setdefault((rule, layer), []).append(place)
    left = []
    for rule, layer, place in result_markers:
        candidates = free.get((rule, layer), [])
        match = next((index for index, other in enumerate(candidates)
                      if all(abs(a - b) <= MATCH_UM + 1e-9 for a, b in zip(place, other))), None)
        if match is None:
            left.append((rule, layer, place))
        else:
            candidates.pop(match)
    return left


def marker_text(marker) -> str:
    rule, layer, place = marker
    return f"{rule}{'/' + layer if layer else ''} at {' '.join(f'{value:g}' for value in place)}"


def judge_routing(start: Run, result: Run) -> Bar:
    markers = [router_markers(run) for run in (start, result)]
    new = unmatched(*markers)
    items = result.items("routing")
    failed = []
    for name in ROUTING_ITEMS:
        if name not in items:
            raise Unjudged(f"{result.label}: the routing check has no {name} item")
        if items[name].get("status") != "pass":
            failed.append(f"{name}: {items[name].get('text')}")
    text = (f"markers {len(markers[0])} -> {len(markers[1])}, {len(new)} without a match at the start"
            f" ({totals(start, result, 'routing', 'router_violations')})")
    if new:
        text += f"; new: {', '.join(marker_text(marker) for marker in new[:3])}"
    text += "".join(f"; {fault}" for fault in failed)
    return Bar("layout/routing", not new and not failed, text)


def totals(start: Run, result: Run, check, *names) -> str:
    """Sign-off's own totals, shown for information only."""
    parts = []
    for name in names:
        values = []
        for run in (start, result):
            try:
                values.append(f"{run.figure(name, check):g}")
            except Unjudged:
                values.append("?")
        parts.append(f"{name} {values[0]} -> {values[1]}")
    return ", ".join(parts)


def judge_deck(start: Run, result: Run, deck_runs=None) -> Bar:
    """On the whole-die deck runs where given, else on sign-off's sampled windows."""
    if deck_runs is None:
        markers = [deck_markers(run) for run in (start, result)]
        new = unmatched(*markers)
        where, changed = "sign-off's sampled windows only, not the whole die", []
    else:
        runs = [read_deck_run(folder, label) for folder, label in zip(deck_runs, ("start", "result"))]
        # Windows cut from another outline see other margins, so their markers would not compare.
        for key, what in (("deck_sha256", "decks"), ("mode", "modes"), ("die_um", "die outlines")):
            if runs[0][key] != runs[1][key]:
                raise Unjudged(f"the deck runs used different {what}: {runs[0][key]} and {runs[1][key]}")
        markers = [run["markers"] for run in runs]
        new = unmatched_boxes(*markers)
        where, changed = "the whole die", rule_changes(*markers)
    lvs = result.check("lvs")
    failed = [f"{item.get('name')}: {item.get('text')}" for item in lvs["items"] if item.get("status") != "pass"]
    lvs_passed = lvs.get("status") == "pass" and not failed
    sampled = totals(start, result, "drc", "drc_violations", "drc_stock_markers")
    text = (f"{where}: markers {len(markers[0])} -> {len(markers[1])}, {len(new)} without a match at the start"
            f" ({'' if deck_runs is None else 'sign-off windows: '}{sampled})")
    if new:
        text += f"; new: {', '.join(marker_text(marker) for marker in new[:3])}"
    if changed:
        text += f"; by rule, for information: {', '.join(changed[:5])}" + (", ..." if len(changed) > 5 else "")
    text += f"; lvs {lvs.get('status')}" + (f" ({'; '.join(failed[:3])})" if failed else "")
    return Bar("layout/deck", not new and lvs_passed, text)


DECK_HEADER = ("rule", "layer", "x0_um", "y0_um", "x1_um", "y1_um")


def read_deck_run(folder, label) -> dict:
    """The run record and markers of one whole-die deck run; a run that did not finish cannot be judged."""
    folder = Path(folder)
    record_path, markers_path = folder / "deck.json", folder / "markers.tsv"
    if not record_path.is_file():
        raise Unjudged(f"{label}'s deck run: {record_path} is missing")
    try:
        record = json.loads(record_path.read_text())
    except (OSError, ValueError) as error:
        raise Unjudged(f"{label}'s deck run: {record_path} is not readable JSON ({error})") from None
    if not isinstance(record, dict):
        raise Unjudged(f"{label}'s deck run: {record_path} holds no run record")
    if record.get("status") != "finished":
        message = record.get("message") or "no message"
        raise Unjudged(f"{label}'s deck run did not finish (status {record.get('status')}: {message})")
    for key in ("deck_sha256", "mode", "die_um", "marker_total"):
        if record.get(key) in (None, ""):
            raise Unjudged(f"{label}'s deck run: {record_path} has no {key}")
    if not markers_path.is_file():
        raise Unjudged(f"{label}'s deck run: {markers_path} is missing")

    lines = markers_path.read_text().splitlines()
    if not lines or tuple(lines[0].split("\t")) != DECK_HEADER:
        raise Unjudged(f"{label}'s deck run: {markers_path} does not begin with the header {' '.join(DECK_HEADER)}")
    markers = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(DECK_HEADER) or not fields[0] or not fields[1]:
                raise ValueError(f"{len(fields)} fields, not RULE LAYER X0 Y0 X1 Y1")
            box = tuple(float(field) for field in fields[2:])
            if not all(math.isfinite(value) for value in box) or box[0] > box[2] or box[1] > box[3]:
                raise ValueError(f"no box in {' '.join(fields[2:])}")
        except ValueError as error:
            raise Unjudged(f"{label}'s deck run: {markers_path} line {number} cannot be read ({error})") from None
        markers.append((fields[0], fields[1], box))
    if len(markers) != record["marker_total"]:
        raise Unjudged(f"{label}'s deck run: {markers_path} lists {len(markers)} markers and {record_path} "
                       f"{record['marker_total']}")
    return dict(record, markers=markers)


def rule_changes(start_markers, result_markers) -> list[str]:
    counts = [{}, {}]
    for side, markers in enumerate((start_markers, result_markers)):
        for rule, *_ in markers:
            counts[side][rule] = counts[side].get(rule, 0) + 1
    return [f"{rule} {counts[0].get(rule, 0)} -> {counts[1].get(rule, 0)}"
            for rule in sorted(counts[0].keys() | counts[1].keys()) if counts[0].get(rule) != counts[1].get(rule)]


def unmatched_boxes(start_markers, result_markers) -> list[tuple]:
    """As unmatched, through an index on the box's lower left corner, for the tens of thousands of
    markers that a whole die gives."""
    step = round(MATCH_UM * 1000)
    free = {}
    for rule, layer, place in start_markers:
        corner = (round(place[0] * 1000), round(place[1] * 1000))
        free.setdefault((rule, layer, corner), []).append(place)
    left = []
    for rule, layer, place in result_markers:
        x, y = round(place[0] * 1000), round(place[1] * 1000)
        found = None
        # Look at the exact corner first, then at its neighbours within the tolerance.
        for dx, dy in sorted(((dx, dy) for dx in range(-step, step + 1) for dy in range(-step, step + 1)),
                             key=lambda move: abs(move[0]) + abs(move[1])):
            candidates = free.get((rule, layer, (x + dx, y + dy)), [])
            match = next((index for index, other in enumerate(candidates)
                          if all(abs(a - b) <= MATCH_UM + 1e-9 for a, b in zip(place, other))), None)
            if match is not None:
                found = candidates.pop(match)
                break
        if found is None:
            left.append((rule, layer, place))
    return left


def judge_wirelength(start: Run, result: Run, limit_um, noise_report=None) -> Bar:
    lengths = [run.figure("wire_length_um", "routing") for run in (start, result)]
    if limit_um is None and noise_report is not None:
        limit_um = read_noise_limit(noise_report)
    if limit_um is None:
        # A pass that rerouted nothing needs no noise figure: its wiring is the start's.
        rerouted = result.figure("nets_rerouted", "frozen")
        if rerouted == 0 and lengths[1] == lengths[0]:
            return Bar("layout/wirelength", True, f"{lengths[0]:.1f} -> {lengths[1]:.1f} um, no net rerouted")
        raise Unjudged("no wirelength limit: give the noise report of the pass's own nets")
    growth, allowed = lengths[1] - lengths[0], max(0.0, limit_um)
    text = (f"{lengths[0]:.1f} -> {lengths[1]:.1f} um, growth {growth:+.1f} um "
            f"(at most {allowed:.1f}, noise {limit_um:+.1f})")
    return Bar("layout/wirelength", growth <= allowed, text)


def read_noise_limit(path) -> float:
    try:
        return noise.read_report(Path(path)).wirelength_limit_um
    except InputError as error:
        raise Unjudged(str(error)) from None


# Logic

def expected_edits(changes_path) -> tuple[int, int]:
    """(cells removed, cells resized) that the applied lines of a change list give."""
    try:
        parsed = changelist.parse(Path(changes_path))
    except InputError as error:
        raise Unjudged(str(error)) from None
    removed, masters = set(), {}
    for change in parsed.live():
        if change.kind == "remove_buffer":
            removed.add(change.instance)
        else:
            first = masters.get(change.instance, (change.from_master, None))[0]
            masters[change.instance] = (first, change.to_master)
    resized = {name for name, (first, last) in masters.items() if first != last and name not in removed}
    return len(removed), len(resized)


def read_rerouted(path) -> int:
    path = Path(path)
    if not path.is_file():
        raise Unjudged(f"{path}: rerouted nets not found")
    return len({line.strip() for line in path.read_text().splitlines() if line.strip()})


def judge_logic(result: Run, changes, rerouted) -> Bar:
    faults = []
    for name in ("equiv", "frozen"):
        check = result.check(name)
        if check.get("status") != "pass":
            failed = [item for item in check["items"] if item.get("status") != "pass"]
            faults.append(f"{name} {check.get('status')}"
                          + (f" ({failed[0].get('name')}: {failed[0].get('text')})" if failed else ""))
    if changes is None:
        raise Unjudged("no change list, so the frozen figures cannot be checked")
    if rerouted is None:
        raise Unjudged("no rerouted_nets.txt, so nets_rerouted cannot be checked")
    removed, resized = expected_edits(changes)
    limits = {"cells_added": (0, "=="), "cells_moved": (0, "=="), "cells_removed": (removed, "=="),
              "cells_resized": (resized, "=="), "nets_rerouted": (read_rerouted(rerouted), "<=")}
    parts = []
    for name, (limit, relation) in limits.items():
        value = result.figure(name, "frozen")
        held = value == limit if relation == "==" else value <= limit
        parts.append(f"{name} {value:g} ({'=' if relation == '==' else '<='} {limit})")
        if not held:
            faults.append(f"{name} is {value:g}, not {'' if relation == '==' else 'at most '}{limit}")
    text = "equiv and frozen pass" if not faults else "; ".join(faults)
    return Bar("logic", not faults, f"{text}; " + ", ".join(parts))


# Comparison

def compare(start_folder, result_folder, config=None, changes=None, rerouted=None, wirelength_limit_um=None,
            noise_report=None, show=None, deck_runs=None) -> list[Bar]:
    """Every bar in order; a bar that cannot be judged fails."""
    start, result = Run(start_folder, "start"), Run(result_folder, "result")
    bars = []

    def judge(name, step):
        try:
            bar = step()
        except Unjudged as error:
            bar = Bar(name, False, f"cannot be judged: {error}")
        bars.append(bar)
        if show:
            show(bar)

    judge("leakage", lambda: judge_leakage(start, result, config))
    judge("timing/setup", lambda: judge_setup(start, result))
    judge("timing/hold", lambda: judge_hold(start, result))
    judge("timing/slew_cap", lambda: judge_electrical(start, result))
    judge("layout/placement", lambda: judge_placement(result))
    judge("layout/routing", lambda: judge_routing(start, result))
    judge("layout/deck", lambda: judge_deck(start, result, deck_runs))
    judge("layout/wirelength", lambda: judge_wirelength(start, result, wirelength_limit_um, noise_report))
    judge("logic", lambda: judge_logic(result, changes, rerouted))
    return bars


def verdict(bars) -> tuple[bool, str]:
    """The four bars, each failing with any of its parts."""
    passed, words = True, []
    for group in GROUPS:
        members = [bar for bar in bars if bar.name.split("/")[0] == group]
        failed = [bar.name for bar in members if not bar.passed]
        if failed or not members:
            passed = False
            words.append(f"{group} FAIL" + (f" ({', '.join(failed)})" if failed and failed != [group] else ""))
        else:
            words.append(f"{group} pass")
    return passed, ("PASS" if passed else "FAIL") + ": " + ", ".join(words)


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(prog="python3 -m legrandite.judge",
                                     description="Compare a result's sign-off run with its start's.")
    parser.add_argument("start", type=Path, help="output folder of sign-off on the start")
    parser.add_argument("result", type=Path, help="output folder of sign-off on the result")
    parser.add_argument("--config", type=Path, help="the pass's configuration, whose library tells the macros")
    parser.add_argument("--changes", type=Path, help="the pass's changes.tcl")
    parser.add_argument("--rerouted", type=Path, help="the pass's rerouted_nets.txt (default: beside --changes)")
    parser.add_argument("--noise", type=Path, help="report of legrandite noise on the pass's rerouted nets")
    parser.add_argument("--deck-start", type=Path, help="output folder of scripts/deck_die.py on the start")
    parser.add_argument("--deck-result", type=Path, help="output folder of scripts/deck_die.py on the result")
    arguments = parser.parse_args(argv)
    if (arguments.deck_start is None) != (arguments.deck_result is None):
        parser.error("--deck-start and --deck-result go together")
    deck_runs = (arguments.deck_start, arguments.deck_result) if arguments.deck_start else None

    rerouted = arguments.rerouted
    if rerouted is None and arguments.changes is not None:
        rerouted = arguments.changes.parent / "rerouted_nets.txt"
    print(f"judge: start {arguments.start}, result {arguments.result}", flush=True)

    def show(bar):
        print(f"{bar.name:18} {'pass' if bar.passed else 'FAIL'}  {bar.text}", flush=True)

    bars = compare(arguments.start, arguments.result, config=arguments.config, changes=arguments.changes,
                   rerouted=rerouted, noise_report=arguments.noise, show=show, deck_runs=deck_runs)
    passed, text = verdict(bars)
    print(f"verdict {text}", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
