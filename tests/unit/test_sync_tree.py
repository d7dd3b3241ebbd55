# Build tree sync and stage invalidation

import os
import subprocess
import sys

import pytest

from conftest import REPO, progress

SCRIPT = REPO / "scripts" / "sync_tree.py"
BLOCK = "imgpipe_mini"
CASE = {
    "rtl/imgpipe_mini.sv": "module imgpipe_mini; line_window u_window(); endmodule\n",
    "rtl/line_window.sv": "module line_window; endmodule\n",
    "flow/synth.tcl": "synth -top imgpipe_mini\n",
    "flow/common.mk": "export PLATFORM = asap7\n",
    "flow/imgpipe_mini.mk": "export DESIGN_NAME = imgpipe_mini\nexport CORE_PS = 440\n",
    "flow/imgpipe.mk": "export DESIGN_NAME = imgpipe\nexport CORE_PS = 890\n",
    "flow/pre_grt.tcl": "set_global_routing_layer_adjustment M2-M7 0.30\n",
    "flow/macros.tcl": "place_macro -macro_name u_ram0 -location {5 5}\n",
    "sdc/func.sdc": "create_clock -name core_clk -period 440 [get_ports core_clk]\n",
    "sdc/pixel.sdc": "create_clock -name pixel_clk -period 480 [get_ports pixel_clk]\n",
    "sdc/periods.tcl": "set periods {imgpipe_mini {440 480 520}}\n",
    "bench/imgpipe_mini_tb.sv": "module imgpipe_mini_tb; endmodule\n",
    "pass/imgpipe_mini.toml": "[design]\nodb = \"6_final.odb\"\n",
    "imgpipe_mini.json": "{\"cells\": 3000}\n",
}
STAGE_FILES = ["1_synth.v", "1_synth.sdc", "2_1_floorplan.odb", "2_floorplan.sdc", "3_place.odb", "3_place.sdc",
               "4_cts.odb", "5_route.odb", "5_route.sdc", "6_final.odb", "6_final.v", "6_final.gds"]
OTHER_FILES = ["clock_period.txt", "mem.json"]


class Tree:
    def __init__(self, root):
        self.source = root / "cases" / "imgpipe"
        self.target = root / "build" / BLOCK / "case"
        self.results = root / "build" / BLOCK / "orfs" / "results" / "asap7" / BLOCK / "base"
        for relative, text in CASE.items():
            self.write(relative, text)

    def write(self, relative, text):
        path = self.source / relative
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)

    def sync(self):
        command = [sys.executable, str(SCRIPT), str(self.source), str(self.target), str(self.results)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        for line in result.stdout.splitlines():
            progress(f"  {line}")
        assert result.returncode == 0, f"sync_tree.py exited {result.returncode}:\n{result.stdout}\n{result.stderr}"
        return result.stdout

    def build(self):
        """Results of every stage, as a finished flow leaves them."""
        self.results.mkdir(parents=True, exist_ok=True)
        for name in STAGE_FILES + OTHER_FILES:
            (self.results / name).write_text(name + "\n")

    def left(self):
        return sorted(path.name for path in self.results.iterdir())

    def mirror(self):
        return {str(path.relative_to(self.target)): path.read_text()
                for path in sorted(self.target.rglob("*")) if path.is_file()}

    def expected(self):
        return {str(path.relative_to(self.source)): path.read_text()
                for path in sorted(self.source.rglob("*")) if path.is_file()}


def kept_from(first):
    """The results that survive when the flow is run again from stage first; None removes nothing."""
    stages = [name for name in STAGE_FILES if first is None or int(name[0]) < first]
    return sorted(stages + OTHER_FILES)


@pytest.fixture
def tree(tmp_path):
    tree = Tree(tmp_path)
    progress("first sync of the case")
    tree.sync()
    assert tree.mirror() == tree.expected()
    tree.build()
    return tree


# Changed files


@pytest.mark.parametrize("relative, first", [
    ("rtl/line_window.sv", 1),
    ("flow/synth.tcl", 1),
    ("flow/imgpipe_mini.mk", 1),
    ("flow/common.mk", 1),
    ("flow/pre_grt.tcl", 2),
    ("flow/macros.tcl", 2),
    ("sdc/func.sdc", 1),
    ("sdc/periods.tcl", 1),
    ("flow/imgpipe.mk", None),
    ("sdc/pixel.sdc", None),
    ("bench/imgpipe_mini_tb.sv", None),
    ("pass/imgpipe_mini.toml", None),
    ("imgpipe_mini.json", None),
])
def test_changed_file_removes_results_from_its_stage(tree, relative, first):
    tree.write(relative, CASE[relative] + "# changed\n")
    progress(f"changed {relative}")
    tree.sync()
    assert tree.mirror() == tree.expected()
    assert tree.left() == kept_from(first)


def test_change_of_the_same_size_is_seen(tree):
    text = CASE["flow/imgpipe_mini.mk"].replace("440", "450")
    assert len(text) == len(CASE["flow/imgpipe_mini.mk"])
    tree.write("flow/imgpipe_mini.mk", text)
    tree.sync()
    assert (tree.target / "flow" / "imgpipe_mini.mk").read_text() == text
    assert tree.left() == kept_from(1)


def test_earliest_stage_wins(tree):
    tree.write("flow/pre_grt.tcl", CASE["flow/pre_grt.tcl"] + "# changed\n")
    tree.write("rtl/imgpipe_mini.sv", CASE["rtl/imgpipe_mini.sv"] + "// changed\n")
    tree.write("bench/imgpipe_mini_tb.sv", CASE["bench/imgpipe_mini_tb.sv"] + "// changed\n")
    tree.sync()
    assert tree.left() == kept_from(1)


def test_new_rtl_file_removes_results_from_synthesis(tree):
    tree.write("rtl/median_filter.sv", "module median_filter; endmodule\n")
    tree.sync()
    assert (tree.target / "rtl" / "median_filter.sv").is_file()
    assert tree.left() == kept_from(1)


# Unchanged trees


def test_unchanged_tree_removes_nothing(tree):
    stamps = {path: path.stat().st_mtime_ns for path in tree.target.rglob("*") if path.is_file()}
    tree.sync()
    assert tree.left() == kept_from(None)
    changed = [str(path) for path, stamp in stamps.items() if path.stat().st_mtime_ns != stamp]
    assert not changed, f"unchanged files were copied again: {changed}"


def test_touched_file_with_the_same_content_removes_nothing(tree):
    # A checkout or an editor can give a file a new time without changing it.
    later = tree.source / "rtl" / "line_window.sv"
    stamp = later.stat().st_mtime + 3600
    os.utime(later, (stamp, stamp))
    tree.sync()
    assert tree.left() == kept_from(None)


# Files that left the source


def test_file_that_left_the_source_leaves_the_mirror(tree):
    (tree.source / "bench" / "imgpipe_mini_tb.sv").unlink()
    tree.sync()
    assert not (tree.target / "bench" / "imgpipe_mini_tb.sv").exists()
    assert tree.mirror() == tree.expected()
    assert tree.left() == kept_from(None)


def test_rtl_file_that_left_the_source_removes_results_from_synthesis(tree):
    (tree.source / "rtl" / "line_window.sv").unlink()
    tree.sync()
    assert not (tree.target / "rtl" / "line_window.sv").exists()
    assert tree.mirror() == tree.expected()
    assert tree.left() == kept_from(1)
