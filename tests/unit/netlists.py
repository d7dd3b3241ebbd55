# Hand-built designs on the tiny library

from legrandite import design as design_model
from legrandite.candidates import Connectivity, Context, PinTiming

SCENARIOS = {"func/SS": "SS", "func/TT": "TT", "func/FF": "FF"}

# Reason codes of the specification's Report section
EXCLUSIONS = {"dont_touch", "dont_touch_net", "clock_tree", "clock_pin", "tie", "macro", "physical_only", "fixed",
              "port_buffer", "no_lower_leakage", "dont_use_only", "untimed"}
REASONS = EXCLUSIONS | {"applied", "guard_setup", "guard_hold", "guard_tns", "guard_slew", "guard_cap",
                        "guard_fanout", "near_bar", "backed_out_setup", "backed_out_hold", "backed_out_tns",
                        "backed_out_slew", "backed_out_cap", "backed_out_route", "round_dropped", "shared_net",
                        "not_reached"}


def build(cells: dict, nets: dict, placed: dict | None = None, dont_touch=(), dont_touch_nets=(), signal=None):
    """cells: name -> (master, {pin: net}); ports are pins without a slash, named as their net."""
    placed = placed or {}
    instances = {}
    for index, (name, (master, _)) in enumerate(cells.items()):
        instances[name] = design_model.Instance(name=name, master=master, x=1.0 + index, y=0.27, orient="R0",
                                                status=placed.get(name, "PLACED"), dont_touch=name in dont_touch)
    drivers, loads = {}, {net: [] for net in nets}
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = f"{name}/{pin}"
            else:
                loads.setdefault(net, []).append(f"{name}/{pin}")
    built = {}
    for net, port in nets.items():
        driver = drivers.get(net)
        net_loads = loads.get(net, [])
        if port == "in":
            driver = net
        elif port == "out":
            net_loads = net_loads + [net]
        built[net] = design_model.Net(name=net, sigtype=(signal or {}).get(net, "SIGNAL"),
                                      dont_touch=net in dont_touch_nets, driver=driver, loads=net_loads)
    return design_model.Design(instances=instances, nets=built)


OUTPUTS = {"Y", "QN", "GCLK", "H", "q0"}


def context(design, clock_nets=(), dont_touch=(), dont_touch_nets=(), untimed=(), slack_ps=50.0):
    """Every pin timed with slack_ps in every scenario, except the pins of untimed instances."""
    timing = {}
    for scenario in SCENARIOS:
        pins = {}
        for net in design.nets.values():
            for pin in [net.driver, *net.loads]:
                if pin and "/" in pin:
                    instance = pin.rsplit("/", 1)[0]
                    pins[pin] = PinTiming(None if instance in untimed else slack_ps, 10.0, 1.0)
        timing[scenario] = pins
    return Context(clock_nets=set(clock_nets), dont_touch_instances=set(dont_touch),
                   dont_touch_nets=set(dont_touch_nets), pin_timing=timing, scenario_corner=dict(SCENARIOS))


def connectivity(design):
    return Connectivity(design)
