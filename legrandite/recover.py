# Recovery pass

import contextlib
import copy
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from fnmatch import fnmatchcase
from pathlib import Path

from legrandite import candidates as classify
from legrandite import changes as changelist
from legrandite import design as design_reader
from legrandite import library as library_builder
from legrandite import replay as replayer
from legrandite import report
from legrandite import rounds
from legrandite import timing
from legrandite import worker as workers
from legrandite.candidates import Candidate, Connectivity, Context
from legrandite.changes import Change, ChangeList, Failure, tcl_word
from legrandite.errors import InputError, ToolError
from legrandite.select import Reach, Stage, plain

PLACED = ("PLACED", "FIXED", "FIRM", "LOCKED", "COVER", "SUGGESTED")
PIN_QUERY_CHUNK = 20000
TCL = Path(__file__).resolve().parent / "tcl"
TNS_PATHS = 10
DROP_ROUND_VARIABLE = "LEGRANDITE_DROP_ROUND"


class Progress:
    def __init__(self, stream=sys.stdout):
        self.stream = stream
        self.began = time.monotonic()
        self.clock = report.Clock()
        self.requests = report.Clock()
        self.step = None
        self.step_began = self.began
        self.finished = False

    def enter(self, step: str):
        now = time.monotonic()
        if self.step:
            self.clock.add(self.step, now - self.step_began)
        self.step, self.step_began = step, now
        self.say("starts")

    def enter_none(self):
        now = time.monotonic()
        if self.step:
            self.clock.add(self.step, now - self.step_began)
        self.step = None
        self.finished = True

    def say(self, text: str):
        elapsed = time.monotonic() - self.began
        label = self.step or ("done" if self.finished else "begin")
        print(f"[{elapsed:8.1f} s] {label}: {text}", file=self.stream, flush=True)


class Session:
    """The workers, the library and the design as the workers now hold it."""

    def __init__(self, config, out: Path, progress: Progress):
        self.config = config
        self.out = out
        self.progress_log = progress
        self.library = None
        self.pool = None
        self.scenarios = []
        self.design = None
        self.connectivity = None
        self.start_figures = None
        self.entry_figures = None
        self.last_figures = None
        self.clock_nets: set[str] = set()
        self.dont_touch_instances: set[str] = set()
        self.dont_touch_nets: set[str] = set()
        self.pin_timing: dict[str, dict[str, classify.PinTiming]] = {}
        self.changes: ChangeList | None = None
        self.worker_peaks: dict[str, float] = {}
        self.stale = False
        # the round that physical moves are recorded in
        self.round: int | None = None

    def progress(self, text: str):
        self.progress_log.say(text)

    def request_times(self) -> str:
        steps = self.progress_log.requests.steps
        return ", ".join(f"{kind} {seconds:.1f} s" for kind, seconds in steps) or "none"

    @contextlib.contextmanager
    def timed(self, kind: str):
        began = time.monotonic()
        try:
            yield
        finally:
            self.progress_log.requests.add(kind, time.monotonic() - began)

    # Start-up

    def start(self):
        config = self.config
        logs = self.out / "logs"
        self.progress("reading the database")
        workers.read_database(config, logs)
        self.progress("reading Liberty and LEF")
        self.library = library_builder.build(config)
        self.scenarios = [workers.Scenario(mode, corner) for mode in config.modes for corner in config.corners]
        precheck_masters(config, self.library)
        self.progress(f"starting {len(self.scenarios)} workers")
        try:
            self.pool = workers.Pool(self.scenarios, config, logs)
        except ToolError as error:
            input_fault(config, str(error))
            raise
        start = config.design.odb or config.design.def_file
        self.changes = ChangeList(start=start, start_sha256=changelist.sha256(start))
        self.read_design()

    def read_design(self):
        first = self.scenarios[0].name
        self.design = design_reader.parse(self.call(first, "lg::instances"))
        self.connectivity = Connectivity(self.design)
        self.clock_nets = set()
        for text in self.pool.broadcast("lg::clock_nets").values():
            self.clock_nets.update(text.split())
        self.dont_touch_instances, self.dont_touch_nets = set(), set()
        query = ("foreach _i [[ord::get_db_block] getInsts] {if {[$_i isDoNotTouch]} {puts \"DTI [$_i getName]\"}}\n"
                 "foreach _n [[ord::get_db_block] getNets] {if {[$_n isDoNotTouch]} {puts \"DTN [$_n getName]\"}}")
        for text in self.pool.broadcast(query).values():
            for line in text.splitlines():
                kind, _, name = line.partition(" ")
                if kind == "DTI":
                    self.dont_touch_instances.add(name)
                elif kind == "DTN":
                    self.dont_touch_nets.add(name)

    def call(self, scenario: str, tcl: str) -> str:
        return self.pool.call(scenario, tcl)

    def die(self) -> tuple[float, float, float, float]:
        """The die box in um, as the workers' database holds it."""
        text = self.call(self.scenarios[0].name,
                         "set _box [[ord::get_db_block] getDieArea]\n"
                         "puts \"DIE [$_box xMin] [$_box yMin] [$_box xMax] [$_box yMax] "
                         "[[ord::get_db_block] getDbUnitsPerMicron]\"")
        found = re.search(r"^DIE (-?\d+) (-?\d+) (-?\d+) (-?\d+) (\d+)$", text, re.M)
        if found is None:
            raise ToolError(f"worker gave no die area: {text.strip()[-200:]}")
        *box, units = (int(value) for value in found.groups())
        return tuple(value / units for value in box)

    def close(self):
        if self.pool is None:
            return
        for name, pid in self.pool.pids().items():
            peak = report.process_peak_mb(pid)
            if peak is not None:
                self.worker_peaks[name] = peak
        self.pool.close()
        self.pool = None

    # Timing

    def measure(self):
        # Workers print only the endpoints that changed since their last report, so keep the last figures.
        with self.timed("measure"):
            texts = self.pool.broadcast("lg::summary\nlg::endpoints -changed\nlg::electrical")
        previous = self.last_figures or {}
        self.last_figures = {name: timing.parse_figures(name, text, previous.get(name)) for name, text in texts.items()}
        return self.last_figures

    def violations(self, figures, floors):
        return timing.check(figures, floors)

    def setup_bar(self, scenario: str) -> float:
        return self.start_figures[scenario].summary["setup_wns_ps"]

    def query_pins(self, pins: list[str]) -> dict[str, dict[str, classify.PinTiming]]:
        result = {scenario.name: {} for scenario in self.scenarios}
        for first in range(0, len(pins), PIN_QUERY_CHUNK):
            chunk = pins[first:first + PIN_QUERY_CHUNK]
            command = "lg::pins {" + " ".join(tcl_word(pin) for pin in chunk) + "}"
            with self.timed("pin query"):
                answers = self.pool.broadcast(command)
            for name, text in answers.items():
                try:
                    result[name].update(classify.parse_pin_timing(text))
                except ValueError as error:
                    raise ToolError(f"worker {name}: {error}") from None
        return result

    def instance_pin_names(self, names) -> list[str]:
        pins = []
        for name in names:
            pins += [f"{name}/{pin}" for pin in self.connectivity.pins.get(name, {})]
        return pins

    def context(self) -> Context:
        corner_of = {scenario.name: scenario.corner.name for scenario in self.scenarios}
        return Context(self.clock_nets, self.dont_touch_instances, self.dont_touch_nets, self.pin_timing, corner_of)

    def refresh(self, pending: list[Candidate]):
        fresh = self.query_pins(self.instance_pin_names({candidate.instance for candidate in pending}))
        for name, figures in fresh.items():
            self.pin_timing.setdefault(name, {}).update(figures)
        self.rescore(pending)

    def rescore(self, pending: list[Candidate]):
        context = self.context()
        for candidate in pending:
            classify.score(candidate, self.library, self.connectivity, context)

    def failing_pins(self, violation) -> list[str]:
        """Pins of the worst path to a failing endpoint, or the failing pin itself for an electrical check."""
        if violation.check in ("slew", "cap", "fanout"):
            return [violation.endpoint]
        if violation.check == "tns":
            return self.tns_paths(violation.scenario)
        delay = "min" if violation.check == "hold" else "max"
        return self.path_pins(violation.scenario, violation.endpoint, delay)

    def path_pins(self, scenario: str, endpoint: str, delay: str) -> list[str]:
        """Pins of the worst path to the endpoint, its launch clock path included, and of its capture clock
        path, because a swapped register on a capture leaf net moves the clock arrival of its neighbours."""
        tcl = (f"set _to [sta::find_pin {tcl_word(endpoint)}]\n"
               "if {$_to ne \"NULL\" && $_to ne \"\"} {\n"
               f"  foreach _end [find_timing_paths -to $_to -path_delay {delay} -group_path_count 1] {{\n"
               "    foreach _pin [[$_end path] pins] {puts \"PP [get_full_name $_pin]\"}\n"
               "    set _capture [$_end target_clk_path]\n"
               "    if {$_capture ne \"NULL\" && $_capture ne \"\" && ![catch {$_capture pins} _pins]} {\n"
               "      foreach _pin $_pins {puts \"PP [get_full_name $_pin]\"}\n    }\n  }\n}")
        with self.timed("path query"):
            text = self.call(scenario, tcl)
        return [line[3:] for line in text.splitlines() if line.startswith("PP ")]

    def tns_paths(self, scenario: str) -> list[str]:
        """Paths to the endpoints that lost the most setup slack since the stage began."""
        now = self.last_figures[scenario].endpoints
        before = self.entry_figures[scenario].endpoints
        losses = []
        for pin, (setup, _) in now.items():
            if setup is None or setup >= 0:
                continue
            earlier = before.get(pin, (None, None))[0]
            if earlier is not None and setup < earlier - 1e-3:
                losses.append((setup - earlier, pin))
        pins = []
        for _, pin in sorted(losses)[:TNS_PATHS]:
            pins += self.path_pins(scenario, pin, "max")
        return pins

    def neighbours(self, pins: list[str]) -> list[str]:
        """Instances that share a net with a cell of the given pins. Every net of such a cell counts, not only
        the pins' own, because the timer takes the worst slew of all inputs at a cell's output, so a swapped
        driver of a side input changes the delays along the path."""
        nets = set()
        by_name = self._plain_pins()
        for pin in pins:
            owner, _, name = plain(pin).rpartition("/")
            nets.update(net for net in by_name.get(owner, {}).values() if net)
            if not owner and name in self.design.nets:
                nets.add(name)
        found = set()
        for net in nets:
            entry = self.design.nets.get(net)
            if entry is None or (entry.sigtype or "").upper() in ("POWER", "GROUND"):
                continue
            for pin in classify._net_pins(entry):
                found.add(plain(pin).rpartition("/")[0])
        return sorted(found)

    def side_input_fanin(self, pins: list[str]) -> list[str]:
        """Instances that share a net with a driver of a side input of the given pins' cells, other than
        the neighbours themselves. A slower input slew at such a driver slows its output, and the timer
        carries that slew through the side input onto the path."""
        path_cells = {plain(pin).rpartition("/")[0] for pin in pins}
        by_name = self._plain_pins()
        drivers = set()
        for cell in path_cells:
            for net in by_name.get(cell, {}).values():
                entry = self.design.nets.get(net) if net else None
                if entry is None or (entry.sigtype or "").upper() in ("POWER", "GROUND"):
                    continue
                driver = classify._driver(entry)
                if driver and plain(driver).rpartition("/")[0] not in path_cells | {""}:
                    drivers.add(driver)
        return sorted(set(self.neighbours(sorted(drivers))) - set(self.neighbours(pins)))

    def _plain_pins(self):
        # Rebuild only when instances come or go; the pin maps themselves are shared.
        if getattr(self, "_plain_count", None) != len(self.connectivity.pins):
            self._plain_map = {plain(name): pins for name, pins in self.connectivity.pins.items()}
            self._plain_count = len(self.connectivity.pins)
        return self._plain_map

    # Edits

    def apply(self, batch: list[Candidate], stage: str):
        script = []
        for candidate in batch:
            if candidate.move == "remove_buffer":
                script.append(f"lg::remove_buffer {tcl_word(candidate.instance)}")
            else:
                command = self.swap_command(stage)
                script.append(f"{command} {tcl_word(candidate.instance)} {tcl_word(candidate.target)}")
        with self.timed("apply"):
            answers = self.pool.broadcast("\n".join(script))
        first = next(iter(answers.values()))
        replies = [line for line in first.splitlines() if line.startswith("OK")]
        if len(replies) != len(batch):
            raise ToolError(f"worker answered {len(replies)} of {len(batch)} edits")
        for candidate, reply in zip(batch, replies):
            candidate.change = self.record(candidate, stage, reply)

    def swap_command(self, stage: str) -> str:
        # Vt swaps are tried in place and remade once their batch has settled; see lg::swap_in_place.
        if stage == "vt":
            self.stale = True
            return "lg::swap_in_place"
        return "lg::swap"

    def true_up(self) -> bool:
        """Remakes the cells swapped in place; True if any were, so that the batch must be timed again."""
        if not self.stale:
            return False
        self.stale = False
        with self.timed("true-up"):
            answers = self.pool.broadcast("lg::true_up")
        for name, text in answers.items():
            if not any(line.startswith("OK") for line in text.splitlines()):
                raise ToolError(f"worker {name} did not answer lg::true_up")
        return True

    def record(self, candidate: Candidate, stage: str, reply: str) -> Change:
        name = candidate.instance
        present = self.design.instances[name].master
        if candidate.move == "remove_buffer":
            inputs, outputs = classify.instance_pins(self.library, self.connectivity, name)
            instance = self.design.instances[name]
            candidate.placement = (instance.x, instance.y, instance.orient)
            in_net, out_net, moved = self.connectivity.remove_buffer(name, inputs[0], outputs[0])
            words = reply.split()
            if len(words) == 3 and (words[1], words[2]) != (in_net, out_net):
                raise ToolError(f"worker removed {name} between {words[1]} and {words[2]}, expected {in_net} and {out_net}")
            change = Change("remove_buffer", name, stage, present, in_net=in_net, out_net=out_net, moved_pins=moved,
                            round=self.round if stage == "physical" else None)
        else:
            change = Change("swap_master", name, stage, present, candidate.target,
                            nets=self.connectivity.signal_pairs(name), round=self.round if stage == "physical" else None)
            self.connectivity.swap(name, candidate.target)
        return self.changes.add(change)

    def undo(self, batch: list[Candidate]):
        script = []
        for candidate in reversed(batch):
            change = candidate.change
            if change.kind == "remove_buffer":
                x, y, orient = candidate.placement
                script.append(f"lg::restore_buffer {tcl_word(change.instance)} {tcl_word(change.from_master)} "
                              f"{tcl_word(change.in_net)} {tcl_word(change.out_net)} {x} {y} {orient}")
                self.connectivity.restore_buffer(change.instance)
            else:
                command = self.swap_command(change.stage)
                script.append(f"{command} {tcl_word(change.instance)} {tcl_word(change.from_master)}")
                self.connectivity.swap(change.instance, change.from_master)
        if script:
            with self.timed("undo"):
                self.pool.broadcast("\n".join(script))

    def record_back_out(self, candidate: Candidate, violation):
        self.changes.back_out(candidate.change, Failure(violation.check, violation.scenario,
                                                        violation.endpoint, violation.slack_ps))

    def physical_refusal(self, candidate: Candidate, used_nets: set[str]):
        return self.physical.refusal(candidate, used_nets)

    def nearest(self, pins: list[str], live: list[Candidate]) -> list[Candidate]:
        """The move that lies nearest to a failing endpoint whose path holds no move."""
        places = {plain(name): (instance.x, instance.y) for name, instance in self.design.instances.items()}
        spot = places.get(plain(pins[0]).rpartition("/")[0]) if pins else None
        if spot is None:
            return []
        distances = []
        for index, candidate in enumerate(live):
            place = places.get(plain(candidate.instance)) or getattr(candidate, "placement", None)
            if place is not None:
                distances.append((abs(place[0] - spot[0]) + abs(place[1] - spot[1]), index))
        return [live[min(distances)[1]]] if distances else []

    def unannotated(self) -> dict[str, list[str]]:
        """Drivers whose loaded net has no parasitics, per scenario; a driver of a net without loads is fine."""
        loaded = {plain(net.driver) for net in self.design.nets.values() if net.driver and net.loads}
        found = {}
        for name, text in self.pool.broadcast("report_parasitic_annotation -report_unannotated").items():
            if not re.search(r"Found \d+ unannotated drivers", text):
                raise ToolError(f"worker {name}: report_parasitic_annotation gave no count of unannotated drivers")
            pins = []
            for line in text.splitlines():
                words = line.split()
                if len(words) == 1 and plain(words[0]) in loaded:
                    pins.append(words[0])
            found[name] = pins
        return found

    def write(self, prefix: Path):
        self.call(self.scenarios[0].name, f"lg::write {tcl_word(str(prefix))}")
        for suffix in (".odb", ".def", ".v"):
            if not Path(str(prefix) + suffix).is_file():
                raise ToolError(f"worker wrote no {prefix}{suffix}")


# Validation

def precheck_masters(config, library):
    """Every master that the netlist names has a view in every corner, checked before any worker starts.

    A master with no Liberty at all would otherwise stop the workers with nothing timed.
    """
    netlist = config.design.verilog
    if netlist is None:
        return
    try:
        text = Path(netlist).read_text(errors="replace")
    except OSError as error:
        raise InputError(f"{netlist}: {error.strerror}") from None
    used = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M)) - {"module", "input", "output", "wire", "inout", "assign"}
    for name in sorted(used):
        master = library.masters.get(name)
        if master is None:
            raise InputError(f"{netlist}: master {name} is defined by none of the configured Liberty and LEF files")
        if not master.is_physical_only and not master.in_all_corners:
            missing = [corner.name for corner in config.corners if corner.name not in master.leakage_nw]
            where = f" in corner {missing[0]}" if missing else " in any corner"
            database = config.design.odb or config.design.def_file
            raise InputError(f"{config.path}: master {name} of {database} has no Liberty view{where}")


def validate(session: Session):
    config, library, design = session.config, session.library, session.design
    database = config.design.odb or config.design.def_file

    # Check every instance
    for name, instance in sorted(design.instances.items()):
        master = library.masters.get(instance.master)
        if master is None:
            raise InputError(f"{database}: instance {name} has master {instance.master}, "
                             "which the configured Liberty and LEF do not define")
        if not master.is_physical_only and not master.in_all_corners:
            missing = [corner.name for corner in config.corners if corner.name not in master.leakage_nw]
            where = f" in corner {missing[0]}" if missing else " in every corner"
            raise InputError(f"{config.path}: master {instance.master} (instance {name}) has no Liberty view{where}")
        if instance.status.upper() not in PLACED:
            raise InputError(f"{database}: instance {name} is not placed (status {instance.status})")

    # Check that each SPEF belongs to this design
    block = session.call(session.scenarios[0].name, "puts [[ord::get_db_block] getName]").strip().splitlines()[-1]
    names = {plain(net) for net in design.nets}
    with ThreadPoolExecutor(max_workers=4) as executor:
        results = list(executor.map(lambda corner: (corner, spef_nets(corner.spef)), config.corners))
    for corner, (spef_design, spef_names) in results:
        if spef_design != block:
            raise InputError(f"{corner.spef}: SPEF is for design '{spef_design}', the database holds '{block}'")
        if not spef_names:
            raise InputError(f"{corner.spef}: SPEF holds no nets")
        for net in spef_names:
            if plain(net) not in names:
                raise InputError(f"{corner.spef}: net {net} is not in the design")


def spef_nets(path: Path) -> tuple[str, list[str]]:
    """The design name and the net names of a SPEF file, read line by line to keep memory low."""
    opener = gzip.open if path.suffix == ".gz" else open
    design, names, nets = None, {}, []
    in_map = False
    try:
        with opener(path, "rb") as stream:
            for raw in stream:
                if not raw.startswith(b"*"):
                    continue
                if raw.startswith(b"*D_NET"):
                    in_map = False
                    words = raw.split()
                    if len(words) > 1:
                        key = words[1]
                        nets.append(names.get(key, key).decode(errors="replace"))
                elif in_map and raw[1:2].isdigit():
                    words = raw.split()
                    if len(words) >= 2:
                        names[words[0]] = words[1]
                elif raw.startswith(b"*NAME_MAP"):
                    in_map = True
                elif raw.startswith(b"*DESIGN ") or raw.startswith(b"*DESIGN\t"):
                    design = raw[7:].strip().strip(b'"').decode(errors="replace")
                elif in_map:
                    in_map = False
    except (OSError, EOFError) as error:
        raise InputError(f"{path}: cannot read SPEF ({error})") from None
    if design is None:
        raise InputError(f"{path}: no *DESIGN line, not a SPEF file")
    return design, nets


def input_fault(config, message: str):
    """Turns a worker's failure to read an SDC or a SPEF into an input error that names the file."""
    named = [sdc for mode in config.modes for sdc in mode.sdc] + [corner.spef for corner in config.corners]
    for path in named:
        found = re.search(re.escape(str(path)) + r"(:\d+|:\?)?: (.*)", message)
        if found:
            raise InputError(f"{path}{found.group(1) or ''}: {found.group(2).strip()}")


def run_openroad(folder: Path, name: str, script: str):
    folder.mkdir(parents=True, exist_ok=True)
    source = folder / f"{name}.tcl"
    source.write_text(script + "exit\n")
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", str(source)],
                            capture_output=True, text=True, cwd=folder)
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "WRITTEN" not in result.stdout:
        fault = re.findall(r"^(WRITE-FAULT .*|\[ERROR .*)$", result.stdout + result.stderr, re.M)
        raise ToolError(f"writing {name} failed: {fault[0] if fault else 'see ' + str(folder / (name + '.log'))}")


def noise_limits(config) -> tuple[timing.Guard, float | None]:
    """The physical guard and the wirelength limit in um (None without a noise report).

    The guard is noise_ps for every scenario and check, or else the noise report's figure for each, and
    never less than the Vt guard."""
    options = config.options
    figures = None
    if options.noise_report is not None:
        from legrandite import noise
        figures = noise.read_report(options.noise_report)
    limit = figures.wirelength_limit_um if figures else None
    if options.noise_ps > 0:
        return timing.Guard(max(options.noise_ps, options.guard_vt_ps)), limit
    if figures is None:
        raise InputError(f"{config.path}: the physical stage needs options.noise_ps, options.noise_report or --noise")
    by_check = {key: max(value, options.guard_vt_ps) for key, value in figures.guards.items()}
    return timing.Guard(max(figures.guard_ps, options.guard_vt_ps), by_check), limit


def check_endpoints(session: Session, figures):
    """Every corner of a mode must time the same endpoints, or a missing view hides paths."""
    by_mode = {}
    for scenario in session.scenarios:
        timed = set(figures[scenario.name].endpoints)
        by_mode.setdefault(scenario.mode.name, []).append((scenario, timed))
    for mode, entries in by_mode.items():
        reference_scenario, reference = entries[0]
        for scenario, timed in entries[1:]:
            missing = sorted(reference ^ timed)
            if missing:
                raise InputError(f"{session.config.path}: corners {reference_scenario.corner.name} and "
                                 f"{scenario.corner.name} of mode {mode} time different endpoints "
                                 f"({len(missing)}, first {missing[0]})")


# The pass

class Pass:
    def __init__(self, config, out: Path, progress: Progress, route: bool, command: str):
        self.config = config
        self.out = out
        self.progress = progress
        self.route = route and config.options.physical
        self.command = command
        self.session = Session(config, out, progress)
        self.rows: list[Candidate] = []
        self.notes: list[str] = []
        self.replay_lines = []
        self.hold_buffers: set[str] = set()

        # Routed rounds: the state that the next round starts from, and what the verified ones left
        start = config.design.odb or config.design.def_file
        self.base = Base(Path(start), {corner.name: corner.spef for corner in config.corners})
        self.routed: Path | None = None
        self.round_rows: list[rounds.RoundRow] = []
        self.rounds_done = 0
        self.round_nets: dict[int, list[str]] = {}
        self.rerouted: set[str] = set()
        self.moved: set[str] = set()
        self.limit_um = None
        self.start_wirelength_um = None
        self.end_wirelength_um = None

    def load(self, parasitics: bool = True):
        self.progress.enter("load")
        self.session.start()
        validate(self.session)
        if parasitics:
            for name, pins in self.session.unannotated().items():
                if pins:
                    spef = next(s.corner.spef for s in self.session.scenarios if s.name == name)
                    raise InputError(f"{spef}: {len(pins)} loaded nets have no parasitics in {name}, "
                                     f"first driven by {pins[0]}")
        self.progress.say(f"{len(self.session.design.instances)} instances, {len(self.session.design.nets)} nets, "
                          f"{len(self.session.scenarios)} scenarios")

    def time_start(self):
        self.progress.enter("start timing")
        session = self.session
        figures = session.measure()
        check_endpoints(session, figures)
        session.start_figures = figures
        session.entry_figures = figures
        for name, entry in figures.items():
            summary = entry.summary
            counts = " / ".join(f"{int(summary[key])} {key[:-5]}" for key in ("setup_viol", "hold_viol", "slew_viol", "cap_viol"))
            self.progress.say(f"{name}: setup WNS {summary['setup_wns_ps']:.2f} ps, TNS {summary['setup_tns_ps']:.2f} ps, "
                              f"hold WNS {summary['hold_wns_ps']:.2f} ps, violations {counts}")
        self.leakage_before = report.leakage_by_corner(session.library, session.design, self.config.corners)
        patterns = self.config.options.hold_buffers
        self.hold_buffers = {name for name in session.design.instances
                             if any(fnmatchcase(plain(name), pattern) for pattern in patterns)}
        self.progress.say(f"{len(self.hold_buffers)} hold buffers match {' '.join(patterns) or 'no pattern'}")
        return figures

    def classify(self, physical: bool):
        session = self.session
        session.pin_timing = session.query_pins(session.instance_pin_names(session.design.instances))
        vt, moves, excluded = classify.classify(session.library, session.design, session.connectivity,
                                                session.context(), physical)
        session.rescore(vt + moves + [row for row in excluded if row.move != "none"])
        return vt, moves, excluded

    def physical_module(self):
        try:
            from legrandite import physical
        except ImportError:
            raise ToolError("the physical stage is not in this build; run with --no-route") from None
        return physical

    def physical_stage(self, moves: list[Candidate]):
        physical = self.physical_module()
        config, session, options = self.config, self.session, self.config.options
        guard, self.limit_um = noise_limits(config)

        # Cut the die into strips
        self.progress.enter("physical selection")
        self.progress.say(f"physical guard {guard.text()}" +
                          (f", wirelength limit {self.limit_um:.3f} um" if self.limit_um is not None else ""))
        regions = Regions(session.die(), options.regions, session.design, session.library)
        first = regions.strips[0]
        self.progress.say(f"{len(regions.strips)} strips across {first.axis}, {first.high_um - first.low_um:.2f} um "
                          f"each; {len(moves)} physical candidates")
        budget = rounds.Budget(options.reroute_minutes, options.physical_minutes)
        offset = self.rounds_done
        exhausted: set[int] = set()
        self.moved = set()

        def select(number):
            return self.select_round(offset + number, moves, regions, guard, exhausted)

        def verify(number, selection):
            row = self.verify_round(offset + number, selection, physical)
            self.round_rows.append(row)
            rounds.write_tsv(self.out / "rounds.tsv", self.round_rows)
            return row

        found, reason = rounds.run_stage(budget, select, verify)
        for number, row in enumerate(found, start=offset + 1):
            row.round = number
        self.round_rows = [row for row in self.round_rows if row.round <= offset] + found
        self.rounds_done = offset + len([row for row in found if row.outcome != "empty"])
        rounds.write_tsv(self.out / "rounds.tsv", self.round_rows)

        # Moves on an instance that another kept move changed share all its nets
        for candidate in moves:
            if candidate.instance in self.moved and candidate.state == "left" and candidate.reason == "not_reached":
                candidate.decide("left", "shared_net")
        self.merge(moves, stage="physical")
        verified = [row for row in found if row.outcome == "verified"]
        untried = sum(1 for candidate in moves if candidate.state == "left" and candidate.reason == "not_reached")
        ending = "the budget would not hold another round" if reason == "budget" else "a round selected nothing"
        self.progress.say(f"physical stage ends after {len(found)} rounds, {len(verified)} verified: {ending}; "
                          f"{untried} candidates not reached; route {budget.route_used_s:.0f} s, "
                          f"tool {budget.tool_used_s:.0f} s")
        self.notes.append(f"physical stage: {len(found)} rounds, {len(verified)} verified, ended as {ending}")
        self.note_wirelength()
        self.write_stage("physical")

    def untried(self, candidate: Candidate) -> bool:
        # A candidate is tried once a round decides it: applied, backed out, or refused by a floor or as
        # near_bar. A shared_net refusal holds for its own round only, so such a move stays in the pool.
        return (candidate.state == "left" and candidate.reason in ("not_reached", "shared_net")
                and candidate.instance not in self.moved and candidate.instance in self.session.design.instances)

    def select_round(self, number: int, moves: list[Candidate], regions: "Regions", guard: timing.Guard,
                     exhausted: set[int]):
        """Greedy selection of one round in the strip with the most untried savings. A strip that yields no
        move has every candidate marked tried, and the next strip is taken within the same selection."""
        config, session = self.config, self.session
        self.progress.enter("physical selection")
        session.round = number
        session.entry_figures = session.measure()
        endpoints = sorted({pin for entry in session.start_figures.values() for pin in entry.endpoints})
        reach = Reach(session.library, session.connectivity, endpoints, session.clock_nets,
                      config.options.noise_radius_um)
        rules = PhysicalRules(session, reach, guard)
        session.physical = rules
        pool = [candidate for candidate in moves if self.untried(candidate) and id(candidate) not in exhausted]
        while True:
            index = regions.choose(pool)
            if index is None:
                self.progress.say(f"round {number}: no strip has an untried move that saves leakage")
                return None

            # Judge the strip's moves again on the netlist that earlier rounds left
            inside = []
            context = session.context()
            for candidate in pool:
                if regions.index(candidate) != index:
                    continue
                instance = session.design.instances[candidate.instance]
                block = classify._physical_reason(candidate, instance, session.connectivity, context, session.library)
                if block:
                    candidate.decide("left", block)
                    exhausted.add(id(candidate))
                else:
                    inside.append(candidate)
            saving = sum(max(candidate.saved_nw, 0.0) for candidate in inside)
            self.progress.say(f"round {number}: strip {regions.region(index)}, {len(inside)} untried moves "
                              f"saving {saving:.3f} nW")
            session.refresh(inside)
            stage = Stage(session, "physical", rules.floors, guard, config.options.batch_nets)
            stage.total_nets = config.options.round_nets
            stage.run(inside)
            applied = [candidate for candidate in inside if candidate.state == "applied"]
            if applied:
                nets = {net for candidate in applied for net in candidate.nets}
                self.progress.say(f"round {number}: {len(applied)} moves on {len(nets)} nets, "
                                  f"{stage.back_outs} backed out in selection")
                return Selection(regions.region(index), applied, stage)
            exhausted.update(id(candidate) for candidate in inside)
            pool = [candidate for candidate in pool if id(candidate) not in exhausted]
            self.progress.say(f"round {number}: strip {index} yields no move")

    def verify_round(self, number: int, selection: "Selection", physical) -> rounds.RoundRow:
        """Routes, checks, extracts and re-times one round from the last verified state, and keeps or drops it."""
        config, session = self.config, self.session
        live = list(selection.moves)
        folder = self.out / "eco" / f"round{number}"
        folder.mkdir(parents=True, exist_ok=True)
        log = folder / "eco.log"
        protected = session.clock_nets | session.dont_touch_nets
        floors = timing.vt_floors(session.start_figures, session.start_figures, config.options)
        spent = {"route": 0.0, "tool": 0.0}
        nets = 0

        def row(outcome: str, kept: int) -> rounds.RoundRow:
            return rounds.RoundRow(number, selection.region, len(selection.moves), kept, len(selection.moves) - kept,
                                   nets, spent["route"], spent["tool"], outcome)

        for attempt in (1, 2):
            self.progress.enter("eco route")
            began = time.monotonic()
            if self.base.reference is None:
                # One snapshot of the start serves the whole stage: each verified round's own wiring dump
                # becomes the held-net reference of the next, and the start's markers are carried along.
                self.base.reference = physical.snapshot(config, self.base.odb, self.out / "eco" / "reference", log)
                self.start_wirelength_um = self.base.reference.wiring.wirelength_um
            result = physical.run_eco(config, self.base.odb, [candidate.change for candidate in live],
                                      folder / f"route{attempt}", log, protected=protected,
                                      reference=self.base.reference)
            spent["route"] += time.monotonic() - began
            self.record_route(result, number, attempt)
            nets = len(set(result.routed) | set(result.removed))
            if not result.ok:
                return self.drop_round(number, live, f"route: {result.reason}", None, spent, row)

            self.progress.enter("extraction")
            began = time.monotonic()
            spefs = self.extract(physical, result.odb, folder / f"route{attempt}")
            self.read_parasitics(spefs)
            failing = session.violations(session.measure(), floors)
            spent["tool"] += time.monotonic() - began
            if attempt == 1 and number in rounds_to_drop():
                return self.drop_round(number, live, DROP_ROUND_VARIABLE, None, spent, row)
            if not failing:
                self.keep_round(number, live, result, spefs)
                self.progress.say(f"round {number} verified: {len(live)} moves kept, {nets} nets rerouted "
                                  f"(route {spent['route']:.0f} s)")
                return row("verified", len(live))
            if attempt == 2:
                return self.drop_round(number, live, f"timing after the back-out route: {_violation(failing[0])}",
                                       failing[0], spent, row)

            # Back out the moves on failing paths and route the rest again
            began = time.monotonic()
            self.progress.say(f"round {number}: {len(failing)} floors broken after routing, first "
                              f"{_violation(failing[0])}")
            blamed = selection.stage.blame(failing, live)
            session.undo([candidate for candidate, _ in blamed])
            for candidate, violation in blamed:
                live.remove(candidate)
                candidate.decide("backed_out", f"backed_out_{violation.check}", violation.scenario, violation.slack_ps)
                session.record_back_out(candidate, violation)
            if not live:
                self.read_parasitics(self.base.spefs)
                spent["tool"] += time.monotonic() - began
                self.progress.say(f"round {number}: every move backed out; workers read the last verified "
                                  "parasitics again")
                self.notes.append(f"round {number}: every move backed out after extraction")
                return row("dropped: every move backed out after extraction", 0)
            spent["tool"] += time.monotonic() - began
            self.progress.say(f"round {number}: {len(blamed)} moves backed out; routing again")

    def drop_round(self, number: int, live: list[Candidate], reason: str, violation, spent: dict, row):
        """Backs out a round's moves and returns the workers to the last verified round's parasitics."""
        began = time.monotonic()
        reason = " ".join(reason.split())
        self.progress.say(f"round {number} dropped: {reason}")
        self.notes.append(f"round {number} dropped: {reason}")
        session = self.session
        session.undo(live)
        failure = Failure("route")
        if violation is not None:
            failure = Failure(violation.check, violation.scenario, violation.endpoint, violation.slack_ps)
        for candidate in live:
            candidate.decide("backed_out", "round_dropped", violation.scenario if violation else None,
                             violation.slack_ps if violation else None)
            session.changes.back_out(candidate.change, failure)
        self.read_parasitics(self.base.spefs)
        session.changes.write(self.out / "changes_physical.tcl")
        spent["tool"] += time.monotonic() - began
        self.progress.say(f"{len(live)} moves backed out; workers read the parasitics of "
                          f"{'round ' + self.base.odb.parent.name if self.routed else 'the start'} again")
        return row(f"dropped: {reason}", 0)

    def keep_round(self, number: int, live: list[Candidate], result, spefs: dict[str, Path]):
        """Writes rounds/N and makes the round the base of the next one."""
        physical = self.physical_module()
        self.progress.enter("round files")
        folder = self.out / "rounds" / str(number)
        folder.mkdir(parents=True, exist_ok=True)
        kept = {}
        for corner, path in spefs.items():
            kept[corner] = Path(shutil.move(path, folder / f"{corner}.spef"))
        self.write_routed(result.odb, folder / "round", name=f"round{number}")
        self.session.changes.write(folder / "changes.tcl")
        nets = sorted(set(result.routed) | set(result.removed))
        (folder / "rerouted_nets.txt").write_text("".join(f"{net}\n" for net in nets))
        self.base = Base(folder / "round.odb", kept,
                         physical.Snapshot(folder / "round.odb", result.snapshot.wiring, result.snapshot.markers))
        self.routed = folder / "round.odb"
        self.end_wirelength_um = result.wirelength_um
        self.rerouted |= set(nets)
        self.round_nets[number] = nets
        self.moved |= {candidate.instance for candidate in live}

    def note_wirelength(self):
        if self.end_wirelength_um is None or self.start_wirelength_um is None:
            return
        growth = self.end_wirelength_um - self.start_wirelength_um
        self.notes.append(f"routed wirelength {self.start_wirelength_um:.3f} -> {self.end_wirelength_um:.3f} um "
                          f"({growth:+.3f} um)")
        if self.limit_um is not None and growth > max(self.limit_um, 0.0):
            self.notes.append(f"wirelength growth {growth:.3f} um is past the noise report's limit of "
                              f"{self.limit_um:.3f} um, which was measured on other nets")

    def extract(self, physical, odb: Path, folder: Path) -> dict[str, Path]:
        with ThreadPoolExecutor(max_workers=min(4, len(self.config.corners))) as executor:
            jobs = {corner.name: executor.submit(physical.extract, self.config, odb, corner,
                                                 folder / f"{corner.name}.spef", folder / "extract.log")
                    for corner in self.config.corners}
        return {name: job.result() for name, job in jobs.items()}

    def read_parasitics(self, spefs: dict[str, Path]):
        session = self.session
        with ThreadPoolExecutor(max_workers=len(session.scenarios)) as executor:
            jobs = [executor.submit(session.call, scenario.name, f"lg::read_spef {tcl_word(str(spefs[scenario.corner.name]))}")
                    for scenario in session.scenarios]
        for job in jobs:
            job.result()

    def record_route(self, result, number: int, attempt: int):
        """Notes each route check of a round for the summary."""
        for index, check in enumerate(result.checks, 1):
            faults = check.faults()
            text = "clean" if check.ok else f"{len(faults)} faults, first: {faults[0]}"
            self.notes.append(f"round {number} route {attempt} check {index}: {text}")
        seconds = ", ".join(f"{step} {value:.0f} s" for step, value in result.seconds.items())
        self.notes.append(f"round {number} route {attempt} times: {seconds}")

    def vt_stage(self):
        session = self.session
        self.progress.enter("vt stage")
        session.entry_figures = session.measure()
        vt, _, excluded = self.classify(physical=False)
        excluded = [row for row in excluded if row.move in ("none", "vt")]
        self.merge(vt + excluded, stage="vt")
        floors = timing.vt_floors(session.start_figures, session.entry_figures, self.config.options)
        stage = Stage(session, "vt", floors, self.config.options.guard_vt_ps, self.config.options.batch_cells)
        stage.run(vt)
        self.progress.say(f"{len(stage.applied)} swaps kept, {stage.back_outs} backed out, {stage.batches} batches")
        self.write_stage("vt")
        return stage

    def merge(self, rows: list[Candidate], stage: str):
        """Keeps one row per instance and move; a later stage's row replaces a row left by an earlier one."""
        keep = {(row.instance, row.move): row for row in self.rows}
        # instances that already have a row for a move
        moving = {row.instance for row in self.rows if row.move != "none"}
        for row in rows:
            present = keep.get((row.instance, row.move))
            if present is not None and present.state == "applied":
                continue
            if row.move == "none" and row.instance in moving:
                continue
            keep[(row.instance, row.move)] = row
            if row.move != "none":
                moving.add(row.instance)
        self.rows = list(keep.values())

    def write_stage(self, stage: str):
        self.progress.say(f"writing the {stage} stage database and change list")
        self.write_layout(self.out / f"stage_{stage}")
        self.session.changes.write(self.out / f"changes_{stage}.tcl")

    def write_layout(self, prefix: Path):
        """Writes the workers' netlist, or the last verified round with the later swaps on it."""
        if self.routed is None:
            self.session.write(prefix)
            return
        swaps = [change for change in self.session.changes.live() if change.stage == "vt"]
        self.write_routed(self.routed, prefix, swaps)

    def write_routed(self, odb: Path, prefix: Path, swaps=(), name: str | None = None):
        """Writes a routed database with Vt swaps on it and its free sites filled, as .odb, .def and .v."""
        pairs = " ".join(f"{tcl_word(change.instance)} {tcl_word(change.to_master)}" for change in swaps)
        script = (f"read_db {tcl_word(str(odb))}\n"
                  f"foreach {{name target}} {{{pairs}}} {{\n"
                  "  set inst [[ord::get_db_block] findInst $name]\n"
                  "  set master [[ord::get_db] findMaster $target]\n"
                  "  if {$inst eq \"NULL\" || $master eq \"NULL\" || ![$inst swapMaster $master]} {\n"
                  "    puts \"WRITE-FAULT cannot swap $name to $target\"; exit 1\n  }\n}\n"
                  "set fillers {}\n"
                  "foreach inst [[ord::get_db_block] getInsts] {\n"
                  "  set master [$inst getMaster]\n"
                  "  if {[$master getType] eq \"CORE_SPACER\" && [$master getName] ni $fillers} { lappend fillers [$master getName] }\n"
                  "}\n"
                  "if {[llength $fillers] > 0 && [catch { filler_placement -prefix ECOFILL_ $fillers } message]} {\n"
                  "  puts \"WRITE-FAULT filler placement: $message\"; exit 1\n}\n"
                  f"source {tcl_word(str(TCL / 'eco_route.tcl'))}\n"
                  "lg::eco::connect_fillers [ord::get_db_block]\n"
                  f"write_db {tcl_word(str(prefix))}.odb\nwrite_def {tcl_word(str(prefix))}.def\n"
                  f"write_verilog {tcl_word(str(prefix))}.v\nputs WRITTEN\n")
        run_openroad(self.out / "logs", name or prefix.name, script)

    def finish(self):
        self.progress.enter("write")
        session = self.session

        # Write the outputs
        live = session.measure()
        self.write_layout(self.out / "result")
        session.changes.write(self.out / "changes.tcl")
        self.write_rounds()
        leakage_after = report.leakage_by_corner(session.library, session.design, self.config.corners)
        report.write_tsv(self.out / "report.tsv", self.rows)
        if self.replay_lines:
            replayer.write_tsv(self.out / "replay.tsv", self.replay_lines, session.changes)
        session.close()

        # Judge the written result in fresh workers, as sign-off loads it. The sign-off SDC helper picks
        # its I/O reference registers when a session reads the SDC, so an edited session can differ.
        self.progress.say("timing the written result in fresh workers")
        final = self.fresh_figures(self.out / "result.odb")
        failing = session.violations(final, timing.final_floors(session.start_figures))
        shift = _largest_shift(live, final)
        if shift is not None and shift[0] > 1e-3:
            self.notes.append(f"fresh workers differ from the pass's own timing by up to {shift[0]:.4f} ps "
                              f"({shift[1]} {shift[2]})")
        self.progress.enter_none()
        result = "meets every floor" if not failing else f"{len(failing)} floors broken, first: {_violation(failing[0])}"
        summary = report.Summary(
            command=self.command,
            start_figures={name: entry.summary for name, entry in session.start_figures.items()},
            end_figures={name: entry.summary for name, entry in final.items()},
            leakage_before=self.leakage_before,
            leakage_after=leakage_after,
            typical=self.config.typical.name,
            rows=self.rows,
            clock=self.progress.clock,
            requests=self.progress.requests,
            worker_peaks_mb=session.worker_peaks,
            result=result,
            notes=self.notes,
            hold_buffers=self.hold_buffers,
        )
        report.write_summary(self.out / "summary.txt", summary)
        typical = self.config.typical.name
        before, after = self.leakage_before[typical], leakage_after[typical]
        saved = 100.0 * (before - after) / before if before else 0.0
        self.progress.say(f"leakage at {typical}: {before:.3f} -> {after:.3f} nW ({saved:.2f}% saved); {result}")
        return 0 if not failing else 1

    def write_rounds(self):
        """Writes rounds.tsv, the union of the verified rounds' nets and the nets of the largest one."""
        rounds.write_tsv(self.out / "rounds.tsv", self.round_rows)
        (self.out / "rerouted_nets.txt").write_text("".join(f"{net}\n" for net in sorted(self.rerouted)))
        largest = []
        for number in sorted(self.round_nets):
            if len(self.round_nets[number]) > len(largest):
                largest = self.round_nets[number]
        (self.out / "largest_round_nets.txt").write_text("".join(f"{net}\n" for net in largest))

    def fresh_figures(self, odb: Path) -> dict[str, timing.StartFigures]:
        pool = workers.Pool(self.session.scenarios, self.config, self.out / "logs" / "result", odb=odb,
                            spefs=self.base.spefs)
        try:
            with self.session.timed("fresh result timing"):
                texts = pool.broadcast("lg::summary\nlg::endpoints\nlg::electrical")
        finally:
            pool.close()
        return {name: timing.parse_figures(name, text) for name, text in texts.items()}

    def run(self, replay_file: Path | None = None, replay_only: bool = False):
        try:
            self.load()
            self.time_start()
            if replay_file is not None:
                self.replay(replay_file)
                if replay_only:
                    return self.finish()
            self.progress.enter("classify")
            _, moves, excluded = self.classify(physical=self.route)
            self.merge(excluded, stage="physical")
            if self.route and moves:
                self.physical_stage(moves)
            elif self.route:
                self.notes.append("physical stage not run: no physical candidate")
            else:
                self.notes.append("physical stage not run (--no-route or options.physical = false)")
            self.vt_stage()
            return self.finish()
        finally:
            self.session.close()

    def replay(self, path: Path):
        self.progress.enter("replay")
        session = self.session
        listed = changelist.parse(path)
        lines = replayer.plan(listed, session.library, Connectivity(copy.deepcopy(session.design)), self.exclusions())
        self.replay_lines = lines
        self.progress.say(_outcome_counts(lines))

        # Replay the physical lines round by round, each routed and verified on its own
        groups = replayer.by_round(lines)
        if self.route and any(line.outcome == replayer.APPLIES for _, group in groups for line in group):
            physical = self.physical_module()
            guard, self.limit_um = noise_limits(self.config)
            for recorded, group in groups:
                self.replan(listed, group)
                applying = [line for line in group if line.outcome == replayer.APPLIES]
                if not applying:
                    self.progress.say(f"recorded round {recorded}: no line applies")
                    continue
                self.replay_round(recorded, applying, guard, physical)
            self.note_wirelength()
        elif groups:
            for _, group in groups:
                for line in group:
                    if line.outcome == replayer.APPLIES:
                        line.outcome, line.detail = "not_reached", "physical lines are not replayed without a route"

        # Then the Vt lines, on the parasitics that now stand
        swaps = [line for line in lines if line.change.stage == "vt"]
        self.replan(listed, swaps)
        vt = replayer.candidates(swaps, session.library, session.design)
        if vt:
            self.progress.enter("replay swaps")
            session.entry_figures = session.measure()
            session.pin_timing = session.query_pins(session.instance_pin_names({c.instance for c in vt}))
            session.rescore(vt)
            floors = timing.vt_floors(session.start_figures, session.entry_figures, self.config.options)
            stage = ReplayStage(session, "vt", floors, self.config.options.guard_vt_ps, self.config.options.batch_cells)
            stage.run(vt)
            self.merge(vt, stage="vt")
            self.progress.say(f"{len(stage.applied)} replayed swaps kept, {stage.back_outs} backed out")
        self.progress.say(_outcome_counts(lines))
        self.write_stage("replay")

    def replan(self, listed, group: list):
        """Judges a group of lines again on the netlist as it now stands, since an earlier replayed round
        may have been dropped."""
        session = self.session
        subset = changelist.ChangeList(listed.start, listed.start_sha256, [line.change for line in group])
        fresh = replayer.plan(subset, session.library, Connectivity(copy.deepcopy(session.design)), self.exclusions())
        for line, again in zip(group, fresh):
            line.outcome, line.target, line.detail = again.outcome, again.target, again.detail

    def replay_round(self, recorded: int, applying: list, guard: timing.Guard, physical):
        session = self.session
        number = self.rounds_done + 1
        session.round = number
        self.progress.enter("physical selection")
        began = time.monotonic()
        session.entry_figures = session.measure()
        endpoints = sorted({pin for entry in session.start_figures.values() for pin in entry.endpoints})
        reach = Reach(session.library, session.connectivity, endpoints, session.clock_nets,
                      self.config.options.noise_radius_um)
        rules = PhysicalRules(session, reach, guard)
        session.physical = rules
        forced = replayer.candidates(applying, session.library, session.design)
        session.refresh(forced)
        stage = ReplayStage(session, "physical", rules.floors, guard, self.config.options.batch_nets)
        stage.run(forced)
        applied = [candidate for candidate in forced if candidate.state == "applied"]
        selection = Selection(f"replay {recorded}", applied, stage)
        self.progress.say(f"recorded round {recorded} as round {number}: {len(applied)} of {len(forced)} lines "
                          f"applied, {stage.back_outs} backed out in selection")
        seconds = time.monotonic() - began
        row = rounds.RoundRow(number, selection.region, 0, 0, 0, 0, 0.0, 0.0, "empty")
        if applied:
            row = self.verify_round(number, selection, physical)
        self.rounds_done = number
        row.tool_s += seconds
        self.round_rows.append(row)
        rounds.write_tsv(self.out / "rounds.tsv", self.round_rows)
        for line, candidate in zip(applying, forced):
            if candidate.reason == "round_dropped":
                line.outcome, line.detail = "round_dropped", row.outcome
        self.merge(forced, stage="physical")

    def exclusions(self) -> dict[str, str]:
        session = self.session
        excluded = {}
        context = session.context()
        for name, instance in session.design.instances.items():
            master = session.library.masters[instance.master]
            reason = classify._instance_reason(instance, master, session.connectivity, context, session.library)
            if reason and reason != "untimed":
                excluded[name] = reason
        return excluded


@dataclass
class Base:
    """The last verified state: the database that the next round routes from, its parasitics, and the
    wiring and markers that its route check compares with."""
    odb: Path
    spefs: dict[str, Path]
    reference: object | None = None


@dataclass
class Selection:
    region: str
    moves: list[Candidate]
    stage: Stage


class Regions:
    """The strips of the die, and the strip of each candidate by the centre of its instance."""

    def __init__(self, die, count: int, design, library):
        self.die = die
        self.strips = rounds.strips(die, count)
        self.design = design
        self.library = library
        self.known: dict[str, int] = {}

    def index(self, candidate: Candidate) -> int:
        name = candidate.instance
        if name not in self.known:
            instance = self.design.instances[name]
            master = self.library.masters.get(instance.master)
            width = master.width if master and master.width else 0.0
            height = master.height if master and master.height else 0.0
            x0, y0, x1, y1 = self.die
            x = min(max(instance.x + width / 2, x0), x1)
            y = min(max(instance.y + height / 2, y0), y1)
            self.known[name] = rounds.strip_of(self.strips, x, y)
        return self.known[name]

    def savings(self, pool: list[Candidate]) -> dict[int, float]:
        totals = {strip.index: 0.0 for strip in self.strips}
        for candidate in pool:
            totals[self.index(candidate)] += max(candidate.saved_nw, 0.0)
        return totals

    def choose(self, pool: list[Candidate]) -> int | None:
        return rounds.choose_strip(self.savings(pool))

    def region(self, index: int) -> str:
        return self.strips[index].text()


def rounds_to_drop() -> set[int]:
    # Names rounds ("N" or "N,M") that fail after their first extraction as though a floor broke with no
    # move to blame, so that tests can force a dropped round. Never set in production.
    text = os.environ.get(DROP_ROUND_VARIABLE, "").strip()
    if not text:
        return set()
    words = [word.strip() for word in text.split(",")]
    if not all(word.isdigit() for word in words):
        raise ToolError(f"{DROP_ROUND_VARIABLE}={text}: give round numbers separated by commas")
    return {int(word) for word in words}


def _outcome_counts(lines) -> str:
    counts = {}
    for line in lines:
        counts[line.outcome] = counts.get(line.outcome, 0) + 1
    return ", ".join(f"{count} {outcome}" for outcome, count in sorted(counts.items())) or "no line"


class PhysicalRules:
    """Floors and refusals of the physical stage, which grow with the set of endpoints its nets reach."""

    def __init__(self, session: Session, reach: Reach, guard: timing.Guard):
        self.session = session
        self.reach = reach
        self.guard = guard
        self.reached: set[str] = set()
        self.touched: set[str] = set()

    def floors(self):
        reached = {name: self.reached for name in self.session.start_figures}
        return timing.physical_floors(self.session.start_figures, self.session.config.options, self.guard, reached)

    def refusal(self, candidate: Candidate, used_nets: set[str]):
        nets = set(candidate.nets)
        # One move to a net per round keeps every back-out independent of the others.
        if nets & (self.touched | used_nets):
            return "shared_net", None, None
        reached = self.reach.endpoints(sorted(nets))
        candidate.reached = reached
        for pin in sorted(reached - self.reached):
            for scenario, figures in self.session.last_figures.items():
                start = self.session.start_figures[scenario]
                setup, hold = figures.endpoints.get(pin, (None, None))
                setup_start, hold_start = start.endpoints.get(pin, (None, None))
                margin = self.session.config.options.macro_margin_ps if pin in start.margin_pins else 0.0
                for check, now, begin, bar in (("setup", setup, setup_start, start.summary["setup_wns_ps"]),
                                               ("hold", hold, hold_start, 0.0)):
                    if now is None or begin is None:
                        continue
                    floor = begin if begin < bar else bar + timing.guard_ps(self.guard, scenario, check) + margin
                    if now < floor - timing.TOLERANCE_PS:
                        return "near_bar", scenario, now
        return None

    def note(self, candidate: Candidate):
        reached = getattr(candidate, "reached", None)
        self.reached |= reached if reached is not None else self.reach.endpoints(sorted(candidate.nets))
        self.touched |= set(candidate.nets)


class ReplayStage(Stage):
    """Replayed lines keep their order and target and are only guarded, never skipped or retargeted."""

    def take_batch(self, pending):
        if self.name == "vt":
            return pending[:self.limit], pending[self.limit:]
        batch, nets = [], set()
        for index, candidate in enumerate(pending):
            if batch and len(nets | set(candidate.nets)) > self.limit:
                return batch, pending[index:]
            batch.append(candidate)
            nets |= set(candidate.nets)
            self.session.physical.note(candidate)
        return batch, []

    def next_target(self, candidate):
        return False

    def run(self, pending):
        for candidate in pending:
            candidate.saved_nw = max(candidate.saved_nw, 1e-12)
        return super().run(pending)


def _largest_shift(before, after):
    """(ps, scenario, endpoint) of the largest slack difference between two timings of one layout."""
    largest = None
    for name, figures in after.items():
        earlier = before.get(name)
        if earlier is None:
            continue
        for pin, slacks in figures.endpoints.items():
            for old, new in zip(earlier.endpoints.get(pin, (None, None)), slacks):
                if old is None or new is None:
                    continue
                if largest is None or abs(new - old) > largest[0]:
                    largest = (abs(new - old), name, pin)
    return largest


def _violation(violation) -> str:
    return f"{violation.check} {violation.scenario} {violation.endpoint} {violation.slack_ps:.2f} < {violation.floor_ps:.2f}"


def run(config, out: Path, route: bool, command: str, replay_file=None, replay_only=False) -> int:
    return Pass(config, out, Progress(), route, command).run(replay_file, replay_only)
