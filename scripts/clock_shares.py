#!/usr/bin/env python3
# Setup slack share of each clock

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from legrandite import config as configuration  # noqa: E402
from legrandite import worker  # noqa: E402

RESULT = re.compile(r"^CLOCK (\S+) period (\S+) slack (\S+) endpoint (\S+)$")

# Take each clock's worst path among those it captures, crossings included
QUERY = """
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -to $clock -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "CLOCK $name period [get_property $clock period] slack none endpoint -"
    continue
  }
  set path [lindex $paths 0]
  puts "CLOCK $name period [get_property $clock period] slack [get_property $path slack] endpoint [get_full_name [get_property $path endpoint]]"
}
"""


def read_clocks(scenario, text: str) -> list[dict]:
    rows = []
    for line in text.splitlines():
        if not line.startswith("CLOCK "):
            continue
        match = RESULT.match(line)
        if not match:
            raise SystemExit(f"clock_shares: cannot read {line!r} from {scenario.name}")
        name, period, slack, endpoint = match.groups()
        if slack == "none":
            raise SystemExit(f"clock_shares: clock {name} captures no path in {scenario.name}")
        period_ps, slack_ps = float(period), float(slack)
        rows.append({"mode": scenario.mode.name, "corner": scenario.corner.name, "clock": name,
                     "period_ps": f"{period_ps:.1f}", "setup_slack_ps": f"{slack_ps:.2f}",
                     "share_pct": f"{100.0 * slack_ps / period_ps:.2f}", "endpoint": endpoint})
    if not rows:
        raise SystemExit(f"clock_shares: no clock reported by {scenario.name}")
    return rows


def main() -> int:
    parser = argparse.ArgumentParser(description="worst slow-corner setup slack of each clock in each mode, "
                                                 "as a share of its period")
    parser.add_argument("config", type=Path, help="the tool's configuration of the block")
    parser.add_argument("--out", type=Path, required=True, help="folder for the sessions and clock_shares.tsv")
    arguments = parser.parse_args()

    config = configuration.load(arguments.config, optional=("noise_report",))
    scenarios = [worker.Scenario(mode, corner) for mode in config.modes for corner in config.corners
                 if corner.role == "slow"]

    # Time the start as the tool does, which agrees with sign-off
    print(f"clock_shares: starting {len(scenarios)} timing workers", flush=True)
    pool = worker.Pool(scenarios, config, arguments.out / "logs")
    try:
        texts = pool.broadcast(QUERY)
    finally:
        pool.close()
    rows = [row for scenario in scenarios for row in read_clocks(scenario, texts[scenario.name])]

    # Write the table
    table = arguments.out / "clock_shares.tsv"
    with open(table, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]), delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print(f"{row['mode']:8} {row['corner']:4} {row['clock']:10} period {row['period_ps']:>7} ps  "
              f"slack {row['setup_slack_ps']:>8} ps  {row['share_pct']:>6}%  {row['endpoint']}")
    print(f"clock_shares: {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
