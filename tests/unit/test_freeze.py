# Hash manifest of a frozen block

import subprocess
import sys

import pytest

from conftest import REPO, progress

SCRIPT = REPO / "scripts" / "freeze.py"
FROZEN = ["block/rtl", "block/flow"]
FILES = {
    "block/rtl/top.sv": "module top (input logic clk);\nendmodule\n",
    "block/rtl/filter.sv": "module filter;\nendmodule\n",
    "block/flow/config.mk": "export CORE_UTILIZATION = 65\n",
    "block/flow/sdc/func.sdc": "create_clock -name core_clk -period 0.89 [get_ports clk]\n",
    "block/notes.txt": "not frozen\n",
}


def freeze(manifest, root, *arguments):
    command = [sys.executable, str(SCRIPT), str(manifest), "--root", str(root), *map(str, arguments)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    output = result.stdout + result.stderr
    progress(f"freeze {' '.join(map(str, arguments))}: exit {result.returncode}")
    print(output)
    assert "Traceback" not in output, "the script crashed"
    return result.returncode, output


@pytest.fixture
def frozen(tmp_path):
    root = tmp_path / "tree"
    for name, text in FILES.items():
        (root / name).parent.mkdir(parents=True, exist_ok=True)
        (root / name).write_text(text)
    manifest = tmp_path / "block.sha256"
    status, output = freeze(manifest, root, "--write", *FROZEN)
    assert status == 0, output
    assert manifest.is_file()
    return root, manifest


def test_untouched_tree_passes(frozen):
    root, manifest = frozen
    (root / "block" / "notes.txt").write_text("edited, but outside the frozen folders\n")
    status, output = freeze(manifest, root, "--check")
    assert status == 0
    assert "4 files, 0 differences: PASS" in output


def test_changed_byte_fails(frozen):
    root, manifest = frozen
    path = root / "block" / "flow" / "config.mk"
    data = bytearray(path.read_bytes())
    data[-3] ^= 0x01
    path.write_bytes(bytes(data))
    status, output = freeze(manifest, root, "--check")
    assert status == 1
    assert "block/flow/config.mk" in output and "FAIL" in output


def test_removed_file_fails(frozen):
    root, manifest = frozen
    (root / "block" / "rtl" / "filter.sv").unlink()
    status, output = freeze(manifest, root, "--check")
    assert status == 1
    assert "block/rtl/filter.sv" in output and "FAIL" in output


def test_added_file_fails(frozen):
    root, manifest = frozen
    (root / "block" / "flow" / "sdc" / "pixel.sdc").write_text("set_case_analysis 1 [get_ports clk_sel]\n")
    status, output = freeze(manifest, root, "--check")
    assert status == 1
    assert "block/flow/sdc/pixel.sdc" in output and "FAIL" in output


@pytest.mark.parametrize("damage", ["short_hash", "one_word", "not_hex"])
def test_unreadable_manifest_line_fails(frozen, damage):
    root, manifest = frozen
    lines = manifest.read_text().splitlines()
    digest, name = lines[-1].split(" ", 1)
    lines[-1] = {"short_hash": f"{digest[:40]} {name}", "one_word": digest,
                 "not_hex": f"{'z' * 64} {name}"}[damage]
    manifest.write_text("\n".join(lines) + "\n")
    status, output = freeze(manifest, root, "--check")
    assert status == 1
    assert manifest.name in output and "unreadable" in output


def test_missing_manifest_fails(frozen):
    root, manifest = frozen
    manifest.unlink()
    status, output = freeze(manifest, root, "--check")
    assert status == 1
    assert manifest.name in output


def test_missing_frozen_folder_fails(frozen):
    root, manifest = frozen
    for path in sorted((root / "block" / "rtl").iterdir()):
        path.unlink()
    (root / "block" / "rtl").rmdir()
    status, output = freeze(manifest, root, "--check")
    assert status == 1
    assert "block/rtl" in output


def test_frozen_single_file_is_checked(tmp_path):
    root = tmp_path / "tree"
    for name, text in FILES.items():
        (root / name).parent.mkdir(parents=True, exist_ok=True)
        (root / name).write_text(text)
    manifest = tmp_path / "block.sha256"
    status, output = freeze(manifest, root, "--write", "block/rtl", "block/notes.txt")
    assert status == 0, output
    status, output = freeze(manifest, root, "--check")
    assert status == 0 and "3 files, 0 differences: PASS" in output

    # Change the single frozen file
    (root / "block" / "notes.txt").write_text("changed\n")
    status, output = freeze(manifest, root, "--check")
    assert status == 1
    assert "changed: block/notes.txt" in output
