# Change list tests

import re
from pathlib import Path

import pytest

from conftest import CASES
from legrandite import changes
from legrandite.changes import Change, ChangeList, Failure
from legrandite.errors import InputError

SPEC_EXAMPLE = CASES / "changes_spec.tcl"
WORD = r"(?:\{[^{}]*\}|\S+)"
STAGE = r"-stage (vt|physical -round [1-9][0-9]*)"
SWAP = re.compile(rf"^swap_master {WORD} -from {WORD} -to {WORD} -nets \{{.*\}} {STAGE}$")
REMOVE = re.compile(rf"^remove_buffer {WORD} -master {WORD} -in {WORD} -out {WORD} {STAGE}$")
BACKED_OUT = re.compile(rf"^#backed_out (swap_master|remove_buffer) .* ;# \S+ {WORD} {WORD} \S+$")
START = re.compile(r"^# start \S+ sha256 [0-9a-f]{64}$")
SHA = "3f2a9c0e5b7d41a8c6e2f09b1d3a7c5e8f0b2d4a6c8e0f1a3b5c7d9e1f2a4b6c"


def move(change: Change) -> tuple:
    failure = change.failure
    figure = None
    if failure is not None:
        figure = (failure.check, failure.scenario, failure.endpoint,
                  None if failure.slack_ps is None else round(failure.slack_ps, 3))
    return (change.kind, change.instance, change.stage, change.round, change.from_master, change.to_master,
            [tuple(pair) for pair in change.nets], change.in_net, change.out_net, figure)


def moves(change_list: ChangeList) -> list[tuple]:
    return [move(change) for change in change_list.changes]


def written(change_list: ChangeList, path: Path) -> list[str]:
    change_list.write(path)
    text = path.read_text()
    print(text)
    return text.splitlines()


def check_grammar(lines: list[str]):
    assert lines[0] == "# legrandite change list"
    assert START.match(lines[1]), lines[1]
    for line in lines[2:]:
        if line.startswith("#backed_out "):
            assert BACKED_OUT.match(line), line
        elif line.startswith("#") or not line.strip():
            continue
        else:
            assert SWAP.match(line) or REMOVE.match(line), line


# Grammar


def test_specification_example_parses():
    parsed = changes.parse(SPEC_EXAMPLE)
    assert str(parsed.start).endswith("build/imgpipe/start/6_final.odb")
    assert parsed.start_sha256 == SHA
    assert moves(parsed) == [
        ("swap_master", "u_core/u_smooth/_1234_", "vt", None, "NAND2x1_ASAP7_75t_SL", "NAND2x1_ASAP7_75t_R",
         [("A", "n1"), ("B", "n2"), ("Y", "n3")], None, None, None),
        ("swap_master", "u_core/_2001_", "physical", 1, "BUFx4_ASAP7_75t_L", "BUFx2_ASAP7_75t_L",
         [("A", "n7"), ("Y", "n8")], None, None, None),
        ("remove_buffer", "hold123", "physical", 1, "BUFx2_ASAP7_75t_R", None, [], "net45", "net46", None),
        ("swap_master", "u_core/_2002_", "physical", 2, "INVx2_ASAP7_75t_SL", "INVx1_ASAP7_75t_SL",
         [("A", "n9"), ("Y", "n10")], None, None, ("hold", "func/FF", "u_core/r_reg/D", -2.1)),
        ("remove_buffer", "hold124", "physical", 2, "BUFx2_ASAP7_75t_R", None, [], "net47", "net48",
         ("route", "-", "-", None)),
    ]
    assert [change.backed_out for change in parsed.changes] == [False, False, False, True, True]
    assert [move(change)[1] for change in parsed.live()] == ["u_core/u_smooth/_1234_", "u_core/_2001_", "hold123"]


def test_write_then_parse_gives_the_same_moves(tmp_path):
    parsed = changes.parse(SPEC_EXAMPLE)
    lines = written(parsed, tmp_path / "changes.tcl")
    check_grammar(lines)
    again = changes.parse(tmp_path / "changes.tcl")
    assert moves(again) == moves(parsed)
    assert again.start_sha256 == parsed.start_sha256
    original = [line for line in SPEC_EXAMPLE.read_text().splitlines() if not line.startswith("#")]
    assert [line for line in lines if not line.startswith("#")] == original


def test_names_that_need_tcl_quoting_round_trip(tmp_path):
    listed = ChangeList(Path("start/6_final.odb"), SHA)
    listed.add(Change("swap_master", "u_core/\\data_reg[3]", "vt", "DFFx2_L", "DFFx2_R",
                      nets=[("CLK", "clk_leaf"), ("D", "u_core/n[4]"), ("QN", "\\q$out")]))
    listed.add(Change("remove_buffer", "u_core/hold{1}", "physical", "BUFx2_R", in_net="a b", out_net="n;5", round=3))
    lines = written(listed, tmp_path / "quoted.tcl")
    check_grammar(lines)
    assert moves(changes.parse(tmp_path / "quoted.tcl")) == moves(listed)


def test_moves_keep_the_order_of_application(tmp_path):
    listed = ChangeList(Path("start.odb"), SHA)
    for index in (3, 1, 2):
        listed.add(Change("swap_master", f"u{index}", "vt", "INVx2_S", "INVx2_R", nets=[("A", "a"), ("Y", "y")]))
    lines = written(listed, tmp_path / "order.tcl")
    assert [line.split()[1] for line in lines if line.startswith("swap_master")] == ["u3", "u1", "u2"]


@pytest.mark.parametrize("line", [
    "swap_master u1 -from INVx2_S -nets {A a Y y} -stage vt",
    "swap_master u1 -from INVx2_S -to INVx2_R -nets {A a Y} -stage vt",
    "resize u1 -to INVx2_R",
    "remove_buffer u2 -master BUFx2_R -in a -stage physical -round 1",
    "swap_master u1 -from INVx2_S -to INVx2_R -nets {A a Y y -stage vt",
    "remove_buffer u2 -master BUFx2_R -in a -out b -stage physical",
    "swap_master u1 -from INVx2_S -to INVx1_S -nets {A a Y y} -stage physical",
    "swap_master u1 -from INVx2_S -to INVx2_R -nets {A a Y y} -stage vt -round 1",
    "swap_master u1 -from INVx2_S -to INVx1_S -nets {A a Y y} -stage physical -round 0",
    "swap_master u1 -from INVx2_S -to INVx1_S -nets {A a Y y} -stage physical -round two",
    "remove_buffer u2 -master BUFx2_R -in a -out b -stage physical -round 1 -round 2",
])
def test_bad_line_is_an_input_error(tmp_path, line):
    path = tmp_path / "bad_changes.tcl"
    path.write_text(f"# legrandite change list\n# start start.odb sha256 {SHA}\n{line}\n")
    with pytest.raises(InputError) as caught:
        changes.parse(path)
    print("InputError:", caught.value)
    assert str(caught.value).startswith(f"{path}: line 3: ")


def test_round_follows_the_stage_on_every_physical_line(tmp_path):
    listed = ChangeList(Path("start.odb"), SHA)
    listed.add(Change("swap_master", "u1", "physical", "INVx2_S", "INVx1_S", nets=[("A", "a"), ("Y", "y")], round=1))
    backed = listed.add(Change("remove_buffer", "u2", "physical", "BUFx2_R", in_net="y", out_net="z", round=2))
    listed.add(Change("swap_master", "u3", "vt", "INVx2_S", "INVx2_R", nets=[("A", "z"), ("Y", "w")]))
    listed.back_out(backed, Failure("route"))
    lines = written(listed, tmp_path / "rounds.tcl")
    check_grammar(lines)
    assert lines[2].endswith("-stage physical -round 1")
    assert lines[3].startswith("#backed_out remove_buffer u2 ") and "-stage physical -round 2 ;# route" in lines[3]
    assert lines[4].endswith("-stage vt")
    assert [change.round for change in changes.parse(tmp_path / "rounds.tcl").changes] == [1, 2, None]


def test_physical_change_without_a_round_is_not_written(tmp_path):
    listed = ChangeList(Path("start.odb"), SHA)
    listed.add(Change("swap_master", "u1", "physical", "INVx2_S", "INVx1_S", nets=[("A", "a"), ("Y", "y")]))
    with pytest.raises(ValueError):
        listed.write(tmp_path / "unwritten.tcl")
    assert not (tmp_path / "unwritten.tcl").exists()


# Back-outs


def test_backed_out_move_stays_as_a_comment_with_its_figure(tmp_path):
    listed = ChangeList(Path("start.odb"), SHA)
    kept = listed.add(Change("swap_master", "u1", "vt", "INVx2_S", "INVx2_R", nets=[("A", "a"), ("Y", "y")]))
    failed = listed.add(Change("swap_master", "u2", "vt", "INVx2_S", "INVx2_L", nets=[("A", "y"), ("Y", "z")]))
    routed = listed.add(Change("remove_buffer", "u3", "physical", "BUFx2_R", in_net="z", out_net="w", round=1))
    listed.back_out(failed, Failure("setup", "func/SS", "u_core/r_reg/D", -3.25))
    listed.back_out(routed, Failure("route"))
    lines = written(listed, tmp_path / "backed.tcl")
    check_grammar(lines)
    comments = [line for line in lines if line.startswith("#backed_out ")]
    assert len(comments) == 2
    assert comments[0].startswith("#backed_out swap_master u2 ")
    figure = comments[0].split(";#", 1)[1].split()
    assert figure[:3] == ["setup", "func/SS", "u_core/r_reg/D"] and float(figure[3]) == pytest.approx(-3.25)
    assert comments[1].split(";#", 1)[1].split() == ["route", "-", "-", "-"]
    again = changes.parse(tmp_path / "backed.tcl")
    assert moves(again) == moves(listed)
    assert [move(change)[1] for change in again.live()] == [kept.instance]


def test_back_out_rewrites_later_preconditions(tmp_path):
    # u4/A sat on n4, the output of buffer u3; the removal joined it to n3 and the swap recorded n3
    listed = ChangeList(Path("start.odb"), SHA)
    removal = listed.add(Change("remove_buffer", "u3", "physical", "BUFx2_R", in_net="n3", out_net="n4",
                                moved_pins=["u4/A"], round=1))
    swap = listed.add(Change("swap_master", "u4", "vt", "INVx2_S", "INVx2_L", nets=[("A", "n3"), ("Y", "n5")]))
    other = listed.add(Change("swap_master", "u6", "vt", "INVx2_S", "INVx2_R", nets=[("A", "n3"), ("Y", "n7")]))
    listed.back_out(removal, Failure("hold", "func/FF", "u_core/r_reg/D", -0.8))
    assert [tuple(pair) for pair in swap.nets] == [("A", "n4"), ("Y", "n5")]
    assert [tuple(pair) for pair in other.nets] == [("A", "n3"), ("Y", "n7")], "a pin the removal never moved was changed"
    lines = written(listed, tmp_path / "rewritten.tcl")
    assert "swap_master u4 -from INVx2_S -to INVx2_L -nets {A n4 Y n5} -stage vt" in lines
