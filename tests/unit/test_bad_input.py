# Databases that do not load, and files given on the command line

import os
import shutil
import subprocess
from pathlib import Path

import pytest

from conftest import (CASES, assert_input_error, mini_config, mini_data, progress, run_tool, snapshot, tiny_config,
                      write_config)
from legrandite import cli
from legrandite.errors import InputError

NOISE_REPORT = """legrandite noise report
nets 1
runs 3
guard_ps 2.0
wirelength_limit_um 1.0
wirelength_limit_pct 0.1
"""


def command_arguments(command: str, folder: Path, out: Path) -> list:
    """The arguments after CONFIG that each command needs, with its side files made in folder."""
    (folder / "changes.tcl").write_text("# legrandite change list\n")
    (folder / "nets.txt").write_text("n1\n")
    return {"check": ["--out", out],
            "recover": ["--out", out, "--no-route"],
            "replay": ["--changes", folder / "changes.tcl", "--out", out],
            "noise": ["--nets", folder / "nets.txt", "--out", out]}[command]


def run_outside(tmp_path: Path, command: str, config: Path, *extra):
    """Runs the command from an empty working folder and fails if it wrote anywhere but --out."""
    out = tmp_path / "out"
    work = tmp_path / "work"
    work.mkdir(exist_ok=True)
    arguments = command_arguments(command, config.parent, out) + list(extra)
    before = snapshot(tmp_path, CASES)
    result = run_tool(command, config, *arguments, cwd=work, timeout=300)
    after = {path: entry for path, entry in snapshot(tmp_path, CASES).items() if out not in path.parents}
    written = sorted(str(path) for path in set(before) | set(after) if before.get(path) != after.get(path))
    assert not written, f"{command} wrote outside --out: {written[:5]}"
    return result


def tiny_with(tmp_path: Path, **design) -> Path:
    data = tiny_config(tmp_path)
    data["design"].update(design)
    return write_config(tmp_path / "inputs" / "legrandite.toml", data)


def write_random(path: Path, size: int = 4096) -> Path:
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(os.urandom(size))
    return path


# Databases that OpenROAD cannot load


@pytest.mark.parametrize("command", ["check", "recover", "replay", "noise"])
def test_random_bytes_database_exits_2(tmp_path, command):
    database = write_random(tmp_path / "start" / "corrupt.odb")
    config = tiny_with(tmp_path, odb=database)
    result = run_outside(tmp_path, command, config)
    assert_input_error(result, str(database))
    assert "cannot load" in result.stderr


def test_database_without_a_block_exits_2(tmp_path):
    database = tmp_path / "start" / "tech_only.odb"
    database.parent.mkdir()
    script = tmp_path / "make_tech_only.tcl"
    script.write_text(f"read_lef {CASES / 'tech.lef'}\nwrite_db {database}\n")
    made = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", str(script)], capture_output=True,
                          text=True, timeout=120)
    if made.returncode != 0 or not database.is_file():
        pytest.fail(f"could not write a database without a block:\n{made.stdout[-1000:]}{made.stderr[-1000:]}")
    progress(f"{database.name}: {database.stat().st_size} bytes, technology only")

    result = run_outside(tmp_path, "check", tiny_with(tmp_path, odb=database))
    assert_input_error(result, str(database))
    assert "no block" in result.stderr


@pytest.mark.parametrize("text", ["VERSION 5.8 ;\nDESIGN broken ;\n", None], ids=["incomplete", "random"])
def test_def_that_does_not_read_exits_2(tmp_path, text):
    definition = tmp_path / "start" / "broken.def"
    if text is None:
        write_random(definition)
    else:
        definition.parent.mkdir(parents=True)
        definition.write_text(text)
    data = tiny_config(tmp_path)
    del data["design"]["odb"]
    data["design"]["def"] = definition
    config = write_config(tmp_path / "inputs" / "legrandite.toml", data)
    result = run_outside(tmp_path, "check", config)
    assert_input_error(result, str(definition))


@pytest.mark.block
def test_truncated_database_exits_2(tmp_path):
    data = mini_data(mini_config())
    start = Path(data["design"]["odb"])
    database = tmp_path / "start" / "truncated.odb"
    database.parent.mkdir()
    database.write_bytes(start.read_bytes()[:start.stat().st_size // 4])
    progress(f"{database.name}: first {database.stat().st_size} of {start.stat().st_size} bytes of {start.name}")
    data["design"]["odb"] = str(database)
    config = write_config(tmp_path / "inputs" / "truncated.toml", data)
    result = run_outside(tmp_path, "check", config)
    assert_input_error(result, str(database))


@pytest.mark.block
def test_good_database_reads(tmp_path):
    from legrandite import config as configuration
    from legrandite import worker

    config = configuration.load(mini_config(), optional=("noise_report",))
    worker.read_database(config, tmp_path / "logs")
    log = (tmp_path / "logs" / "read_database.log").read_text()
    progress(f"{config.design.odb.name} read alone: {len(log.splitlines())} log lines")
    assert "LG-READ-OK" in log


@pytest.mark.block
def test_worker_crash_on_a_good_database_exits_1(tmp_path, monkeypatch):
    real = shutil.which("openroad")
    if real is None:
        pytest.fail("openroad is not on PATH")

    # Stand in for openroad so that every timing worker crashes as it starts
    folder = tmp_path / "bin"
    folder.mkdir()
    stand_in = folder / "openroad"
    stand_in.write_text("#!/bin/sh\n"
                        "case \"$*\" in *boot.tcl) ulimit -c 0; kill -SEGV $$ ;; esac\n"
                        f"exec {real} \"$@\"\n")
    stand_in.chmod(0o755)
    monkeypatch.setenv("PATH", f"{folder}{os.pathsep}{os.environ['PATH']}")

    config = write_config(tmp_path / "inputs" / "crash.toml", mini_data(mini_config()))
    result = run_outside(tmp_path, "check", config)
    assert result.returncode == 1, f"exit {result.returncode}, not 1\n{result.stdout[-2000:]}\n{result.stderr}"
    assert "worker" in result.stderr and "cannot load" not in result.stderr, result.stderr[-2000:]


# Files given on the command line


def test_missing_noise_report_on_the_command_line_exits_2(tmp_path):
    config = tiny_with(tmp_path)
    missing = tmp_path / "absent_noise.txt"
    result = run_outside(tmp_path, "recover", config, "--noise", missing)
    assert_input_error(result, str(missing))
    assert "noise report not found" in result.stderr


def test_relative_noise_report_counts_from_the_working_folder(tmp_path, monkeypatch):
    data = tiny_config(tmp_path)
    data["options"] = {"noise_report": "absent_noise.txt"}
    config = write_config(tmp_path / "inputs" / "legrandite.toml", data)
    work = tmp_path / "work"
    (work / "noise").mkdir(parents=True)
    (work / "noise" / "noise.txt").write_text(NOISE_REPORT)
    monkeypatch.chdir(work)

    arguments = cli.parser().parse_args(["recover", str(config), "--out", "out", "--noise", "noise/noise.txt"])
    options = cli.load_config(arguments).options
    progress(f"noise report {options.noise_report}")
    assert options.noise_report == work / "noise" / "noise.txt"


@pytest.mark.parametrize("command", ["recover", "replay"])
def test_net_list_is_refused_by_recover_and_replay(tmp_path, command):
    config = tiny_with(tmp_path)
    (tmp_path / "inputs" / "nets.txt").write_text("n1\n")
    result = run_outside(tmp_path, command, config, "--nets", tmp_path / "inputs" / "nets.txt")
    assert_input_error(result, "--nets")
    assert "unrecognized arguments: --nets" in result.stderr


def test_noise_keeps_its_net_list(tmp_path):
    nets = tmp_path / "nets.txt"
    arguments = cli.parser().parse_args(["noise", "config.toml", "--nets", str(nets), "--out", "out"])
    assert arguments.nets == nets
    with pytest.raises(SystemExit) as caught:
        cli.parser().parse_args(["noise", "config.toml", "--out", "out"])
    assert caught.value.code == 2


@pytest.mark.parametrize("command", ["check", "noise"])
def test_unread_noise_report_may_be_missing(tmp_path, command):
    data = tiny_config(tmp_path)
    data["options"] = {"noise_report": str(tmp_path / "not_yet" / "noise.txt")}
    config = write_config(tmp_path / "inputs" / "legrandite.toml", data)
    arguments = cli.parser().parse_args([command, str(config), *map(str, command_arguments(
        command, tmp_path / "inputs", tmp_path / "out"))])
    options = cli.load_config(arguments).options
    progress(f"{command}: noise report {options.noise_report}")
    assert options.noise_report is None


@pytest.mark.parametrize("command", ["recover", "replay"])
def test_read_noise_report_must_exist(tmp_path, command):
    data = tiny_config(tmp_path)
    data["options"] = {"noise_report": str(tmp_path / "not_yet" / "noise.txt")}
    config = write_config(tmp_path / "inputs" / "legrandite.toml", data)
    # A routed pass reads the report, so it runs here without --no-route
    extra = [item for item in command_arguments(command, tmp_path / "inputs", tmp_path / "out") if item != "--no-route"]
    arguments = cli.parser().parse_args([command, str(config), *map(str, extra)])
    with pytest.raises(InputError) as caught:
        cli.load_config(arguments)
    progress(f"{command}: {caught.value}")
    assert str(caught.value).startswith(f"{tmp_path / 'not_yet' / 'noise.txt'}: noise report not found")


def test_configured_noise_report_gives_way_to_the_command_line(tmp_path):
    data = tiny_config(tmp_path)
    data["options"] = {"noise_report": str(tmp_path / "not_yet" / "noise.txt")}
    config = write_config(tmp_path / "inputs" / "legrandite.toml", data)
    report = tmp_path / "noise.txt"
    report.write_text(NOISE_REPORT)
    arguments = cli.parser().parse_args(["recover", str(config), "--out", str(tmp_path / "out"),
                                         "--noise", str(report)])
    assert cli.load_config(arguments).options.noise_report == report
