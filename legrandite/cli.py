# Commands

import argparse
import math
import shutil
import sys
import tempfile
from pathlib import Path

from legrandite import __version__
from legrandite import config as configuration
from legrandite.errors import InputError, ToolError


# Command-line options that stand in for a configured option, by command
STAND_INS = {"recover": {"noise": "noise_report"}}
# Configured files that a command never reads, so they may not exist yet
UNREAD = {"check": ("noise_report",), "noise": ("noise_report",)}


class _Parser(argparse.ArgumentParser):
    # Report a bad command line in one line, as every other bad input is reported.
    def error(self, message):
        self.exit(2, f"legrandite: {self.prog}: {message}\n")


def parser() -> argparse.ArgumentParser:
    top = _Parser(prog="legrandite", description="Leakage recovery on routed, extracted blocks.")
    top.add_argument("--version", action="version", version=f"legrandite {__version__}")
    commands = top.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="validate the inputs and print the start figures")
    check.add_argument("config", type=Path)
    check.add_argument("--out", type=Path, help="folder for the summary, the first round's nets and the logs; "
                                                "a scratch folder is used and removed otherwise")

    recover = commands.add_parser("recover", help="run one pass")
    recover.add_argument("config", type=Path)
    recover.add_argument("--out", type=Path, required=True)
    recover.add_argument("--no-route", action="store_true", help="Vt stage only, on the start's wiring")
    recover.add_argument("--noise", type=Path, help="noise report to take the physical guard from, "
                                                    "in place of options.noise_report")
    recover.add_argument("--guard", type=float, metavar="PS", help="physical guard in ps, in place of "
                                                                  "options.noise_ps and the noise report's figure")

    replay = commands.add_parser("replay", help="replay a change list, then run a pass")
    replay.add_argument("config", type=Path)
    replay.add_argument("--changes", type=Path, required=True)
    replay.add_argument("--out", type=Path, required=True)
    replay.add_argument("--no-pass", action="store_true", help="stop after the replayed changes")

    noise = commands.add_parser("noise", help="reroute a set of nets unedited and report the spread")
    noise.add_argument("config", type=Path)
    noise.add_argument("--nets", type=Path, required=True)
    noise.add_argument("--out", type=Path, required=True)
    return top


def main(argv=None) -> int:
    arguments = parser().parse_args(argv)
    try:
        return run(arguments)
    except InputError as error:
        print(f"legrandite: {_one_line(error)}", file=sys.stderr)
        return 2
    except ToolError as error:
        print(f"legrandite: {_one_line(error)}", file=sys.stderr)
        return 1
    except KeyboardInterrupt:
        print("legrandite: interrupted", file=sys.stderr)
        return 1


def _one_line(error: Exception) -> str:
    return " ".join(str(error).split("\n")[0].split()) or type(error).__name__


def load_config(arguments):
    given = {key: getattr(arguments, name) for name, key in STAND_INS.get(arguments.command, {}).items()
             if getattr(arguments, name) is not None}
    optional = UNREAD.get(arguments.command, ())
    # A pass without a route, or with its guard given, reads no noise report
    if arguments.command == "recover" and (arguments.no_route or arguments.guard is not None):
        optional = ("noise_report",)
    return configuration.load(arguments.config, overrides=given, optional=optional)


def _guard(config, arguments):
    guard = getattr(arguments, "guard", None)
    if guard is None:
        return
    if not (guard > 0 and math.isfinite(guard)):
        raise InputError(f"--guard {guard}: the physical guard must be a positive number of ps")
    config.options.noise_ps = guard


def run(arguments) -> int:
    config = load_config(arguments)
    _guard(config, arguments)
    extra = [arguments.changes] if getattr(arguments, "changes", None) else []
    extra += [arguments.nets] if getattr(arguments, "nets", None) else []
    extra += [arguments.noise] if getattr(arguments, "noise", None) else []
    for path in extra:
        if not path.is_file():
            raise InputError(f"{path}: file not found")

    if arguments.command == "check" and arguments.out is None:
        scratch = Path(tempfile.mkdtemp(prefix="legrandite-check-"))
        try:
            return check(config, scratch)
        finally:
            shutil.rmtree(scratch, ignore_errors=True)

    out = output_folder(arguments.out, config, extra)
    if arguments.command == "check":
        return check(config, out, keep=True)
    if arguments.command == "noise":
        return noise(config, arguments.nets, out)

    from legrandite import recover
    if arguments.command == "recover":
        command = f"recover {arguments.config}" + (" --no-route" if arguments.no_route else "")
        command += f" --noise {arguments.noise}" if arguments.noise else ""
        command += f" --guard {arguments.guard}" if arguments.guard is not None else ""
        return recover.run(config, out, route=not arguments.no_route, command=command)
    return recover.run(config, out, route=True, command=f"replay {arguments.config} --changes {arguments.changes}",
                       replay_file=arguments.changes, replay_only=arguments.no_pass)


def output_folder(out: Path, config, extra: list[Path]) -> Path:
    """Refuses an output folder that holds or is an input folder, then makes it."""
    resolved = out.resolve()
    inputs = [path.resolve() for path in config.inputs() + extra]
    for path in inputs:
        if path.parent == resolved or resolved in path.parents:
            raise InputError(f"{out}: output folder holds the input {path}; choose a folder of its own")
        if path == resolved:
            raise InputError(f"{out}: output folder is an input file")
    if resolved.exists() and not resolved.is_dir():
        raise InputError(f"{out}: exists and is not a folder")
    resolved.mkdir(parents=True, exist_ok=True)
    return resolved


def check(config, out: Path, keep: bool = False) -> int:
    from legrandite import recover
    progress = recover.Progress()
    run = recover.Pass(config, out, progress, route=False, command=f"check {config.path}")
    nets = []
    try:
        run.load(parasitics=False)
        figures = run.time_start()
        progress.enter("parasitics")
        unannotated = run.session.unannotated()
        if keep:
            progress.enter("physical nets")
            nets = physical_nets(run, config.options)
    finally:
        run.session.close()
        progress.enter_none()

    keys = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
            "setup_viol", "hold_viol", "slew_viol", "cap_viol", "fanout_viol")
    table = ["scenario\t" + "\t".join(keys)]
    for name, entry in figures.items():
        table.append(name + "\t" + "\t".join(_text(entry.summary[key]) for key in keys))
    print("\n".join(table))
    if keep:
        (out / "summary.txt").write_text(f"legrandite check {config.path}\n\n" + "\n".join(table) + "\n")
        (out / "physical_nets.txt").write_text("".join(f"{net}\n" for net in nets))
        progress.say(f"{len(nets)} nets in {out / 'physical_nets.txt'}")
    faults = [f"{name}: {len(pins)} loaded drivers without parasitics, first {pins[0]}"
              for name, pins in unannotated.items() if pins]
    for fault in faults:
        print(f"legrandite: {fault}", file=sys.stderr)
    return 1 if faults else 0


def physical_nets(run, options) -> list[str]:
    """The nets of the first round: those of the best-scored physical candidates in the strip that the first
    round takes, at most round_nets of them, with one move a net as in a round."""
    from legrandite import recover

    _, moves, _ = run.classify(physical=True)
    pool = [candidate for candidate in moves
            if candidate.state == "left" and candidate.reason == "not_reached" and candidate.saved_nw > 0]
    regions = recover.Regions(run.session.die(), options.regions, run.session.design, run.session.library)
    strip = regions.choose(pool)
    chosen = []
    for candidate in sorted(pool, key=lambda candidate: -candidate.score):
        if regions.index(candidate) != strip or set(candidate.nets) & set(chosen):
            continue
        if len(chosen) + len(candidate.nets) > options.round_nets:
            continue
        chosen += candidate.nets
    return chosen


def _text(value) -> str:
    if isinstance(value, float) and not value.is_integer():
        return f"{value:.2f}"
    return f"{int(value)}" if isinstance(value, (int, float)) else str(value)


def noise(config, nets: Path, out: Path) -> int:
    try:
        from legrandite import physical
    except ImportError:
        raise ToolError("the noise command needs the physical stage, which is not in this build") from None
    from legrandite import worker
    worker.read_database(config, out / "logs")
    return physical.noise(config, nets, out)
