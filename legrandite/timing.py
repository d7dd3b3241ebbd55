# Timing figures, floors and checks

import math
from dataclasses import dataclass, field

from legrandite.errors import ToolError

SUMMARY_KEYS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
                "setup_viol", "hold_viol", "slew_viol", "cap_viol", "fanout_viol")
COUNTS = ("setup_viol", "hold_viol", "slew_viol", "cap_viol", "fanout_viol")
KINDS = ("slew", "cap", "fanout")
MARGIN_KINDS = ("macro", "clock_gate")

# The worker prints slacks to 0.1 fs, so equal timing compares equal. Allow for float noise only.
TOLERANCE_PS = 1e-3


@dataclass
class StartFigures:
    """One scenario's timing: summary, every timed endpoint's slacks and every electrical violation."""
    scenario: str
    summary: dict[str, float]
    endpoints: dict[str, tuple[float | None, float | None]]
    electrical: dict[tuple[str, str], tuple[float, float]] | None
    margin_pins: dict[str, str] = field(default_factory=dict)


@dataclass
class Guard:
    """The physical stage's noise guard in ps, by scenario and check (setup or hold), with one figure for
    any pair that the noise run did not measure."""
    default_ps: float
    by_check: dict[tuple[str, str], float] = field(default_factory=dict)

    def ps(self, scenario: str, check: str) -> float:
        return self.by_check.get((scenario, check), self.default_ps)

    @property
    def largest_ps(self) -> float:
        return max([self.default_ps, *self.by_check.values()])

    def text(self) -> str:
        if not self.by_check:
            return f"{self.default_ps:.3f} ps"
        parts = [f"{scenario} {check} {value:.3f}" for (scenario, check), value in sorted(self.by_check.items())]
        return f"{self.largest_ps:.3f} ps at most ({', '.join(parts)})"


def guard_ps(guard, scenario: str, check: str) -> float:
    """A guard's figure for one scenario and check, from a Guard or a plain number."""
    return guard.ps(scenario, check) if isinstance(guard, Guard) else float(guard)


@dataclass
class Floors:
    """Per scenario: the setup and hold floor of each endpoint, the TNS floor and the start's electrical violators."""
    setup: dict[str, dict[str, float]]
    hold: dict[str, dict[str, float]]
    tns: dict[str, float]
    electrical: dict[str, dict[tuple[str, str], float]]


@dataclass
class Violation:
    check: str
    scenario: str
    endpoint: str
    slack_ps: float
    floor_ps: float


def _number(text: str, line: str) -> float | None:
    if text == "-":
        return None
    try:
        value = float(text)
    except ValueError:
        raise ToolError(f"cannot read the number {text!r} in {line!r}") from None
    if not math.isfinite(value):
        raise ToolError(f"not a finite number in {line!r}")
    return value


def parse_figures(scenario: str, text: str, previous: StartFigures | None = None) -> StartFigures:
    """Reads lg::summary, lg::endpoints and lg::electrical output. With previous, EP lines update its endpoints,
    as lg::endpoints -changed prints them."""
    summary = None
    endpoints = dict(previous.endpoints) if previous else {}
    electrical = {}
    listed = False
    margin = dict(previous.margin_pins) if previous else {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("["):
            continue
        kind = words[0]
        if kind == "SUMMARY":
            if summary is not None or len(words) != 1 + 2 * len(SUMMARY_KEYS):
                raise ToolError(f"{scenario}: cannot read the summary {line!r}")
            pairs = dict(zip(words[1::2], words[2::2]))
            if tuple(pairs) != SUMMARY_KEYS:
                raise ToolError(f"{scenario}: unexpected summary fields in {line!r}")
            summary = {}
            for key, value in pairs.items():
                number = _number(value, line)
                if number is None:
                    raise ToolError(f"{scenario}: {key} is not timed in {line!r}")
                summary[key] = int(number) if key in COUNTS else number
        elif kind == "EP" and len(words) == 4:
            setup, hold = _number(words[2], line), _number(words[3], line)
            if setup is None and hold is None:
                endpoints.pop(words[1], None)
            else:
                endpoints[words[1]] = (setup, hold)
        elif kind == "EL" and len(words) == 5 and words[2] in KINDS:
            listed = True
            value, limit = _number(words[3], line), _number(words[4], line)
            if value is None or limit is None:
                raise ToolError(f"{scenario}: cannot read {line!r}")
            electrical[(words[1], words[2])] = (value, limit)
        elif kind == "EK" and len(words) == 3 and words[2] in MARGIN_KINDS:
            margin[words[1]] = words[2]
        else:
            raise ToolError(f"{scenario}: cannot read the worker's line {line!r}")
    if summary is None:
        raise ToolError(f"{scenario}: no SUMMARY line in the worker's answer")

    # Every violation the summary counts must be listed, or the per-pin check cannot run.
    counted = {kind: summary[f"{kind}_viol"] for kind in KINDS}
    found = {kind: sum(1 for _, each in electrical if each == kind) for kind in KINDS}
    if listed and counted != found:
        raise ToolError(f"{scenario}: the summary counts {counted} electrical violations, the list holds {found}")
    if not listed and any(counted.values()):
        electrical = None
    return StartFigures(scenario, summary, endpoints, electrical, margin)


# Floors

def _guard(figures: StartFigures, pin: str, guard_ps: float, margin_ps: float) -> float:
    return guard_ps + (margin_ps if pin in figures.margin_pins else 0.0)


def _start_floors(start: dict[str, StartFigures]) -> Floors:
    floors = Floors({}, {}, {}, {})
    for name, figures in start.items():
        if figures.electrical is None:
            raise ToolError(f"{name}: the start's electrical violations were not listed")
        floors.tns[name] = figures.summary["setup_tns_ps"]
        floors.electrical[name] = {key: value for key, (value, _) in figures.electrical.items()}
        floors.setup[name], floors.hold[name] = {}, {}
    return floors


def final_floors(start: dict[str, StartFigures]) -> Floors:
    """The sign-off bars: each endpoint no lower than the lower of its start slack and the bar, with no guard.
    The bar is the start's setup WNS for setup and zero for hold."""
    floors = _start_floors(start)
    for name, figures in start.items():
        bar = figures.summary["setup_wns_ps"]
        for pin, (setup, hold) in figures.endpoints.items():
            if setup is not None:
                floors.setup[name][pin] = min(setup, bar)
            if hold is not None:
                floors.hold[name][pin] = min(hold, 0.0)
    return floors


def vt_floors(start: dict[str, StartFigures], entry: dict[str, StartFigures], options) -> Floors:
    """The Vt stage: each endpoint no lower than the lower of its entry slack and the bar plus the guards.

    The entry must meet the sign-off bars already."""
    failing = check(entry, final_floors(start))
    if failing:
        first = failing[0]
        raise ToolError(f"the Vt stage's entry breaks the sign-off bars: {first.check} {first.scenario} "
                        f"{first.endpoint} {first.slack_ps:.3f} < {first.floor_ps:.3f} ps ({len(failing)} in all)")
    floors = _start_floors(start)
    for name, figures in entry.items():
        bar = start[name].summary["setup_wns_ps"]
        for pin, (setup, hold) in figures.endpoints.items():
            guard = _guard(start[name], pin, options.guard_vt_ps, options.macro_margin_ps)
            if setup is not None:
                floors.setup[name][pin] = min(setup, bar + guard)
            if hold is not None:
                floors.hold[name][pin] = min(hold, guard)
    return floors


def physical_floors(start: dict[str, StartFigures], options, guard,
                    reached: dict[str, set[str]] | None = None) -> Floors:
    """The physical stage: min(start slack, bar) plus the noise guard at every endpoint that a touched net can
    reach (every endpoint when reached is None). Elsewhere no wire changes, so the Vt stage's rule holds there,
    on start slacks. An endpoint that starts below its bar keeps its start slack, with no guard."""
    floors = _start_floors(start)
    for name, figures in start.items():
        bar = figures.summary["setup_wns_ps"]
        near = None if reached is None else reached.get(name, set())
        for pin, (setup, hold) in figures.endpoints.items():
            if near is None or pin in near:
                if setup is not None:
                    noise = _guard(figures, pin, guard_ps(guard, name, "setup"), options.macro_margin_ps)
                    floors.setup[name][pin] = setup if setup < bar else min(setup, bar) + noise
                if hold is not None:
                    noise = _guard(figures, pin, guard_ps(guard, name, "hold"), options.macro_margin_ps)
                    floors.hold[name][pin] = hold if hold < 0.0 else min(hold, 0.0) + noise
                continue
            vt_guard = _guard(figures, pin, options.guard_vt_ps, options.macro_margin_ps)
            if setup is not None:
                floors.setup[name][pin] = min(setup, bar + vt_guard)
            if hold is not None:
                floors.hold[name][pin] = min(hold, vt_guard)
    return floors


# Checks

def check(figures_now: dict[str, StartFigures], floors: Floors) -> list[Violation]:
    """Every broken floor, the worst shortfall first."""
    found = []
    for name in floors.setup:
        now = figures_now.get(name)
        if now is None:
            raise ToolError(f"no timing for scenario {name}")
        for side, table in (("setup", floors.setup[name]), ("hold", floors.hold[name])):
            index = 0 if side == "setup" else 1
            for pin, floor in table.items():
                slack = now.endpoints.get(pin, (None, None))[index]
                if slack is None:
                    found.append(Violation(side, name, pin, -math.inf, floor))
                elif slack < floor - TOLERANCE_PS:
                    found.append(Violation(side, name, pin, slack, floor))
        tns = now.summary["setup_tns_ps"]
        if tns < floors.tns[name] - TOLERANCE_PS:
            found.append(Violation("tns", name, "-", tns, floors.tns[name]))
        if now.electrical is None:
            raise ToolError(f"{name}: electrical violations were counted but not listed")
        start = floors.electrical[name]
        for (pin, kind), (value, limit) in now.electrical.items():
            if (pin, kind) not in start:
                found.append(Violation(kind, name, pin, limit - value, 0.0))
            elif value > start[(pin, kind)] + TOLERANCE_PS:
                found.append(Violation(kind, name, pin, limit - value, limit - start[(pin, kind)]))
    found.sort(key=lambda violation: (violation.slack_ps - violation.floor_ps, violation.scenario, violation.endpoint))
    return found
