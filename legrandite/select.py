# Batch selection with back-out

from legrandite import timing
from legrandite.candidates import Candidate
from legrandite.errors import ToolError

# Each round re-times the whole block, so a round blames every failing path of a batch at once.
PATHS_PER_ROUND = 400
# The estimated delays understate what a batch costs on some paths, and each round re-times the block,
# so from this round on every move on a failing path is backed out.
THOROUGH_AFTER = 2
MAX_ROUNDS = 60
REFRESH_BATCHES = 3


def plain(name: str) -> str:
    """Drops the escapes that the database keeps in names, so that timer and database names compare equal."""
    return name.replace("\\", "")


class Stage:
    """One selection stage: the Vt stage, or the selection of one round of the physical stage."""

    def __init__(self, session, name: str, floors, guard_ps: float, limit: int):
        self.session = session
        self.name = name
        self.floors = floors
        self.guard_ps = guard_ps
        self.limit = limit
        self.applied: list[Candidate] = []
        # the most nets that the round may touch in all, or None
        self.total_nets: int | None = None
        self.batches = 0
        self.back_outs = 0

    def current_floors(self):
        return self.floors() if callable(self.floors) else self.floors

    # Batch choice

    def take_batch(self, pending: list[Candidate]) -> tuple[list[Candidate], list[Candidate]]:
        batch, rest, used_nets = [], [], set()
        pending.sort(key=lambda candidate: -candidate.score)
        for candidate in pending:
            if self.full(batch, used_nets, candidate):
                rest.append(candidate)
                continue
            while True:
                refusal = self.refuse(candidate, used_nets)
                if refusal is None:
                    batch.append(candidate)
                    used_nets.update(candidate.nets)
                    if self.name == "physical":
                        self.session.physical.note(candidate)
                    break
                reason, scenario, slack = refusal
                if reason in ("not_reached", "shared_net") or not self.next_target(candidate):
                    candidate.decide("left", reason, scenario, slack)
                    break
        return batch, rest

    def full(self, batch, used_nets, candidate) -> bool:
        if self.name == "vt":
            return len(batch) >= self.limit
        if self.total_nets is not None and len(self.touched() | used_nets | set(candidate.nets)) > self.total_nets:
            return True
        return len(used_nets | set(candidate.nets)) > self.limit and bool(batch)

    def touched(self) -> set[str]:
        return {net for candidate in self.applied if candidate.state == "applied" for net in candidate.nets}

    def refuse(self, candidate: Candidate, used_nets: set[str]):
        if self.name == "physical":
            refusal = self.session.physical_refusal(candidate, used_nets)
            if refusal:
                return refusal
        # The worst path through the cell may spend its slack down to the bar plus the guard, no further.
        if candidate.move != "remove_buffer":
            for scenario, slack in sorted(candidate.slacks.items(), key=lambda item: item[1]):
                guard = timing.guard_ps(self.guard_ps, scenario, "setup")
                if slack - candidate.delay_ps < max(self.session.setup_bar(scenario), 0.0) + guard:
                    return "guard_setup", scenario, slack
        return None

    def next_target(self, candidate: Candidate) -> bool:
        """Moves a candidate on to its next, less leaky than now but faster, target if one is left."""
        if candidate.move == "remove_buffer" or len(candidate.targets) < 2:
            return False
        candidate.targets.pop(0)
        self.session.rescore([candidate])
        return candidate.saved_nw > 0

    # Batch loop

    def run(self, pending: list[Candidate]):
        pending = [candidate for candidate in pending if candidate.saved_nw > 0]
        figures = self.session.measure()
        failing = self.session.violations(figures, self.current_floors())
        if failing:
            first = failing[0]
            raise ToolError(f"{self.name} stage entry fails its own floors: {first.check} {first.scenario} "
                            f"{first.endpoint} {first.slack_ps:.2f} < {first.floor_ps:.2f}")
        while pending:
            batch, pending = self.take_batch(pending)
            if not batch:
                break
            self.batches += 1
            self.session.progress(f"{self.name} batch {self.batches}: {len(batch)} moves, {len(pending)} waiting")
            self.session.apply(batch, self.name)
            for candidate in batch:
                candidate.decide("applied", "applied", candidate.scenario, candidate.slack_ps)
            retry = self.settle(batch)
            self.session.progress(f"{self.name} batch {self.batches}: time in requests so far: "
                                  f"{self.session.request_times()}")
            self.applied += [candidate for candidate in batch if candidate.state == "applied"]
            pending += retry
            if self.total_nets is not None and len(self.touched()) >= self.total_nets:
                break
            if pending:
                # Only the head of the queue is timed afresh; the rest is refreshed as it comes up.
                pending.sort(key=lambda candidate: -candidate.score)
                self.session.refresh(pending[:REFRESH_BATCHES * self.limit])
        return self.applied

    def settle(self, batch: list[Candidate]) -> list[Candidate]:
        """Re-times and backs out the largest contributors on failing paths until the batch passes."""
        live = list(batch)
        retry = []
        for round_number in range(MAX_ROUNDS):
            figures = self.session.measure()
            failing = self.session.violations(figures, self.current_floors())
            if not failing:
                # Cells swapped in place are remade and the batch timed once more before it is kept.
                if self.session.true_up():
                    continue
                break
            blamed = self.blame(failing, live, thorough=round_number >= THOROUGH_AFTER)
            self.session.undo([candidate for candidate, _ in blamed])
            for candidate, violation in blamed:
                self.back_outs += 1
                live.remove(candidate)
                candidate.decide("backed_out", f"backed_out_{violation.check}", violation.scenario,
                                 violation.slack_ps)
                self.session.record_back_out(candidate, violation)
                if self.next_target(candidate):
                    candidate.decide("left", "not_reached")
                    retry.append(candidate)
            self.session.progress(f"{self.name} batch {self.batches}: {len(failing)} failing checks, "
                                  f"{len(blamed)} moves backed out, {len(live)} kept")
        else:
            raise ToolError(f"{self.name} batch {self.batches} still fails after {MAX_ROUNDS} back-out rounds")
        return retry

    # Blame

    def blame(self, failing, live: list[Candidate], thorough: bool = False) -> list[tuple[Candidate, object]]:
        by_instance = {plain(candidate.instance): candidate for candidate in live}
        chosen: dict[str, tuple[Candidate, object]] = {}
        unexplained = []
        ordered = sorted(failing, key=lambda violation: violation.slack_ps - violation.floor_ps)
        for violation in ordered[:PATHS_PER_ROUND]:
            deficit = violation.floor_ps - violation.slack_ps
            pins = self.session.failing_pins(violation)
            path_instances = {plain(pin).rpartition("/")[0] for pin in pins}
            on_path = [by_instance[name] for name in path_instances if name in by_instance]
            if not on_path:
                on_path = [by_instance[name] for name in self.session.neighbours(pins) if name in by_instance]
            if not on_path:
                on_path = [by_instance[name] for name in self.session.side_input_fanin(pins) if name in by_instance]
            if not on_path and self.name == "physical":
                on_path = self.session.nearest(pins or [violation.endpoint], live)
            if not on_path:
                unexplained.append(violation)
                continue
            on_path.sort(key=lambda candidate: -candidate.delay_ps)
            covered = 0.0
            for candidate in on_path:
                if plain(candidate.instance) not in chosen:
                    chosen[plain(candidate.instance)] = (candidate, violation)
                covered += max(candidate.delay_ps, 0.0)
                # A TNS loss is summed over many endpoints, so its deficit says little about how many
                # moves on these paths caused it; every one of them is backed out.
                if covered >= deficit and violation.check != "tns" and not thorough:
                    break

        if not chosen:
            # No change lies on or beside a failing path: back out the slower half of the batch.
            violation = (unexplained or ordered)[0]
            slowest = sorted(live, key=lambda candidate: -candidate.delay_ps)
            for candidate in slowest[:max(1, len(slowest) // 2)]:
                chosen[plain(candidate.instance)] = (candidate, violation)
        return list(chosen.values())


class Reach:
    """Endpoints that a touched net reaches: those whose paths run through it or through a net near it, and
    every sink of a clock net near it."""

    def __init__(self, library, connectivity, endpoints: list[str], clock_nets: set[str], radius_um: float):
        self.library = library
        self.connectivity = connectivity
        self.radius = max(radius_um, 0.1)
        self.clock_nets = set(clock_nets)
        self.endpoint_names = {plain(pin): pin for pin in endpoints}
        self.fanout: dict[str, frozenset] = {}

        # Index the nets by the cells of a grid as wide as the radius
        self.boxes: dict[str, tuple] = {}
        self.grid: dict[tuple[int, int], list[str]] = {}
        for net in connectivity.design.nets:
            box = connectivity.bounding_box(net)
            if box is None:
                continue
            self.boxes[net] = box
            low, high = self.cell(box[0], box[1]), self.cell(box[2], box[3])
            for column in range(low[0], high[0] + 1):
                for row in range(low[1], high[1] + 1):
                    self.grid.setdefault((column, row), []).append(net)

    def cell(self, x: float, y: float) -> tuple[int, int]:
        return int(x // self.radius), int(y // self.radius)

    def near(self, net: str) -> set[str]:
        box = self.boxes.get(net)
        if box is None:
            return {net}
        found = {net}
        low = self.cell(box[0] - self.radius, box[1] - self.radius)
        high = self.cell(box[2] + self.radius, box[3] + self.radius)
        for column in range(low[0], high[0] + 1):
            for row in range(low[1], high[1] + 1):
                for other in self.grid.get((column, row), ()):
                    if other not in found and _near(box, self.boxes[other], self.radius):
                        found.add(other)
        return found

    def endpoints(self, nets: list[str]) -> set[str]:
        found = set()
        for net in nets:
            for other in self.near(net):
                found |= self.sinks(other) if other in self.clock_nets else self.cone(other)
        return found

    def sinks(self, clock: str) -> set[str]:
        entry = self.connectivity.design.nets.get(clock)
        found = set()
        for pin in entry.loads if entry else []:
            owner = pin.rpartition("/")[0]
            for name in self.connectivity.pins.get(owner, {}):
                endpoint = self.endpoint_names.get(plain(f"{owner}/{name}"))
                if endpoint:
                    found.add(endpoint)
        return found

    def cone(self, net: str) -> frozenset:
        """Endpoints in the combinational fanout of a net, kept once worked out."""
        # Walk depth first without recursion; a net on a loop gets the endpoints found before the loop.
        stack, visiting = [(net, False)], set()
        while stack:
            current, expanded = stack.pop()
            if current in self.fanout:
                continue
            if expanded:
                found = set(self.direct(current))
                for following in self.following(current):
                    found |= self.fanout.get(following, frozenset())
                self.fanout[current] = frozenset(found)
                continue
            if current in visiting:
                continue
            visiting.add(current)
            stack.append((current, True))
            stack += [(following, False) for following in self.following(current)
                      if following not in self.fanout and following not in visiting]
        return self.fanout[net]

    def direct(self, net: str) -> list[str]:
        entry = self.connectivity.design.nets.get(net)
        found = []
        for pin in list(entry.loads) if entry else []:
            endpoint = self.endpoint_names.get(plain(pin))
            if endpoint:
                found.append(endpoint)
        return found

    def following(self, net: str) -> list[str]:
        entry = self.connectivity.design.nets.get(net)
        if entry is None or net in self.clock_nets:
            return []
        nets = []
        for pin in entry.loads:
            owner = pin.rpartition("/")[0]
            instance = self.connectivity.design.instances.get(owner)
            if instance is None:
                continue
            master = self.library.masters.get(instance.master)
            if master is None or master.is_sequential or master.is_macro or master.is_clock_gate:
                continue
            for name, pin_info in master.pins.items():
                if pin_info.direction == "output":
                    output = self.connectivity.pins[owner].get(name)
                    if output:
                        nets.append(output)
        return nets


def _near(first, second, distance: float) -> bool:
    return (first[0] - distance <= second[2] and second[0] <= first[2] + distance
            and first[1] - distance <= second[3] and second[1] <= first[3] + distance)
