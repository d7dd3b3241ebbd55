# Pass report

import csv
import os
import resource
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

COLUMNS = ("instance", "master", "move", "target", "state", "reason", "leakage_saved_nw",
           "worst_scenario", "slack_ps")
MOVES = ("vt", "downsize", "remove_buffer")
PHYSICAL_MOVES = ("downsize", "remove_buffer")
FIGURES = (("setup_wns_ps", "setup WNS (ps)"), ("setup_tns_ps", "setup TNS (ps)"),
           ("hold_wns_ps", "hold WNS (ps)"), ("hold_tns_ps", "hold TNS (ps)"),
           ("setup_viol", "setup violations"), ("hold_viol", "hold violations"),
           ("slew_viol", "slew violations"), ("cap_viol", "cap violations"),
           ("fanout_viol", "fanout violations"))


def write_tsv(path: Path, rows):
    rows = sorted(rows, key=lambda row: (row.instance, MOVES.index(row.move) if row.move in MOVES else 9))
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(COLUMNS)
        for row in rows:
            saved = row.saved_nw if row.state == "applied" else 0.0
            writer.writerow([
                row.instance,
                row.master,
                row.move,
                row.target or "-",
                row.state,
                row.reason,
                f"{saved:.5f}",
                row.decided_scenario or "-",
                "-" if row.decided_slack_ps is None else f"{row.decided_slack_ps:.2f}",
            ])


def leakage_by_corner(library, design, corners) -> dict[str, float]:
    """Standard-cell leakage in nW at each corner; macros are left out because their models carry no power data."""
    totals = {corner.name: 0.0 for corner in corners}
    for instance in design.instances.values():
        master = library.masters[instance.master]
        if master.is_macro:
            continue
        for corner in corners:
            totals[corner.name] += library.leakage(instance.master, corner.name)
    return totals


@dataclass
class Clock:
    steps: list[tuple[str, float]] = field(default_factory=list)

    def add(self, step: str, seconds: float):
        for index, (name, total) in enumerate(self.steps):
            if name == step:
                self.steps[index] = (name, total + seconds)
                return
        self.steps.append((step, seconds))


def tool_peak_mb() -> float:
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0


def process_peak_mb(pid: int) -> float | None:
    try:
        with open(f"/proc/{pid}/status") as stream:
            for line in stream:
                if line.startswith("VmHWM:"):
                    return int(line.split()[1]) / 1024.0
    except OSError:
        return None
    return None


def children_peak_mb() -> float:
    return resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024.0


@dataclass
class Summary:
    command: str
    start_figures: dict[str, dict[str, float]]
    end_figures: dict[str, dict[str, float]]
    leakage_before: dict[str, float]
    leakage_after: dict[str, float]
    typical: str
    rows: list
    clock: Clock
    requests: Clock
    worker_peaks_mb: dict[str, float]
    result: str
    notes: list[str] = field(default_factory=list)
    hold_buffers: set[str] = field(default_factory=set)


def write_summary(path: Path, summary: Summary):
    lines = [f"legrandite {summary.command}", "", f"result: {summary.result}"]
    lines += [f"note: {note}" for note in summary.notes]

    lines += ["", "Timing per scenario (start -> end)", ""]
    scenarios = list(summary.start_figures)
    width = max([len(label) for _, label in FIGURES] + [8])
    lines.append(f"{'':{width}}  " + "  ".join(f"{name:>23}" for name in scenarios))
    for key, label in FIGURES:
        cells = []
        for scenario in scenarios:
            before = summary.start_figures[scenario].get(key)
            after = summary.end_figures.get(scenario, {}).get(key)
            cells.append(f"{_figure(before):>10} -> {_figure(after):>9}")
        lines.append(f"{label:{width}}  " + "  ".join(f"{cell:>23}" for cell in cells))

    lines += ["", "Standard-cell leakage (nW, macros excluded)", ""]
    lines.append(f"{'corner':12} {'start':>14} {'result':>14} {'saved':>8}")
    for corner, before in summary.leakage_before.items():
        after = summary.leakage_after.get(corner, before)
        saved = 100.0 * (before - after) / before if before else 0.0
        marker = "  (typical)" if corner == summary.typical else ""
        lines.append(f"{corner:12} {before:14.3f} {after:14.3f} {saved:7.2f}%{marker}")

    lines += ["", "Leakage saved per move kind (typical corner)", ""]
    saved = Counter()
    applied = Counter()
    for row in summary.rows:
        if row.state == "applied" and row.move in MOVES:
            saved[row.move] += row.saved_nw
            applied[row.move] += 1
    lines.append(f"{'move':14} {'applied':>8} {'saved (nW)':>14}")
    for move in MOVES:
        lines.append(f"{move:14} {applied[move]:8d} {saved[move]:14.3f}")

    lines += ["", "Rows per reason", ""]
    reasons = Counter(row.reason for row in summary.rows)
    for reason, count in sorted(reasons.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"{reason:18} {count:8d}")

    lines += ["", "hold buffers"]
    for reason, count in _counted(hold_buffer_reasons(summary.rows, summary.hold_buffers)):
        lines.append(f"  {reason} {count}")

    lines += ["", "physical candidates left alone"]
    left = [row for row in summary.rows if row.move in PHYSICAL_MOVES and row.state == "left"]
    held = Counter()
    for row in left:
        held[row.reason] += max(row.saved_nw, 0.0)
    for reason, count in _counted(row.reason for row in left):
        lines.append(f"  {reason} {count} {held[reason]:.3f} nW")

    lines += ["", "Time per step (s)", ""]
    for step, seconds in summary.clock.steps:
        lines.append(f"{step:24} {seconds:9.1f}")
    lines.append(f"{'total':24} {sum(seconds for _, seconds in summary.clock.steps):9.1f}")

    lines += ["", "Time in worker requests (s)", ""]
    for kind, seconds in summary.requests.steps:
        lines.append(f"{kind:24} {seconds:9.1f}")

    lines += ["", "Peak memory (MB)", ""]
    lines.append(f"{'tool':24} {tool_peak_mb():9.0f}")
    for name, peak in summary.worker_peaks_mb.items():
        lines.append(f"{'worker ' + name:24} {peak:9.0f}")
    if summary.worker_peaks_mb:
        lines.append(f"{'workers together':24} {sum(summary.worker_peaks_mb.values()):9.0f}")

    scratch = Path(str(path) + ".part")
    scratch.write_text("\n".join(lines) + "\n")
    os.replace(scratch, path)


def hold_buffer_reasons(rows, names: set[str]) -> list[str]:
    """One reason for each hold buffer of the start: an applied move's, else that of its removal, its
    downsize, its Vt swap or its exclusion, in that order."""
    order = {"remove_buffer": 0, "downsize": 1, "vt": 2, "none": 3}
    found = {}
    for row in rows:
        if row.instance not in names:
            continue
        rank = (row.state != "applied", order.get(row.move, 4))
        if row.instance not in found or rank < found[row.instance][0]:
            found[row.instance] = (rank, row.reason)
    # A replay without a pass classifies nothing, and its other hold buffers were never tried.
    return [reason for _, reason in found.values()] + ["not_reached"] * len(set(names) - set(found))


def _counted(items) -> list[tuple[str, int]]:
    return sorted(Counter(items).items(), key=lambda item: (-item[1], item[0]))


def _figure(value) -> str:
    if value is None:
        return "-"
    if float(value).is_integer() and abs(value) < 1e9:
        return f"{int(value)}"
    return f"{value:.2f}"
