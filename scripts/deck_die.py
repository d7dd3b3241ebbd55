#!/usr/bin/env python3
# Flow deck over the whole die

import argparse
import bisect
import hashlib
import json
import math
import os
import re
import resource
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path
from xml.etree import ElementTree

try:
    import klayout.db as db
    import klayout.rdb as rdb
except ImportError:
    db = rdb = None

FINISHED = "DECK FINISHED"
HEADER = ("rule", "layer", "x0_um", "y0_um", "x1_um", "y1_um")
DRAWN, PIN = 0, 251

# The die is cut into sign-off's windows, a grid of about 10 um, and each window is written flat with
# every shape within 0.6 um of it whole, so that no cut edge reads as a fault. Run flat on the whole die
# at once, the deck did not finish in three hours on 48,000 cells.
WINDOW_UM, MARGIN_UM = 10, 0.6
MODE = f"flat, {WINDOW_UM} um windows with {MARGIN_UM} um margins"

# Sign-off drops these lines of the deck, so that it runs flat, on one thread and without tiles.
MODE_LINE = re.compile(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", re.M)
CONDUCTOR = re.compile(r"^\s*(?P<name>[mv][1-9]|pad)\s*=\s*input\(\s*(?P<layer>\d+)\s*,\s*0\s*\)", re.M)
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"(?P<x>{NUMBER}),(?P<y>{NUMBER})")
GEOMETRY = ("polygon", "box", "edge", "edge-pair", "path", "text")
# Rule prefixes that name a region of the die rather than a layer
REGION_PREFIXES = ("SRAM",)


class DeckFailed(Exception):
    pass


def say(text):
    print(f"deck_die: {text}", flush=True)


def digest(path: Path) -> str:
    hashed = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


# Run record

class Record:
    def __init__(self, folder: Path, fields: dict):
        self.path = folder / "deck.json"
        self.fields = dict(fields, status="running", message="")
        self.write()

    def update(self, **fields):
        self.fields.update(fields)
        self.write()

    def write(self):
        self.path.write_text(json.dumps(self.fields, indent=1) + "\n")


def empty_folder(folder: Path, keep: list[Path]):
    if folder == Path(folder.anchor) or folder == Path.home().resolve():
        raise DeckFailed(f"{folder} is not a folder that can be emptied")
    for path in keep:
        if folder == path or folder in path.parents:
            raise DeckFailed(f"{path} lies inside {folder}, which would be emptied")
    if folder.exists() and not folder.is_dir():
        raise DeckFailed(f"{folder} is not a folder")
    folder.mkdir(parents=True, exist_ok=True)
    for entry in folder.iterdir():
        if entry.is_dir() and not entry.is_symlink():
            shutil.rmtree(entry)
        else:
            entry.unlink()


# Deck text

def deck_text(deck: Path) -> str:
    text = deck.read_text(errors="replace")
    if deck.suffix == ".lydrc" or text.lstrip().startswith("<?xml"):
        try:
            text = ElementTree.fromstring(text).findtext("text")
        except ElementTree.ParseError as error:
            raise DeckFailed(f"{deck} is not a readable KLayout macro ({error})") from None
        if not text:
            raise DeckFailed(f"{deck} holds no script text")
    return text


def prepared_deck(text: str, profile: int = 0) -> str:
    # Keep the deck's line numbers, so that KLayout's messages and profile point at its own lines.
    settings = f"profile({profile}); " if profile else ""
    return settings + MODE_LINE.sub("", text) + f'\nputs "{FINISHED}"\n'


def conductor_layers(text: str) -> dict[int, str]:
    """GDS layers that the deck reads as metal or via, by the deck's own names."""
    return {int(found["layer"]): found["name"].upper() for found in CONDUCTOR.finditer(text)}


# Layout

def read_layout(gds: Path, conductors: dict[int, str], lefs: list[Path]) -> tuple:
    """(layout, top cell, what was added) with the die as sign-off's windows see it: pin shapes on metal
    and via layers count as drawn metal, and a macro that the GDS holds as an empty cell is drawn as the
    pins of its LEF."""
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        raise DeckFailed(f"{gds} cannot be read as a layout ({str(error).splitlines()[0]})") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DeckFailed(f"{gds} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:4])}), not one")

    # count pins as metal
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN or info.layer not in conductors:
            continue
        drawn = layout.layer(info.layer, DRAWN)
        for cell in layout.each_cell():
            shapes = db.Region(cell.shapes(index))
            if not shapes.is_empty():
                cell.shapes(drawn).insert(shapes)
                copied += shapes.count()

    # draw black boxes as their LEF pins
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty() and cell.parent_cells())
    levels = {name: layer for layer, name in conductors.items()}
    drawn_pins, undrawn = {}, []
    for name in empty:
        pins = lef_pins(lefs, name, levels)
        if pins is None:
            undrawn.append(name)
            continue
        cell = layout.cell(name)
        for layer, shape in pins:
            cell.shapes(layout.layer(layer, DRAWN)).insert(shape)
        drawn_pins[name] = len(pins)
    added = {"top_cell": tops[0].name, "pin_shapes_as_metal": copied, "macro_pin_shapes": drawn_pins,
             "macros_not_drawn": undrawn}
    return layout, tops[0], added


def lef_pins(lefs: list[Path], macro: str, levels: dict[str, int]):
    """[(GDS layer, shape)] of the pins of one LEF macro on the deck's metal and via layers, or None
    where no LEF defines it."""
    for lef in lefs:
        text = re.sub(r"#.*", "", lef.read_text(errors="replace"))
        block = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text,
                          re.M | re.S)
        if block is None:
            continue
        body = re.sub(r"^\s*OBS\b.*?^\s*END\s*$", "", block[1], flags=re.M | re.S)
        origin = re.search(rf"^\s*ORIGIN\s+({NUMBER})\s+({NUMBER})\s*;", body, re.M)
        shift = db.DVector(*(float(value) for value in origin.groups())) if origin else db.DVector()
        pins, layer = [], None
        for found in re.finditer(r"\b(?P<kind>LAYER|RECT|POLYGON)\s+(?P<words>[^;]*);", body):
            words = found["words"].split()
            if found["kind"] == "LAYER":
                layer = levels.get(words[0].upper())
                continue
            if layer is None:
                continue
            if words[0] == "MASK":
                words = words[2:]
            values = [float(word) for word in words]
            if found["kind"] == "RECT":
                shape = db.DBox(*values).moved(shift)
            else:
                shape = db.DPolygon([db.DPoint(x, y) for x, y in zip(values[0::2], values[1::2])]).moved(shift)
            pins.append((layer, shape))
        return pins
    return None


def window_edges(outline) -> tuple[list[float], list[float]]:
    """Column and row edges of sign-off's window grid over the die."""
    columns, lines = (math.ceil(size / WINDOW_UM) for size in (outline.width(), outline.height()))
    xs = [outline.left + outline.width() * step / columns for step in range(columns + 1)]
    ys = [outline.bottom + outline.height() * step / lines for step in range(lines + 1)]
    return xs, ys


def tap_places(top) -> list:
    search = top.begin_instances_rec()
    search.targets = "TAPCELL*"
    return [(found.inst_cell(), found.trans() * found.inst_trans()) for found in search.each()]


def cut_window(top, window, taps, path: Path):
    """Write every drawn shape near the window whole, and the nearest tap for the latch-up rule, as
    sign-off does."""
    layout, part = top.layout(), db.Layout()
    part.dbu = layout.dbu
    cell, zone = part.create_cell(top.name), window.enlarged(MARGIN_UM).to_itype(layout.dbu)
    nearest = sorted(taps, key=lambda tap: (tap[1].disp - zone.center().to_v()).length())[:1]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != DRAWN:
            continue
        shapes = cell.shapes(part.layer(info.layer, DRAWN))
        found = db.Region()
        found.insert(top.begin_shapes_rec_touching(index, zone))
        shapes.insert(found)
        for tap, place in nearest:
            tap_shapes = db.Region()
            tap_shapes.insert(tap.begin_shapes_rec(index))
            shapes.insert(tap_shapes.transformed(place))
    part.write(str(path))


def owner(value: float, edges: list[float]) -> int:
    """The window column or row that holds a coordinate; those beyond the die go to the edge window."""
    return min(max(bisect.bisect_right(edges, value) - 1, 0), len(edges) - 2)


# KLayout runs

def klayout_version() -> str:
    try:
        found = subprocess.run(["klayout", "-v"], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise DeckFailed(f"klayout cannot be started ({error})") from None
    return found.stdout.strip() or found.stderr.strip()


class Runs:
    """KLayout runs of the windows, side by side; any way of not finishing raises and stops the rest."""

    def __init__(self, deck: Path, folder: Path, threads: int, timeout_s: float):
        self.deck, self.folder, self.threads, self.timeout_s = deck, folder, threads, timeout_s
        self.running, self.started = {}, time.monotonic()
        self.peak_mb, self.peak_total_mb = 0.0, 0.0

    def start(self, name: str, gds: Path):
        command = ["klayout", "-b", "-r", str(self.deck), "-rd", f"in_gds={gds}",
                   "-rd", f"report_file={self.folder / name}.lyrdb"]
        log = self.folder / f"{name}.log"
        with open(log, "w") as stream:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        self.running[name] = (process, gds, log, time.monotonic())

    def finished(self) -> list[tuple[str, float]]:
        """[(window, seconds)] of the runs that ended, waiting for at least one."""
        while True:
            done = []
            for name, (process, gds, log, began) in list(self.running.items()):
                # wait4 gives the peak memory of this process alone
                pid, status, usage = os.wait4(process.pid, os.WNOHANG)
                if not pid:
                    continue
                del self.running[name]
                process.returncode = os.waitstatus_to_exitcode(status)
                self.peak_mb = max(self.peak_mb, usage.ru_maxrss / 1024)
                gds.unlink(missing_ok=True)
                if os.WIFSIGNALED(status):
                    raise DeckFailed(f"klayout was killed by signal {os.WTERMSIG(status)} on {name}; see {log}")
                if status:
                    raise DeckFailed(f"klayout exited {process.returncode} on {name}: {last_error(log)}")
                if FINISHED not in log.read_text(errors="replace"):
                    raise DeckFailed(f"the deck stopped before its end on {name}: {last_error(log)}")
                done.append((name, time.monotonic() - began))
            if done:
                return done
            resident = sum(resident_mb(process.pid) for process, *_ in self.running.values())
            self.peak_total_mb = max(self.peak_total_mb, resident)
            if time.monotonic() - self.started > self.timeout_s:
                raise DeckFailed(f"the deck ran past the time-out of {self.timeout_s / 60:g} minutes and was stopped")
            time.sleep(0.2)

    def stop(self):
        for process, gds, *_ in self.running.values():
            stop(process)
            gds.unlink(missing_ok=True)
        self.running.clear()


def stop(process):
    if process.poll() is not None:
        return
    try:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait(timeout=10)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
    except ProcessLookupError:
        pass


def resident_mb(pid: int) -> float:
    try:
        for line in Path(f"/proc/{pid}/status").read_text().splitlines():
            if line.startswith("VmRSS:"):
                return int(line.split()[1]) / 1024
    except (OSError, ValueError):
        pass
    return 0.0


def last_error(log: Path) -> str:
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    errors = [line for line in lines if "ERROR" in line or "rror" in line]
    return (errors or lines or ["no output"])[-1][:300]


# Report database

def rule_name(name: str, description: str) -> str:
    """The deck leaves one rule name blank and runs two others into their text (V1.AUX.1V1.AUX.1 : ...)."""
    name = name.strip().strip("'\"").strip()
    if not name:
        name = description.strip()
    name = name.split(" :")[0].strip()
    half = len(name) // 2
    if half and name == name[:half] * 2:
        name = name[:half]
    return re.sub(r"\s+", "_", name)


def rule_layer(rule: str) -> str:
    words = [word for word in re.split(r"[.:\s]+", rule) if word]
    if len(words) > 1 and words[0] in REGION_PREFIXES:
        words = words[1:]
    return words[0].upper() if words and re.fullmatch(r"[A-Za-z][A-Za-z0-9]*", words[0]) else "-"


def read_report(path: Path, top: str) -> tuple[set[str], list[tuple]]:
    """(rules that the deck declared, markers as (rule, layer, x0, y0, x1, y1) in um of the top cell)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise DeckFailed(f"{path} cannot be read ({error})") from None
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise DeckFailed(f"{path} is not a KLayout report database")
    if root.findtext("top-cell") != top:
        raise DeckFailed(f"{path} reports on cell {root.findtext('top-cell')!r}, not on {top!r}")

    rules = {}
    for category in root.find("categories").findall("category"):
        rules[category.findtext("name", "")] = rule_name(category.findtext("name", ""),
                                                         category.findtext("description", ""))
    if not rules:
        raise DeckFailed(f"{path} declares no rule, so the deck ran none")

    markers = []
    for number, item in enumerate(root.find("items").findall("item"), start=1):
        category = item.findtext("category", "")
        first = category.split("'.'")[0].strip("'\"")
        if first not in rules:
            raise DeckFailed(f"{path}: item {number} is of an undeclared category {category!r}")
        # A window is written flat, so a marker in any other cell means the input was not one.
        cell = item.findtext("cell") or top
        if cell != top:
            raise DeckFailed(f"{path}: item {number} lies in cell {cell}, not in the flat top cell {top}")
        points = []
        for value in item.iterfind("values/value"):
            text = (value.text or "").strip()
            kind = text.split(":", 1)[0].strip()
            if kind in GEOMETRY:
                points += [(float(found["x"]), float(found["y"])) for found in POINT.finditer(text.split(":", 1)[1])]
        if not points:
            raise DeckFailed(f"{path}: item {number} ({first}) holds no shape that can be read")
        rule = rules[first]
        xs, ys = [x for x, _ in points], [y for _, y in points]
        markers.append((rule, rule_layer(rule), min(xs), min(ys), max(xs), max(ys)))
    return set(rules.values()), markers


def write_markers(path: Path, markers: list[tuple]):
    rows = sorted((rule, layer, *(f"{value:.3f}" for value in box)) for rule, layer, *box in markers)
    path.write_text("\t".join(HEADER) + "\n" + "".join("\t".join(row) + "\n" for row in rows))


def write_report(path: Path, top: str, markers: list[tuple]):
    """The kept markers of every window in one report database, to browse in KLayout."""
    report = rdb.ReportDatabase("whole-die deck run")
    report.top_cell_name = top
    cell, categories = report.create_cell(top), {}
    for rule, layer, *box in sorted(markers):
        if rule not in categories:
            categories[rule] = report.create_category(rule)
        item = report.create_item(cell.rdb_id(), categories[rule].rdb_id())
        item.add_value(db.DBox(*box))
    report.save(str(path))


# Main

def main(argv=None) -> int:
    parser = argparse.ArgumentParser(prog="deck_die.py",
                                     description="Run the flow's KLayout DRC deck over the whole die of a GDS.")
    parser.add_argument("--gds", type=Path, required=True, help="the layout to check")
    parser.add_argument("--out", type=Path, required=True,
                        help="folder for the markers and the run record; emptied first")
    parser.add_argument("--deck", type=Path, help="KLayout deck (default: the asap7 platform's KLAYOUT_DRC_FILE)")
    parser.add_argument("--threads", type=int, default=1, help="windows run side by side (default 1)")
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="LEF of a macro that the GDS holds as an empty cell (default: the deck's platform LEFs)")
    parser.add_argument("--profile", type=int, default=0, metavar="LINES",
                        help="list the slowest LINES statements of the deck at the end of each window's log")
    parser.add_argument("--timeout", type=float, default=120, help="minutes before the run is stopped (default 120)")
    arguments = parser.parse_args(argv)
    if arguments.threads < 1:
        parser.error("--threads must be 1 or more")

    if db is None:
        print("deck_die: error: the klayout Python module is not installed", file=sys.stderr, flush=True)
        return 1
    deck = arguments.deck
    if deck is None:
        if not os.environ.get("FLOW_HOME"):
            print("deck_die: error: FLOW_HOME is not set, so the flow's deck cannot be found; give --deck",
                  file=sys.stderr, flush=True)
            return 1
        deck = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "drc" / "asap7.lydrc"
    gds, deck, out = arguments.gds.resolve(), deck.resolve(), arguments.out.resolve()

    try:
        empty_folder(out, [gds, deck])
    except (DeckFailed, OSError) as error:
        print(f"deck_die: error: {error}", file=sys.stderr, flush=True)
        return 1

    record = Record(out, {"gds": str(gds), "gds_sha256": None, "deck": str(deck), "deck_sha256": None,
                          "mode": MODE, "threads": arguments.threads})
    runs = None

    # Turn a termination into a recorded failure, so that the run record never says running.
    def terminated(number, frame):
        raise DeckFailed(f"deck_die was stopped by signal {number}")
    signal.signal(signal.SIGTERM, terminated)
    signal.signal(signal.SIGHUP, terminated)

    try:
        for path, what in ((gds, "GDS"), (deck, "deck")):
            if not path.is_file():
                raise DeckFailed(f"the {what} {path} does not exist")

        # hash the inputs
        say(f"hashing {gds.name} and {deck.name}")
        record.update(gds_sha256=digest(gds), deck_sha256=digest(deck), klayout=klayout_version())

        # prepare the deck as sign-off runs it
        text = deck_text(deck)
        conductors = conductor_layers(text)
        if not conductors:
            raise DeckFailed(f"{deck} reads no metal or via layer as m1..m9, v1..v9 or pad")
        script = out / "deck.drc"
        script.write_text(prepared_deck(text, arguments.profile))

        # read the layout with pins as metal
        say(f"reading {gds}")
        began = time.monotonic()
        lefs = [path.resolve() for path in arguments.lef] or sorted((deck.parent.parent / "lef").glob("*.lef"))
        layout, top, added = read_layout(gds, conductors, lefs)
        record.update(**added)
        say(f"top cell {top.name}, {added['pin_shapes_as_metal']} pin shapes counted as metal, "
            f"{time.monotonic() - began:.1f} s")
        for name, count in added["macro_pin_shapes"].items():
            say(f"macro {name} drawn as its {count} LEF pin shapes")
        for name in added["macros_not_drawn"]:
            say(f"warning: {name} is an empty cell that no LEF defines, so nothing is checked against it")

        # cut the windows and run the deck on each
        outline = top.dbbox()
        xs, ys = window_edges(outline)
        record.update(die_um=[round(value, 4) for value in (outline.left, outline.bottom, outline.right, outline.top)])
        grid = [(column, line) for line in range(len(ys) - 1) for column in range(len(xs) - 1)]
        taps = tap_places(top)
        folder = out / "windows"
        folder.mkdir()
        say(f"running the deck flat on {len(grid)} windows of {xs[1] - xs[0]:.3f} x {ys[1] - ys[0]:.3f} um, "
            f"{arguments.threads} side by side")
        runs = Runs(script, folder, arguments.threads, arguments.timeout * 60)
        rules, markers, slowest, done = set(), [], (0.0, ""), 0
        pending = list(grid)
        while pending or runs.running:
            if pending and len(runs.running) < arguments.threads:
                column, line = pending.pop(0)
                name = f"window_{column}_{line}"
                window = db.DBox(xs[column], ys[line], xs[column + 1], ys[line + 1])
                cut_window(top, window, taps, folder / f"{name}.gds")
                runs.start(name, folder / f"{name}.gds")
                continue
            for name, seconds in runs.finished():
                declared, found = read_report(folder / f"{name}.lyrdb", top.name)
                rules |= declared
                column, line = (int(word) for word in name.split("_")[1:])
                kept = [marker for marker in found
                        if (owner(marker[2], xs), owner(marker[3], ys)) == (column, line)]
                markers += kept
                slowest, done = max(slowest, (seconds, name)), done + 1
                say(f"{name} done in {seconds:.0f} s, {len(kept)} markers; {done} of {len(grid)} windows, "
                    f"{(time.monotonic() - runs.started) / 60:.1f} min")
        seconds = time.monotonic() - runs.started
        record.update(seconds=round(seconds, 1), peak_mb=round(runs.peak_mb), peak_total_mb=round(runs.peak_total_mb),
                      script_peak_mb=round(resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024),
                      windows=len(grid), slowest_window=slowest[1], slowest_window_seconds=round(slowest[0], 1))

        # write the markers
        write_markers(out / "markers.tsv", markers)
        write_report(out / "deck.lyrdb", top.name, markers)
        counts = {}
        for rule, *_ in markers:
            counts[rule] = counts.get(rule, 0) + 1
        record.update(status="finished", rules=len(rules), marker_total=len(markers),
                      markers_by_rule=dict(sorted(counts.items())))
        say(f"{len(markers)} markers in {len(counts)} of {len(rules)} rules, {seconds / 60:.1f} min, "
            f"peak {runs.peak_mb:.0f} MB a window and {runs.peak_total_mb:.0f} MB in all; "
            f"markers in {out / 'markers.tsv'}")
        for rule, count in sorted(counts.items()):
            say(f"  {rule:24} {count}")
        return 0
    except (DeckFailed, OSError, RuntimeError, KeyboardInterrupt) as error:
        if runs is not None:
            runs.stop()
        message = "interrupted" if isinstance(error, KeyboardInterrupt) else str(error)
        (out / "markers.tsv").unlink(missing_ok=True)
        record.update(status="failed", message=message)
        print(f"deck_die: error: {message}", file=sys.stderr, flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
