# Change-list replay

import csv
import math
from dataclasses import dataclass
from pathlib import Path

from legrandite.candidates import Candidate, instance_pins
from legrandite.changes import Change, ChangeList

APPLIES = "applies"
REASONS = ("already_applied", "master_changed", "instance_missing", "function_changed", "nets_changed")


@dataclass
class Line:
    number: int
    change: Change
    outcome: str                     # applies, or one of REASONS, or an exclusion code
    target: str | None = None
    detail: str = ""


def plan(change_list: ChangeList, library, connectivity, excluded: dict[str, str] | None = None) -> list[Line]:
    """Decides line by line what applies, following the earlier lines' edits in a copy of the connectivity."""
    excluded = excluded or {}
    lines = []
    for number, change in enumerate(change_list.changes, start=1):
        number = change.source_line or number
        if change.backed_out:
            continue
        if change.kind == "swap_master":
            line = _swap(number, change, library, connectivity)
        else:
            line = _removal(number, change, library, connectivity)
        if line.outcome == APPLIES and change.instance in excluded:
            line.outcome, line.target, line.detail = excluded[change.instance], None, "excluded on this netlist"
        if line.outcome == APPLIES:
            _follow(line, library, connectivity)
        lines.append(line)
    return lines


def _swap(number: int, change: Change, library, connectivity) -> Line:
    instance = connectivity.design.instances.get(change.instance)
    if instance is None:
        return Line(number, change, "instance_missing")
    present = instance.master
    if present == change.to_master:
        return Line(number, change, "already_applied")
    if change.from_master not in library.masters or change.to_master not in library.masters:
        return Line(number, change, "master_changed", detail="a recorded master is not in the library")
    if not _same_function(library, present, change.from_master):
        return Line(number, change, "function_changed", detail=f"now {present}")

    if present == change.from_master:
        target = change.to_master
    elif present in (library.vt_group(change.from_master) or []):
        target = _twin(library, present, change.to_master)
        if target is None or target == present:
            outcome = "already_applied" if target == present else "master_changed"
            return Line(number, change, outcome, detail=f"now {present}")
        if target not in library.vt_targets(present):
            return Line(number, change, "master_changed", detail=f"now {present}, {target} leaks more or is not allowed")
    else:
        return Line(number, change, "master_changed", detail=f"now {present}")

    recorded = dict(change.nets)
    present_nets = dict(connectivity.signal_pairs(change.instance))
    if recorded != present_nets:
        return Line(number, change, "nets_changed", detail=_net_difference(recorded, present_nets))
    return Line(number, change, APPLIES, target=target)


def _twin(library, present: str, target: str) -> str | None:
    """The member of the present master's Vt group with the target's flavour.

    The flavour is the set of implant layers in the LEF macro. Where the macros carry none, the member whose
    leakage stands in the same ratio to its group's lowest as the target's does is taken.
    """
    group = library.vt_group(present) or [present]
    wanted = _implants(library, target)
    if wanted:
        matches = [member for member in group if _implants(library, member) == wanted]
        return matches[0] if len(matches) == 1 else None
    target_group = library.vt_group(target) or [target]
    ratio = math.log(library.leakage(target) / library.leakage(target_group[0]))
    lowest = library.leakage(group[0])
    return min(group, key=lambda member: abs(math.log(library.leakage(member) / lowest) - ratio))


def _implants(library, name: str) -> frozenset:
    macro = library.masters[name].macro
    if macro is None:
        return frozenset()
    return frozenset(macro.layers() & set(library.implant_layers))


def _removal(number: int, change: Change, library, connectivity) -> Line:
    design = connectivity.design
    instance = design.instances.get(change.instance)
    if instance is None:
        if change.out_net not in design.nets and change.in_net in design.nets:
            return Line(number, change, "already_applied", detail="buffer gone and its nets joined")
        return Line(number, change, "instance_missing")
    present = instance.master
    if present != change.from_master:
        if change.from_master in library.masters and _same_function(library, present, change.from_master):
            return Line(number, change, "master_changed", detail=f"now {present}")
        return Line(number, change, "function_changed", detail=f"now {present}")
    inputs, outputs = instance_pins(library, connectivity, change.instance)
    if len(inputs) != 1 or len(outputs) != 1:
        return Line(number, change, "nets_changed", detail="buffer pins not both connected")
    in_net = connectivity.net_of(change.instance, inputs[0])
    out_net = connectivity.net_of(change.instance, outputs[0])
    if (in_net, out_net) != (change.in_net, change.out_net):
        return Line(number, change, "nets_changed", detail=f"now -in {in_net} -out {out_net}")
    return Line(number, change, APPLIES)


def _same_function(library, first: str, second: str) -> bool:
    one, other = library.masters[first], library.masters[second]
    return one.functions == other.functions and set(one.pins) == set(other.pins)


def _net_difference(recorded: dict, present: dict) -> str:
    for pin in sorted(set(recorded) | set(present)):
        if recorded.get(pin) != present.get(pin):
            return f"pin {pin} recorded on {recorded.get(pin, '-')}, now on {present.get(pin, '-')}"
    return ""


def _follow(line: Line, library, connectivity):
    change = line.change
    if change.kind == "swap_master":
        connectivity.swap(change.instance, line.target)
        return
    inputs, outputs = instance_pins(library, connectivity, change.instance)
    connectivity.remove_buffer(change.instance, inputs[0], outputs[0])


def by_round(lines: list[Line]) -> list[tuple[int, list[Line]]]:
    """The physical lines by their recorded round, rounds ascending and lines in list order."""
    groups: dict[int, list[Line]] = {}
    for line in lines:
        if line.change.stage == "physical":
            groups.setdefault(line.change.round, []).append(line)
    return sorted(groups.items())


def candidates(lines: list[Line], library, design) -> list[Candidate]:
    """Turns the lines that apply into candidates, in file order, for guarded application."""
    result = []
    for line in lines:
        if line.outcome != APPLIES:
            continue
        change = line.change
        if change.kind == "remove_buffer":
            move = "remove_buffer"
        elif line.target in (library.vt_group(change.from_master) or []):
            move = "vt"
        else:
            move = "downsize"
        targets = [line.target] if line.target else []
        nets = sorted({net for _, net in change.nets} | {net for net in (change.in_net, change.out_net) if net})
        result.append(Candidate(change.instance, design.instances[change.instance].master, move,
                                targets=targets, target=line.target, nets=nets))
    return result


def write_tsv(path: Path, lines: list[Line], change_list: ChangeList):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(("line", "instance", "command", "outcome", "target", "detail"))
        for line in lines:
            writer.writerow((line.number, line.change.instance, line.change.kind, line.outcome,
                             line.target or "-", line.detail or "-"))
