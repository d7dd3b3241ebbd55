# Worker request times in the summary

import pytest

from conftest import progress
from legrandite import report
from legrandite.candidates import Candidate

HEADING = "Time in worker requests (s)"
FIGURES = {"setup_wns_ps": -1.5, "setup_tns_ps": -3.0, "hold_wns_ps": 2.0, "hold_tns_ps": 0.0, "setup_viol": 2,
           "hold_viol": 0, "slew_viol": 0, "cap_viol": 0, "fanout_viol": 0}
# Each kind is added twice, as a pass adds one figure per request.
REQUESTS = [("measure", 12.2), ("pin query", 3.5), ("apply", 4.0), ("measure", 30.5), ("path query", 0.7),
            ("undo", 1.3), ("true-up", 6.0), ("apply", 2.5), ("pin query", 0.5), ("true-up", 9.0)]
TOTALS = {"measure": 42.7, "pin query": 4.0, "apply": 6.5, "path query": 0.7, "undo": 1.3, "true-up": 15.0}


def summary(requests):
    clock = report.Clock()
    for step, seconds in (("load", 20.0), ("start timing", 5.0), ("vt stage", 90.0), ("write", 4.0)):
        clock.add(step, seconds)
    row = Candidate("u1", "INVx2_ASAP7_75t_SL", "vt", targets=["INVx2_ASAP7_75t_R"], target="INVx2_ASAP7_75t_R",
                    saved_nw=2.8)
    row.decide("applied", "applied", "func/SS", 12.5)
    return report.Summary(command="recover", start_figures={"func/SS": FIGURES}, end_figures={"func/SS": FIGURES},
                          leakage_before={"SS": 100.0, "TT": 50.0, "FF": 200.0},
                          leakage_after={"SS": 90.0, "TT": 45.0, "FF": 180.0}, typical="TT", rows=[row],
                          clock=clock, requests=requests, worker_peaks_mb={"func/SS": 900.0},
                          result="meets every floor")


def section(path):
    """The lines of the request section, between its heading and the next blank line that follows a figure."""
    lines = path.read_text().splitlines()
    assert HEADING in lines, f"summary.txt has no section {HEADING!r}:\n" + "\n".join(lines)
    body = []
    for line in lines[lines.index(HEADING) + 1:]:
        if not line.strip():
            if body:
                break
            continue
        body.append(line)
    progress(f"{HEADING}: " + "; ".join(" ".join(line.split()) for line in body))
    return body


def figures(body):
    found = {}
    for line in body:
        kind, _, seconds = line.rstrip().rpartition(" ")
        kind = kind.strip()
        try:
            found.setdefault(kind, []).append(float(seconds))
        except ValueError:
            pytest.fail(f"cannot read the request line {line!r}")
    return found


def test_one_line_per_kind_of_request(tmp_path):
    requests = report.Clock()
    for kind, seconds in REQUESTS:
        requests.add(kind, seconds)
    report.write_summary(tmp_path / "summary.txt", summary(requests))
    found = figures(section(tmp_path / "summary.txt"))
    assert sorted(found) == sorted(TOTALS)
    for kind, seconds in TOTALS.items():
        assert len(found[kind]) == 1, f"{kind} has {len(found[kind])} lines"
        assert found[kind][0] == pytest.approx(seconds, abs=0.05), kind


def test_section_follows_the_step_times(tmp_path):
    requests = report.Clock()
    requests.add("measure", 7.0)
    report.write_summary(tmp_path / "summary.txt", summary(requests))
    lines = (tmp_path / "summary.txt").read_text().splitlines()
    assert lines.index("Time per step (s)") < lines.index(HEADING) < lines.index("Peak memory (MB)")
    # The request times are a part of the steps' times, not a step of their own.
    steps = lines[lines.index("Time per step (s)"):lines.index(HEADING)]
    total = next(line for line in steps if line.startswith("total"))
    assert float(total.split()[-1]) == pytest.approx(119.0, abs=0.05)
    assert figures(section(tmp_path / "summary.txt")) == {"measure": [7.0]}
