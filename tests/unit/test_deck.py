# Whole-die deck tests

import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

import pytest

from conftest import CASES, REPO, progress, tiny_config, write_config

DECK_CASES = CASES / "deck"
SCRIPT = REPO / "scripts" / "deck_die.py"
HEADER = "rule\tlayer\tx0_um\ty0_um\tx1_um\ty1_um\n"

sys.path.insert(0, str(DECK_CASES))
import draw  # noqa: E402


@pytest.fixture
def runs(tmp_path):
    shutil.copytree(CASES / "judge", tmp_path / "judge")
    shutil.copytree(DECK_CASES / "start", tmp_path / "deck-start")
    shutil.copytree(DECK_CASES / "result", tmp_path / "deck-result")
    config = write_config(tmp_path / "legrandite.toml", tiny_config(tmp_path))
    folder = tmp_path / "judge"
    return {"start": folder / "start", "result": folder / "result", "changes": folder / "changes.tcl",
            "rerouted": folder / "rerouted_nets.txt", "config": config,
            "deck-start": tmp_path / "deck-start", "deck-result": tmp_path / "deck-result"}


def write_markers(folder: Path, rows: list[str]):
    (folder / "markers.tsv").write_text(HEADER + "".join(row + "\n" for row in rows))
    record = json.loads((folder / "deck.json").read_text())
    record["marker_total"] = len(rows)
    (folder / "deck.json").write_text(json.dumps(record, indent=1))


def edit_record(folder: Path, **fields):
    record = json.loads((folder / "deck.json").read_text())
    record.update(fields)
    (folder / "deck.json").write_text(json.dumps(record, indent=1))


def deck_bar(runs, whole_die=True):
    from legrandite import judge

    deck_runs = (runs["deck-start"], runs["deck-result"]) if whole_die else None
    bars = judge.compare(runs["start"], runs["result"], config=runs["config"], changes=runs["changes"],
                         rerouted=runs["rerouted"], wirelength_limit_um=5.0, deck_runs=deck_runs)
    bar = next(bar for bar in bars if bar.name == "layout/deck")
    print(f"{bar.name} {'pass' if bar.passed else 'FAIL'} {bar.text}")
    return bar


def unmatched(start_rows, result_rows):
    from legrandite import judge

    def parsed(rows):
        return [(rule, layer, tuple(float(value) for value in box))
                for rule, layer, *box in (row.split("\t") for row in rows)]

    return judge.unmatched_boxes(parsed(start_rows), parsed(result_rows))


# Matching

START_ROWS = ["M2.S.1\tM2\t1.485\t1.050\t2.515\t1.060", "V1.AUX.1\tV1\t2.000\t2.000\t2.018\t2.018"]


def test_same_markers_match():
    assert unmatched(START_ROWS, START_ROWS) == []


def test_marker_within_a_thousandth_matches():
    assert unmatched(START_ROWS, ["M2.S.1\tM2\t1.486\t1.049\t2.516\t1.061"]) == []


def test_moved_marker_has_no_match():
    assert len(unmatched(START_ROWS, ["M2.S.1\tM2\t1.487\t1.050\t2.517\t1.060"])) == 1


def test_marker_of_a_new_rule_has_no_match():
    assert len(unmatched(START_ROWS, ["M2.S.2\tM2\t1.485\t1.050\t2.515\t1.060"])) == 1


def test_marker_on_another_layer_has_no_match():
    assert len(unmatched(START_ROWS, ["M2.S.1\tM3\t1.485\t1.050\t2.515\t1.060"])) == 1


def test_each_start_marker_matches_once():
    assert len(unmatched(START_ROWS, START_ROWS + START_ROWS[:1])) == 1
    assert unmatched(START_ROWS + START_ROWS[:1], START_ROWS + START_ROWS[:1]) == []


# The deck bar on whole-die runs

def test_same_whole_die_markers_pass(runs):
    bar = deck_bar(runs)
    assert bar.passed, bar.text
    assert bar.text.startswith("the whole die: markers 4 -> 4")


def test_cleared_marker_passes(runs):
    lines = (runs["deck-result"] / "markers.tsv").read_text().splitlines()
    write_markers(runs["deck-result"], lines[2:])
    bar = deck_bar(runs)
    assert bar.passed, bar.text
    assert "M1.S.2 1 -> 0" in bar.text


def test_unmatched_result_marker_fails(runs):
    lines = (runs["deck-result"] / "markers.tsv").read_text().splitlines()
    write_markers(runs["deck-result"], lines[1:] + ["M3.S.1\tM3\t4.000\t4.000\t4.018\t4.036"])
    bar = deck_bar(runs)
    assert not bar.passed
    assert "1 without a match" in bar.text and "M3.S.1/M3" in bar.text


def test_third_copy_of_a_duplicate_marker_fails(runs):
    lines = (runs["deck-result"] / "markers.tsv").read_text().splitlines()
    write_markers(runs["deck-result"], lines[1:] + [lines[-1]])
    assert not deck_bar(runs).passed


def test_missing_markers_fail(runs):
    (runs["deck-result"] / "markers.tsv").unlink()
    bar = deck_bar(runs)
    assert not bar.passed and "markers.tsv is missing" in bar.text


def test_missing_run_record_fails(runs):
    (runs["deck-start"] / "deck.json").unlink()
    assert not deck_bar(runs).passed


@pytest.mark.parametrize("status", ["failed", "running"])
def test_unfinished_deck_run_fails(runs, status):
    edit_record(runs["deck-result"], status=status, message="klayout was killed by signal 9")
    bar = deck_bar(runs)
    assert not bar.passed and "did not finish" in bar.text


def test_other_deck_fails(runs):
    edit_record(runs["deck-result"], deck_sha256="0" * 64)
    bar = deck_bar(runs)
    assert not bar.passed and "different decks" in bar.text


def test_other_die_outline_fails(runs):
    edit_record(runs["deck-result"], die_um=[0.0, 0.0, 3.0, 3.5])
    bar = deck_bar(runs)
    assert not bar.passed and "different die outlines" in bar.text


@pytest.mark.parametrize("fault", ["short row", "word for a number", "header", "count"])
def test_unreadable_markers_fail(runs, fault):
    path = runs["deck-result"] / "markers.tsv"
    text = path.read_text()
    if fault == "short row":
        path.write_text(text + "M2.S.1\tM2\t1.0\t2.0\n")
    elif fault == "word for a number":
        path.write_text(text + "M2.S.1\tM2\t1.0\t2.0\tthree\t4.0\n")
    elif fault == "header":
        path.write_text(text.replace("x0_um", "x_um", 1))
    else:
        path.write_text(text + text.splitlines()[1] + "\n")
    bar = deck_bar(runs)
    assert not bar.passed and "cannot be judged" in bar.text


def test_failed_lvs_still_fails_the_whole_die_bar(runs):
    path = runs["result"] / "report.json"
    report = json.loads(path.read_text())
    report["checks"]["lvs"]["status"] = "fail"
    path.write_text(json.dumps(report))
    assert not deck_bar(runs).passed


def test_bar_without_deck_runs_says_it_judged_samples(runs):
    bar = deck_bar(runs, whole_die=False)
    assert bar.passed, bar.text
    assert "sign-off's sampled windows only" in bar.text


def judge_command(runs, *extra):
    command = [sys.executable, "-m", "legrandite.judge", str(runs["start"]), str(runs["result"]),
               "--config", str(runs["config"]), "--changes", str(runs["changes"]), *map(str, extra)]
    environment = dict(os.environ, PYTHONPATH=str(REPO) + os.pathsep + os.environ.get("PYTHONPATH", ""))
    result = subprocess.run(command, cwd=REPO, env=environment, capture_output=True, text=True, timeout=120)
    print(result.stdout[-3000:], result.stderr[-3000:])
    return result


def test_command_judges_the_whole_die(runs):
    lines = (runs["deck-result"] / "markers.tsv").read_text().splitlines()
    write_markers(runs["deck-result"], lines[1:] + ["M3.S.1\tM3\t4.000\t4.000\t4.018\t4.036"])
    result = judge_command(runs, "--deck-start", runs["deck-start"], "--deck-result", runs["deck-result"])
    deck_line = next(line for line in result.stdout.splitlines() if line.startswith("layout/deck"))
    assert "FAIL" in deck_line and "the whole die" in deck_line
    assert result.returncode == 1


def test_command_needs_both_deck_runs(runs):
    result = judge_command(runs, "--deck-start", runs["deck-start"])
    assert result.returncode == 2, f"exit status {result.returncode}, not 2"
    assert "Traceback" not in result.stderr


# Reading KLayout's report

def deck_die():
    sys.path.insert(0, str(SCRIPT.parent))
    import deck_die as module

    return module


def test_rule_names_of_the_deck():
    module = deck_die()
    assert module.rule_name("  ", "M1.S.2 : Min. spacing between two M1' edges : 25nm") == "M1.S.2"
    assert module.rule_name("'V1.AUX.1V1.AUX.1 : V1 must be inside M1 and M2'", "") == "V1.AUX.1"
    assert module.rule_name("M4.S.2", "M4.S.2 : Min. spacing") == "M4.S.2"
    assert module.rule_layer("V1.M1.EN.1") == "V1"
    assert module.rule_layer("SRAM.ACTIVE.WELL.S.5") == "ACTIVE"


def test_report_markers_are_boxes_in_the_top_cell():
    rules, markers = deck_die().read_report(DECK_CASES / "report.lyrdb", "deck_tiny")
    assert rules == {"M1.S.2", "V1.AUX.1", "SRAM.ACTIVE.WELL.S.5", "V5.M6.AUX.2"}
    rounded = sorted((rule, layer, *(round(value, 3) for value in box)) for rule, layer, *box in markers)
    assert rounded == [("M1.S.2", "M1", 1.03, 2.0, 1.05, 2.03), ("V1.AUX.1", "V1", 2.0, 2.0, 2.018, 2.018),
                       ("V5.M6.AUX.2", "V5", 27.888, 27.776, 27.912, 27.808)]


def test_report_on_another_cell_fails():
    with pytest.raises(deck_die().DeckFailed, match="not on 'other'"):
        deck_die().read_report(DECK_CASES / "report.lyrdb", "other")


def test_marker_in_a_placed_cell_fails(tmp_path):
    text = (DECK_CASES / "report.lyrdb").read_text()
    report = tmp_path / "placed.lyrdb"
    report.write_text(text.replace("<category>'V5.M6.AUX.2'</category>\n   <cell>deck_tiny</cell>",
                                   "<category>'V5.M6.AUX.2'</category>\n   <cell>VIA_VIA56</cell>"))
    with pytest.raises(deck_die().DeckFailed, match="not in the flat top cell"):
        deck_die().read_report(report, "deck_tiny")


# Running the deck

def run_deck(gds: Path, out: Path, *extra, timeout=120):
    command = [sys.executable, str(SCRIPT), "--gds", str(gds), "--out", str(out), *map(str, extra)]
    progress(f"deck_die {gds.name} {' '.join(map(str, extra))}")
    started = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    progress(f"deck_die {gds.name}: exit {result.returncode} after {time.monotonic() - started:.1f} s")
    print(result.stdout[-3000:], result.stderr[-3000:])
    return result


def read_run(out: Path):
    from legrandite import judge

    return judge.read_deck_run(out, "test")


def assert_failed_run(result, out: Path, words: str):
    assert result.returncode != 0, "the run exited 0"
    lines = [line for line in result.stderr.splitlines() if line.strip()]
    assert len(lines) == 1 and lines[0].startswith("deck_die: error: "), result.stderr
    record = json.loads((out / "deck.json").read_text())
    assert record["status"] == "failed", record
    assert words in record["message"], record["message"]
    assert not (out / "markers.tsv").exists()


def test_deck_finds_the_planted_marker(tmp_path):
    gds = draw.draw(tmp_path / "planted.gds")
    out = tmp_path / "planted"
    (out / "old").mkdir(parents=True)
    result = run_deck(gds, out)
    assert result.returncode == 0, result.stderr
    run = read_run(out)
    assert run["status"] == "finished" and run["rules"] > 200
    assert ("M2.S.1", "M2", draw.PLANTED_MARKER) in run["markers"], run["markers"]
    assert run["markers_by_rule"] == {"M2.S.1": 1}
    assert (out / "deck.lyrdb").is_file() and list((out / "windows").glob("*.log"))
    assert not (out / "old").exists() and not list(out.rglob("*.gds"))


def test_marker_across_a_window_edge_counts_once(tmp_path):
    gds = draw.draw(tmp_path / "wide.gds", wide=True)
    result = run_deck(gds, tmp_path / "wide", "--threads", 4)
    assert result.returncode == 0, result.stderr
    run = read_run(tmp_path / "wide")
    assert run["windows"] == 9
    assert sorted(box for rule, layer, box in run["markers"]) == [draw.PLANTED_MARKER, draw.STRADDLING_MARKER]


def test_clean_layout_has_no_marker(tmp_path):
    gds = draw.draw(tmp_path / "clean.gds", planted=False)
    result = run_deck(gds, tmp_path / "clean")
    assert result.returncode == 0, result.stderr
    run = read_run(tmp_path / "clean")
    assert run["markers"] == [] and run["rules"] > 200


def test_pin_shape_counts_as_metal(tmp_path):
    gds = draw.draw(tmp_path / "pin.gds", planted=False, pin_gap=True)
    result = run_deck(gds, tmp_path / "pin")
    assert result.returncode == 0, result.stderr
    run = read_run(tmp_path / "pin")
    assert [rule for rule, *_ in run["markers"]] == ["M2.S.1"], run["markers"]
    assert run["pin_shapes_as_metal"] == 1


def test_deck_that_stops_fails(tmp_path):
    gds = draw.draw(tmp_path / "planted.gds")
    deck = tmp_path / "broken.drc"
    deck.write_text("source($in_gds)\nm1 = input(19, 0)\nreport('broken', $report_file)\n"
                    "m1.no_such_check(1).output('M1.X')\n")
    out = tmp_path / "broken"
    assert_failed_run(run_deck(gds, out, "--deck", deck), out, "klayout exited")


def test_deck_past_its_time_fails(tmp_path):
    gds = draw.draw(tmp_path / "planted.gds")
    deck = tmp_path / "slow.drc"
    deck.write_text("source($in_gds)\nm1 = input(19, 0)\nreport('slow', $report_file)\nsleep(60)\n"
                    "m1.width(0.018).output('M1.W.1')\n")
    out = tmp_path / "slow"
    assert_failed_run(run_deck(gds, out, "--deck", deck, "--timeout", 0.05), out, "time-out")


def test_report_without_rules_fails(tmp_path):
    gds = draw.draw(tmp_path / "planted.gds")
    deck = tmp_path / "empty.drc"
    deck.write_text("source($in_gds)\nm1 = input(19, 0)\nreport('empty', $report_file)\n")
    out = tmp_path / "empty"
    assert_failed_run(run_deck(gds, out, "--deck", deck), out, "declares no rule")


def test_missing_layout_fails(tmp_path):
    out = tmp_path / "missing"
    assert_failed_run(run_deck(tmp_path / "none.gds", out), out, "does not exist")
