# Routed rounds

import csv
import math
import time
from dataclasses import dataclass, field
from pathlib import Path

from legrandite.errors import InputError

COLUMNS = ("round", "region", "selected", "kept", "backed_out", "nets", "route_s", "tool_s", "outcome")
# Allow for rounding when sums of seconds are held against a budget
SLACK_S = 1e-6


@dataclass
class Strip:
    index: int
    axis: str
    low_um: float
    high_um: float
    # the die that the strip was cut from, if known
    die: tuple | None = field(default=None, compare=False, repr=False)

    def contains(self, x_um: float, y_um: float) -> bool:
        along, across = (x_um, y_um) if self.axis == "x" else (y_um, x_um)
        if self.die is not None:
            x0, y0, x1, y1 = self.die
            low, high = (y0, y1) if self.axis == "x" else (x0, x1)
            if not low <= across <= high:
                return False
            far = x1 if self.axis == "x" else y1
            if along == self.high_um == far:
                return True
        return self.low_um <= along < self.high_um

    def text(self) -> str:
        return f"{self.index} {self.axis} {self.low_um:.3f}-{self.high_um:.3f}"


def strips(die: tuple[float, float, float, float], count: int) -> list[Strip]:
    x0, y0, x1, y1 = die
    if count < 1:
        raise ValueError(f"a die is cut into at least one strip, not {count}")
    if not (x1 > x0 and y1 > y0):
        raise ValueError(f"the die {die} has no area")
    axis = "x" if x1 - x0 >= y1 - y0 else "y"
    low, high = (x0, x1) if axis == "x" else (y0, y1)
    size = (high - low) / count
    found = []
    for index in range(count):
        top = high if index == count - 1 else low + (index + 1) * size
        found.append(Strip(index, axis, low + index * size, top, die=tuple(die)))
    return found


def strip_of(cut: list[Strip], x_um: float, y_um: float) -> int:
    """The strip that holds a point; a point on a boundary goes to the higher strip."""
    if not cut:
        raise ValueError("no strips")
    ordered = sorted(cut, key=lambda strip: strip.index)
    die = ordered[0].die
    along, across = (x_um, y_um) if ordered[0].axis == "x" else (y_um, x_um)
    if die is not None:
        x0, y0, x1, y1 = die
        low, high = (y0, y1) if ordered[0].axis == "x" else (x0, x1)
        if not low <= across <= high:
            raise ValueError(f"point ({x_um}, {y_um}) um lies outside the die")
    if along < ordered[0].low_um or along > ordered[-1].high_um:
        raise ValueError(f"point ({x_um}, {y_um}) um lies outside the die")
    for strip in reversed(ordered):
        if along >= strip.low_um:
            return strip.index
    return ordered[0].index


def choose_strip(savings: dict[int, float]) -> int | None:
    best = None
    for index in sorted(savings):
        if savings[index] > 0 and (best is None or savings[index] > savings[best]):
            best = index
    return best


class Budget:
    """Seconds left for the routes and for the tool's own work of the physical stage."""

    def __init__(self, reroute_minutes: float, physical_minutes: float):
        self.route_limit_s = reroute_minutes * 60.0
        self.tool_limit_s = physical_minutes * 60.0
        self.route_used_s = 0.0
        self.tool_used_s = 0.0
        self.dearest_route_s: float | None = None
        self.dearest_tool_s: float | None = None

    def expected(self) -> tuple[float, float]:
        route = self.route_limit_s / 4 if self.dearest_route_s is None else self.dearest_route_s
        tool = self.tool_limit_s / 4 if self.dearest_tool_s is None else self.dearest_tool_s
        return route, tool

    def fits(self) -> bool:
        route, tool = self.expected()
        return (self.route_used_s + route <= self.route_limit_s + SLACK_S
                and self.tool_used_s + tool <= self.tool_limit_s + SLACK_S)

    def spend(self, route_s: float, tool_s: float):
        self.route_used_s += route_s
        self.tool_used_s += tool_s
        self.dearest_route_s = max(self.dearest_route_s or 0.0, route_s)
        self.dearest_tool_s = max(self.dearest_tool_s or 0.0, tool_s)


@dataclass
class RoundRow:
    round: int
    region: str
    selected: int
    kept: int
    backed_out: int
    nets: int
    route_s: float
    tool_s: float
    outcome: str

    def cells(self) -> list[str]:
        return [str(self.round), self.region, str(self.selected), str(self.kept), str(self.backed_out),
                str(self.nets), f"{self.route_s:.1f}", f"{self.tool_s:.1f}", self.outcome]


def write_tsv(path: Path, rows: list[RoundRow]):
    path = Path(path)
    scratch = path.with_name(path.name + ".part")
    with open(scratch, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow(row.cells())
    scratch.replace(path)


def read_tsv(path: Path) -> list[RoundRow]:
    path = Path(path)
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    if not lines or lines[0].split("\t") != list(COLUMNS):
        raise InputError(f"{path}: line 1: the header must read '{' '.join(COLUMNS)}', tab separated")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        cells = line.split("\t")
        try:
            if len(cells) != len(COLUMNS):
                raise ValueError(f"{len(cells)} columns, not {len(COLUMNS)}")
            counts = [_count(cells[index], COLUMNS[index]) for index in (0, 2, 3, 4, 5)]
            seconds = [_seconds(cells[index], COLUMNS[index]) for index in (6, 7)]
            outcome = cells[8]
            if outcome not in ("verified", "empty") and not (outcome.startswith("dropped: ") and outcome[9:].strip()):
                raise ValueError(f"outcome '{outcome}' is not verified, empty or 'dropped: REASON'")
            if not cells[1]:
                raise ValueError("the region is empty")
        except ValueError as error:
            raise InputError(f"{path}: line {number}: {error}") from None
        rows.append(RoundRow(counts[0], cells[1], *counts[1:], *seconds, outcome))
    return rows


def _count(text: str, name: str) -> int:
    if not text.isdigit():
        raise ValueError(f"{name} '{text}' is not a whole number")
    return int(text)


def _seconds(text: str, name: str) -> float:
    try:
        value = float(text)
    except ValueError:
        raise ValueError(f"{name} '{text}' is not a number") from None
    if not math.isfinite(value) or value < 0:
        raise ValueError(f"{name} '{text}' is not a time in seconds")
    return value


def run_stage(budget: Budget, select, verify, clock=time.monotonic) -> tuple[list[RoundRow], str]:
    """Selects and verifies rounds until one selects nothing or the next would not fit the budget."""
    rows = []
    number = 0
    while True:
        if not budget.fits():
            return rows, "budget"
        number += 1
        began = clock()
        selection = select(number)
        seconds = clock() - began
        if selection is None or not selection.moves:
            region = getattr(selection, "region", None) or "-"
            rows.append(RoundRow(number, region, 0, 0, 0, 0, 0.0, seconds, "empty"))
            return rows, "empty"
        row = verify(number, selection)
        row.tool_s += seconds
        budget.spend(row.route_s, row.tool_s)
        rows.append(row)
