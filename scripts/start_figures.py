#!/usr/bin/env python3
"""Start figures of a sign-off run, as tables for a run record."""

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from legrandite import judge  # noqa: E402

FIGURES = (("placed_cells", "placed cells", "{:.0f}"), ("cell_area_um2", "standard-cell area (um2)", "{:.1f}"),
           ("macro_area_um2", "macro area (um2)", "{:.1f}"), ("core_area_um2", "core area (um2)", "{:.1f}"),
           ("utilisation_pct", "utilisation (%)", "{:.1f}"), ("wire_length_um", "wirelength (um)", "{:.1f}"),
           ("vias", "vias", "{:.0f}"), ("router_violations", "router violations", "{:.0f}"),
           ("drc_violations", "deck violations", "{:.0f}"), ("drc_stock_markers", "deck markers in rules that stock blocks break too, not judged", "{:.0f}"))


def flavour(master: str) -> str:
    """The Vt flavour that ends an asap7 cell name."""
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith(suffix):
            return name
    return "other"


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off output folder")
    parser.add_argument("--config", type=Path, required=True, help="the tool's configuration, for the library")
    args = parser.parse_args()
    run = judge.Run(args.run, args.run.name)
    macros = judge.Macros(args.config, (run,))
    lines = [f"Sign-off run `{args.run}`, verdict {run.report.get('verdict')}.", ""]

    # Size and layout
    lines += ["| figure | value |", "|---|---|"]
    for key, label, form in FIGURES:
        value = (run.report.get("figures") or {}).get(key)
        lines.append(f"| {label} | {form.format(value) if isinstance(value, (int, float)) else 'not reported'} |")

    # Vt mix and leakage
    power = run.power()
    masters = macros.library.masters
    cells = {name: (master, watts) for name, (master, watts) in power.items()
             if not macros.is_macro(master) and not masters[master].is_physical_only}
    counts, leakage = Counter(), defaultdict(float)
    for master, watts in cells.values():
        counts[flavour(master)] += 1
        leakage[flavour(master)] += watts
    total = sum(leakage.values())
    corner = judge.power_corner(run) or "the power corner"
    lines += ["", f"| flavour | cells | share of cells | leakage at {corner} (nW) | share of leakage |",
              "|---|---|---|---|---|"]
    for name in ("RVT", "LVT", "SLVT", "other"):
        if counts[name]:
            lines.append(f"| {name} | {counts[name]} | {100 * counts[name] / len(cells):.1f}% | "
                         f"{leakage[name] * 1e9:.1f} | {100 * leakage[name] / total:.1f}% |")
    lines.append(f"| all logic cells (no fill, tap or decap) | {len(cells)} | | {total * 1e9:.1f} | |")
    library = macros.library
    others = []
    for name in library.corners:
        if name != library.typical:
            watts = sum(library.leakage(master, name) for master, _ in cells.values()) * 1e-9
            others.append(f"{name} {watts * 1e9:.1f} nW")
    lines += ["", f"Standard-cell leakage at {corner} is sign-off's; by Liberty's state average, for "
                  f"information: {', '.join(others)}. SRAMs are excluded."]

    # Timing by scenario
    lines += ["", "| scenario | setup WNS (ps) | setup TNS (ps) | hold WNS (ps) | hold misses | slew over | "
                  "capacitance over |", "|---|---|---|---|---|---|---|"]
    electrical = run.items("electrical")
    for scenario, kinds in sorted(judge.slack_items(run).items()):
        setup = min(float(judge.SLACK_TEXT.match(kinds[kind]["text"])["value"]) for kind in judge.SETUP_KINDS
                    if kind in kinds)
        hold = min(float(judge.SLACK_TEXT.match(kinds[kind]["text"])["value"]) for kind in judge.HOLD_KINDS
                   if kind in kinds)
        tns = sum(judge.slack_misses(run, scenario, kind, kinds[kind])[1] for kind in judge.SETUP_KINDS if kind in kinds)
        holds = sum(judge.slack_misses(run, scenario, kind, kinds[kind])[0] for kind in judge.HOLD_KINDS if kind in kinds)
        over = [judge.pins_over(run, scenario, kind, electrical.get(f"{kind}/{scenario}"))
                for kind in ("slew", "capacitance")]
        lines.append(f"| {scenario} | {1000 * setup:.1f} | {0.0 - 1000 * tns:.1f} | {1000 * hold:.1f} | {holds} | "
                     f"{over[0]} | {over[1]} |")

    # Checks
    lines += ["", "| check | status | first failing item or note |", "|---|---|---|"]
    for name, check in run.report["checks"].items():
        failing = [item for item in check.get("items", []) if item.get("status") not in ("pass", None)]
        text = f"{failing[0].get('name')}: {failing[0].get('text')}" if failing else "; ".join(check.get("notes") or [])
        lines.append(f"| {name} | {check.get('status')} | {text[:160]} |")
    for name in run.report.get("not_run") or []:
        lines.append(f"| {name} | not run | |")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except judge.Unjudged as error:
        print(f"start_figures: {error}", file=sys.stderr)
        sys.exit(1)
