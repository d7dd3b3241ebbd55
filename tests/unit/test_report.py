# Report tests

import csv

import pytest

import netlists
from legrandite import candidates, report
from legrandite.candidates import Candidate
from netlists import REASONS
from test_candidates import CELLS, CLOCK_NETS, NETS

COLUMNS = ["instance", "master", "move", "target", "state", "reason", "leakage_saved_nw", "worst_scenario",
           "slack_ps"]
MOVES = {"vt", "downsize", "remove_buffer", "none"}
STATES = {"applied", "backed_out", "left"}


def read(path):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    print("\n".join("\t".join(row) for row in rows[:40]))
    assert rows, f"{path} is empty"
    assert rows[0] == COLUMNS
    return [dict(zip(COLUMNS, row)) for row in rows[1:]]


def check_rows(rows):
    for row in rows:
        assert len(row) == len(COLUMNS)
        assert row["move"] in MOVES, row
        assert row["state"] in STATES, row
        assert row["reason"] in REASONS, row
        saved = float(row["leakage_saved_nw"])
        if row["state"] == "applied":
            assert row["reason"] == "applied", row
            assert saved > 0, row
            assert row["target"] != "-", row
        else:
            assert row["reason"] != "applied", row
            assert saved == 0, row
        if row["worst_scenario"] != "-":
            assert row["worst_scenario"].count("/") == 1, row
        if row["slack_ps"] != "-":
            float(row["slack_ps"])


def sample_rows():
    applied = Candidate("u1", "INVx2_S", "vt", targets=["INVx2_R", "INVx2_L"], target="INVx2_R", saved_nw=2.8)
    applied.decide("applied", "applied", "func/SS", 12.5)
    backed = Candidate("u2", "BUFx4_L", "remove_buffer", saved_nw=2.0)
    backed.decide("backed_out", "backed_out_hold", "func/FF", -0.3)
    refused = Candidate("u3", "INVx2_S", "downsize", targets=["INVx1_R"], target="INVx1_R", saved_nw=2.9)
    refused.decide("left", "guard_setup", "func/SS", 0.4)
    tie = Candidate("u4", "TIEHIx1_L", "none", reason="tie")
    untried = Candidate("u5", "INVx2_S", "vt", targets=["INVx2_R"], target="INVx2_R", saved_nw=2.8)
    return [applied, backed, refused, tie, untried]


def test_columns_and_one_row_per_candidate(tmp_path):
    report.write_tsv(tmp_path / "report.tsv", sample_rows())
    rows = read(tmp_path / "report.tsv")
    check_rows(rows)
    assert sorted(row["instance"] for row in rows) == ["u1", "u2", "u3", "u4", "u5"]
    by_name = {row["instance"]: row for row in rows}
    assert float(by_name["u1"]["leakage_saved_nw"]) == pytest.approx(2.8)
    assert by_name["u1"]["worst_scenario"] == "func/SS" and float(by_name["u1"]["slack_ps"]) == pytest.approx(12.5)
    assert by_name["u2"]["reason"] == "backed_out_hold" and by_name["u2"]["target"] == "-"
    assert by_name["u4"]["move"] == "none" and by_name["u4"]["worst_scenario"] == "-"
    assert by_name["u4"]["slack_ps"] == "-"
    assert by_name["u5"]["reason"] == "not_reached"


def test_every_classified_instance_has_a_row(tmp_path, tiny_library):
    design = netlists.build(CELLS, NETS, placed={"u_fixed": "FIXED"}, dont_touch={"u_dt"},
                            signal={net: "CLOCK" for net in CLOCK_NETS})
    context = netlists.context(design, clock_nets=CLOCK_NETS, untimed={"u_untimed"})
    vt, physical, excluded = candidates.classify(tiny_library, design, netlists.connectivity(design), context, True)
    report.write_tsv(tmp_path / "report.tsv", vt + physical + excluded)
    rows = read(tmp_path / "report.tsv")
    check_rows(rows)
    assert {row["instance"] for row in rows} == set(CELLS)
    assert len({(row["instance"], row["move"]) for row in rows}) == len(rows), "a candidate has two rows"


# Summary sections


def summary_rows():
    rows = []
    removed = Candidate("hold1", "BUFx2_R", "remove_buffer", saved_nw=4.0)
    removed.decide("applied", "applied", "func/FF", 6.0)
    resized = Candidate("hold1", "BUFx2_R", "downsize", targets=["BUFx1_R"], saved_nw=1.5)
    resized.decide("left", "shared_net")
    refused = Candidate("hold2", "BUFx2_R", "remove_buffer", saved_nw=4.0)
    refused.decide("left", "near_bar", "func/FF", 2.0)
    swapped = Candidate("hold2", "BUFx2_L", "vt", targets=["BUFx2_R"], saved_nw=9.0)
    swapped.decide("applied", "applied")
    dropped = Candidate("hold3", "BUFx2_R", "remove_buffer", saved_nw=4.0)
    dropped.decide("backed_out", "round_dropped")
    untried = Candidate("u_buf", "BUFx4_R", "remove_buffer", saved_nw=6.0)
    guarded = Candidate("u_inv", "INVx2_R", "downsize", targets=["INVx1_R"], saved_nw=2.25)
    guarded.decide("left", "guard_setup", "func/SS", 0.5)
    return rows + [removed, resized, refused, swapped, dropped, untried, guarded,
                   Candidate("holdtie", "TIEHIx1_R", "none", reason="tie")]


def section(path, heading):
    lines = path.read_text().splitlines()
    assert heading in lines, f"summary.txt has no section {heading!r}"
    body = []
    for line in lines[lines.index(heading) + 1:]:
        if not line.strip():
            break
        assert line.startswith("  "), f"{heading}: line {line!r} is not indented"
        body.append(line.split())
    print(heading, body)
    return body


def write_summary(path, rows, hold_buffers):
    clock = report.Clock()
    clock.add("load", 1.0)
    figures = {"setup_wns_ps": -1.0, "setup_tns_ps": -2.0, "hold_wns_ps": 1.0, "hold_tns_ps": 0.0,
               "setup_viol": 1, "hold_viol": 0, "slew_viol": 0, "cap_viol": 0, "fanout_viol": 0}
    report.write_summary(path, report.Summary(
        command="recover", start_figures={"func/SS": figures}, end_figures={"func/SS": figures},
        leakage_before={"TT": 10.0}, leakage_after={"TT": 9.0}, typical="TT", rows=rows, clock=clock,
        requests=report.Clock(), worker_peaks_mb={}, result="meets every floor", hold_buffers=hold_buffers))


def test_summary_counts_hold_buffers_by_their_outcome(tmp_path):
    write_summary(tmp_path / "summary.txt", summary_rows(), {"hold1", "hold2", "hold3", "holdtie", "hold4"})
    body = section(tmp_path / "summary.txt", "hold buffers")
    counts = {words[0]: int(words[1]) for words in body}
    assert all(len(words) == 2 for words in body)
    # hold2's removal was refused, but its Vt swap stands; hold4 has no row, as after a replay alone
    assert counts == {"applied": 2, "round_dropped": 1, "tie": 1, "not_reached": 1}
    assert set(counts) <= REASONS


def test_summary_gives_the_leakage_left_by_each_reason(tmp_path):
    write_summary(tmp_path / "summary.txt", summary_rows(), {"hold1"})
    body = section(tmp_path / "summary.txt", "physical candidates left alone")
    found = {words[0]: (int(words[1]), float(words[2])) for words in body}
    assert all(len(words) == 4 and words[3] == "nW" for words in body)
    assert found == {"shared_net": (1, 1.5), "near_bar": (1, 4.0), "not_reached": (1, 6.0), "guard_setup": (1, 2.25)}


@pytest.mark.block
def test_block_report(mini_pass):
    rows = read(mini_pass["out"] / "report.tsv")
    check_rows(rows)
    assert len({(row["instance"], row["move"]) for row in rows}) == len(rows), "a candidate has two rows"
    assert any(row["state"] == "applied" for row in rows)
    assert (mini_pass["out"] / "summary.txt").stat().st_size > 0
