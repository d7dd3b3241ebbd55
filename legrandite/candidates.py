# Candidates and exclusions

import math
from dataclasses import dataclass, field

PHYSICAL_MOVES = ("downsize", "remove_buffer")
HELD_STATUS = ("FIXED", "FIRM", "LOCKED", "COVER")
SIGNAL_TYPES = ("SIGNAL", "RESET", "SCAN")
MIN_DELAY_PS = 0.1
UNTIMED_PS = 1e20


@dataclass
class PinTiming:
    slack_ps: float | None
    slew_ps: float
    load_ff: float


@dataclass
class Candidate:
    instance: str
    master: str
    move: str                              # vt, downsize, remove_buffer or none
    targets: list[str] = field(default_factory=list)
    target: str | None = None
    saved_nw: float = 0.0
    delay_ps: float = 0.0
    score: float = 0.0
    slack_ps: float | None = None
    scenario: str | None = None
    slacks: dict[str, float] = field(default_factory=dict)
    nets: list[str] = field(default_factory=list)
    state: str = "left"                    # applied, backed_out or left
    reason: str = "not_reached"
    decided_scenario: str | None = None
    decided_slack_ps: float | None = None
    change: object = None
    placement: tuple | None = None             # origin and orient of a removed buffer
    reached: set | None = None                 # endpoints its nets reach, for physical moves

    def decide(self, state: str, reason: str, scenario=None, slack_ps=None):
        self.state = state
        self.reason = reason
        self.decided_scenario = scenario
        self.decided_slack_ps = slack_ps

    @property
    def physical(self) -> bool:
        return self.move in PHYSICAL_MOVES


class Connectivity:
    """Pin to net maps of a Design, kept in step with the edits made in the workers."""

    def __init__(self, design):
        self.design = design
        self.pins: dict[str, dict[str, str]] = {name: {} for name in design.instances}
        self.ports: dict[str, set[str]] = {}
        self.removed: dict[str, tuple] = {}
        for net in design.nets.values():
            for pin in _net_pins(net):
                self._attach(pin, net.name)

    def _attach(self, pin: str, net: str):
        instance, _, name = pin.rpartition("/")
        if instance in self.pins:
            self.pins[instance][name] = net
        else:
            self.ports.setdefault(net, set()).add(pin)

    def net_of(self, instance: str, pin: str) -> str | None:
        return self.pins.get(instance, {}).get(pin)

    def has_port(self, net: str) -> bool:
        return bool(self.ports.get(net))

    def signal_pairs(self, instance: str) -> list[tuple[str, str]]:
        return sorted(self.pins.get(instance, {}).items())

    def swap(self, instance: str, master: str):
        self.design.instances[instance].master = master

    def remove_buffer(self, instance: str, in_pin: str, out_pin: str) -> tuple[str, str, list[str]]:
        """Joins the output net's loads to the input net and drops the buffer; returns in, out, moved loads."""
        in_net = self.pins[instance][in_pin]
        out_net = self.pins[instance][out_pin]
        source = self.design.nets[in_net]
        joined = self.design.nets.pop(out_net)
        moved = list(joined.loads)
        source.loads = [pin for pin in source.loads if pin != f"{instance}/{in_pin}"] + moved
        for pin in moved:
            self._attach(pin, in_net)
        for pin in self.ports.pop(out_net, set()):
            self.ports.setdefault(in_net, set()).add(pin)
        self.removed[instance] = (self.design.instances.pop(instance), joined, in_net, in_pin, out_pin)
        del self.pins[instance]
        return in_net, out_net, moved

    def restore_buffer(self, instance: str):
        record, joined, in_net, in_pin, out_pin = self.removed.pop(instance)
        moved = set(joined.loads)
        source = self.design.nets[in_net]
        source.loads = [pin for pin in source.loads if pin not in moved] + [f"{instance}/{in_pin}"]
        self.design.instances[instance] = record
        self.design.nets[joined.name] = joined
        self.pins[instance] = {in_pin: in_net, out_pin: joined.name}
        for pin in moved:
            self._attach(pin, joined.name)
        return record, in_net, joined.name

    def bounding_box(self, net: str):
        points = []
        entry = self.design.nets.get(net)
        for pin in _net_pins(entry) if entry else []:
            owner = pin.rpartition("/")[0]
            if owner in self.design.instances:
                instance = self.design.instances[owner]
                points.append((instance.x, instance.y))
        if not points:
            return None
        xs, ys = zip(*points)
        return min(xs), min(ys), max(xs), max(ys)


def _net_pins(net) -> list[str]:
    pins = list(net.loads)
    if _driver(net):
        pins.insert(0, net.driver)
    return pins


@dataclass
class Context:
    """What classification needs beyond the library and the design."""
    clock_nets: set[str]
    dont_touch_instances: set[str]
    dont_touch_nets: set[str]
    pin_timing: dict[str, dict[str, PinTiming]]        # scenario -> pin -> figures
    scenario_corner: dict[str, str]                     # scenario -> corner name


def instance_pins(library, connectivity: Connectivity, name: str) -> tuple[list[str], list[str]]:
    master = library.masters[connectivity.design.instances[name].master]
    connected = connectivity.pins.get(name, {})
    inputs = [pin for pin, info in master.pins.items() if info.direction == "input" and pin in connected]
    outputs = [pin for pin, info in master.pins.items() if info.direction == "output" and pin in connected]
    return inputs, outputs


def classify(library, design, connectivity: Connectivity, context: Context, physical: bool):
    """Returns the Vt candidates, the physical candidates and the rows of every instance left alone."""
    vt, moves, excluded = [], [], []
    for name in sorted(design.instances):
        instance = design.instances[name]
        master = library.masters[instance.master]
        reason = _instance_reason(instance, master, connectivity, context, library)
        if reason:
            excluded.append(Candidate(name, instance.master, "none", reason=reason))
            continue

        found = []
        targets = library.vt_targets(instance.master)
        if targets:
            found.append(Candidate(name, instance.master, "vt", targets=list(targets)))
        targets = library.downsize_targets(instance.master)
        if targets:
            found.append(Candidate(name, instance.master, "downsize", targets=list(targets)))
        if master.is_buffer and not master.is_inverter and _single_arc(library, master):
            found.append(Candidate(name, instance.master, "remove_buffer"))
        if not found:
            excluded.append(Candidate(name, instance.master, "none", reason=_no_target_reason(library, instance.master)))
            continue

        for candidate in found:
            if candidate.move == "vt":
                vt.append(candidate)
                continue
            block = _physical_reason(candidate, instance, connectivity, context, library)
            if block:
                candidate.decide("left", block)
                excluded.append(candidate)
            elif not physical:
                excluded.append(candidate)
            else:
                moves.append(candidate)
    return vt, moves, excluded


def _instance_reason(instance, master, connectivity, context, library) -> str | None:
    if master.is_physical_only:
        return "physical_only"
    if master.is_macro:
        return "macro"
    if master.is_tie:
        return "tie"
    if instance.dont_touch or instance.name in context.dont_touch_instances:
        return "dont_touch"
    _, outputs = instance_pins(library, connectivity, instance.name)
    if any(connectivity.net_of(instance.name, pin) in context.clock_nets for pin in outputs):
        return "clock_tree"
    if _untimed(instance.name, connectivity, context):
        return "untimed"
    return None


def _untimed(name: str, connectivity: Connectivity, context: Context) -> bool:
    pins = [f"{name}/{pin}" for pin in connectivity.pins.get(name, {})]
    for figures in context.pin_timing.values():
        for pin in pins:
            timing = figures.get(pin)
            if timing is not None and timing.slack_ps is not None:
                return False
    return True


def _physical_reason(candidate, instance, connectivity, context, library) -> str | None:
    nets = [net for _, net in connectivity.signal_pairs(instance.name)]
    candidate.nets = nets
    if any(net in context.clock_nets or _sigtype(connectivity, net) == "CLOCK" for net in nets):
        return "clock_pin"
    if instance.status.upper() in HELD_STATUS:
        return "fixed"
    if any(net in context.dont_touch_nets or _net_dont_touch(connectivity, net) for net in nets):
        return "dont_touch_net"
    if candidate.move == "remove_buffer":
        if any(connectivity.has_port(net) for net in nets) and not _buffer_takes_over(instance.name, connectivity, library):
            return "port_buffer"
        if any(_sigtype(connectivity, net) not in SIGNAL_TYPES for net in nets):
            return "dont_touch_net"
        inputs, outputs = instance_pins(library, connectivity, instance.name)
        if len(inputs) != 1 or len(outputs) != 1:
            return "untimed"
        if not _driver(connectivity.design.nets[connectivity.net_of(instance.name, inputs[0])]):
            return "untimed"
    return None


def _buffer_takes_over(name: str, connectivity, library) -> bool:
    """True if the buffer sits on an input port's net and drives one other buffer alone, which the port keeps
    once this one is removed. The flow's hold repair puts its buffers between a port and its input buffer."""
    inputs, outputs = instance_pins(library, connectivity, name)
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    in_net, out_net = connectivity.net_of(name, inputs[0]), connectivity.net_of(name, outputs[0])
    if connectivity.has_port(out_net) or not connectivity.has_port(in_net):
        return False
    loads = connectivity.design.nets[out_net].loads
    if len(loads) != 1:
        return False
    follower = connectivity.design.instances.get(loads[0].rpartition("/")[0])
    master = library.masters.get(follower.master) if follower else None
    return bool(master and master.is_buffer and not master.is_inverter and _single_arc(library, master))


def _driver(net) -> str | None:
    return net.driver if net.driver and net.driver != "-" else None


def _sigtype(connectivity, net: str) -> str:
    entry = connectivity.design.nets.get(net)
    return (entry.sigtype if entry else "SIGNAL").upper()


def _net_dont_touch(connectivity, net: str) -> bool:
    entry = connectivity.design.nets.get(net)
    return bool(entry and entry.dont_touch)


def _single_arc(library, master) -> bool:
    directions = [pin.direction for pin in master.pins.values()]
    return directions.count("input") == 1 and directions.count("output") == 1


def _no_target_reason(library, name: str) -> str:
    leakage = library.leakage(name)
    for member in library.vt_group(name) or []:
        if member != name and library.leakage(member) < leakage:
            return "dont_use_only"
    return "no_lower_leakage"


# Scores

def score(candidate: Candidate, library, connectivity: Connectivity, context: Context):
    """Sets the saving, the estimated delay increase, the worst slack through the cell and the score."""
    name = candidate.instance
    present = connectivity.design.instances[name].master
    inputs, outputs = instance_pins(library, connectivity, name)
    pins = [f"{name}/{pin}" for pin in inputs + outputs]

    candidate.slack_ps, candidate.scenario, candidate.slacks = None, None, {}
    for scenario, figures in context.pin_timing.items():
        for pin in pins:
            timing = figures.get(pin)
            if timing is None or timing.slack_ps is None:
                continue
            if scenario not in candidate.slacks or timing.slack_ps < candidate.slacks[scenario]:
                candidate.slacks[scenario] = timing.slack_ps
            if candidate.slack_ps is None or timing.slack_ps < candidate.slack_ps:
                candidate.slack_ps, candidate.scenario = timing.slack_ps, scenario

    if candidate.move == "remove_buffer":
        candidate.target = None
        candidate.saved_nw = library.leakage(present)
        # A removal speeds its path up, so what it spends is hold slack: the buffer's own delay.
        candidate.delay_ps = _worst_delay(library, present, None, name, inputs, outputs, context)
    else:
        candidate.target = candidate.targets[0]
        candidate.saved_nw = library.leakage(present) - library.leakage(candidate.target)
        candidate.delay_ps = _worst_delay(library, present, candidate.target, name, inputs, outputs, context)
    candidate.score = candidate.saved_nw / max(candidate.delay_ps, MIN_DELAY_PS)
    return candidate


def _worst_delay(library, present, target, name, inputs, outputs, context) -> float:
    worst = 0.0
    for scenario, figures in context.pin_timing.items():
        corner = context.scenario_corner[scenario]
        for out_pin in outputs:
            out_timing = figures.get(f"{name}/{out_pin}")
            load = out_timing.load_ff if out_timing else 0.0
            for in_pin in inputs:
                in_timing = figures.get(f"{name}/{in_pin}")
                slew = in_timing.slew_ps if in_timing else 0.0
                before = _delay(library, present, in_pin, out_pin, corner, slew, load)
                if before is None:
                    continue
                if target is None:
                    worst = max(worst, before)
                    continue
                after = _delay(library, target, in_pin, out_pin, corner, slew, load)
                if after is not None:
                    worst = max(worst, after - before)
    return worst


def _delay(library, master, in_pin, out_pin, corner, slew, load) -> float | None:
    try:
        table = library.delay_table(master, in_pin, out_pin, corner)
    except KeyError:
        return None
    if table is None:
        return None
    value = table.delay(slew, load)
    return value if math.isfinite(value) else None


def parse_pin_timing(text: str) -> dict[str, PinTiming]:
    figures = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "PIN":
            continue
        if len(words) != 5:
            raise ValueError(f"bad PIN line: {line}")
        slack = _number(words[2])
        if slack is not None and abs(slack) >= UNTIMED_PS:
            slack = None
        figures[words[1]] = PinTiming(slack, _number(words[3]) or 0.0, _number(words[4]) or 0.0)
    return figures


def _number(text: str) -> float | None:
    if text in ("-", "INF", "inf", "-INF", "-inf", "NaN", "nan"):
        return None
    return float(text)
