# Physical stage

"""ECO route, route check and extraction.

run_eco(config, odb_in, changes, out_dir, log=None, protected=(), reroute=(), seed=None, reference=None)
    -> EcoResult. Applies swap_master and remove_buffer changes (changes.Change) to a copy of odb_in, routes
    the changed nets with every other net held, checks the route and retries once. On success writes
    out_dir/eco.odb and eco.def, both before any extraction.
check_route(config, result_odb, reference, routed, removed, protected, out_dir, log=None) -> RouteCheck
snapshot(config, odb, folder, log=None) -> Snapshot: the wiring and markers that a check compares with.
extract(config, odb, corner, out_spef, log=None) -> Path: extraction as sign-off does it. Read the SPEF
    with the path divider that its *DIVIDER line states.
noise(config, nets, out_dir, runs=3) -> 0: forwards to legrandite.noise; noise.read_report(path) gives
    the guard and the wirelength limit.
"""

import hashlib
import os
import re
import shutil
import subprocess
import time
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

from legrandite.changes import tcl_word
from legrandite.errors import InputError, ToolError

TCL = Path(__file__).resolve().parent / "tcl"

# The checker marks false violations where a tile edge parts a via from its wire, and a true one
# shows at every tile size, so markers found at the first size are confirmed at the others.
CHECK_TILES_UM = (17.0, 21.3, 13.1)
MARKER_SLACK_UM = 0.01
STEP_TIMEOUT_S = 4 * 3600

# Used while the configuration names no route.droute_end_iter. A pin that cannot be reached keeps the
# router in its last, slowest iterations, so an ECO stops well short of the router's own 64.
DEFAULT_END_ITER = 10

# Names a pin ("INST/PIN", or "first" for the first downsized cell's first signal pin) that each ECO copy
# walls in on the lower layers, so that tests can force a failed route. Never set in production.
BLOCK_PIN_VARIABLE = "LEGRANDITE_ECO_BLOCK_PIN"
BLOCK_LAYERS = ("M1", "V1", "M2", "V2", "M3")
BLOCK_MARGIN_UM = 0.1
# The walled-in pin can never be reached, so a route that has to reach it stops after two iterations.
BLOCK_END_ITER = 2

# On a retry, held nets with a wire corner within this distance of a routed net's guides are held FIXED,
# the rest as special wiring. A new route stays inside its guides, and corner rules reach under 0.1 um.
NEAR_UM = 1.0

# The scratch session keeps only what lies within this distance of a routed net's guides, so that pin
# access, the region query and the router's tiles cover the changed nets alone. It spans pin access of the
# cells at the window edge and every spacing rule with room to spare, and a wire that strays past it is
# caught by the route check, which runs on the full database.
WINDOW_MARGIN_UM = 3.0
# A held net is dropped from the scratch session if its wiring, widened by this much for via and line-end
# extensions, meets no window.
WIRE_REACH_UM = 0.2


@dataclass
class Marker:
    rule: str
    layer: str
    nets: tuple[str, ...]
    box: tuple[float, float, float, float]

    def near(self, other: "Marker") -> bool:
        return (self.rule == other.rule and self.layer == other.layer
                and self.box[0] <= other.box[2] + MARKER_SLACK_UM and other.box[0] <= self.box[2] + MARKER_SLACK_UM
                and self.box[1] <= other.box[3] + MARKER_SLACK_UM and other.box[1] <= self.box[3] + MARKER_SLACK_UM)

    def text(self) -> str:
        x, y = (self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2
        return f"{self.rule} on {self.layer} at {x:.3f} {y:.3f} um ({' '.join(self.nets) or 'no net'})"


@dataclass
class Wiring:
    """One database's signal wiring as the dump step writes it."""
    path: Path
    units: int
    digests: dict[str, str]
    lengths: dict[str, int]
    sigtypes: dict[str, str]
    dont_touch: set[str]
    pins: dict[str, dict[str, list[tuple]]]
    shapes: dict[str, list[tuple]]

    @property
    def wirelength_um(self) -> float:
        return sum(self.lengths.values()) / self.units

    def length_um(self, nets) -> float:
        return sum(self.lengths.get(net, 0) for net in nets) / self.units


@dataclass
class Snapshot:
    odb: Path
    wiring: Wiring
    markers: list[Marker]


@dataclass
class RouteCheck:
    ok: bool
    router_violations: int | None = None
    router_errors: list[str] = field(default_factory=list)
    markers: list[Marker] = field(default_factory=list)
    opens: list[str] = field(default_factory=list)
    held_changed: list[str] = field(default_factory=list)
    unrouted: list[str] = field(default_factory=list)
    named: set[str] = field(default_factory=set)

    def faults(self) -> list[str]:
        found = [f"router: {error}" for error in self.router_errors]
        if self.router_violations:
            found.append(f"router ended with {self.router_violations} violations")
        found += [f"marker: {marker.text()}" for marker in self.markers]
        found += [f"open: {text}" for text in self.opens]
        found += [f"unrouted: {net}" for net in self.unrouted]
        found += [f"held net changed: {net}" for net in self.held_changed]
        return found


@dataclass
class EcoResult:
    ok: bool
    reason: str
    odb: Path | None
    def_file: Path | None
    routed: list[str]
    removed: list[str]
    freed: list[tuple[int, int, int, int]]
    checks: list[RouteCheck]
    wirelength_um: float | None
    start_wirelength_um: float
    seconds: dict[str, float]
    snapshot: Snapshot | None = None


# Tool runs

def _say(log: Path | None, text: str):
    line = f"[physical] {text}"
    print(line, flush=True)
    if log is not None:
        with open(log, "a") as stream:
            stream.write(line + "\n")


def _openroad(folder: Path, name: str, script: str, threads: int = 1) -> str:
    """Runs one OpenROAD session and returns its output. A crash or an error line raises ToolError."""
    folder = folder.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    source = folder / f"{name}.tcl"
    output = folder / f"{name}.log"
    source.write_text(script + "\nexit\n")
    command = ["openroad", "-no_splash", "-no_init", "-exit", "-threads", str(threads), str(source)]
    try:
        with open(output, "w") as stream:
            status = subprocess.run(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=STEP_TIMEOUT_S).returncode
    except FileNotFoundError:
        raise ToolError("openroad is not on PATH") from None
    except subprocess.TimeoutExpired:
        raise ToolError(f"openroad step {name} ran past {STEP_TIMEOUT_S} s; see {output}") from None
    text = output.read_text(errors="replace")
    if status != 0:
        tail = "\n".join(text.splitlines()[-5:])
        raise ToolError(f"openroad step {name} stopped with status {status}; see {output}\n{tail}")
    return text


def _step(name: str, call: str) -> str:
    """A driver that sources the ECO procedures and turns a Tcl error into one ERROR line."""
    return (f"source {tcl_word(str(TCL / 'eco_route.tcl'))}\n"
            f"if {{[catch {{{call}}} message]}} {{\n"
            f"    puts \"ERROR [string map {{\\n {{ }}}} $message]\"\n"
            f"    exit 1\n"
            f"}}")


def _run_step(folder: Path, name: str, call: str, threads: int = 1) -> tuple[bool, str]:
    """Returns (True, output), or (False, the error) when the Tcl step failed with an ERROR line."""
    try:
        return True, _openroad(folder, name, _step(name, call), threads)
    except ToolError as error:
        text = (folder / f"{name}.log").read_text(errors="replace") if (folder / f"{name}.log").exists() else ""
        found = re.findall(r"^ERROR (.*)$", text, re.M)
        if found:
            return False, found[-1]
        raise error


def _write_list(path: Path, words) -> Path:
    path.write_text("".join(f"{tcl_word(word)}\n" for word in words))
    return path


def _tcl_path(path) -> str:
    return tcl_word(str(path))


# Wiring dumps

def _read_dump(path: Path) -> Wiring:
    if not path.is_file():
        raise ToolError(f"no wiring dump {path}")
    units = None
    lengths, sigtypes, dont_touch = {}, {}, set()
    shapes, pins = defaultdict(list), defaultdict(lambda: defaultdict(list))
    vias = defaultdict(list)
    net = None
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "N":
                    net = fields[1]
                    sigtypes[net] = fields[2]
                    lengths.setdefault(net, 0)
                    if fields[3] == "1":
                        dont_touch.add(net)
                elif kind == "S":
                    shapes[net].append((fields[1], *map(int, fields[2:6])))
                elif kind == "V":
                    shapes[net].append(("via", fields[1], int(fields[2]), int(fields[3])))
                elif kind == "D":
                    vias[fields[1]].append((fields[2], *map(int, fields[3:7])))
                elif kind == "L":
                    lengths[net] = int(fields[1])
                elif kind == "Q":
                    net = None
                    pin_net = fields[1]
                    pins.setdefault(pin_net, defaultdict(list))
                elif kind == "P":
                    pins[pin_net][fields[1]].append((fields[2], *map(int, fields[3:7])))
                elif kind == "U":
                    units = int(fields[1])
                elif kind == "END":
                    ended = True
                else:
                    raise ValueError(f"unknown record {kind!r}")
            except (ValueError, IndexError, UnboundLocalError) as error:
                raise ToolError(f"{path}: line {number}: cannot read ({error})") from None
    if not ended or units is None:
        raise ToolError(f"{path}: the wiring dump is incomplete")

    # Digests and patches come from the DEF written beside the dump
    entries = def_nets(Path(f"{path}.def"))
    missing = sorted(set(sigtypes) - set(entries))
    if missing:
        raise ToolError(f"{path}.def: net {missing[0]} is in the dump but not in the DEF")
    digests = {name: hashlib.sha1(entries[name][0].encode()).hexdigest() for name in sigtypes}
    for name in sigtypes:
        shapes[name].extend(entries[name][1])

    # Place each via's boxes, so that a via is one node with a box on each of its layers
    placed = {}
    for name, items in shapes.items():
        resolved = []
        for item in items:
            if item[0] == "via":
                _, via, x, y = item
                if via not in vias:
                    raise ToolError(f"{path}: via {via} has no definition")
                resolved.append([(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in vias[via]])
            else:
                resolved.append([item])
        placed[name] = resolved
    return Wiring(path, units, digests, lengths, sigtypes, dont_touch,
                  {name: dict(value) for name, value in pins.items()}, placed)


PATCH = re.compile(r"(?:NEW|ROUTED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def def_nets(path: Path) -> dict[str, tuple[str, list[tuple]]]:
    """Each regular net of a DEF: its entry with whitespace made uniform, and its patches as placed boxes."""
    if not path.is_file():
        raise ToolError(f"{path}: DEF not found")
    entries = {}
    for entry in _entries(_section(path.read_text(errors="replace"), "NETS")):
        name = entry.split()[1]
        entries[name] = (" ".join(entry.split()), def_nets_entry_patches(entry))
    return entries


def opens(wiring: Wiring, nets) -> list[str]:
    """Nets whose pins are not all joined by their wires. Each wire, via and pin is one node."""
    found = []
    for net in sorted(nets):
        pins = wiring.pins.get(net)
        if pins is None:
            found.append(f"{net}: no pins were dumped")
            continue
        if len(pins) < 2:
            continue
        bare = [pin for pin, boxes in pins.items() if not boxes]
        if bare:
            found.append(f"{net}: pin {bare[0]} has no shape")
            continue
        nodes = [boxes for boxes in wiring.shapes.get(net, [])]
        pin_names = list(pins)
        nodes += [pins[pin] for pin in pin_names]
        parent = list(range(len(nodes)))

        def root(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        by_layer = defaultdict(list)
        for node, boxes in enumerate(nodes):
            for layer, x1, y1, x2, y2 in boxes:
                by_layer[layer].append((x1, y1, x2, y2, node))
        for boxes in by_layer.values():
            boxes.sort()
            active = []
            for x1, y1, x2, y2, node in boxes:
                active = [entry for entry in active if entry[2] >= x1]
                for _, other_y1, _, other_y2, other in active:
                    if other_y1 <= y2 and y1 <= other_y2:
                        parent[root(node)] = root(other)
                active.append((x1, y1, x2, y2, node))
        first = len(nodes) - len(pin_names)
        groups = defaultdict(list)
        for index, pin in enumerate(pin_names):
            groups[root(first + index)].append(pin)
        if len(groups) > 1:
            parts = sorted(groups.values(), key=len)
            found.append(f"{net}: {len(groups)} parts, {' '.join(parts[0][:3])} cut off")
    return found


# Markers

MARKER = re.compile(r"violation type: (.*?)\s*\n\s*srcs:(.*?)\n(?:\s*comment:.*?\n)?"
                    r"\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def _read_markers(path: Path, count: int) -> list[Marker]:
    text = path.read_text(errors="replace") if path.exists() else ""
    found = []
    for rule, sources, x1, y1, x2, y2, layer in MARKER.findall(text):
        nets = tuple(sorted(word[4:].replace("\\", "") for word in sources.split() if word.startswith("net:")))
        found.append(Marker(rule.strip(), layer, nets, (float(x1), float(y1), float(x2), float(y2))))
    if len(found) != count:
        raise ToolError(f"{path}: read {len(found)} markers, the checker counted {count}")
    return found


def _markers(config, odb: Path, folder: Path, tiles, log) -> dict[float, list[Marker]]:
    tile_words = " ".join(f"{tile:g}" for tile in tiles)
    ok, text = _run_step(folder, "check", f"lg::eco::check {_tcl_path(odb)} {_tcl_path(folder / 'markers')} {{{tile_words}}}",
                         threads=config.route.threads)
    if not ok:
        raise ToolError(f"the router's checker failed on {odb}: {text}")
    counts = {float(tile): int(count) for tile, count in re.findall(r"^MARKERS (\S+) (\d+)$", text, re.M)}
    if set(counts) != {float(tile) for tile in tiles}:
        raise ToolError(f"the router's checker gave no count for every tile size; see {folder / 'check.log'}")
    return {tile: _read_markers(folder / f"markers.{tile:g}.rpt", count) for tile, count in counts.items()}


def snapshot(config, odb: Path, folder: Path, log=None) -> Snapshot:
    """The wiring and the confirmed markers of a database: the reference that a route check compares with."""
    folder, odb = Path(folder).resolve(), Path(odb).resolve()
    began = time.monotonic()
    ok, text = _run_step(folder, "dump", f"lg::eco::dump_database {_tcl_path(odb)} {_tcl_path(folder / 'wiring.tsv')} {{}}")
    if not ok or "DUMPED" not in text:
        raise ToolError(f"cannot dump the wiring of {odb}: {text}")
    wiring = _read_dump(folder / "wiring.tsv")
    markers = _markers(config, odb, folder, CHECK_TILES_UM[:1], log)[CHECK_TILES_UM[0]]
    _say(log, f"reference {odb.name}: {len(wiring.digests)} signal nets, {wiring.wirelength_um:.1f} um, "
              f"{len(markers)} checker markers ({time.monotonic() - began:.1f} s)")
    return Snapshot(Path(odb), wiring, markers)


# Route check

def _new_markers(config, odb: Path, reference: Snapshot, folder: Path, log) -> list[Marker]:
    first = _markers(config, odb, folder / "tile1", CHECK_TILES_UM[:1], log)[CHECK_TILES_UM[0]]
    fresh = [marker for marker in first if not any(marker.near(old) for old in reference.markers)]
    if not fresh:
        return []
    others = _markers(config, odb, folder / "tiles", CHECK_TILES_UM[1:], log)
    return [marker for marker in fresh if all(any(marker.near(seen) for seen in found) for found in others.values())]


def check_route(config, result: Path, reference: Snapshot, routed, removed, protected, out_dir: Path, log=None,
                router_text: str = "", wiring: Wiring | None = None) -> RouteCheck:
    """Checks a routed result against the reference: router report, checker markers, opens, held nets.

    routed: nets that were rerouted; removed: nets deleted with a removed buffer; protected: dont_touch and
    clock nets, which must keep their wiring exactly.
    """
    out_dir = Path(out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    routed, removed = set(routed), set(removed)
    check = RouteCheck(ok=False)

    # Router report
    check.router_errors = re.findall(r"^ROUTER_ERROR (.*)$", router_text, re.M)
    check.router_errors += re.findall(r"^(\[ERROR DRT-\d+\].*)$", router_text, re.M)
    counts = re.findall(r"^ROUTER_VIOLATIONS (\d+)$", router_text, re.M)
    if counts:
        check.router_violations = int(counts[-1])
    elif not check.router_errors:
        check.router_errors.append("the router gave no violation count")

    # Wiring, opens and held nets
    if wiring is None:
        pins = _write_list(out_dir / "routed.txt", sorted(routed - removed))
        ok, text = _run_step(out_dir, "dump", f"lg::eco::dump_database {_tcl_path(Path(result).resolve())} "
                                              f"{_tcl_path(out_dir / 'wiring.tsv')} {_tcl_path(pins)}")
        if not ok:
            raise ToolError(f"cannot dump the wiring of {result}: {text}")
        wiring = _read_dump(out_dir / "wiring.tsv")
    present = routed - removed
    check.unrouted = sorted(net for net in present if net in wiring.sigtypes and not wiring.shapes.get(net)
                            and len(wiring.pins.get(net, {})) > 1)
    check.opens = opens(wiring, [net for net in present if net in wiring.sigtypes])
    held = set(reference.wiring.digests) - routed - removed
    check.held_changed = sorted(net for net in held if wiring.digests.get(net) != reference.wiring.digests[net])
    vanished = sorted(net for net in removed if net in wiring.digests)
    check.held_changed += [f"{net} (should have been deleted)" for net in vanished]

    # Checker markers
    check.markers = _new_markers(config, Path(result).resolve(), reference, out_dir, log)

    # Nets named by a fault
    names = set(wiring.sigtypes)
    for marker in check.markers:
        check.named.update(net for net in marker.nets if net in names)
    check.named.update(text.split(":")[0] for text in check.opens)
    check.named.update(check.unrouted)
    for error in check.router_errors:
        check.named.update(word.strip("(),.'\"") for word in error.split() if word.strip("(),.'\"") in names)
        for pin in re.findall(r"(\S+)/\S+", error):
            check.named.update(net for net, pins in wiring.pins.items() if any(name.startswith(pin + "/") for name in pins))
    check.ok = not check.faults()
    return check


def _stopped(router_text: str, reference: Snapshot) -> RouteCheck:
    """The check of a route that the router stopped: its error names the nets to unroute."""
    check = RouteCheck(ok=False)
    check.router_errors = re.findall(r"^ROUTER_ERROR (.*)$", router_text, re.M)
    check.router_errors += re.findall(r"^(\[ERROR DRT-\d+\].*)$", router_text, re.M)
    names = set(reference.wiring.sigtypes)
    for error in check.router_errors:
        check.named.update(word.strip("(),.'\"") for word in error.split() if word.strip("(),.'\"") in names)
    return check


# ECO route

def _moves(changes) -> list[list[str]]:
    lines = []
    for change in changes:
        if change.kind == "swap_master":
            lines.append(["downsize", change.instance, change.to_master, change.from_master])
        elif change.kind == "remove_buffer":
            lines.append(["remove_buffer", change.instance, "-", change.from_master])
        else:
            raise ToolError(f"unknown physical move {change.kind} on {change.instance}")
    return lines


def _splice_text(scratch_def: Path, patched_def: Path) -> tuple[str, int]:
    """A DEF that holds the routed nets of the scratch session and the vias they need, for read_def -floorplan_initialize."""
    text = scratch_def.read_text()
    header = text.partition("\nDIEAREA")[0]
    if header == text:
        raise ToolError(f"{scratch_def}: no DIEAREA, not a DEF written by the router session")
    known = set(re.findall(r"^\s*- (\S+)", _section(patched_def.read_text(), "VIAS"), re.M))
    vias = [entry for entry in _entries(_section(text, "VIAS")) if entry.split()[1] not in known]
    nets = []
    for entry in _entries(_section(text, "NETS")):
        if "+ ROUTED" not in entry:
            continue
        name = entry.split()[1]
        body = entry[entry.index(" + ", entry.index(name) + len(name)) :] if " + " in entry else ""
        nets.append(f"- {name}{body}")
    parts = [header]
    if vias:
        parts.append(f"VIAS {len(vias)} ;\n" + "\n".join(vias) + "\nEND VIAS")
    parts.append(f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")
    return "\n".join(parts), len(nets)


def _region(guide_file: Path, units: int) -> set[tuple[int, int]]:
    """Bins of NEAR_UM that the routed nets' guides cover, widened by one bin."""
    step = int(NEAR_UM * units)
    bins = set()
    for x1, y1, x2, y2 in re.findall(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) \S+$", guide_file.read_text(), re.M):
        for x in range(int(x1) // step - 1, int(x2) // step + 2):
            for y in range(int(y1) // step - 1, int(y2) // step + 2):
                bins.add((x, y))
    return bins


def _held_def(patched: Path, held: Path, region: set | None, units: int,
              window_boxes=None) -> tuple[list[str], list[tuple], list[str]]:
    """Writes the patched DEF with the wiring of held nets near the routed nets FIXED, and returns the other
    held nets, which the scratch session makes special, with their patches, and the held nets that meet no
    window, which it drops. With no region every net is near, and with no windows none is dropped.

    FIXED wiring keeps its corners in the router's checks, and special wiring does not, but the router takes
    about nine times as long over FIXED wiring. Only nets the new routes can come near need it."""
    step = int(NEAR_UM * units)
    reach = int(WIRE_REACH_UM * units)
    text = patched.read_text()
    found = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\s*$", text, re.M | re.S)
    if found is None:
        raise ToolError(f"{patched}: no NETS section")
    far, patches, dropped, entries = [], [], [], []
    for entry in _entries(found.group(1)):
        at = entry.find("+ ROUTED")
        if at < 0:
            entries.append(entry)
            continue

        # A wire has its corners at the points of its paths, so a net is near if one of them is
        near = region is None
        x = y = None
        low_x = low_y = high_x = high_y = None
        for first, second in re.findall(r"\( (\S+) (\S+)(?: -?\d+)? \)", entry[at:]):
            x = int(first) if first != "*" else x
            y = int(second) if second != "*" else y
            if low_x is None:
                low_x, low_y, high_x, high_y = x, y, x, y
            low_x, low_y, high_x, high_y = min(low_x, x), min(low_y, y), max(high_x, x), max(high_y, y)
            if not near and (x // step, y // step) in region:
                near = True
        name = entry.split()[1]
        if window_boxes is not None and (low_x is None or not any(
                _overlap((low_x - reach, low_y - reach, high_x + reach, high_y + reach), window)
                for window in window_boxes)):
            dropped.append(name)
            entries.append(entry[:at].rstrip() + " ;")
        elif near:
            entries.append(entry.replace("+ ROUTED", "+ FIXED"))
        else:
            far.append(name)
            patches += [(name, *box) for box in def_nets_entry_patches(entry)]
            entries.append(entry)
    section = f"NETS {len(entries)} ;\n" + "\n".join(entries) + "\nEND NETS\n"
    held.write_text(text[:found.start()] + section + text[found.end():])
    return far, patches, dropped


# Scratch windows

def _overlap(first, second) -> bool:
    """True if two boxes share any point, edges included."""
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def read_guides(path: Path) -> dict[str, list[tuple[int, int, int, int]]]:
    """The guide boxes of each net in a guide file that save_guides wrote."""
    guides, name = {}, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words == ["("]:
            continue
        if words == [")"]:
            name = None
        elif name is None:
            name = line.strip()
            guides[name] = []
        elif len(words) == 5:
            guides[name].append(tuple(int(word) for word in words[:4]))
        else:
            raise ToolError(f"{path}: line {number}: cannot read the guide")
    return guides


def gcell_grid(def_text: str) -> tuple[tuple[int, int, int, int], list[int], list[int]]:
    """The die and the global-cell boundaries in x and y of a DEF, the die edges included.

    A GCELLGRID statement gives the first boundary, the number of cells and the step. The last cell
    reaches to the die edge, as the router takes it."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M)
    if die is None:
        raise ToolError("the DEF has no rectangular DIEAREA")
    die = tuple(int(value) for value in die.groups())
    lines = {"X": [], "Y": []}
    for axis, start, count, step in re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;", def_text, re.M):
        if lines[axis]:
            raise ToolError(f"the DEF has more than one GCELLGRID {axis} statement")
        lines[axis] = [int(start) + index * int(step) for index in range(int(count))]
    if not lines["X"] or not lines["Y"]:
        raise ToolError("the DEF has no GCELLGRID")
    bounds = []
    for axis, low, high in (("X", die[0], die[2]), ("Y", die[1], die[3])):
        inside = [line for line in lines[axis] if low < line < high]
        bounds.append([low] + inside + [high])
    return die, bounds[0], bounds[1]


def _snap(box, die, lines_x, lines_y) -> tuple[int, int, int, int]:
    """Widens a box to the global-cell boundaries around it, inside the die."""
    x1 = max([line for line in lines_x if line <= box[0]] or [die[0]])
    y1 = max([line for line in lines_y if line <= box[1]] or [die[1]])
    x2 = min([line for line in lines_x if line >= box[2]] or [die[2]])
    y2 = min([line for line in lines_y if line >= box[3]] or [die[3]])
    return (x1, y1, x2, y2)


def windows(guides: dict[str, list[tuple]], margin: int, die, lines_x, lines_y) -> list[tuple[tuple, list[str]]]:
    """Rectangles on global-cell boundaries that hold the guides of whole nets widened by margin.

    Windows that overlap or touch are merged, so every two of them are at least one global cell apart.
    Returns (window, nets) pairs, largest first."""
    found = []
    for name, boxes in sorted(guides.items()):
        if not boxes:
            continue
        box = (min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
               max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin)
        found.append((_snap(box, die, lines_x, lines_y), [name]))

    # Merge until no two windows meet; a grown window is compared again on the next sweep
    merged = True
    while merged:
        merged = False
        for first in range(len(found)):
            second = first + 1
            while second < len(found):
                (box, nets), (other, other_nets) = found[first], found[second]
                if _overlap(box, other):
                    union = (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))
                    found[first] = (union, nets + other_nets)
                    del found[second]
                    merged = True
                else:
                    second += 1
    area = lambda box: (box[2] - box[0]) * (box[3] - box[1])
    return sorted(((box, sorted(nets)) for box, nets in found), key=lambda item: (-area(item[0]), item[0]))


def def_nets_entry_patches(entry: str) -> list[tuple]:
    return [(layer, int(x) + int(x1), int(y) + int(y1), int(x) + int(x2), int(y) + int(y2))
            for layer, x, y, x1, y1, x2, y2 in PATCH.findall(entry)]


def _section(text: str, name: str) -> str:
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    return found.group(1) if found else ""


def _entries(section: str) -> list[str]:
    entries, current = [], []
    for line in section.splitlines():
        if re.match(r"\s*- ", line) and not current:
            current = [line.strip()]
        elif current:
            current.append(line.strip())
        if current and line.rstrip().endswith(";"):
            entries.append("\n".join(current))
            current = []
    if current:
        raise ToolError("a DEF entry has no closing ';'")
    return entries


def _attempt(config, base: Path, folder: Path, seed, log, moves=(), reroute=(), protected=(),
             unroute=None, keepouts=(), earlier=(), fixed_near=True) -> dict:
    """One route: a patch of base (or, with unroute, base's wires of those nets removed), the scratch route
    and the splice. Returns the files and figures of the attempt. fixed_near=False holds every other net as
    special wiring."""
    folder.mkdir(parents=True, exist_ok=True)
    route = config.route
    seconds = {}
    began = time.monotonic()
    if unroute is None:
        lines = [" ".join(tcl_word(word) for word in move) for move in moves]
        lines += [f"reroute {tcl_word(net)}" for net in sorted(reroute)]
        (folder / "moves.txt").write_text("".join(line + "\n" for line in lines))
        _write_list(folder / "protected.txt", sorted(protected))
        call = (f"lg::eco::patch {_tcl_path(base)} {_tcl_path(folder / 'moves.txt')} "
                f"{_tcl_path(folder / 'protected.txt')} {_tcl_path(folder / 'patched')} {route.min_layer} {route.max_layer}")
    else:
        names = _write_list(folder / "unroute.txt", sorted(unroute))
        call = f"lg::eco::unroute {_tcl_path(base)} {_tcl_path(names)} {_tcl_path(folder / 'patched')}"
    ok, text = _run_step(folder, "patch", call)
    if ok and unroute is None and os.environ.get(BLOCK_PIN_VARIABLE):
        ok, text = _block_pin(folder, os.environ[BLOCK_PIN_VARIABLE], moves, text, log)
    seconds["patch"] = time.monotonic() - began
    if not ok:
        return {"ok": False, "reason": f"patch: {text}", "seconds": seconds}
    routed = sorted(set(re.findall(r"^CHANGED (.*)$", text, re.M)))
    removed = sorted(set(re.findall(r"^REMOVED (.*)$", text, re.M)))
    freed = [tuple(map(int, box.split())) for box in re.findall(r"^FREED (.*)$", text, re.M)]
    guideless = re.findall(r"^GUIDELESS (.*)$", text, re.M)
    _write_list(folder / "routed.txt", routed)
    what = f"{len(moves)} moves" if unroute is None else "the named nets"
    _say(log, f"patched {what}, {len(routed)} nets to route, {len(freed)} sites kept free ({seconds['patch']:.1f} s)")

    # Route in the scratch session; nets without guides send it to the global router
    began = time.monotonic()
    guides = "" if guideless else _tcl_path(folder / "patched.guide")
    if guideless:
        _say(log, f"{len(guideless)} nets have no global route (first {guideless[0]}); routing them globally anew")
    keepout = ""
    if keepouts:
        (folder / "keepout.txt").write_text("".join(" ".join(map(str, box)) + "\n" for box in keepouts))
        keepout = _tcl_path(folder / "keepout.txt")
    patched_text = (folder / "patched.def").read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", patched_text, re.M).group(1))
    region = None if guideless else _region(folder / "patched.guide", units)
    if not fixed_near:
        region = set()

    # Crop the scratch session to windows around the guides; without guides it routes the whole die
    boxes, window_file = None, ""
    if not guideless:
        die, lines_x, lines_y = gcell_grid(patched_text)
        found = windows(read_guides(folder / "patched.guide"), int(WINDOW_MARGIN_UM * units), die, lines_x, lines_y)
        boxes = [box for box, _ in found]
        (folder / "windows.txt").write_text("".join(" ".join(map(str, box)) + "\n" for box in boxes))
        window_file = _tcl_path(folder / "windows.txt")
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        whole = (die[2] - die[0]) * (die[3] - die[1])
        _say(log, f"scratch route cropped to {len(boxes)} window{'s' if len(boxes) != 1 else ''} of "
                  f"{area / units ** 2:.0f} um2, {100.0 * area / whole:.0f}% of the die")
    far, patches, dropped = _held_def(folder / "patched.def", folder / "held.def", region, units, boxes)
    _write_list(folder / "far.txt", far)
    _write_list(folder / "dropped.txt", dropped)
    (folder / "patches.txt").write_text("".join(" ".join(tcl_word(str(word)) for word in patch) + "\n"
                                                for patch in patches))
    end_iter = getattr(route, "droute_end_iter", None) or DEFAULT_END_ITER
    if os.environ.get(BLOCK_PIN_VARIABLE):
        end_iter = min(end_iter, BLOCK_END_ITER)
    ok, router_text = _run_step(folder, "scratch",
                                f"lg::eco::scratch {_tcl_path(folder / 'patched.odb')} {_tcl_path(folder / 'held.def')} "
                                f"{_tcl_path(folder / 'routed.txt')} {_tcl_path(folder / 'far.txt')} "
                                f"{_tcl_path(folder / 'patches.txt')} {{{guides}}} {{{keepout}}} "
                                f"{{{window_file}}} {_tcl_path(folder / 'dropped.txt')} {_tcl_path(folder / 'scratch')} "
                                f"{route.min_layer} {route.max_layer} {route.threads} {end_iter} "
                                f"{-1 if seed is None else int(seed)}", threads=route.threads)
    seconds["route"] = time.monotonic() - began
    if not ok:
        return {"ok": False, "reason": f"scratch route: {router_text}", "seconds": seconds}
    outcome = {"ok": True, "routed": routed, "removed": removed, "freed": freed, "router_text": router_text,
               "result": None, "seconds": seconds}
    stopped = re.search(r"^ROUTER_ERROR (.*)$", router_text, re.M)
    if stopped:
        _say(log, f"router stopped: {stopped.group(1)[:200]}")
        return outcome
    violations = re.search(r"^ROUTER_VIOLATIONS (\d+)$", router_text, re.M)
    _say(log, f"routed {len(routed)} nets, {violations.group(1) if violations else '?'} router violations "
              f"({seconds['route']:.1f} s)")

    # Splice the new wiring into the patched database
    began = time.monotonic()
    splice, count = _splice_text(folder / "scratch.def", folder / "patched.def")
    (folder / "splice.def").write_text(splice)
    pins = _write_list(folder / "checked.txt", sorted(set(routed) | set(earlier)))
    ok, text = _run_step(folder, "splice",
                         f"lg::eco::splice {_tcl_path(folder / 'patched.odb')} {_tcl_path(folder / 'splice.def')} "
                         f"{_tcl_path(folder / 'routed.txt')} {_tcl_path(pins)} {_tcl_path(folder / 'eco')} "
                         f"{_tcl_path(folder / 'wiring.tsv')}")
    seconds["splice"] = time.monotonic() - began
    if not ok or "SPLICED" not in text:
        return {"ok": False, "reason": f"splice: {text}", "seconds": seconds}
    _say(log, f"spliced {count} nets ({seconds['splice']:.1f} s)")
    outcome.update(result=folder / "eco.odb", def_file=folder / "eco.def", wiring=folder / "wiring.tsv")
    return outcome


def _block_pin(folder: Path, pin: str, moves, patch_text: str, log) -> tuple[bool, str]:
    """Walls in one pin of the patched copy with obstructions, which no route can pass."""
    if pin == "first":
        owners = [move[1] for move in moves if move[0] == "downsize"]
        if not owners:
            return False, f"{BLOCK_PIN_VARIABLE}=first needs a downsized cell"
        owner, name = owners[0], ""
    else:
        owner, _, name = pin.rpartition("/")
    layers = " ".join(BLOCK_LAYERS)
    call = (f"read_db {_tcl_path(folder / 'patched.odb')}\n"
            "set block [ord::get_db_block]\n"
            f"set inst [$block findInst {tcl_word(owner)}]\n"
            f"if {{$inst eq \"NULL\"}} {{ error \"no instance {owner}\" }}\n"
            "set found NULL\n"
            "foreach iterm [$inst getITerms] {\n"
            "  set net [$iterm getNet]\n"
            "  if {$net eq \"NULL\" || [$net getSigType] in {POWER GROUND}} continue\n"
            f"  if {{{tcl_word(name)} eq \"\" || [[$iterm getMTerm] getName] eq {tcl_word(name)}}} {{ set found $iterm; break }}\n"
            "}\n"
            f"if {{$found eq \"NULL\"}} {{ error \"no signal pin {pin}\" }}\n"
            "set box [$found getBBox]\n"
            f"set margin [expr {{int({BLOCK_MARGIN_UM} * [$block getDbUnitsPerMicron])}}]\n"
            f"foreach layer {{{layers}}} {{\n"
            "  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] "
            "[expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] "
            "[expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]\n"
            "}\n"
            f"write_db {_tcl_path(folder / 'patched.odb')}\n"
            f"write_def {_tcl_path(folder / 'patched.def')}\n"
            "puts \"BLOCKED [$inst getName]/[[$found getMTerm] getName]\"")
    ok, text = _run_step(folder, "block", call)
    if not ok:
        return False, f"blocking {pin}: {text}"
    blocked = re.search(r"^BLOCKED (.*)$", text, re.M)
    if blocked is None:
        return False, f"blocking {pin}: no BLOCKED line"
    _say(log, f"pin {blocked.group(1)} walled in on {layers}, as {BLOCK_PIN_VARIABLE} asks")
    return True, patch_text


def _keepouts(check: RouteCheck, rerouted: set[str], units: int) -> list[tuple]:
    """Blockages over the gaps of markers that involve a net which stays held in the next route."""
    bloat = 2
    boxes = []
    for marker in check.markers:
        if marker.nets and all(net in rerouted for net in marker.nets):
            continue
        x1, y1, x2, y2 = (round(value * units) for value in marker.box)
        boxes.append((marker.layer, x1 - bloat, y1 - bloat, x2 + bloat, y2 + bloat))
    return boxes


def run_eco(config, odb_in, changes, out_dir, log=None, protected=(), reroute=(), seed=None,
            reference: Snapshot | None = None) -> EcoResult:
    """Applies physical moves to a copy of odb_in, routes the changed nets with the rest held, and checks.

    protected: clock and dont_touch nets known to the caller; the database's own are added.
    reroute: nets routed again unedited. seed varies the router's net order.
    A failed route is tried once more: the nets that the check named lose their wires and are routed
    again, with the rest of the first result held. EcoResult.ok is False if that fails too.
    """
    odb_in, out_dir = Path(odb_in).resolve(), Path(out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    began = time.monotonic()
    seconds = defaultdict(float)
    if reference is None:
        reference = snapshot(config, odb_in, out_dir / "reference", log)
        seconds["reference"] = time.monotonic() - began
    protected = set(protected) | reference.wiring.dont_touch | {
        net for net, kind in reference.wiring.sigtypes.items() if kind == "CLOCK"}
    moves = _moves(changes)
    checks = []
    base, routed, removed, freed = odb_in, set(), [], []
    named, keepouts = None, []
    for attempt in (1, 2):
        folder = out_dir / f"attempt{attempt}"
        if named is None:
            _say(log, f"ECO route attempt {attempt}: {len(moves)} moves, {len(reroute)} nets rerouted unedited")
            # The first route holds every other net as special wiring, which is fast but blind to corner
            # spacing. The nets that the check then names are routed again with their neighbours FIXED.
            outcome = _attempt(config, odb_in, folder, seed, log, moves, reroute, protected, fixed_near=attempt > 1)
        else:
            _say(log, f"ECO route attempt {attempt}: {len(named)} named nets rerouted, {len(keepouts)} blockages")
            outcome = _attempt(config, base, folder, seed, log, unroute=named, keepouts=keepouts,
                               earlier=sorted(routed - set(removed)))
        for key, value in outcome["seconds"].items():
            seconds[key] += value
        if not outcome["ok"]:
            return EcoResult(False, outcome["reason"], None, None, sorted(routed), removed, freed, checks, None,
                             reference.wiring.wirelength_um, dict(seconds))
        if named is None:
            removed, freed = outcome["removed"], outcome["freed"]
        routed |= set(outcome["routed"])
        step = time.monotonic()
        if outcome["result"] is None:
            check, wiring = _stopped(outcome["router_text"], reference), None
        else:
            wiring = _read_dump(outcome["wiring"])
            check = check_route(config, outcome["result"], reference, routed, removed, protected,
                                folder / "check", log, router_text=outcome["router_text"], wiring=wiring)
        seconds["check"] += time.monotonic() - step
        checks.append(check)
        if check.ok:
            held = len(set(reference.wiring.digests) - routed - set(removed))
            kept = len(protected & set(reference.wiring.digests))
            _say(log, f"route check clean: no new marker, no open, {held} held nets unchanged, "
                      f"{kept} of them clock or dont_touch ({seconds['check']:.1f} s)")
            shutil.copyfile(outcome["result"], out_dir / "eco.odb")
            shutil.copyfile(outcome["def_file"], out_dir / "eco.def")
            return EcoResult(True, "", out_dir / "eco.odb", out_dir / "eco.def", sorted(routed), removed, freed,
                             checks, wiring.wirelength_um, reference.wiring.wirelength_um, dict(seconds),
                             Snapshot(out_dir / "eco.odb", wiring, reference.markers))
        faults = check.faults()
        _say(log, f"route check failed on attempt {attempt}: {len(faults)} faults, first: {faults[0]}")
        (folder / "faults.txt").write_text("".join(fault + "\n" for fault in faults))
        blocked = sorted(net for net in check.named if net in protected)
        if blocked:
            _say(log, f"named clock or dont_touch nets stay held: {' '.join(blocked[:5])}")
        if outcome["result"] is None:
            # The router stopped, so there is no first result to keep: route everything again with the named nets.
            named = sorted(check.named - protected - set(removed))
            if not named:
                break
            reroute, named = set(reroute) | set(named), None
            continue

        # Named clock and dont_touch nets keep their wiring, and a blockage over the gap steers the new route
        base = outcome["result"]
        named = sorted(check.named - protected - set(removed))
        keepouts = _keepouts(check, set(named), wiring.units)
        if not named:
            break
    reason = checks[-1].faults()[0] if checks else "no route"
    return EcoResult(False, f"route check failed: {reason}", None, None, sorted(routed), removed, freed, checks, None,
                     reference.wiring.wirelength_um, dict(seconds))


# Extraction

def _cut_resistances(config) -> dict[str, float]:
    return dict(config.route.via_resistance)


def extract(config, odb, corner, out_spef, log=None) -> Path:
    """Extracts one corner with the configured rules and via resistances, the way sign-off does."""
    odb, out_spef = Path(odb).resolve(), Path(out_spef).resolve()
    rules = config.route.rcx_rules
    if rules is None:
        raise InputError(f"{config.path}: route.rcx_rules is needed for extraction")
    folder = out_spef.parent / f"{out_spef.stem}.extract"
    folder.mkdir(parents=True, exist_ok=True)
    raw = folder / "raw.spef"
    raw.unlink(missing_ok=True)
    cuts = " ".join(f"{tcl_word(layer)} {ohms!r}" for layer, ohms in sorted(_cut_resistances(config).items()))
    script = (f"set lg_odb {_tcl_path(odb)}\nset lg_rules {_tcl_path(rules)}\nset lg_spef {_tcl_path(raw)}\n"
              f"set lg_cuts {{{cuts}}}\nsource {_tcl_path(TCL / 'extract.tcl')}")
    began = time.monotonic()
    text = _openroad(folder, "extract", script, threads=1)
    if "EXTRACTED" not in text:
        raise ToolError(f"extraction of {odb} did not finish; see {folder / 'extract.log'}")

    # Every cut between the routing layers in use needs a resistance
    levels = _routing_levels(text)
    top = levels.get(config.route.max_layer)
    if top is None:
        raise InputError(f"{config.path}: route.max_layer {config.route.max_layer} is not a routing layer")
    for cut, below, above, ohms in re.findall(r"^CUT (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        if below in levels and levels[above] <= top and float(ohms) <= 0:
            raise InputError(f"{config.path}: cut layer {cut} has no resistance; give it in route.via_resistance")

    spef = raw.read_text(errors="replace") if raw.exists() else ""
    if "*D_NET" not in spef or not re.search(r"^\*C_UNIT 1 PF", spef, re.M):
        raise ToolError(f"extraction of {odb} wrote no routed net; see {folder / 'extract.log'}")
    head = spef[:spef.index("*D_NET")]
    if re.search(r"^\*\d+ \S*[^\\\s]/", head, re.M):
        # Names of a flat layout may hold a slash, which a reader would take for a level of hierarchy.
        spef = spef.replace("*DIVIDER /", "*DIVIDER |", 1)
    out_spef.write_text(spef)
    raw.unlink()
    _say(log, f"extracted {corner.name if hasattr(corner, 'name') else corner} from {odb.name} "
              f"({spef.count('*D_NET')} nets, {time.monotonic() - began:.1f} s)")
    return out_spef


def _routing_levels(text: str) -> dict[str, int]:
    levels, order = {}, []
    for cut, below, above, _ in re.findall(r"^CUT (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        for layer in (below, above):
            if layer not in order:
                order.append(layer)
    for index, layer in enumerate(order, 1):
        levels[layer] = index
    return levels


def noise(config, nets, out_dir, runs=3):
    from legrandite import noise as measure
    return measure.noise(config, nets, out_dir, runs)
