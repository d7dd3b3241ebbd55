# Run configuration

import contextlib
import glob
import math
import os
import re
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

from legrandite.errors import InputError

ROLES = ("slow", "typical", "fast")
VARIABLE = re.compile(r"\$(\w+)|\$\{(\w+)\}")
GLOB_CHARS = set("*?[")
COMMAND_LINE = "on the command line"
# Options that name a file, with the word for it in messages
OPTION_FILES = {"noise_report": "noise report"}
# Options that must be at least 1, and options that must be more than 0
COUNTS = ("batch_nets", "round_nets", "regions", "batch_cells", "noise_parallel")
POSITIVE = ("reroute_minutes", "physical_minutes")


@dataclass
class Mode:
    name: str
    sdc: list[Path]
    vars: dict[str, str] = field(default_factory=dict)


@dataclass
class Corner:
    name: str
    role: str
    liberty: list[Path]
    spef: Path


@dataclass
class DesignFiles:
    odb: Path | None
    def_file: Path | None
    verilog: Path | None
    lef: list[Path]


@dataclass
class LibraryOptions:
    dont_use: list[str] = field(default_factory=list)
    vt_layers: list[str] = field(default_factory=list)


@dataclass
class RouteOptions:
    rcx_rules: Path | None = None
    via_resistance: dict[str, float] = field(default_factory=dict)
    min_layer: str = "M2"
    max_layer: str = "M7"
    threads: int = 12


@dataclass
class Options:
    guard_vt_ps: float = 1.0
    macro_margin_ps: float = 5.0
    noise_ps: float = 0.0
    noise_report: Path | None = None
    noise_radius_um: float = 10.0
    batch_nets: int = 200
    round_nets: int = 50
    regions: int = 8
    reroute_minutes: float = 60.0
    physical_minutes: float = 12.0
    hold_buffers: list[str] = field(default_factory=lambda: ["hold*"])
    batch_cells: int = 2000
    physical: bool = True
    workers: int = 0
    noise_parallel: int = 3


@dataclass
class Config:
    path: Path
    folder: Path
    design: DesignFiles
    modes: list[Mode]
    corners: list[Corner]
    library: LibraryOptions
    route: RouteOptions
    options: Options

    @property
    def typical(self) -> Corner:
        return next(corner for corner in self.corners if corner.role == "typical")

    def corner(self, name: str) -> Corner:
        for corner in self.corners:
            if corner.name == name:
                return corner
        raise KeyError(name)

    def mode(self, name: str) -> Mode:
        for mode in self.modes:
            if mode.name == name:
                return mode
        raise KeyError(name)

    def inputs(self) -> list[Path]:
        files = [self.path]
        files += [path for path in (self.design.odb, self.design.def_file, self.design.verilog) if path]
        files += self.design.lef
        for mode in self.modes:
            files += mode.sdc
        for corner in self.corners:
            files += corner.liberty + [corner.spef]
        if self.route.rcx_rules:
            files.append(self.route.rcx_rules)
        if self.options.noise_report:
            files.append(self.options.noise_report)
        return files

    def input_folders(self) -> set[Path]:
        return {path.resolve().parent for path in self.inputs()}


class _Reader:
    def __init__(self, path: Path):
        self.path = path
        self.folder = path.absolute().parent
        self.origin = f"in {path}"

    def fail(self, fault: str):
        if self.origin == COMMAND_LINE:
            fault += f" ({COMMAND_LINE})"
        raise InputError(f"{self.path}: {fault}")

    @contextlib.contextmanager
    def command_line(self):
        # Paths given on the command line count from the working folder.
        self.folder, self.origin = Path.cwd(), COMMAND_LINE
        try:
            yield
        finally:
            self.folder, self.origin = self.path.absolute().parent, f"in {self.path}"

    def table(self, data, where: str, keys: set[str], required: set[str] = frozenset()) -> dict:
        if not isinstance(data, dict):
            self.fail(f"{where} must be a table")
        for key in data:
            if key not in keys:
                self.fail(f"unknown key '{where}.{key}'" if where else f"unknown key '{key}'")
        for key in sorted(required):
            if key not in data:
                self.fail(f"missing key '{where}.{key}'" if where else f"missing key '{key}'")
        return data

    def typed(self, value, kind, where: str):
        # Test bool apart, because Python counts it as an int.
        if kind is float and isinstance(value, int) and not isinstance(value, bool):
            return float(value)
        if kind is int and isinstance(value, bool):
            self.fail(f"{where} must be an integer")
        if not isinstance(value, kind):
            self.fail(f"{where} must be {_kind_name(kind)}")
        return value

    def expand(self, text: str, where: str) -> str:
        def substitute(match):
            name = match.group(1) or match.group(2)
            if name not in os.environ:
                self.fail(f"{where}: variable ${name} is not set")
            return os.environ[name]

        return VARIABLE.sub(substitute, text)

    def files(self, value, where: str, single: bool = False, noun: str = "file") -> list[Path]:
        if isinstance(value, str):
            value = [value]
        if not isinstance(value, list) or not all(isinstance(item, str) for item in value):
            self.fail(f"{where} must be a path or a list of paths")
        found = []
        for item in value:
            text = self.expand(item, where)
            if not text:
                self.fail(f"{where}: empty path")
            pattern = Path(text).expanduser()
            if not pattern.is_absolute():
                pattern = self.folder / pattern
            if GLOB_CHARS & set(text):
                matches = sorted(glob.glob(str(pattern)))
                if not matches:
                    raise MissingFile(f"{pattern}: no {noun} matches ({where} {self.origin})")
                found += [Path(match) for match in matches]
            else:
                if not pattern.is_file():
                    raise MissingFile(f"{pattern}: {noun} not found ({where} {self.origin})")
                found.append(pattern)
        if single and len(found) != 1:
            self.fail(f"{where} must name exactly one {noun}, found {len(found)}")
        return found

    def file(self, value, where: str, noun: str = "file") -> Path:
        return self.files(value, where, single=True, noun=noun)[0]

    def names(self, value, where: str) -> list[str]:
        if not isinstance(value, list) or not all(isinstance(item, str) for item in value):
            self.fail(f"{where} must be a list of strings")
        return list(value)


class MissingFile(InputError):
    """A configured file that does not exist."""


def _kind_name(kind) -> str:
    return {str: "a string", int: "an integer", float: "a number", bool: "true or false",
            list: "a list", dict: "a table"}.get(kind, kind.__name__)


def load(path, overrides=None, optional=()) -> Config:
    """Reads and checks a configuration.

    overrides holds option values from the command line by key (noise_report), checked exactly as the
    file's own values are, with relative paths counted from the working folder. A file option named in
    optional is one that the command does not read, and it is left empty when its file does not exist.
    """
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: configuration file not found")
    try:
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None

    reader = _Reader(path)
    reader.table(data, "", {"design", "mode", "corner", "library", "route", "options"},
                 {"design", "mode", "corner"})

    design = _design(reader, data["design"])
    modes = _modes(reader, data["mode"])
    corners = _corners(reader, data["corner"])
    library = _library(reader, data.get("library", {}))
    route = _route(reader, data.get("route", {}))
    options = _options(reader, data.get("options", {}), overrides or {}, set(optional))
    return Config(path=path.absolute(), folder=reader.folder, design=design, modes=modes,
                  corners=corners, library=library, route=route, options=options)


def _design(reader: _Reader, data) -> DesignFiles:
    reader.table(data, "design", {"odb", "def", "verilog", "lef"})
    if ("odb" in data) == ("def" in data):
        reader.fail("design needs exactly one of 'odb' and 'def'")
    lef = reader.files(data["lef"], "design.lef") if data.get("lef") else []
    if "def" in data and not lef:
        reader.fail("design.lef is needed with design.def")
    return DesignFiles(
        odb=reader.file(data["odb"], "design.odb") if "odb" in data else None,
        def_file=reader.file(data["def"], "design.def") if "def" in data else None,
        verilog=reader.file(data["verilog"], "design.verilog") if "verilog" in data else None,
        lef=lef,
    )


def _modes(reader: _Reader, data) -> list[Mode]:
    if not isinstance(data, list) or not data:
        reader.fail("at least one [[mode]] is needed")
    modes = []
    for index, entry in enumerate(data):
        where = f"mode[{index}]"
        reader.table(entry, where, {"name", "sdc", "vars"}, {"name", "sdc"})
        name = reader.typed(entry["name"], str, f"{where}.name")
        _check_name(reader, name, where)
        variables = reader.table(entry.get("vars", {}), f"{where}.vars", set(entry.get("vars", {})))
        values = {}
        for key, value in variables.items():
            if isinstance(value, bool) or not isinstance(value, (str, int, float)):
                reader.fail(f"{where}.vars.{key} must be a string or a number")
            values[key] = str(value)
        modes.append(Mode(name=name, sdc=reader.files(entry["sdc"], f"{where}.sdc"), vars=values))
    _check_unique(reader, [mode.name for mode in modes], "mode")
    return modes


def _corners(reader: _Reader, data) -> list[Corner]:
    if not isinstance(data, list) or not data:
        reader.fail("at least one [[corner]] is needed")
    corners = []
    for index, entry in enumerate(data):
        where = f"corner[{index}]"
        reader.table(entry, where, {"name", "role", "liberty", "spef"}, {"name", "role", "liberty", "spef"})
        name = reader.typed(entry["name"], str, f"{where}.name")
        _check_name(reader, name, where)
        role = reader.typed(entry["role"], str, f"{where}.role")
        if role not in ROLES:
            reader.fail(f"{where}.role must be one of {', '.join(ROLES)}, not '{role}'")
        liberty = reader.files(entry["liberty"], f"{where}.liberty")
        corners.append(Corner(name=name, role=role, liberty=liberty, spef=reader.file(entry["spef"], f"{where}.spef")))
    _check_unique(reader, [corner.name for corner in corners], "corner")
    # Leakage is judged at the one typical corner, and timing at the slow and fast ones.
    typical = [corner.name for corner in corners if corner.role == "typical"]
    if len(typical) != 1:
        reader.fail(f"exactly one corner must have role typical, found {len(typical)}")
    for role in ("slow", "fast"):
        if not any(corner.role == role for corner in corners):
            reader.fail(f"at least one corner must have role {role}")
    return corners


def _library(reader: _Reader, data) -> LibraryOptions:
    reader.table(data, "library", {"dont_use", "vt_layers"})
    return LibraryOptions(
        dont_use=reader.names(data.get("dont_use", []), "library.dont_use"),
        vt_layers=reader.names(data.get("vt_layers", []), "library.vt_layers"),
    )


def _route(reader: _Reader, data) -> RouteOptions:
    reader.table(data, "route", {"rcx_rules", "via_resistance", "min_layer", "max_layer", "threads"})
    route = RouteOptions()
    if data.get("rcx_rules"):
        route.rcx_rules = reader.file(reader.typed(data["rcx_rules"], str, "route.rcx_rules"), "route.rcx_rules")
    resistance = reader.table(data.get("via_resistance", {}), "route.via_resistance",
                              set(data.get("via_resistance", {})))
    for layer, ohms in resistance.items():
        ohms = reader.typed(ohms, float, f"route.via_resistance.{layer}")
        if ohms < 0:
            reader.fail(f"route.via_resistance.{layer} must not be negative")
        route.via_resistance[layer] = ohms
    for key in ("min_layer", "max_layer"):
        if key in data:
            setattr(route, key, reader.typed(data[key], str, f"route.{key}"))
    if "threads" in data:
        route.threads = reader.typed(data["threads"], int, "route.threads")
        if route.threads < 1:
            reader.fail("route.threads must be at least 1")
    return route


def _options(reader: _Reader, data, overrides: dict, optional: set[str]) -> Options:
    options = Options()
    kinds = {"guard_vt_ps": float, "macro_margin_ps": float, "noise_ps": float, "noise_report": str,
             "noise_radius_um": float, "batch_nets": int, "round_nets": int, "regions": int,
             "reroute_minutes": float, "physical_minutes": float, "hold_buffers": list, "batch_cells": int,
             "physical": bool, "workers": int, "noise_parallel": int}
    unknown = sorted(set(overrides) - set(kinds))
    if unknown:
        raise ValueError(f"no option {unknown[0]} to override")
    reader.table(data, "options", set(kinds))
    given = {key: os.fspath(value) if isinstance(value, os.PathLike) else value for key, value in overrides.items()}

    # Check each value, one from the command line in place of the file's
    for key, value in [(key, data[key]) for key in data if key not in given] + list(given.items()):
        with reader.command_line() if key in given else contextlib.nullcontext():
            value = reader.typed(value, kinds[key], f"options.{key}")
            if kinds[key] is float and not math.isfinite(value):
                reader.fail(f"options.{key} must be a finite number")
            if kinds[key] in (int, float) and value < 0:
                reader.fail(f"options.{key} must not be negative")
            if key in OPTION_FILES:
                value = _option_file(reader, key, value, key in optional and key not in given) if value else None
            if key in COUNTS and value < 1:
                reader.fail(f"options.{key} must be at least 1")
            if key in POSITIVE and value <= 0:
                reader.fail(f"options.{key} must be more than 0")
            # Every mode and corner has a worker of its own, and no other split is built
            if key == "workers" and value != 0:
                reader.fail("options.workers must be 0 (one worker per mode and corner); no other value is supported")
            if kinds[key] is list:
                value = reader.names(value, f"options.{key}")
        setattr(options, key, value)
    return options


def _option_file(reader: _Reader, key: str, value: str, optional: bool) -> Path | None:
    try:
        return reader.file(value, f"options.{key}", OPTION_FILES[key])
    except MissingFile:
        if optional:
            return None
        raise


def _check_name(reader: _Reader, name: str, where: str):
    # Names become scenario names (mode/corner) and file names under --out.
    if not re.fullmatch(r"[A-Za-z0-9_.-]+", name):
        reader.fail(f"{where}.name '{name}' may hold only letters, digits, '_', '.' and '-'")


def _check_unique(reader: _Reader, names: list[str], kind: str):
    seen = set()
    for name in names:
        if name in seen:
            reader.fail(f"{kind} name '{name}' is used twice")
        seen.add(name)
