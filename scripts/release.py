#!/usr/bin/env python3
# Full-size release chain

import argparse
import json
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

SAMPLE_S = 5.0


class Memory:
    """Samples the machine's used memory and swap, so that the record shows the chain's real peak."""

    def __init__(self):
        self.peak_gb = 0.0
        self.peak_swap_gb = 0.0
        self.total_gb, self.swap_total_gb = self.read()[2:]
        self.stopped = threading.Event()
        self.thread = threading.Thread(target=self.run, daemon=True)

    @staticmethod
    def read() -> tuple[float, float, float, float]:
        fields = {}
        for line in Path("/proc/meminfo").read_text().splitlines():
            name, _, value = line.partition(":")
            fields[name] = int(value.split()[0]) / 1024 / 1024
        used = fields["MemTotal"] - fields["MemAvailable"]
        swap = fields["SwapTotal"] - fields["SwapFree"]
        return used, swap, fields["MemTotal"], fields["SwapTotal"]

    def run(self):
        while not self.stopped.wait(SAMPLE_S):
            used, swap, _, _ = self.read()
            self.peak_gb = max(self.peak_gb, used)
            self.peak_swap_gb = max(self.peak_swap_gb, swap)


class Chain:
    def __init__(self, block: str, build: Path, logs: Path):
        self.block = block
        self.build = build
        self.logs = logs
        self.steps = []
        self.lock = threading.Lock()
        self.memory = Memory()
        self.started = time.monotonic()

    def say(self, text: str):
        with self.lock:
            print(f"release {time.monotonic() - self.started:7.0f} s: {text}", flush=True)

    def make(self, name: str, target: str, *variables: str, report: Path | None = None) -> bool:
        """Runs one make target with its log, and records its time, status and the memory peak during it.

        A sign-off run that fails a check still judges, so with report given the step stands when that
        run wrote its report.json with a verdict; the bars decide the rest."""
        command = ["make", "--no-print-directory", f"{self.block}-{target}", "NOFLOW=1", "ALONE=1", *variables]
        log = self.logs / f"{name}.log"
        self.say(f"{name}: {' '.join(command)} (log {log})")
        begin = time.monotonic()
        begin_wall = time.time()
        peak_before = self.memory.peak_gb
        with open(log, "w") as stream:
            status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - begin
        step = {"name": name, "command": " ".join(command), "status": status, "seconds": round(seconds, 1),
                "machine_peak_gb_so_far": round(max(peak_before, self.memory.peak_gb), 2)}
        with self.lock:
            self.steps.append(step)
        self.say(f"{name}: status {status} after {seconds / 60:.1f} min")
        if report is None or status == 0:
            return status == 0
        verdict = signoff_verdict(report, begin_wall)
        step["verdict"] = verdict
        self.say(f"{name}: sign-off verdict {verdict}")
        return verdict in ("PASS", "FAIL", "OPEN", "PARTIAL")

    def run(self, name: str, command: list[str]) -> bool:
        """Runs one command that is not a make target, as make() does."""
        log = self.logs / f"{name}.log"
        self.say(f"{name}: {' '.join(command)} (log {log})")
        begin = time.monotonic()
        with open(log, "w") as stream:
            status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - begin
        with self.lock:
            self.steps.append({"name": name, "command": " ".join(command), "status": status,
                               "seconds": round(seconds, 1), "machine_peak_gb_so_far": round(self.memory.peak_gb, 2)})
        self.say(f"{name}: status {status} after {seconds / 60:.1f} min")
        return status == 0

    def side_by_side(self, *jobs) -> bool:
        """Runs callables in threads and waits for all; true when every one succeeded."""
        results = {}

        def run(index, job):
            results[index] = job()

        threads = [threading.Thread(target=run, args=(index, job)) for index, job in enumerate(jobs)]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()
        return all(results.get(index, False) for index in range(len(jobs)))


def signoff_verdict(report: Path, since: float) -> str:
    """The verdict of a sign-off run's report.json written after since, or why there is none."""
    if not report.is_file():
        return "no report.json"
    if report.stat().st_mtime < since:
        return "report.json older than the run"
    try:
        return str(json.loads(report.read_text()).get("verdict") or "no verdict")
    except json.JSONDecodeError:
        return "report.json unreadable"


def guard_check(used: Path | None, guard_ps: float | None, measured: Path) -> list:
    """Each scenario and check whose loss on the largest round is past the guard that the pass used."""
    from legrandite import noise

    figures = noise.read_report(measured)
    if used is not None:
        return noise.exceeded(noise.read_report(used), figures)
    uniform = noise.NoiseFigures(guard_ps, 0.0, 0.0, 1, 0)
    return noise.exceeded(uniform, figures)


def main() -> int:
    parser = argparse.ArgumentParser(description="rebuild a block's start from RTL and take it through a judged pass")
    parser.add_argument("block")
    parser.add_argument("--build", type=Path, default=Path("build"))
    arguments = parser.parse_args()

    block, build = arguments.block, arguments.build
    folder = build / block / "release"
    folder.mkdir(parents=True, exist_ok=True)
    chain = Chain(block, build, folder)
    chain.memory.thread.start()
    record = {"block": block, "machine_memory_gb": round(chain.memory.total_gb, 1),
              "machine_swap_gb": round(chain.memory.swap_total_gb, 1)}
    chain.say(f"machine: {record['machine_memory_gb']} GB of memory, {record['machine_swap_gb']} GB of swap")

    # start from RTL, its extraction and each clock's slack share
    ok = chain.make("start", "start", "NOFLOW=")
    if ok:
        ok = chain.run("clock_shares", [sys.executable, "scripts/clock_shares.py", f"tests/cases/imgpipe/pass/{block}.toml",
                                        "--out", str(build / block / "clock_shares")])

    # Memory decides the order on a 47 GB machine with no swap: a noise run holds two route checks of
    # up to 15 GB each, a sign-off run 10 GB, a pass with its workers and one route check 26 GB, and the
    # whole-die deck 7 GB with every thread. The heavy runs meet only in pairs that stay under 40 GB.

    # start sign-off beside the first check; the noise run on its own
    if ok:
        ok = chain.side_by_side(
            lambda: chain.make("signoff_start", "signoff-start", "RECORD=1",
                               report=build / "signoff" / f"{block}-start" / "report.json")
            and chain.make("correlate", "correlate"),
            lambda: chain.make("check", "check"))
    if ok:
        ok = chain.make("noise", "noise")

    # the pass with the guard's check on its largest round (one rerun at most), beside a Vt-only pass
    # on the same start for comparison
    def guard_and_pass() -> bool:
        if not chain.make("recover", "recover"):
            return False
        if not chain.make("noise_round", "noise-round"):
            return False
        guard_report = build / block / "noise" / "noise.txt"
        past = guard_check(guard_report, None, build / block / "noise-round" / "noise.txt")
        record["guard_report"] = str(guard_report)
        record["largest_round_past_guard"] = [list(item) for item in past]
        chain.say(f"largest round: {len(past)} scenario and check pairs past their guard {past[:3]}")
        record["rerun"] = bool(past)
        if past:
            rerun_report = folder / "guard_noise.txt"
            rerun_report.write_text((build / block / "noise-round" / "noise.txt").read_text())
            if not chain.make("recover_rerun", "recover", f"GUARD_REPORT={rerun_report.resolve()}"):
                return False
            if not chain.make("noise_round_rerun", "noise-round"):
                return False
            past = guard_check(rerun_report, None, build / block / "noise-round" / "noise.txt")
            record["rerun_largest_round_past_guard"] = [list(item) for item in past]
        return True

    if ok:
        ok = chain.side_by_side(
            lambda: chain.make("vt_only", "recover", "ROUTE=0", "RESULT=result-vt")
            and chain.make("signoff_vt", "signoff-result", "RESULT=result-vt", "SIGNOFF_ONLY=power",
                           report=build / "signoff" / f"{block}-result-vt" / "report.json"),
            guard_and_pass)

    # the wirelength limit beside the whole-die deck, then the result's sign-off
    if ok:
        ok = chain.side_by_side(
            lambda: chain.make("noise_pass", "noise-pass"),
            lambda: chain.make("result_gds", "result-gds") and chain.make("deck", "deck"))
    if ok:
        ok = chain.make("signoff_result", "signoff-result",
                        report=build / "signoff" / f"{block}-result" / "report.json")
    if ok:
        noise_pass = (build / block / "noise-pass" / "noise.txt").resolve()
        ok = chain.make("judge", "judge", "DECK=1", f"NOISE_REPORT={noise_pass}")

    chain.memory.stopped.set()
    record.update(steps=chain.steps, machine_peak_gb=round(chain.memory.peak_gb, 2),
                  machine_peak_swap_gb=round(chain.memory.peak_swap_gb, 2),
                  hours=round((time.monotonic() - chain.started) / 3600, 2), passed=ok)
    (folder / "release.json").write_text(json.dumps(record, indent=2) + "\n")
    chain.say(f"{'passed' if ok else 'FAILED'}; record in {folder / 'release.json'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
