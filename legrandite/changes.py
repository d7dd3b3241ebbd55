# Change list

import hashlib
import re
from dataclasses import dataclass, field
from pathlib import Path

from legrandite.errors import InputError

HEADER = "# legrandite change list"
BACKED_OUT = "#backed_out "
SAFE_WORD = re.compile(r"[A-Za-z0-9_.:/<>@%+=,!-]+")


@dataclass
class Failure:
    check: str
    scenario: str = "-"
    endpoint: str = "-"
    slack_ps: float | None = None

    def text(self) -> str:
        slack = "-" if self.slack_ps is None else f"{self.slack_ps:.2f}"
        return " ".join(tcl_word(item) for item in (self.check, self.scenario, self.endpoint)) + " " + slack


@dataclass
class Change:
    kind: str                                   # swap_master or remove_buffer
    instance: str
    stage: str
    from_master: str
    to_master: str | None = None                # swap_master only
    nets: list[tuple[str, str]] = field(default_factory=list)
    in_net: str | None = None                   # remove_buffer only
    out_net: str | None = None
    failure: Failure | None = None
    moved_pins: list[str] = field(default_factory=list)  # loads joined to in_net, kept in memory only
    source_line: int | None = None
    round: int | None = None                    # physical moves only

    @property
    def backed_out(self) -> bool:
        return self.failure is not None

    def command(self) -> str:
        name, stage = tcl_word(self.instance), _stage_options(self)
        if self.kind == "swap_master":
            pairs = " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in self.nets)
            return (f"swap_master {name} -from {tcl_word(self.from_master)} -to {tcl_word(self.to_master)}"
                    f" -nets {{{pairs}}} {stage}")
        return (f"remove_buffer {name} -master {tcl_word(self.from_master)} -in {tcl_word(self.in_net)}"
                f" -out {tcl_word(self.out_net)} {stage}")

    def line(self) -> str:
        if self.failure is None:
            return self.command()
        return f"{BACKED_OUT}{self.command()} ;# {self.failure.text()}"


@dataclass
class ChangeList:
    start: Path
    start_sha256: str
    changes: list[Change] = field(default_factory=list)

    def live(self) -> list[Change]:
        return [change for change in self.changes if not change.backed_out]

    def add(self, change: Change) -> Change:
        self.changes.append(change)
        return change

    def back_out(self, change: Change, failure: Failure):
        """Marks a change backed out and mends the preconditions of the lines after it."""
        change.failure = failure
        later = self.changes[self.changes.index(change) + 1:]
        if change.kind == "swap_master":
            for other in later:
                if other.instance == change.instance and other.from_master == change.to_master:
                    other.from_master = change.from_master
            return

        # Loads of a restored buffer are back on its output net.
        moved = set(change.moved_pins)
        for other in later:
            if other.kind == "swap_master":
                other.nets = [(pin, change.out_net if f"{other.instance}/{pin}" in moved else net)
                              for pin, net in other.nets]
            elif other.in_net == change.in_net and _input_pin(other, moved):
                other.in_net = change.out_net

    def text(self) -> str:
        lines = [HEADER, f"# start {tcl_word(str(self.start))} sha256 {self.start_sha256}"]
        lines += [change.line() for change in self.changes]
        return "\n".join(lines) + "\n"

    def write(self, path: Path):
        path = Path(path)
        scratch = path.with_name(path.name + ".part")
        scratch.write_text(self.text())
        scratch.replace(path)


def _input_pin(change: Change, moved: set[str]) -> bool:
    prefix = change.instance + "/"
    return any(pin.startswith(prefix) and "/" not in pin[len(prefix):] for pin in moved)


def sha256(path: Path) -> str:
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Tcl words

def tcl_word(text: str) -> str:
    if text and SAFE_WORD.fullmatch(text):
        return text
    if _braceable(text):
        return "{" + text + "}"
    return re.sub(r'([\\\[\]{}$";\s])', r"\\\1", text)


def _braceable(text: str) -> bool:
    depth = 0
    escaped = False
    for char in text:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                return False
    return depth == 0 and not escaped and "\n" not in text


def tcl_split(text: str) -> list[str]:
    """Splits one command or list into words by the Tcl quoting rules (no substitution)."""
    words = []
    position = 0
    length = len(text)
    while True:
        while position < length and text[position] in " \t":
            position += 1
        if position >= length:
            return words
        char = text[position]
        if char == "{":
            depth = 1
            start = position + 1
            position += 1
            while position < length and depth:
                if text[position] == "\\":
                    position += 2
                    continue
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                position += 1
            if depth:
                raise ValueError("unbalanced braces")
            words.append(text[start:position - 1])
        elif char == '"':
            position += 1
            word = []
            while position < length and text[position] != '"':
                if text[position] == "\\" and position + 1 < length:
                    position += 1
                word.append(text[position])
                position += 1
            if position >= length:
                raise ValueError("unbalanced quotes")
            position += 1
            words.append("".join(word))
        else:
            word = []
            while position < length and text[position] not in " \t":
                if text[position] == "\\" and position + 1 < length:
                    position += 1
                elif text[position] in "[]$":
                    raise ValueError(f"unquoted '{text[position]}'")
                word.append(text[position])
                position += 1
            words.append("".join(word))
        if position < length and text[position] not in " \t":
            raise ValueError("extra characters after a closing brace or quote")


# Parsing

def parse(path: Path) -> ChangeList:
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: change list not found")
    lines = path.read_text().splitlines()
    if not lines or lines[0].strip() != HEADER:
        raise InputError(f"{path}: line 1: not a legrandite change list (first line must be '{HEADER}')")
    start = None
    result = ChangeList(start=Path(), start_sha256="")
    for number, raw in enumerate(lines[1:], start=2):
        line = raw.strip()
        if not line:
            continue
        try:
            if line.startswith("# start "):
                words = tcl_split(line[len("# start "):])
                if len(words) != 3 or words[1] != "sha256":
                    raise ValueError("start line must read '# start PATH sha256 HEX'")
                start = words
                result.start, result.start_sha256 = Path(words[0]), words[2]
            elif line.startswith(BACKED_OUT):
                command, _, note = line[len(BACKED_OUT):].partition(";#")
                change = _command(tcl_split(command))
                change.failure = _failure(tcl_split(note))
                change.source_line = number
                result.add(change)
            elif line.startswith("#"):
                continue
            else:
                change = _command(tcl_split(line))
                change.source_line = number
                result.add(change)
        except ValueError as error:
            raise InputError(f"{path}: line {number}: {error}") from None
    if start is None:
        raise InputError(f"{path}: no '# start' line")
    return result


def _command(words: list[str]) -> Change:
    if not words:
        raise ValueError("empty command")
    kind, arguments = words[0], words[1:]
    if kind not in ("swap_master", "remove_buffer") or not arguments:
        raise ValueError(f"unknown command '{kind}'" if arguments else f"'{kind}' needs an instance")
    instance = arguments[0]
    flags = {}
    rest = arguments[1:]
    if len(rest) % 2:
        raise ValueError(f"'{kind}' has an option without a value")
    for key, value in zip(rest[::2], rest[1::2]):
        if key in flags:
            raise ValueError(f"option {key} is given twice")
        flags[key] = value
    if kind == "swap_master":
        number = _options(flags, {"-from", "-to", "-nets", "-stage"}, kind)
        words = tcl_split(flags["-nets"])
        if len(words) % 2:
            raise ValueError("-nets must hold pin and net pairs")
        nets = list(zip(words[::2], words[1::2]))
        return Change(kind, instance, flags["-stage"], flags["-from"], flags["-to"], nets=nets, round=number)
    number = _options(flags, {"-master", "-in", "-out", "-stage"}, kind)
    return Change(kind, instance, flags["-stage"], flags["-master"], in_net=flags["-in"], out_net=flags["-out"],
                  round=number)


def _options(flags: dict, expected: set[str], kind: str) -> int | None:
    """Checks the options of a command and returns its round, which physical lines alone carry."""
    unknown = set(flags) - expected - {"-round"}
    if unknown:
        raise ValueError(f"'{kind}' has unknown option {sorted(unknown)[0]}")
    missing = expected - set(flags)
    if missing:
        raise ValueError(f"'{kind}' lacks option {sorted(missing)[0]}")
    stage = flags["-stage"]
    if stage not in ("vt", "physical"):
        raise ValueError(f"unknown stage '{stage}'")
    if stage == "vt":
        if "-round" in flags:
            raise ValueError("a vt line carries no -round")
        return None
    if "-round" not in flags:
        raise ValueError("a physical line needs -round N")
    text = flags["-round"]
    if not re.fullmatch(r"[0-9]+", text) or int(text) < 1:
        raise ValueError(f"-round '{text}' is not a round number from 1")
    return int(text)


def _stage_options(change: Change) -> str:
    if change.stage != "physical":
        return f"-stage {change.stage}"
    if change.round is None:
        raise ValueError(f"physical change on {change.instance} has no round")
    return f"-stage physical -round {change.round}"


def _failure(words: list[str]) -> Failure:
    if len(words) != 4:
        raise ValueError("a backed-out line ends with ';# CHECK SCENARIO ENDPOINT SLACK'")
    slack = None if words[3] == "-" else float(words[3])
    return Failure(words[0], words[1], words[2], slack)
