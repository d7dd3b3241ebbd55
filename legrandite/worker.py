# Timing workers

import gzip
import os
import queue
import re
import shutil
import signal
import subprocess
import threading
import time
import weakref
from dataclasses import dataclass
from pathlib import Path

from legrandite.errors import InputError, ToolError

TCL = Path(__file__).parent / "tcl" / "worker.tcl"
MARK = "\x1e"
BULK = ("EP ", "EL ", "PIN ", "INST ", "NET ")
LOG_TAIL_LINES = 30
MESSAGE_LENGTH = 400
READ_TIMEOUT_S = 900

# The asap7 clock gate's falling arc is conditioned on ENA, so a gate held open would pass no rising
# edge and its default arc is lost. Sign-off times a copy with the condition removed, and so must we.
ICG_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def word(value) -> str:
    """One Tcl word, quoted so that nothing in it is substituted."""
    if isinstance(value, dict):
        value = [part for pair in value.items() for part in pair]
    if isinstance(value, (list, tuple)):
        return "[list " + " ".join(word(part) for part in value) + "]"
    return '"' + re.sub(r'([\\"$\[\]{}])', r"\\\1", str(value)) + '"'


def plain(name: str) -> str:
    return name.replace("\\", "")


def sdc_helper() -> str:
    """The sign-off tool's SDC helper, found beside its installed command; empty if it is not installed."""
    named = os.environ.get("LEGRANDITE_SDC_HELPER")
    if named:
        if not Path(named).is_file():
            raise ToolError(f"LEGRANDITE_SDC_HELPER names {named}, which does not exist")
        return named
    command = shutil.which("signoff")
    if command:
        helper = Path(command).resolve().parent.parent / "sdc.tcl"
        if helper.is_file():
            return str(helper)
    return ""


def liberty_views(paths: list[Path], folder: Path) -> list[Path]:
    """The corner's Liberty files, with a mended copy in folder for each that holds the clock-gate fault."""
    views = []
    for path in paths:
        if path.suffix != ".lib":
            views.append(path)
            continue
        text = path.read_text(errors="replace")
        mended, count = ICG_CONDITION.subn(r"\1", text)
        if not count:
            views.append(path)
            continue
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / path.name
        copy.write_text(mended)
        views.append(copy)
    return views


def read_database(config, folder: Path):
    """Reads the start database alone in a scratch OpenROAD session, before any worker starts.

    A file that does not read becomes an input error that names it. Each read is announced first, so a
    LEF that fails ahead of its DEF is the file blamed.
    """
    database = Path(config.design.odb or config.design.def_file).absolute()
    reads = [("read_db", database)]
    if config.design.odb is None:
        reads = [("read_lef", Path(lef).absolute()) for lef in config.design.lef] + [("read_def", database)]
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "read_database.tcl"
    lines = []
    for command, path in reads:
        lines.append(f"puts {word('LG-READING ' + str(path))}")
        lines.append(f"if {{[catch {{{command} {word(path)}}} message]}} {{puts \"LG-READ-FAULT $message\"; exit 1}}")
    lines.append('if {[ord::get_db_block] eq "NULL"} {puts "LG-READ-FAULT the database holds no block"; exit 1}')
    lines.append('puts "LG-READ-OK"')
    script.write_text("\n".join(lines) + "\n")

    # Run the reads
    log = folder / "read_database.log"
    try:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", str(script)], cwd=folder,
                                capture_output=True, text=True, errors="replace", timeout=READ_TIMEOUT_S)
    except OSError as error:
        raise ToolError(f"cannot start openroad to read {database} ({error.strerror})") from None
    except subprocess.TimeoutExpired:
        raise ToolError(f"openroad read {database} for more than {READ_TIMEOUT_S} s; see {log}") from None
    log.write_text(result.stdout + result.stderr)
    if "LG-READ-OK" in result.stdout:
        return
    # A session killed from outside, or for memory, says nothing about the file.
    stopped = -result.returncode if result.returncode < 0 else result.returncode - 128
    if stopped in (signal.SIGKILL, signal.SIGTERM, signal.SIGINT):
        raise ToolError(f"openroad was stopped by signal {stopped} while reading {database}; see {log}")

    # Name the file and the fault
    started = re.findall(r"^LG-READING (.*)$", result.stdout, re.M)
    if not started:
        raise ToolError(f"openroad stopped before it read {database} (status {result.returncode}); see {log}")
    blamed = started[-1]
    last = result.stdout[result.stdout.rfind("LG-READING "):] + result.stderr
    reason = (re.search(r"ERROR \((?:DEF|LEF)PARS-\d+\): (.*)", last)
              or re.search(r"^\[ERROR ([A-Z]+-\d+)\] (.*)$", last, re.M)
              or re.search(r"^LG-READ-FAULT (.*)$", last, re.M))
    if reason:
        fault = " ".join(reason.groups())
    else:
        fault = f"openroad stopped with status {result.returncode} while reading it"
    fault = fault.replace(blamed, Path(blamed).name)
    fault = "".join(char if char.isascii() and char.isprintable() else "?" for char in fault).strip()
    if len(fault) > MESSAGE_LENGTH:
        fault = fault[:MESSAGE_LENGTH] + " ..."
    raise InputError(f"{blamed}: OpenROAD cannot load it ({fault})")


@dataclass(eq=False)
class Scenario:
    mode: object
    corner: object

    @property
    def name(self) -> str:
        return f"{self.mode.name}/{self.corner.name}"

    @property
    def label(self) -> str:
        return f"{self.mode.name}_{self.corner.name}"


class Worker:
    """One OpenROAD process that holds one mode at one corner."""

    def __init__(self, scenario: Scenario, config, odb: Path, spef: Path, log: Path, threads: int = 1):
        self.scenario = scenario
        self.threads = threads
        self.config = config
        self.odb = Path(odb).absolute()
        self.spef = Path(spef).absolute()
        self.log_path = Path(log).absolute()
        self.scratch = self.log_path.parent / self.log_path.stem
        self.process = None
        self.lines = None
        self.log = None
        self.lock = threading.Lock()
        self.count = 0
        self.parasitics = None
        self.patches = 0

    @property
    def name(self) -> str:
        return self.scenario.name

    @property
    def pid(self):
        return self.process.pid if self.process else None

    # Start and stop

    def start(self):
        self.scratch.mkdir(parents=True, exist_ok=True)
        self.log = open(self.log_path, "w", buffering=1)
        boot = self.scratch / "boot.tcl"
        boot.write_text(f"source {word(TCL)}\nlg::serve\n")
        try:
            command = ["openroad", "-threads", str(self.threads), "-no_splash", "-no_init", "-exit", str(boot)]
            self.process = subprocess.Popen(command, stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                            stderr=subprocess.STDOUT)
        except OSError as error:
            raise ToolError(f"{self.name}: cannot start openroad ({error.strerror})") from None
        self.lines = queue.Queue()
        threading.Thread(target=self._read, daemon=True).start()
        self.call("lg::load " + word(self._setup()))

    def _setup(self) -> dict:
        mode, corner = self.scenario.mode, self.scenario.corner
        database = {"odb": str(self.odb), "def": "", "lefs": []}
        if self.odb.suffix == ".def":
            database = {"odb": "", "def": str(self.odb), "lefs": [str(path) for path in self.config.design.lef]}
        variables = dict(mode.vars)
        variables.update(SIGNOFF_CORNER=corner.name, SIGNOFF_ROLE=corner.role, SIGNOFF_MODE=mode.name)
        libraries = liberty_views(list(corner.liberty), self.scratch / "liberty")
        return {"libs": [str(path) for path in libraries], **database, "spef": str(self.spef),
                "sdcs": [str(path) for path in mode.sdc], "vars": variables, "root": str(self.config.folder),
                "helper": sdc_helper(), "scratch": str(self.scratch)}

    def close(self):
        if self.process is None:
            return
        try:
            self.process.stdin.close()
        except OSError:
            pass
        try:
            self.process.wait(timeout=60)
        except subprocess.TimeoutExpired:
            self.process.kill()
            self.process.wait()
        self.process = None
        if self.log:
            self.log.close()
            self.log = None

    def _read(self):
        stream = self.process.stdout
        for raw in iter(stream.readline, b""):
            self.lines.put(raw.decode(errors="replace").rstrip("\n"))
        self.lines.put(None)

    # Requests

    def call(self, tcl: str, timeout: float | None = None) -> str:
        with self.lock:
            return self._call(tcl, timeout)

    def _call(self, tcl: str, timeout):
        if self.process is None or self.process.poll() is not None:
            raise ToolError(f"{self.name}: the worker is not running{self._tail()}")
        self.count += 1
        ident = str(self.count)
        data = tcl.encode()
        self.log.write(f"{MARK}CALL {ident}: {tcl[:300]}\n")
        try:
            self.process.stdin.write(f"CALL {ident} {len(data)}\n".encode() + data)
            self.process.stdin.flush()
        except OSError:
            raise ToolError(f"{self.name}: the worker died{self._tail()}") from None
        deadline = None if timeout is None else time.monotonic() + timeout
        output, errors = [], []
        while True:
            try:
                line = self.lines.get(timeout=None if deadline is None else max(deadline - time.monotonic(), 0.0))
            except queue.Empty:
                self.process.kill()
                raise ToolError(f"{self.name}: no answer within {timeout:.0f} s to {tcl[:80]!r}"
                                f"{self._tail()}") from None
            if line is None:
                self.process.wait()
                raise ToolError(f"{self.name}: the worker died (status {self.process.returncode}){self._tail()}")
            if not line.startswith(MARK):
                output.append(line)
                if not line.startswith(BULK):
                    self.log.write(line + "\n")
                continue
            kind, _, rest = line[1:].partition(" ")
            self.log.write(line[1:] + "\n")
            if kind == "LG-ASK":
                self._answer(rest.split("\x1f"))
            elif kind == "LG-ERR":
                errors.append(rest)
            elif kind == "LG-END":
                if rest.split()[0] != ident:
                    raise ToolError(f"{self.name}: answer to request {rest.split()[0]} while waiting for {ident}")
                if rest.split()[-1] == "error":
                    message = next((text for text in errors if text.strip()), "unknown Tcl error")
                    if len(message) > MESSAGE_LENGTH:
                        message = message[:MESSAGE_LENGTH] + " ..."
                    raise ToolError(f"{self.name}: {message}")
                return "\n".join(output)
            else:
                raise ToolError(f"{self.name}: cannot read the worker's line {line[1:]!r}")

    def _tail(self) -> str:
        if self.log:
            self.log.flush()
        try:
            lines = self.log_path.read_text(errors="replace").splitlines()[-LOG_TAIL_LINES:]
        except OSError:
            return ""
        return "\n  " + "\n  ".join(lines) if lines else ""

    def _answer(self, words: list[str]):
        try:
            if words[0] == "spef" and len(words) == 2:
                self.spef = Path(words[1])
                if self.parasitics is not None:
                    self.parasitics.reload(self.spef)
                reply = "OK -"
            elif words[0] == "nets":
                texts = [text for text in map(self._parasitics().text, words[1:]) if text]
                reply = "OK " + (self._patch(self._parasitics().file(texts)) if texts else "-")
            elif words[0] == "stitch" and len(words) == 6:
                reply = "OK " + self._patch(self._parasitics().remove_buffer(*words[1:]))
            elif words[0] == "unstitch" and len(words) == 4:
                reply = "OK " + self._patch(self._parasitics().restore_buffer(*words[1:]))
            else:
                reply = f"ERROR cannot answer {' '.join(words)}"
        except (ToolError, OSError) as error:
            reply = "ERROR " + str(error).replace("\n", " ")
        self.log.write(f"answer: {reply}\n")
        self.process.stdin.write(reply.encode() + b"\n")
        self.process.stdin.flush()

    def _parasitics(self):
        if self.parasitics is None:
            self.parasitics = Parasitics(self.spef)
        return self.parasitics

    def _patch(self, text: str) -> str:
        # The worker has read the previous patch by the time it asks for the next one.
        previous = self.scratch / f"patch_{self.patches}.spef"
        previous.unlink(missing_ok=True)
        self.patches += 1
        path = self.scratch / f"patch_{self.patches}.spef"
        path.write_text(text)
        return str(path)


class Pool:
    """One worker per scenario, started together and asked together."""

    def __init__(self, scenarios: list[Scenario], config, logs: Path, odb: Path | None = None,
                 spefs: dict[str, Path] | None = None, threads: int = 1):
        logs = Path(logs)
        logs.mkdir(parents=True, exist_ok=True)
        odb = odb or config.design.odb or config.design.def_file
        spefs = spefs or {}
        self.workers = {}
        for scenario in scenarios:
            spef = spefs.get(scenario.corner.name, scenario.corner.spef)
            self.workers[scenario.name] = Worker(scenario, config, odb, spef, logs / f"{scenario.label}.log", threads)
        try:
            self._each(lambda worker: worker.start())
        except ToolError:
            self.close()
            raise

    def _each(self, action) -> dict:
        results, failures = {}, {}

        def run(name, worker):
            try:
                results[name] = action(worker)
            except ToolError as error:
                failures[name] = error
            except Exception as error:
                failures[name] = ToolError(f"{name}: {type(error).__name__}: {error}")

        threads = [threading.Thread(target=run, args=item) for item in self.workers.items()]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()
        if failures:
            name = sorted(failures)[0]
            raise failures[name]
        return {name: results[name] for name in self.workers}

    def broadcast(self, tcl: str, timeout: float | None = None) -> dict[str, str]:
        return self._each(lambda worker: worker.call(tcl, timeout))

    def call(self, name: str, tcl: str, timeout: float | None = None) -> str:
        if name not in self.workers:
            raise ToolError(f"no worker for scenario {name}")
        return self.workers[name].call(tcl, timeout)

    def pids(self) -> dict[str, int]:
        return {name: worker.pid for name, worker in self.workers.items() if worker.pid}

    def close(self):
        for worker in self.workers.values():
            worker.close()


# Parasitics of removed buffers

@dataclass
class DNet:
    token: str
    total: float
    conn: list[list[str]]
    caps: list[list[str]]
    resistors: list[list[str]]


class SpefFile:
    """One SPEF file read once and indexed by net. Workers that read the same file share it."""

    cache = weakref.WeakValueDictionary()
    lock = threading.Lock()

    @classmethod
    def open(cls, path: Path):
        path = Path(path).absolute()
        key = (path, path.stat().st_mtime_ns)
        with cls.lock:
            found = cls.cache.get(key)
            if found is None:
                found = cls(path)
                cls.cache[key] = found
            return found

    def __init__(self, path: Path):
        self.path = path
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rb") as stream:
            self.data = stream.read().decode(errors="replace")
        first = self.data.find("\n*D_NET")
        if first < 0:
            raise ToolError(f"{path}: no *D_NET in the file")
        head = self.data[:first + 1]
        mapped = re.search(r"^\*NAME_MAP\s*$", head, re.M)
        ports = re.search(r"^\*(PORTS|POWER_NETS|GROUND_NETS|DEFINE|PDEFINE)\s*$", head, re.M)
        self.header = head[:mapped.start()] if mapped else head[:ports.start()] if ports else head
        self.ports = head[ports.start():] if ports else ""
        self.pin_caps_included = not re.search(r'"PIN_CAP\s+NONE"', self.header)
        self.names, self.tokens = {}, {}
        if mapped:
            section = head[mapped.end():ports.start() if ports and ports.start() > mapped.end() else len(head)]
            for match in re.finditer(r"^(\*\d+)\s+(\S+)", section, re.M):
                self.names[match.group(1)] = match.group(2)
                self.tokens[plain(match.group(2))] = match.group(1)
        self.offsets = {}
        for match in re.finditer(r"^\*D_NET\s+(\S+)", self.data, re.M):
            end = self.data.find("*END", match.end())
            if end < 0:
                raise ToolError(f"{path}: the net {match.group(1)} has no *END")
            self.offsets[plain(self.names.get(match.group(1), match.group(1)))] = (match.start(), end + 4)


class Parasitics:
    """A worker's view of its SPEF: the file, with the nets that buffer removals joined laid over it."""

    def __init__(self, path: Path):
        self.generation = 0
        self.stack = {}
        self.reload(path)

    def reload(self, path: Path):
        self.spef = SpefFile.open(path)
        self.path = self.spef.path
        self.pin_caps_included = self.spef.pin_caps_included
        self.overlay = {}
        self.generation += 1

    def text(self, net: str) -> str | None:
        key = plain(net)
        if key in self.overlay:
            return self.overlay[key]
        if key not in self.spef.offsets:
            return None
        start, end = self.spef.offsets[key]
        return self.spef.data[start:end] + "\n"

    def token(self, name: str) -> str:
        return self.spef.tokens.get(plain(name), name)

    def file(self, texts: list[str]) -> str:
        """A SPEF file of the given nets, with the header and the name-map entries that they use."""
        used = set()
        for text in texts:
            used.update(re.findall(r"\*\d+(?=[:\s])", text))
        ordered = sorted((token for token in used if token in self.spef.names), key=lambda token: int(token[1:]))
        names = "".join(f"{token} {self.spef.names[token]}\n" for token in ordered)
        mapped = f"*NAME_MAP\n{names}\n" if names else ""
        return self.spef.header + mapped + self.spef.ports + "\n" + "\n".join(texts)

    def remove_buffer(self, in_net: str, out_net: str, buffer: str, in_pin: str, out_pin: str,
                      pin_caps_pf: float = 0.0) -> str:
        source, sink = self.text(in_net), self.text(out_net)
        if source is None or sink is None:
            raise ToolError(f"{self.path}: no parasitics for {in_net if source is None else out_net}")
        joined = join_nets(parse_dnet(source), parse_dnet(sink), self.token(buffer), in_pin, out_pin,
                           pin_caps_pf if self.pin_caps_included else 0.0)
        self.stack[buffer] = (self.generation, in_net, out_net, source, sink, joined)
        self.overlay[plain(in_net)] = joined
        self.overlay[plain(out_net)] = None
        return self.file([joined])

    def restore_buffer(self, in_net: str, out_net: str, buffer: str) -> str:
        if buffer not in self.stack:
            raise ToolError(f"{buffer} has no record of its removal")
        generation, first, second, source, sink, joined = self.stack[buffer]
        if (first, second) != (in_net, out_net):
            raise ToolError(f"{buffer} was removed between {first} and {second}")
        # A later removal that joined the same net must be undone first, or its loads would be lost.
        if generation == self.generation and self.overlay.get(plain(in_net)) != joined:
            raise ToolError(f"{buffer} cannot be restored before the later removals on {in_net}")
        del self.stack[buffer]
        self.overlay[plain(in_net)] = source
        self.overlay[plain(out_net)] = sink
        return self.file([source, sink])


def parse_dnet(text: str) -> DNet:
    lines = [line.split() for line in text.splitlines() if line.strip()]
    if not lines or lines[0][0] != "*D_NET" or len(lines[0]) < 3:
        raise ToolError(f"cannot read the net {text[:60]!r}")
    net = DNet(lines[0][1], float(lines[0][2]), [], [], [])
    section = None
    for words in lines[1:]:
        if words[0] in ("*CONN", "*CAP", "*RES", "*INDUC"):
            section = words[0]
        elif words[0] == "*END":
            break
        elif section == "*CONN":
            net.conn.append(words)
        elif section == "*CAP":
            net.caps.append(words[1:])
        elif section == "*RES":
            net.resistors.append(words[1:])
        elif section != "*INDUC":
            raise ToolError(f"cannot read the line {' '.join(words)!r} of net {net.token}")
    return net


def join_nets(source: DNet, sink: DNet, buffer: str, in_pin: str, out_pin: str, pin_caps_pf: float) -> str:
    """One *D_NET for the source net with the sink net's tree hung at the removed buffer's pins.

    The buffer's two pin nodes become one inner node of the joined net. Coupling to other nets is kept as it is.
    """
    def index(node, net):
        prefix = net.token + ":"
        return int(node[len(prefix):]) if node.startswith(prefix) and node[len(prefix):].isdigit() else 0

    nodes = [node for net in (source, sink) for row in net.caps + net.resistors for node in row[:-1]]
    top = max([index(node, source) for node in nodes] + [0])
    merged = f"{source.token}:{top + 1}"
    offset = top + 1
    pins = {f"{buffer}:{in_pin}", f"{buffer}:{out_pin}"}

    def rename(node):
        if node in pins:
            return merged
        if node.startswith(sink.token + ":") and node[len(sink.token) + 1:].isdigit():
            return f"{source.token}:{index(node, sink) + offset}"
        return node

    conn = [row for row in source.conn + sink.conn if not (row[0] in ("*I", "*P") and row[1] in pins)]
    conn = [[row[0], rename(row[1]), *row[2:]] if row[0] == "*N" else row for row in conn]
    caps = [[rename(node) for node in row[:-1]] + [row[-1]] for row in source.caps + sink.caps]
    resistors = [[rename(node) for node in row[:-1]] + [row[-1]] for row in source.resistors + sink.resistors]

    # Take the buffer's own pin capacitance off its pin nodes where the file counts it
    left = pin_caps_pf
    for row in caps:
        if left <= 0:
            break
        if len(row) == 2 and row[0] == merged:
            taken = min(float(row[1]), left)
            row[1] = f"{float(row[1]) - taken:.6g}"
            left -= taken

    total = source.total + sink.total - pin_caps_pf
    lines = [f"*D_NET {source.token} {total:.10g}", "*CONN"]
    lines += [" ".join(row) for row in conn]
    lines += ["*CAP"] + [f"{number} {' '.join(row)}" for number, row in enumerate(caps, 1)]
    lines += ["*RES"] + [f"{number} {' '.join(row)}" for number, row in enumerate(resistors, 1)]
    lines.append("*END")
    return "\n".join(lines) + "\n"
