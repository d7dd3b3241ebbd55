#!/usr/bin/env python3
# Release run figures

import argparse
import csv
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from legrandite import judge, noise

SUMMARY_SECTIONS = ("Leakage saved per move kind", "Rows per reason", "hold buffers", "physical candidates left alone",
                    "Time per step", "Peak memory", "Standard-cell leakage")


def heading(text: str):
    print(f"\n## {text}\n")


def read_json(path: Path) -> dict:
    if not path.is_file():
        raise SystemExit(f"release_figures: {path} is missing")
    return json.loads(path.read_text())


def steps(record: dict):
    heading("Steps")
    print(f"machine {record['machine_memory_gb']} GB, swap {record['machine_swap_gb']} GB, "
          f"peak used {record.get('machine_peak_gb')} GB, peak swap {record.get('machine_peak_swap_gb')} GB, "
          f"{record.get('hours')} h, passed {record.get('passed')}")
    print("| step | status | minutes | machine peak so far (GB) |")
    print("|---|---|---|---|")
    for step in record["steps"]:
        status = step["status"] if "verdict" not in step else f"{step['status']} ({step['verdict']})"
        print(f"| {step['name']} | {status} | {step['seconds'] / 60:.1f} | {step['machine_peak_gb_so_far']} |")
    print(f"\nguard check on the largest round: past {record.get('largest_round_past_guard')}, "
          f"rerun {record.get('rerun')}")


def clock_shares(build: Path, block: str):
    heading("Clock slack shares at the start")
    path = build / block / "clock_shares" / "clock_shares.tsv"
    if not path.is_file():
        raise SystemExit(f"release_figures: {path} is missing")
    print(path.read_text().rstrip())


def summary_sections(path: Path):
    """Prints the summary's verdict, its stage notes and the sections that the run record quotes."""
    if not path.is_file():
        raise SystemExit(f"release_figures: {path} is missing")
    text = path.read_text()
    for line in text.splitlines():
        if line.startswith(("result:", "note: physical stage", "note: routed wirelength", "note: fresh workers")):
            print(line)

    # a one-line title paragraph goes with the paragraph after it
    paragraphs = [part for part in text.split("\n\n") if part.strip()]
    for index, paragraph in enumerate(paragraphs):
        if not paragraph.strip().startswith(SUMMARY_SECTIONS):
            continue
        print()
        print(paragraph.rstrip())
        if len(paragraph.strip().splitlines()) == 1 and index + 1 < len(paragraphs):
            print(paragraphs[index + 1].rstrip())


def rounds(folder: Path):
    heading("Rounds")
    path = folder / "rounds.tsv"
    if not path.is_file():
        raise SystemExit(f"release_figures: {path} is missing")
    print(path.read_text().rstrip())


def leakage(build: Path, block: str, config: Path):
    heading("Leakage by sign-off")
    start = judge.Run(build / "signoff" / f"{block}-start", "start")
    for name in ("result", "result-vt"):
        run = judge.Run(build / "signoff" / f"{block}-{name}", name)
        try:
            bar = judge.judge_leakage(start, run, config)
        except judge.Unjudged as error:
            print(f"{name}: not judged, {error}")
            continue
        print(f"{name}: {'pass' if bar.passed else 'FAIL'} {bar.text}")


def guard(build: Path, block: str):
    heading("Guard and wirelength limit")
    used = noise.read_report(build / block / "noise" / "noise.txt")
    measured = noise.read_report(build / block / "noise-round" / "noise.txt")
    past = noise.exceeded(used, measured)
    print(f"largest round against the guard: {len(past)} scenario and check pairs past it {past}")
    for name in ("noise", "noise-round", "noise-pass"):
        path = build / block / name / "noise.txt"
        print(f"\n{name}:")
        print("\n".join(line for line in path.read_text().splitlines()
                        if line.startswith(("guard ", "wirelength_limit", "run "))))


def judged(build: Path, block: str):
    heading("Bars")
    log = build / block / "release" / "judge.log"
    if not log.is_file():
        raise SystemExit(f"release_figures: {log} is missing")
    print("\n".join(line for line in log.read_text().splitlines() if not line.startswith("judge:")))


def main() -> int:
    parser = argparse.ArgumentParser(description="print the figures of a release run for its record")
    parser.add_argument("block")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--config", type=Path, help="the pass configuration (default: the block's)")
    arguments = parser.parse_args()
    block, build = arguments.block, arguments.build
    config = arguments.config or Path(f"tests/cases/imgpipe/pass/{block}.toml")

    steps(read_json(build / block / "release" / "release.json"))
    clock_shares(build, block)
    guard(build, block)
    rounds(build / block / "result")
    for name in ("result", "result-vt"):
        heading(f"Summary of {name}")
        summary_sections(build / block / name / "summary.txt")
    leakage(build, block, config)
    judged(build, block)
    return 0


if __name__ == "__main__":
    sys.exit(main())
