# Configuration and bad input tests

import copy
from pathlib import Path

import pytest

from conftest import CASES, assert_input_error, run_tool, snapshot, tiny_config, write_config
from legrandite import config as configuration
from legrandite.errors import InputError


def load(path):
    return configuration.load(path)


def expect_input_error(path, named):
    with pytest.raises(InputError) as caught:
        load(path)
    text = str(caught.value)
    print("InputError:", text)
    assert "\n" not in text.strip(), "the message is more than one line"
    assert named in text, f"{named} is not named in {text!r}"
    return text


@pytest.fixture
def good(tmp_path):
    return tiny_config(tmp_path)


# Loading


def test_good_configuration_loads(tmp_path, good):
    loaded = load(write_config(tmp_path / "good.toml", good))
    assert [corner.role for corner in loaded.corners] == ["slow", "typical", "fast"]
    assert loaded.typical.name == "TT"
    assert loaded.modes[0].name == "func"
    assert loaded.corners[1].liberty[0] == CASES / "cells_TT.lib"


def test_defaults_are_the_specification_values(tmp_path, good):
    options = load(write_config(tmp_path / "good.toml", good)).options
    assert options.guard_vt_ps == 1.0
    assert options.macro_margin_ps == 5.0
    assert options.noise_ps == 0.0
    assert options.noise_radius_um == 10.0
    assert options.batch_nets == 200
    assert options.round_nets == 50
    assert options.regions == 8
    assert options.reroute_minutes == 60.0
    assert options.physical_minutes == 12.0
    assert options.hold_buffers == ["hold*"]
    assert options.batch_cells == 2000
    assert options.physical is True
    assert options.workers == 0


def test_relative_paths_globs_and_variables(tmp_path, good, monkeypatch):
    monkeypatch.setenv("UNIT_CASES", str(CASES))
    data = copy.deepcopy(good)
    folder = tmp_path / "run"
    folder.mkdir()
    (folder / "design").mkdir()
    (folder / "design" / "start.odb").write_text("")
    data["design"]["odb"] = "design/start.odb"
    data["corner"][1]["liberty"] = ["$UNIT_CASES/cells_T?.lib", "${UNIT_CASES}/ram.lib"]
    loaded = load(write_config(folder / "relative.toml", data))
    assert loaded.design.odb.resolve() == (folder / "design" / "start.odb").resolve()
    assert [path.resolve() for path in loaded.corners[1].liberty] == [CASES / "cells_TT.lib", CASES / "ram.lib"]


# Bad configurations


@pytest.mark.parametrize("where", ["top", "options", "corner", "mode"])
def test_unknown_key(tmp_path, good, where):
    data = copy.deepcopy(good)
    if where == "top":
        data["extra"] = {"key": 1}
    elif where == "options":
        data["options"] = {"guard_ps": 1.0}
    elif where == "corner":
        data["corner"][0]["spef_file"] = "x.spef"
    else:
        data["mode"][0]["constraints"] = ["x.sdc"]
    path = write_config(tmp_path / "unknown.toml", data)
    expect_input_error(path, path.name)


def test_missing_file(tmp_path, good):
    data = copy.deepcopy(good)
    data["corner"][2]["liberty"] = [CASES / "cells_FF.lib", tmp_path / "absent_FF.lib"]
    expect_input_error(write_config(tmp_path / "missing.toml", data), "absent_FF.lib")


def test_glob_that_matches_nothing(tmp_path, good):
    data = copy.deepcopy(good)
    data["corner"][0]["liberty"] = [str(CASES / "nothing_*_SS.lib")]
    expect_input_error(write_config(tmp_path / "glob.toml", data), "nothing_")


def test_missing_configuration(tmp_path):
    expect_input_error(tmp_path / "absent.toml", "absent.toml")


def test_file_that_is_not_toml(tmp_path):
    path = tmp_path / "broken.toml"
    path.write_text("[design\nodb = \n")
    expect_input_error(path, path.name)


@pytest.mark.parametrize("roles", [("slow", "typical", "typical"), ("slow", "typical", "slow"),
                                   ("typical", "typical", "fast"), ("slow", "nominal", "fast")])
def test_corner_roles(tmp_path, good, roles):
    data = copy.deepcopy(good)
    for corner, role in zip(data["corner"], roles):
        corner["role"] = role
    path = write_config(tmp_path / "roles.toml", data)
    expect_input_error(path, path.name)


def test_wrong_type(tmp_path, good):
    data = copy.deepcopy(good)
    data["options"] = {"batch_cells": "many"}
    path = write_config(tmp_path / "typed.toml", data)
    expect_input_error(path, path.name)


# Routed rounds


def test_round_options_are_read(tmp_path, good):
    data = copy.deepcopy(good)
    data["options"] = {"round_nets": 10, "regions": 3, "reroute_minutes": 5, "physical_minutes": 2.5,
                       "hold_buffers": ["hold*", "u_core/hold*"]}
    options = load(write_config(tmp_path / "rounds.toml", data)).options
    assert (options.round_nets, options.regions) == (10, 3)
    assert options.reroute_minutes == 5.0 and type(options.reroute_minutes) is float
    assert options.physical_minutes == 2.5
    assert options.hold_buffers == ["hold*", "u_core/hold*"]


@pytest.mark.parametrize("key, value", [("round_nets", 0), ("round_nets", 2.5), ("regions", 0), ("regions", -2),
                                        ("reroute_minutes", 0), ("reroute_minutes", -1.0),
                                        ("reroute_minutes", float("inf")), ("physical_minutes", 0.0),
                                        ("physical_minutes", float("nan")), ("physical_minutes", "12"),
                                        ("hold_buffers", "hold*"), ("hold_buffers", ["hold*", 3])])
def test_bad_round_option(tmp_path, good, key, value):
    data = copy.deepcopy(good)
    data["options"] = {key: value}
    path = write_config(tmp_path / "rounds.toml", data)
    text = expect_input_error(path, path.name)
    assert key in text, f"the key is not named in {text!r}"


@pytest.mark.parametrize("key, value", [("rerouted_nets", 50), ("net_set", "nets.txt")])
def test_removed_option_is_an_unknown_key(tmp_path, good, key, value):
    (tmp_path / "nets.txt").write_text("n1\n")
    data = copy.deepcopy(good)
    data["options"] = {key: value}
    path = write_config(tmp_path / "removed.toml", data)
    text = expect_input_error(path, path.name)
    assert f"unknown key 'options.{key}'" in text


# Parallel noise reroutes


def test_noise_parallel_defaults_to_three(tmp_path, good):
    assert load(write_config(tmp_path / "good.toml", good)).options.noise_parallel == 3


@pytest.mark.parametrize("value", [1, 2, 5])
def test_noise_parallel_takes_a_count(tmp_path, good, value):
    data = copy.deepcopy(good)
    data["options"] = {"noise_parallel": value}
    loaded = load(write_config(tmp_path / "parallel.toml", data)).options.noise_parallel
    assert loaded == value and type(loaded) is int


@pytest.mark.parametrize("value", [0, -1, 2.5, 3.0, "3", True], ids=["zero", "negative", "fraction", "float",
                                                                     "string", "bool"])
def test_noise_parallel_bad_value(tmp_path, good, value):
    data = copy.deepcopy(good)
    data["options"] = {"noise_parallel": value}
    path = write_config(tmp_path / "parallel.toml", data)
    text = expect_input_error(path, path.name)
    assert "noise_parallel" in text, f"the key is not named in {text!r}"


# Through the command line


def bad_cases(tmp_path, good):
    unknown = copy.deepcopy(good)
    unknown["options"] = {"guard_ps": 1.0}
    missing = copy.deepcopy(good)
    missing["corner"][0]["spef"] = tmp_path / "absent_SS.spef"
    no_parallel = copy.deepcopy(good)
    no_parallel["options"] = {"noise_parallel": 0}
    return {"unknown_key": (unknown, None), "missing_file": (missing, "absent_SS.spef"),
            "noise_parallel_zero": (no_parallel, None)}


@pytest.mark.parametrize("case", ["unknown_key", "missing_file", "noise_parallel_zero"])
@pytest.mark.parametrize("command", ["check", "recover", "replay", "noise"])
def test_command_line_exits_2_and_leaves_inputs(tmp_path, good, case, command):
    data, named = bad_cases(tmp_path, good)[case]
    path = write_config(tmp_path / "inputs" / f"{case}.toml", data)
    (tmp_path / "inputs" / "changes.tcl").write_text("# legrandite change list\n")
    (tmp_path / "inputs" / "nets.txt").write_text("n1\n")
    out = tmp_path / "out"
    extra = {"check": [], "recover": ["--out", out], "noise": ["--nets", tmp_path / "inputs" / "nets.txt", "--out", out],
             "replay": ["--changes", tmp_path / "inputs" / "changes.tcl", "--out", out]}[command]
    inputs = [tmp_path / "inputs", tmp_path / "design", CASES]
    before = snapshot(*inputs)
    result = run_tool(command, path, *extra, timeout=60)
    assert_input_error(result, named or path.name)
    assert snapshot(*inputs) == before, "an input was changed"


# Options given on the command line


def with_options(tmp_path, good, **options):
    data = copy.deepcopy(good)
    data["options"] = options
    return write_config(tmp_path / "inputs" / "options.toml", data)


def test_override_counts_from_the_working_folder(tmp_path, good, monkeypatch):
    work = tmp_path / "work"
    work.mkdir()
    (work / "noise.txt").write_text("legrandite noise report\n")
    monkeypatch.chdir(work)
    options = configuration.load(with_options(tmp_path, good), overrides={"noise_report": Path("noise.txt")}).options
    print("noise report:", options.noise_report)
    assert options.noise_report == work / "noise.txt" and options.noise_report.is_absolute()


def test_missing_override_is_an_input_error(tmp_path, good, monkeypatch):
    monkeypatch.chdir(tmp_path)
    with pytest.raises(InputError) as caught:
        configuration.load(with_options(tmp_path, good), overrides={"noise_report": "absent_noise.txt"})
    print("InputError:", caught.value)
    missing = tmp_path / "absent_noise.txt"
    assert str(caught.value) == f"{missing}: noise report not found (options.noise_report on the command line)"


def test_override_replaces_a_missing_configured_file(tmp_path, good):
    report = tmp_path / "noise.txt"
    report.write_text("legrandite noise report\n")
    path = with_options(tmp_path, good, noise_report=str(tmp_path / "not_yet" / "noise.txt"))
    assert configuration.load(path, overrides={"noise_report": report}).options.noise_report == report


def test_optional_file_may_be_missing(tmp_path, good):
    path = with_options(tmp_path, good, noise_report="not_yet/noise.txt")
    options = configuration.load(path, optional=("noise_report",)).options
    assert options.noise_report is None

    # Check that a file option left out of optional still has to exist
    with pytest.raises(InputError) as caught:
        configuration.load(path, optional=())
    print("InputError:", caught.value)
    assert str(caught.value).startswith(f"{tmp_path / 'inputs' / 'not_yet' / 'noise.txt'}: noise report not found")


@pytest.mark.parametrize("value, fault", [(5, "options.noise_report must be a string"),
                                          ("$LEGRANDITE_UNSET/noise.txt", "variable $LEGRANDITE_UNSET is not set")],
                         ids=["number", "unset_variable"])
def test_optional_file_is_still_checked(tmp_path, good, monkeypatch, value, fault):
    monkeypatch.delenv("LEGRANDITE_UNSET", raising=False)
    path = with_options(tmp_path, good, noise_report=value)
    with pytest.raises(InputError) as caught:
        configuration.load(path, optional=("noise_report",))
    print("InputError:", caught.value)
    assert fault in str(caught.value)


def test_numeric_override_is_checked(tmp_path, good):
    path = with_options(tmp_path, good, batch_nets=50)
    assert configuration.load(path, overrides={"batch_nets": 7}).options.batch_nets == 7
    with pytest.raises(InputError) as caught:
        configuration.load(path, overrides={"batch_nets": 0})
    print("InputError:", caught.value)
    assert str(caught.value) == f"{path}: options.batch_nets must be at least 1 (on the command line)"


def test_unknown_override_is_refused(tmp_path, good):
    with pytest.raises(ValueError):
        configuration.load(with_options(tmp_path, good), overrides={"noise": "noise.txt"})


def test_workers_other_than_zero_is_refused(tmp_path):
    data = tiny_config(tmp_path)
    data["options"] = {"workers": 3}
    path = write_config(tmp_path / "inputs" / "workers.toml", data)
    with pytest.raises(InputError, match="options.workers must be 0"):
        configuration.load(path)


def test_the_command_gives_its_version():
    from legrandite import __version__

    result = run_tool("--version", timeout=30)
    assert result.returncode == 0 and result.stdout.strip() == f"legrandite {__version__}", result.stdout
    assert __version__ == "1.0"
