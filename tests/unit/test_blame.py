# Blame of failing paths

import time

import pytest

from conftest import mini_config, mini_data, progress, write_config
from legrandite import config as configuration
from legrandite.candidates import Candidate
from legrandite.recover import Progress, Session
from legrandite.select import Stage, plain
from legrandite.timing import Violation

SCENARIO = "func/SS"

# One clock root feeds three leaf nets. The path to capture/D launches on leaf a and is captured on
# leaf b, where the register r_leaf sits too. Its gate u_and has a side input from u_side_driver, which
# is fed by u_far_driver, a cell on no net of the path. The path to far/D lies wholly on leaf c.
NETS = {
    "clk": ["clk", "clock_root/A"],
    "clk_root": ["clock_root/Y", "clock_leaf_a/A", "clock_leaf_b/A", "clock_leaf_c/A"],
    "clk_leaf_a": ["clock_leaf_a/Y", "launch/CLK", "r_launch_side/CLK"],
    "clk_leaf_b": ["clock_leaf_b/Y", "capture/CLK", "r_leaf/CLK"],
    "clk_leaf_c": ["clock_leaf_c/Y", "far_launch/CLK", "far/CLK"],
    "launch_q": ["launch/QN", "u_and/A", "u_side/A"],
    "capture_d": ["u_and/Y", "capture/D"],
    "side_b": ["u_side_driver/Y", "u_and/B"],
    "side_a": ["u_far_driver/Y", "u_side_driver/A"],
    "far_in": ["far_in", "u_far_driver/A"],
    "far_q": ["far_launch/QN", "far_inverter/A"],
    "far_d": ["far_inverter/Y", "far/D"],
}
ROOT = ["clk", "clock_root/A", "clock_root/Y"]
PATHS = {
    "capture/D": {
        "launch": ROOT + ["clock_leaf_a/A", "clock_leaf_a/Y", "launch/CLK"],
        "data": ["launch/QN", "u_and/A", "u_and/Y", "capture/D"],
        "capture": ROOT + ["clock_leaf_b/A", "clock_leaf_b/Y", "capture/CLK"],
    },
    "far/D": {
        "launch": ROOT + ["clock_leaf_c/A", "clock_leaf_c/Y", "far_launch/CLK"],
        "data": ["far_launch/QN", "far_inverter/A", "far_inverter/Y", "far/D"],
        "capture": ROOT + ["clock_leaf_c/A", "clock_leaf_c/Y", "far/CLK"],
    },
}


def owner(pin):
    return pin.rpartition("/")[0] if "/" in pin else pin


def sharing(pins):
    """Cells on any net of the pins' cells, or on the net of a port among the pins."""
    owners = {owner(pin) for pin in pins}
    found = set()
    for members in NETS.values():
        if owners & {owner(pin) for pin in members}:
            found |= {pin.rpartition("/")[0] for pin in members if "/" in pin}
    return found


class Workers:
    """Stand-in for the session on the small netlist above. An endpoint named in failures breaks its floor
    for as long as any of its culprits is applied. A failing path is given as its data path, launch clock
    path and capture clock path, as the session reads it from the timer. The first member of a net in
    NETS is its driver."""

    def __init__(self, failures):
        self.failures = failures
        self.live: set[str] = set()
        self.backed_out: list[tuple[str, str]] = []
        self.asked: list[list[str]] = []
        self.asked_fanin: list[list[str]] = []
        self.physical = self
        self.places: dict[str, tuple[float, float]] = {}

    def progress(self, text):
        progress(text)

    def request_times(self):
        return "none"

    def measure(self):
        return {endpoint: failure for endpoint, failure in self.failures.items() if self.live & failure["culprits"]}

    def violations(self, figures, floors):
        return [Violation(failure["check"], SCENARIO, endpoint, failure["slack"], 0.0)
                for endpoint, failure in sorted(figures.items())]

    def true_up(self):
        return False

    def apply(self, batch, stage):
        self.live |= {candidate.instance for candidate in batch}

    def undo(self, batch):
        self.live -= {candidate.instance for candidate in batch}

    def failing_pins(self, violation):
        path = PATHS[violation.endpoint]
        return path["data"][::-1] + path["launch"][::-1] + path["capture"][::-1]

    def neighbours(self, pins):
        self.asked.append(list(pins))
        return sorted(sharing(pins))

    def side_input_fanin(self, pins):
        self.asked_fanin.append(list(pins))
        cells = {pin.rpartition("/")[0] for pin in pins if "/" in pin}
        drivers = [members[0] for members in NETS.values()
                   if "/" in members[0] and owner(members[0]) not in cells and cells & {owner(pin) for pin in members}]
        return sorted(sharing(drivers) - sharing(pins))

    def nearest(self, pins, live):
        spot = self.places.get(pins[0].rpartition("/")[0])
        placed = [candidate for candidate in live if candidate.instance in self.places]
        if spot is None or not placed:
            return []
        return [min(placed, key=lambda candidate: abs(self.places[candidate.instance][0] - spot[0])
                    + abs(self.places[candidate.instance][1] - spot[1]))]

    def record_back_out(self, candidate, violation):
        self.backed_out.append((candidate.instance, violation.endpoint))

    def setup_bar(self, scenario):
        return 0.0

    def refresh(self, pending):
        pass

    def rescore(self, candidates):
        pass

    def physical_refusal(self, candidate, used_nets):
        return None

    def note(self, candidate):
        pass


def failure(check, *culprits, slack=-1.0):
    return {"check": check, "culprits": set(culprits), "slack": slack}


def swap(name, delay, master="NAND2x1_ASAP7_75t_SL"):
    target = master.replace("_SL", "_R")
    return Candidate(instance=name, master=master, move="vt", targets=[target], target=target, saved_nw=5.0,
                     delay_ps=delay, score=100.0 - delay, slacks={SCENARIO: 300.0})


def downsize(name, delay, nets):
    return Candidate(instance=name, master="BUFx4_ASAP7_75t_R", move="downsize", targets=["BUFx2_ASAP7_75t_R"],
                     target="BUFx2_ASAP7_75t_R", saved_nw=10.0, delay_ps=delay, score=100.0 - delay,
                     slacks={SCENARIO: 300.0}, nets=list(nets))


def others(count):
    """Moves away from every path, each slower than any move on or beside one."""
    return [swap(f"u{index}", 2.0 + index) for index in range(1, count + 1)]


def run_stage(moves, workers, name="vt"):
    stage = Stage(workers, name, floors={}, guard_ps=1.0, limit=100 if name == "physical" else len(moves))
    stage.run(moves)
    for candidate in moves:
        print(f"{candidate.instance} delay {candidate.delay_ps} -> {candidate.state} {candidate.reason}")
    progress(f"{name} stage: {stage.batches} batch, {stage.back_outs} backed out {workers.backed_out}")
    return stage


def outcome(moves):
    return {candidate.instance: (candidate.state, candidate.reason) for candidate in moves}


def kept(moves, *names):
    return {candidate.instance: ("applied", "applied") for candidate in moves if candidate.instance not in names}


# Capture clock path


@pytest.mark.parametrize("check", ["setup", "hold"])
def test_register_on_the_capture_leaf_net_is_backed_out_alone(check):
    register = swap("r_leaf", 0.3, master="DFFHQNx1_ASAP7_75t_SL")
    moves = [register] + others(5)
    workers = Workers({"capture/D": failure(check, "r_leaf")})
    run_stage(moves, workers)

    assert outcome(moves) == {"r_leaf": ("backed_out", f"backed_out_{check}"), **kept(moves, "r_leaf")}
    assert workers.backed_out == [("r_leaf", "capture/D")]
    path = {pin.rpartition("/")[0] for pin in workers.failing_pins(Violation(check, SCENARIO, "capture/D", -1.0, 0.0))}
    assert "r_leaf" not in path, "the stand-in puts r_leaf on the failing path"
    assert any("capture/CLK" in pins for pins in workers.asked), "the capture clock pins were never looked beside"


def test_registers_on_both_leaf_nets_are_backed_out():
    moves = [swap("r_leaf", 0.3, master="DFFHQNx1_ASAP7_75t_SL"),
             swap("r_launch_side", 0.2, master="DFFHQNx1_ASAP7_75t_SL")] + others(4)
    workers = Workers({"capture/D": failure("setup", "r_leaf", "r_launch_side")})
    run_stage(moves, workers)
    assert outcome(moves) == {"r_leaf": ("backed_out", "backed_out_setup"),
                              "r_launch_side": ("backed_out", "backed_out_setup"),
                              **kept(moves, "r_leaf", "r_launch_side")}


# Fallback


def test_slower_half_is_backed_out_when_nothing_lies_on_or_beside_the_path():
    moves = others(6)
    workers = Workers({"far/D": failure("setup", "u5")})
    run_stage(moves, workers)
    assert workers.asked, "the stage fell back without looking beside the failing path"
    slower = ("u4", "u5", "u6")
    assert outcome(moves) == {**{name: ("backed_out", "backed_out_setup") for name in slower},
                              **kept(moves, *slower)}
    assert sorted(name for name, _ in workers.backed_out) == list(slower)


# Moves on the path


def test_move_on_the_data_path_is_blamed_before_its_neighbours():
    moves = [swap("u_and", 1.5), swap("r_leaf", 3.0, master="DFFHQNx1_ASAP7_75t_SL"), swap("u_side", 4.0)]
    moves += others(3)
    workers = Workers({"capture/D": failure("setup", "u_and")})
    run_stage(moves, workers)
    assert outcome(moves) == {"u_and": ("backed_out", "backed_out_setup"), **kept(moves, "u_and")}
    assert workers.backed_out == [("u_and", "capture/D")]


def test_physical_side_load_is_blamed_before_the_nearest_move():
    side = downsize("u_side", 0.4, ["launch_q", "side_y"])
    nearby = downsize("u_near", 2.5, ["near_a", "near_y"])
    moves = [side, nearby] + [downsize(f"u{index}", 2.0 + index, [f"n{index}a", f"n{index}y"]) for index in range(1, 4)]
    workers = Workers({"capture/D": failure("setup", "u_side")})
    workers.places = {"capture": (10.0, 10.0), "launch": (4.0, 10.0), "u_side": (30.0, 10.0),
                      "u_near": (11.0, 10.0)}
    run_stage(moves, workers, name="physical")
    assert outcome(moves) == {"u_side": ("backed_out", "backed_out_setup"), **kept(moves, "u_side")}


# Cells beside the driver of a side input

FAR_DRIVER = "u_far_driver"


def capture_path_pins(workers):
    return workers.failing_pins(Violation("setup", SCENARIO, "capture/D", -1.0, 0.0))


def check_rings(workers):
    """The stand-in keeps u_far_driver off the path and its neighbours, and in the side input fan-in."""
    pins = capture_path_pins(workers)
    assert FAR_DRIVER not in {pin.rpartition("/")[0] for pin in pins}, "the stand-in puts u_far_driver on the path"
    assert FAR_DRIVER not in sharing(pins), "the stand-in makes u_far_driver a neighbour of the path"
    assert "u_side_driver" in sharing(pins), "the stand-in leaves the side input's driver out of the neighbours"
    assert workers.side_input_fanin(pins) == [FAR_DRIVER]
    workers.asked_fanin.clear()


@pytest.mark.parametrize("check", ["setup", "hold"])
def test_cell_feeding_a_side_input_driver_is_backed_out_alone(check):
    moves = [swap(FAR_DRIVER, 0.3)] + others(5)
    workers = Workers({"capture/D": failure(check, FAR_DRIVER)})
    check_rings(workers)
    run_stage(moves, workers)

    assert outcome(moves) == {FAR_DRIVER: ("backed_out", f"backed_out_{check}"), **kept(moves, FAR_DRIVER)}
    assert workers.backed_out == [(FAR_DRIVER, "capture/D")]
    assert workers.asked_fanin, "the stage never looked beyond the neighbours of the failing path"


@pytest.mark.parametrize("culprit", ["u_and", "u_side", "u_side_driver"])
def test_path_and_neighbours_are_blamed_before_the_side_input_fanin(culprit):
    moves = [swap(FAR_DRIVER, 2.5), swap(culprit, 0.4)] + others(3)
    workers = Workers({"capture/D": failure("setup", culprit)})
    check_rings(workers)
    run_stage(moves, workers)

    assert outcome(moves) == {culprit: ("backed_out", "backed_out_setup"), **kept(moves, culprit)}
    assert workers.backed_out == [(culprit, "capture/D")]


def test_side_input_fanin_is_blamed_before_the_nearest_move():
    far = downsize(FAR_DRIVER, 0.4, ["side_a", "far_in"])
    nearby = downsize("u_near", 2.5, ["near_a", "near_y"])
    moves = [far, nearby] + [downsize(f"u{index}", 2.0 + index, [f"n{index}a", f"n{index}y"]) for index in range(1, 4)]
    workers = Workers({"capture/D": failure("setup", FAR_DRIVER)})
    workers.places = {"capture": (10.0, 10.0), "launch": (4.0, 10.0), FAR_DRIVER: (40.0, 10.0),
                      "u_near": (11.0, 10.0)}
    check_rings(workers)
    run_stage(moves, workers, name="physical")

    assert outcome(moves) == {FAR_DRIVER: ("backed_out", "backed_out_setup"), **kept(moves, FAR_DRIVER)}


def test_slower_half_is_backed_out_when_the_culprit_lies_in_neither_ring():
    moves = others(6)
    workers = Workers({"capture/D": failure("setup", "u5")})
    check_rings(workers)
    run_stage(moves, workers)

    assert workers.asked_fanin, "the stage fell back without looking beside the side input's driver"
    slower = ("u4", "u5", "u6")
    assert outcome(moves) == {**{name: ("backed_out", "backed_out_setup") for name in slower},
                              **kept(moves, *slower)}
    assert sorted(name for name, _ in workers.backed_out) == list(slower)


# Reduced block

REGISTER_ENDPOINTS = 5


def one_mode(folder):
    """The reduced block with its first mode only, which keeps it to three workers."""
    data = mini_data(mini_config())
    data["mode"] = data["mode"][:1]
    return configuration.load(write_config(folder / "blame.toml", data))


def capture_registers(session, endpoints):
    """Register D pins with a setup slack, worst first, each with its clock pin and the driver of its clock net."""
    instances = {plain(name): name for name in session.design.instances}
    found = []
    for pin, (setup, _) in endpoints.items():
        owner, _, name = pin.rpartition("/")
        if name != "D" or setup is None or plain(owner) not in instances:
            continue
        instance = instances[plain(owner)]
        master = session.library.masters.get(session.design.instances[instance].master)
        if master is None or not master.is_sequential:
            continue
        clocks = [name for name, pin_info in master.pins.items() if pin_info.is_clock]
        net = session.connectivity.pins[instance].get(clocks[0]) if clocks else None
        driver = session.design.nets[net].driver if net in session.design.nets else ""
        if "/" not in driver:
            continue
        found.append((setup, pin, f"{plain(owner)}/{clocks[0]}", plain(driver).rpartition("/")[0]))
    return sorted(found)


@pytest.mark.block
def test_path_pins_hold_the_capture_clock_path(tmp_path):
    started = time.monotonic()
    session = Session(one_mode(tmp_path), tmp_path / "session", Progress())
    try:
        session.start()
        scenario = session.scenarios[0].name
        endpoints = session.measure()[scenario].endpoints
        progress(f"{scenario}: {len(endpoints)} endpoints timed after {time.monotonic() - started:.0f} s")

        # Worst register endpoints
        registers = capture_registers(session, endpoints)
        assert registers, f"{scenario} times no register D pin on a buffered clock net"
        for setup, endpoint, clock_pin, driver in registers[:REGISTER_ENDPOINTS]:
            for delay in ("max", "min"):
                pins = {plain(pin) for pin in session.path_pins(scenario, endpoint, delay)}
                owners = {pin.rpartition("/")[0] for pin in pins}
                progress(f"{endpoint} ({setup:.2f} ps) {delay}: {len(pins)} pins, clock net driven by {driver}")
                assert plain(endpoint) in pins, f"{endpoint} {delay}: the endpoint is not on its own path"
                assert clock_pin in pins, f"{endpoint} {delay}: the capture clock pin {clock_pin} is missing"
                assert driver in owners, f"{endpoint} {delay}: the clock buffer {driver} of the capture leaf is missing"

        # Worst output port
        ports = sorted((setup, pin) for pin, (setup, _) in endpoints.items() if "/" not in pin and setup is not None)
        assert ports, f"{scenario} times no output port"
        setup, port = ports[0]
        pins = session.path_pins(scenario, port, "max")
        progress(f"{port} ({setup:.2f} ps): {len(pins)} pins")
        assert port in {plain(pin) for pin in pins}
    finally:
        session.close()
    progress(f"block test took {time.monotonic() - started:.0f} s")


# Neighbours on the reduced block

SIDE_INPUT_ENDPOINTS = 20


def own_net_cells(session, instances, path):
    """Cells on the nets of the path's own pins."""
    cells = set()
    for pin in path:
        owner, _, name = pin.rpartition("/")
        net = session.connectivity.pins.get(instances.get(owner, ""), {}).get(name)
        if net in session.design.nets:
            entry = session.design.nets[net]
            cells |= {plain(member).rpartition("/")[0] for member in [entry.driver, *entry.loads] if "/" in member}
    return cells


def side_input(session, instances, path, beside):
    """An input of a combinational path cell that is off the path, with its driver. The driver must lie on none
    of the path's own nets, so that only the side input can make it a neighbour."""
    on_path = set(path)
    for owner in dict.fromkeys(pin.rpartition("/")[0] for pin in path):
        instance = instances.get(owner)
        if instance is None:
            continue
        master = session.library.masters.get(session.design.instances[instance].master)
        if master is None or master.is_sequential or master.is_clock_gate:
            continue
        for name, pin_info in sorted(master.pins.items()):
            net = session.connectivity.pins[instance].get(name)
            if pin_info.direction != "input" or f"{owner}/{name}" in on_path or net not in session.design.nets:
                continue
            driver = plain(session.design.nets[net].driver).rpartition("/")[0]
            if driver and driver != owner and driver not in beside:
                return f"{owner}/{name}", driver
    return None


@pytest.mark.block
def test_neighbours_hold_the_drivers_of_side_inputs(tmp_path):
    started = time.monotonic()
    session = Session(one_mode(tmp_path), tmp_path / "session", Progress())
    try:
        session.start()
        scenario = session.scenarios[0].name
        endpoints = session.measure()[scenario].endpoints
        instances = {plain(name): name for name in session.design.instances}
        progress(f"{scenario}: {len(endpoints)} endpoints, {len(instances)} instances after "
                 f"{time.monotonic() - started:.0f} s")

        # Find a worst path with a side input
        side = None
        registers = capture_registers(session, endpoints)[:SIDE_INPUT_ENDPOINTS]
        for setup, endpoint, _, _ in registers:
            pins = session.path_pins(scenario, endpoint, "max")
            path = [plain(pin) for pin in pins]
            beside = own_net_cells(session, instances, path)
            side = side_input(session, instances, path, beside)
            progress(f"{endpoint} ({setup:.2f} ps): {len(set(path))} pins, {len(beside)} cells on its own nets, "
                     f"side input {side[0] if side else 'none'}")
            if side:
                break
        assert side, f"none of the {len(registers)} worst register paths in {scenario} has a side input " \
                     "driven from off the path"

        # Check the neighbours
        pin, driver = side
        neighbours = set(session.neighbours(pins))
        progress(f"{len(neighbours)} neighbours, side input {pin} driven by {driver}")
        assert driver in neighbours, f"{driver} drives the side input {pin} but is not a neighbour"
        missing = sorted(beside - neighbours)
        assert not missing, f"{len(missing)} cells on the path's own nets are not neighbours, such as {missing[:3]}"
        assert len(neighbours) < len(instances) / 10, \
            f"{len(neighbours)} neighbours of {len(instances)} instances, as if a power or ground net were let through"
    finally:
        session.close()
    progress(f"block test took {time.monotonic() - started:.0f} s")


# Side input fan-in on the reduced block


def combinational(session, instance):
    master = session.library.masters.get(session.design.instances[instance].master)
    if master is None or master.is_sequential or master.is_clock_gate:
        return None
    return master


def input_drivers(session, instances, owner):
    """Input pins of a combinational cell, each with the cell that drives its net."""
    instance = instances.get(owner)
    master = combinational(session, instance) if instance else None
    if master is None:
        return
    for name, pin_info in sorted(master.pins.items()):
        net = session.connectivity.pins[instance].get(name)
        if pin_info.direction != "input" or net not in session.design.nets:
            continue
        driver = plain(session.design.nets[net].driver).rpartition("/")[0]
        if driver and driver != owner:
            yield f"{owner}/{name}", driver


def fed_side_input(session, instances, path, neighbours):
    """A side input of a combinational path cell whose combinational driver has an input net driven by a cell
    outside the path's neighbours."""
    on_path = set(path)
    cells = dict.fromkeys(pin.rpartition("/")[0] for pin in path)
    for owner in cells:
        for pin, driver in input_drivers(session, instances, owner):
            if pin in on_path or driver in cells:
                continue
            for driver_pin, far in input_drivers(session, instances, driver):
                if far not in neighbours:
                    return pin, driver_pin, far
    return None


@pytest.mark.block
def test_side_input_fanin_holds_the_cells_that_feed_a_side_input_driver(tmp_path):
    started = time.monotonic()
    session = Session(one_mode(tmp_path), tmp_path / "session", Progress())
    try:
        session.start()
        scenario = session.scenarios[0].name
        endpoints = session.measure()[scenario].endpoints
        instances = {plain(name): name for name in session.design.instances}
        progress(f"{scenario}: {len(endpoints)} endpoints, {len(instances)} instances after "
                 f"{time.monotonic() - started:.0f} s")

        # Find a worst path with a fed side input
        found = None
        registers = capture_registers(session, endpoints)[:SIDE_INPUT_ENDPOINTS]
        for setup, endpoint, _, _ in registers:
            pins = session.path_pins(scenario, endpoint, "max")
            path = [plain(pin) for pin in pins]
            neighbours = set(session.neighbours(pins))
            found = fed_side_input(session, instances, path, neighbours)
            progress(f"{endpoint} ({setup:.2f} ps): {len(set(path))} pins, {len(neighbours)} neighbours, "
                     f"fed side input {' <- '.join(found) if found else 'none'}")
            if found:
                break
        assert found, f"none of the {len(registers)} worst register paths in {scenario} has a side input " \
                      "whose driver is fed from outside the path's neighbours"

        # Check the fan-in
        side_pin, driver_pin, far = found
        fanin = set(session.side_input_fanin(pins))
        progress(f"{len(fanin)} cells in the side input fan-in, {far} feeds {driver_pin}, which drives {side_pin}")
        assert far in fanin, f"{far} feeds {driver_pin}, the driver of the side input {side_pin}, but is not " \
                             "in the side input fan-in"
        both = sorted(fanin & neighbours)
        assert not both, f"{len(both)} neighbours are also in the side input fan-in, such as {both[:3]}"
        assert len(fanin) < len(instances) / 10, \
            f"{len(fanin)} cells in the fan-in of {len(instances)} instances, as if a power or ground net were let through"
    finally:
        session.close()
    progress(f"block test took {time.monotonic() - started:.0f} s")
