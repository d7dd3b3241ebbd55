# Pass with its physical stage on the reduced block

import csv
import os
import re

import pytest

from conftest import mini_config, mini_data, progress, run_tool, write_config

BATCH_NETS = 10
REGIONS = 2
# Every round's route fails, so the stage goes on until the reroute budget is spent; one failed round
# costs more than this budget allows a second.
FALLBACK_REROUTE_MINUTES = 1.0
# At the default reach nearly every physical move of this small block reaches an endpoint within the
# guard of its bar, and the stage would have nothing to route.
RADIUS_UM = 0.5
# Each failed route stops in pin access, but the retry and the Vt stage still take a while.
FALLBACK_TIMEOUT_S = 3600


def read_rows(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def scratch_config(folder, **options):
    data = mini_data(mini_config())
    data.setdefault("options", {}).update(batch_nets=BATCH_NETS, round_nets=BATCH_NETS, regions=REGIONS, **options)
    data.setdefault("route", {})["threads"] = 3
    return write_config(folder / "pass.toml", data)


def check_fallback(out):
    """A pass whose every round failed its route: each physical move backed out with a record, the Vt
    stage run on the start's wiring, and a complete result that meets its floors."""
    for name in ("result.odb", "result.def", "result.v", "changes.tcl", "report.tsv", "summary.txt",
                 "rerouted_nets.txt", "largest_round_nets.txt", "rounds.tsv", "changes_physical.tcl"):
        assert (out / name).is_file(), f"{name} is missing"

    # Check the rounds
    rounds = read_rows(out / "rounds.tsv")
    progress("rounds: " + "; ".join(f"{row['round']} {row['outcome']} ({row['route_s']} s)" for row in rounds))
    routed = [row for row in rounds if row["outcome"] != "empty"]
    assert routed, "no round was routed"
    assert all(row["outcome"].startswith("dropped: route") for row in routed), "a round was not dropped on its route"
    assert all(row["kept"] == "0" and row["backed_out"] == row["selected"] for row in routed)
    assert not (out / "rounds").exists() or not any((out / "rounds").iterdir()), "a dropped round left its files"

    # Check the report rows of the physical moves
    rows = read_rows(out / "report.tsv")
    physical = [row for row in rows if row["move"] in ("downsize", "remove_buffer")]
    dropped = [row for row in physical if row["reason"] == "round_dropped"]
    progress(f"{len(physical)} physical rows, {len(dropped)} of them round_dropped")
    assert len(dropped) == sum(int(row["selected"]) for row in routed)
    assert all(row["state"] == "backed_out" for row in dropped)
    applied = [row for row in physical if row["state"] == "applied"]
    assert not applied, f"physical move on {applied[0]['instance']} stands after its round was dropped"
    assert any(row["move"] == "vt" and row["state"] == "applied" for row in rows), "the Vt stage swapped nothing"

    # Check the change list
    lines = (out / "changes.tcl").read_text().splitlines()
    backed = [line for line in lines if line.startswith("#backed_out") and "-stage physical" in line]
    route_lines = [line for line in backed if re.search(r" -round [1-9][0-9]* ;# route - - -$", line)]
    assert len(route_lines) == len(dropped), f"{len(route_lines)} route back-out lines for {len(dropped)} dropped moves"
    live = [line for line in lines if not line.startswith("#") and "-stage physical" in line]
    assert not live, f"live physical line after every round was dropped: {live[0]}"

    # Check the result
    assert (out / "rerouted_nets.txt").read_text().strip() == "", "a dropped round rerouted nets"
    assert (out / "largest_round_nets.txt").read_text().strip() == "", "a dropped round counts as the largest"
    summary = (out / "summary.txt").read_text()
    assert "round 1 dropped: route" in summary
    assert "meets every floor" in summary


@pytest.mark.block
def test_check_writes_physical_nets(tmp_path):
    config = scratch_config(tmp_path, noise_report=str(tmp_path / "not_yet" / "noise.txt"))
    out = tmp_path / "check"
    result = run_tool("check", config, "--out", out, timeout=600)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    nets = (out / "physical_nets.txt").read_text().split()
    progress(f"{len(nets)} physical nets, first {nets[:3]}")
    assert 0 < len(nets) <= BATCH_NETS
    assert len(set(nets)) == len(nets)
    assert "setup_wns_ps" in (out / "summary.txt").read_text()


@pytest.mark.block
def test_recover_needs_its_noise_report(tmp_path):
    config = scratch_config(tmp_path)
    missing = tmp_path / "absent.txt"
    result = run_tool("recover", config, "--out", tmp_path / "out", "--noise", missing, timeout=120)
    assert result.returncode == 2, result.stdout[-2000:] + result.stderr
    assert f"{missing}: noise report not found" in result.stderr


@pytest.mark.block
@pytest.mark.route
def test_failed_route_falls_back(tmp_path, monkeypatch):
    config = scratch_config(tmp_path, noise_ps=1.5, noise_radius_um=RADIUS_UM,
                            reroute_minutes=FALLBACK_REROUTE_MINUTES)
    monkeypatch.setenv("LEGRANDITE_ECO_BLOCK_PIN", "first")
    out = tmp_path / "out"
    result = run_tool("recover", config, "--out", out, timeout=FALLBACK_TIMEOUT_S)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    assert "walled in" in result.stdout, "the blocked pin was never planted"
    check_fallback(out)
