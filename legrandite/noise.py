# Reroute noise

import csv
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

from legrandite import physical, timing
from legrandite import worker as workers
from legrandite.changes import tcl_word
from legrandite.errors import InputError, ToolError

REPORT_TITLE = "legrandite noise report"
# Slacks come to 0.1 fs from the workers; smaller changes are rounding.
UNCHANGED_PS = 1e-3


@dataclass
class NoiseFigures:
    guard_ps: float
    wirelength_limit_um: float
    wirelength_limit_pct: float
    runs: int
    nets: int
    guards: dict[tuple[str, str], float] = field(default_factory=dict)


def read_nets(path: Path) -> list[str]:
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: net list not found")
    nets = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            nets.extend(line.split())
    if not nets:
        raise InputError(f"{path}: the net list is empty")
    return nets


def read_report(path: Path) -> NoiseFigures:
    """The figures of a noise report: the physical guard and the wirelength limit."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: noise report not found")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != REPORT_TITLE:
        raise InputError(f"{path}: not a noise report (first line must be '{REPORT_TITLE}')")
    values, guards = {}, {}
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) == 2:
            values[words[0]] = words[1]
        elif words and words[0] == "guard":
            try:
                if len(words) != 4 or words[2] not in ("setup", "hold"):
                    raise ValueError
                guards[(words[1], words[2])] = float(words[3])
            except ValueError:
                raise InputError(f"{path}: line {number}: a guard line reads 'guard SCENARIO setup|hold PS'") from None
    figures = {}
    for key in ("guard_ps", "wirelength_limit_um", "wirelength_limit_pct", "runs", "nets"):
        if key not in values:
            raise InputError(f"{path}: no '{key}' line")
        try:
            figures[key] = float(values[key])
        except ValueError:
            raise InputError(f"{path}: '{key}' is not a number") from None
    if figures["runs"] < 1:
        raise InputError(f"{path}: the report holds no run")
    return NoiseFigures(figures["guard_ps"], figures["wirelength_limit_um"], figures["wirelength_limit_pct"],
                        int(figures["runs"]), int(figures["nets"]), guards)


def _extract_all(config, odb: Path, folder: Path, log) -> dict[str, Path]:
    folder.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=min(len(config.corners), 4)) as executor:
        jobs = {corner.name: executor.submit(physical.extract, config, odb, corner, folder / f"{corner.name}.spef", log)
                for corner in config.corners}
        return {name: job.result() for name, job in jobs.items()}


def _time(pool, scenarios, spefs: dict[str, Path]) -> dict[str, timing.StartFigures]:
    """Reads each corner's SPEF into its workers and returns every scenario's endpoint slacks."""
    def measure(scenario):
        command = f"lg::read_spef {tcl_word(str(spefs[scenario.corner.name]))}\nlg::summary\nlg::endpoints"
        return scenario.name, timing.parse_figures(scenario.name, pool.call(scenario.name, command))

    with ThreadPoolExecutor(max_workers=len(scenarios)) as executor:
        return dict(executor.map(measure, scenarios))


def _changes(start: dict[str, timing.StartFigures], now: dict[str, timing.StartFigures]):
    """Yields (scenario, endpoint, check, start, now) for every endpoint slack of the start."""
    for name, figures in start.items():
        present = now[name].endpoints
        for endpoint, slacks in figures.endpoints.items():
            if endpoint not in present:
                raise ToolError(f"{name}: endpoint {endpoint} is no longer timed after the reroute")
            for check, before, after in (("setup", slacks[0], present[endpoint][0]),
                                         ("hold", slacks[1], present[endpoint][1])):
                if before is None and after is None:
                    continue
                if before is None or after is None:
                    raise ToolError(f"{name}: the {check} check of {endpoint} appeared or vanished after the reroute")
                yield name, endpoint, check, before, after


def limits(start, runs, start_um, run_ums, guard_vt_ps):
    """(guard in ps, wirelength limit in um) from unedited reroutes, each measured against the start.

    The guard is the largest loss of any endpoint slack, setup or hold, in any run and scenario, and
    never below the Vt stage's guard. The limit is the largest growth of wirelength. Both count from
    the start, not from the spread between runs, which a deterministic router leaves at zero.
    """
    guards = check_guards(start, runs, guard_vt_ps)
    return max(guards.values(), default=guard_vt_ps), max(length - start_um for length in run_ums)


def check_guards(start, runs, guard_vt_ps) -> dict[tuple[str, str], float]:
    """The largest loss of each scenario's setup and of its hold slacks over the runs, never below the Vt
    stage's guard. A floor takes the noise of its own scenario and check, because the two checks and
    the corners see a reroute differently (hold losses at full size are about a quarter of setup's)."""
    guards = {(name, check): guard_vt_ps for name in start for check in ("setup", "hold")}
    for now in runs:
        for name, _, check, before, after in _changes(start, now):
            guards[(name, check)] = max(guards[(name, check)], before - after)
    return guards


def guard_lines(guards: dict[tuple[str, str], float]) -> list[str]:
    return [f"guard {name} {check} {value:.4f}" for (name, check), value in sorted(guards.items())]


def exceeded(used: NoiseFigures, measured: NoiseFigures) -> list[tuple[str, str, float, float]]:
    """(scenario, check, guard used, loss measured) wherever a measured loss is larger than the guard
    that a pass used, each side's overall figure standing in for a pair that it does not list."""
    pairs = set(used.guards) | set(measured.guards)
    found = []
    for pair in sorted(pairs):
        guard = used.guards.get(pair, used.guard_ps)
        loss = measured.guards.get(pair, measured.guard_ps)
        if loss > guard + timing.TOLERANCE_PS:
            found.append((*pair, guard, loss))
    if not pairs and measured.guard_ps > used.guard_ps + timing.TOLERANCE_PS:
        found.append(("-", "-", used.guard_ps, measured.guard_ps))
    return found


def noise(config, nets, out_dir, runs=3) -> int:
    """Reroutes the nets unedited, runs times with a different router seed, and reports the change from the start."""
    out_dir = Path(out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    log = out_dir / "noise.log"
    log.write_text("")
    # Drop an earlier report, so that a stopped run leaves none that a pass could read.
    (out_dir / "noise.txt").unlink(missing_ok=True)
    nets = read_nets(nets) if isinstance(nets, (str, Path)) else list(nets)
    odb = config.design.odb
    if odb is None:
        raise InputError(f"{config.path}: the noise command needs design.odb")
    began = time.monotonic()

    reference = physical.snapshot(config, odb, out_dir / "start" / "reference", log)
    unknown = [net for net in nets if net not in reference.wiring.sigtypes]
    if unknown:
        raise InputError(f"{config.path}: net {unknown[0]} is not a signal net of {odb} ({len(unknown)} unknown)")
    protected = reference.wiring.dont_touch | {net for net, kind in reference.wiring.sigtypes.items() if kind == "CLOCK"}
    held = sorted(set(nets) & protected)
    if held:
        raise InputError(f"{config.path}: net {held[0]} is a clock or dont_touch net, which the pass never reroutes")
    length_before = reference.wiring.length_um(nets)
    physical._say(log, f"{len(nets)} nets, {length_before:.1f} um of {reference.wiring.wirelength_um:.1f} um in total")

    scenarios = [workers.Scenario(mode, corner) for mode in config.modes for corner in config.corners]
    start_spefs = _extract_all(config, odb, out_dir / "start", log)

    # The reroutes are independent of one another, so up to options.noise_parallel run side by side.
    # Each route check takes about 12.6 GB at 64,000 cells, so the timing workers start only once the
    # routes are done.
    def reroute(run):
        folder = out_dir / f"run{run}"
        result = physical.run_eco(config, odb, [], folder, log, reroute=nets, seed=run, reference=reference)
        if not result.ok:
            raise ToolError(f"noise run {run}: the unedited reroute failed its check ({result.reason})")
        return result, _extract_all(config, result.odb, folder, log)

    with ThreadPoolExecutor(max_workers=min(runs, config.options.noise_parallel)) as executor:
        routed = list(executor.map(reroute, range(1, runs + 1)))

    pool = workers.Pool(scenarios, config, out_dir / "workers", odb=odb, spefs=start_spefs)
    rows, summaries, timed = [], [], []
    try:
        start = _time(pool, scenarios, start_spefs)
        physical._say(log, f"start timed in {len(scenarios)} scenarios "
                           f"({sum(len(figures.endpoints) for figures in start.values())} endpoint entries)")
        for run, (result, spefs) in enumerate(routed, 1):
            now = _time(pool, scenarios, spefs)
            timed.append(now)
            loss = {"setup": 0.0, "hold": 0.0}
            changed = 0
            for scenario, endpoint, check, before, after in _changes(start, now):
                change = after - before
                if abs(change) < UNCHANGED_PS:
                    continue
                changed += 1
                loss[check] = max(loss[check], -change)
                rows.append([run, run, scenario, endpoint, check, f"{before:.4f}", f"{after:.4f}", f"{change:.4f}"])
            growth = result.wirelength_um - result.start_wirelength_um
            summaries.append({
                "run": run, "seed": run, "wirelength_um": result.wirelength_um, "change_um": growth,
                "change_pct": 100.0 * growth / result.start_wirelength_um,
                "nets_um": result.snapshot.wiring.length_um(nets), "setup_loss_ps": loss["setup"],
                "hold_loss_ps": loss["hold"], "changed_endpoints": changed, "attempts": len(result.checks),
                "seconds": sum(result.seconds.values()),
            })
            physical._say(log, f"run {run}: wirelength {growth:+.3f} um ({summaries[-1]['change_pct']:+.4f}%), "
                               f"worst setup loss {loss['setup']:.3f} ps, worst hold loss {loss['hold']:.3f} ps, "
                               f"{changed} endpoint slacks changed")
    finally:
        pool.close()

    # Write the table and the report
    with open(out_dir / "noise.tsv", "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["run", "seed", "scenario", "endpoint", "check", "start_ps", "run_ps", "change_ps"])
        writer.writerows(rows)
    guard = max(config.options.guard_vt_ps, *(max(entry["setup_loss_ps"], entry["hold_loss_ps"]) for entry in summaries))
    limit_um = max(0.0, max(entry["change_um"] for entry in summaries))
    limit_pct = max(0.0, max(entry["change_pct"] for entry in summaries))
    lines = [REPORT_TITLE, f"database {odb}", f"nets {len(nets)}", f"runs {runs}",
             f"start_wirelength_um {reference.wiring.wirelength_um:.3f}", f"start_nets_um {length_before:.3f}"]
    for entry in summaries:
        lines.append(" ".join(f"{key} {value:.4f}" if isinstance(value, float) else f"{key} {value}"
                              for key, value in entry.items()))
    lines += guard_lines(check_guards(start, timed, config.options.guard_vt_ps))
    lines += [f"guard_ps {guard:.4f}", f"wirelength_limit_um {limit_um:.4f}", f"wirelength_limit_pct {limit_pct:.6f}"]
    (out_dir / "noise.txt").write_text("\n".join(lines) + "\n")
    physical._say(log, f"guard {guard:.3f} ps, wirelength limit {limit_um:.3f} um ({limit_pct:.4f}%), "
                       f"{time.monotonic() - began:.1f} s; see {out_dir / 'noise.txt'}")
    return 0
