# Scratch route windows

from pathlib import Path

import pytest

from conftest import progress
from legrandite import physical
from legrandite.errors import ToolError

# A die of 10 x 8 um at 1000 units, on global cells of 570 with a wider last cell, as the flow writes it
DEF_HEAD = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8000 ) ;
GCELLGRID X 0 DO 17 STEP 570 ;
GCELLGRID Y 0 DO 14 STEP 570 ;
"""


def grid():
    return physical.gcell_grid(DEF_HEAD)


def test_grid_bounds_end_on_the_die_edge():
    die, lines_x, lines_y = grid()
    assert die == (0, 0, 10000, 8000)
    assert lines_x[:3] == [0, 570, 1140] and lines_x[-2:] == [16 * 570, 10000]
    assert lines_y[-2:] == [13 * 570, 8000]
    progress("global-cell bounds read from GCELLGRID, last cell to the die edge")


def test_grid_needs_one_pattern_each_way():
    with pytest.raises(ToolError):
        physical.gcell_grid(DEF_HEAD.replace("GCELLGRID Y 0 DO 14 STEP 570 ;\n", ""))
    with pytest.raises(ToolError):
        physical.gcell_grid(DEF_HEAD + "GCELLGRID X 9690 DO 2 STEP 310 ;\n")


def test_one_net_gives_one_snapped_window():
    die, lines_x, lines_y = grid()
    found = physical.windows({"a": [(1140, 1140, 1710, 1710), (1710, 1140, 2850, 1710)]}, 600, die, lines_x, lines_y)
    assert found == [((0, 0, 3990, 2850), ["a"])]
    progress(f"one net: window {found[0][0]}")


def test_distant_nets_keep_separate_windows():
    die, lines_x, lines_y = grid()
    guides = {"left": [(570, 570, 1140, 1140)], "right": [(8550, 6840, 9120, 7410)]}
    found = physical.windows(guides, 570, die, lines_x, lines_y)
    assert [nets for _, nets in found] == [["right"], ["left"]] or [nets for _, nets in found] == [["left"], ["right"]]
    first, second = (box for box, _ in found)
    assert not physical._overlap(first, second)
    for box, _ in found:
        assert box[0] in lines_x and box[2] in lines_x and box[1] in lines_y and box[3] in lines_y
    progress(f"two distant nets: windows {first} and {second}")


def test_meeting_windows_merge_into_their_bounding_box():
    die, lines_x, lines_y = grid()
    guides = {"a": [(570, 570, 1140, 1140)], "b": [(2280, 570, 2850, 1140)], "c": [(3990, 570, 4560, 1140)]}
    found = physical.windows(guides, 570, die, lines_x, lines_y)
    assert found == [((0, 0, 5130, 1710), ["a", "b", "c"])]


def test_a_chain_merges_whatever_the_order():
    die, lines_x, lines_y = grid()
    # c touches neither a nor b alone until a and b have merged
    guides = {"a": [(570, 570, 1140, 1140)], "b": [(5700, 570, 6270, 1140)], "c": [(2280, 570, 4560, 1140)],
              "d": [(8550, 6270, 9120, 6840)]}
    found = physical.windows(guides, 570, die, lines_x, lines_y)
    assert sorted(nets for _, nets in found) == [["a", "b", "c"], ["d"]]
    boxes = [box for box, _ in found]
    assert not physical._overlap(boxes[0], boxes[1])


def test_windows_stay_inside_the_die():
    die, lines_x, lines_y = grid()
    found = physical.windows({"edge": [(9690, 7410, 10000, 8000)]}, 3000, die, lines_x, lines_y)
    box = found[0][0]
    assert box[2] == 10000 and box[3] == 8000 and box[0] >= 0 and box[1] >= 0


def test_guides_are_read_per_net(tmp_path: Path):
    path = tmp_path / "nets.guide"
    path.write_text("a\\[0\\]\n(\n0 0 570 570 M1\n0 0 570 1140 M2\n)\nb\n(\n)\n")
    guides = physical.read_guides(path)
    assert guides == {"a\\[0\\]": [(0, 0, 570, 570), (0, 0, 570, 1140)], "b": []}
    path.write_text("a\n(\n0 0 570 M1\n)\n")
    with pytest.raises(ToolError):
        physical.read_guides(path)


NETS_DEF = DEF_HEAD + """NETS 4 ;
- near ( u1 A ) ( u2 Y ) + USE SIGNAL
+ ROUTED M2 ( 1000 1000 ) ( 2000 * )
NEW M1 ( 1000 1000 ) VIA12 ;
- far ( u3 A ) ( u4 Y ) + USE SIGNAL
+ ROUTED M2 ( 3000 1000 ) ( 3500 * )
NEW M2 ( 3500 1000 ) RECT ( -23 -9 0 9 ) ;
- outside ( u5 A ) ( u6 Y ) + USE SIGNAL
+ ROUTED M3 ( 9000 7000 ) ( * 7500 ) ;
- routed ( u1 Y ) ( u7 A ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def test_held_nets_are_split_into_near_far_and_dropped(tmp_path: Path):
    patched, held = tmp_path / "patched.def", tmp_path / "held.def"
    patched.write_text(NETS_DEF)
    region = {(1, 1), (2, 1)}
    far, patches, dropped = physical._held_def(patched, held, region, 1000, [(0, 0, 5130, 2280)])
    assert far == ["far"] and dropped == ["outside"]
    assert patches == [("far", "M2", 3477, 991, 3500, 1009)]
    text = held.read_text()
    assert "+ FIXED M2 ( 1000 1000 )" in text
    assert "- outside ( u5 A ) ( u6 Y ) + USE SIGNAL ;" in text and "9000 7000" not in text
    progress(f"held nets: far {far}, dropped {dropped}")

    # Without windows nothing is dropped, as when the scratch session routes the whole die
    far, _, dropped = physical._held_def(patched, held, region, 1000)
    assert far == ["far", "outside"] and dropped == []
