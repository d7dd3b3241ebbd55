#!/usr/bin/env python3
# Commands side by side

import subprocess
import sys
import threading
import time


def relay(name: str, process: subprocess.Popen, lock: threading.Lock, ended: dict) -> None:
    for line in iter(process.stdout.readline, ""):
        with lock:
            sys.stdout.write(f"[{name}] {line}")
            sys.stdout.flush()
    process.wait()
    ended[name] = time.monotonic()


def main(arguments: list[str]) -> int:
    jobs = []
    for argument in arguments:
        name, separator, command = argument.partition("=")
        if not separator or not name or not command.strip():
            print(f"side_by_side.py: usage NAME=COMMAND ..., got {argument!r}", file=sys.stderr)
            return 2
        jobs.append((name, command))
    if not jobs:
        print("side_by_side.py: no command given", file=sys.stderr)
        return 2

    # start every command, then relay their output as it comes
    lock = threading.Lock()
    ended = {}
    running = []
    for name, command in jobs:
        print(f"side_by_side: starting {name}: {command}", flush=True)
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace")
        thread = threading.Thread(target=relay, args=(name, process, lock, ended), daemon=True)
        thread.start()
        running.append((name, process, thread, time.monotonic()))

    # wait for all, and report each one's status and time
    failed = []
    for name, process, thread, started in running:
        status = process.wait()
        thread.join()
        with lock:
            print(f"side_by_side: {name} ended with status {status} after {ended[name] - started:.0f} s",
                  flush=True)
        if status != 0:
            failed.append(name)
    if failed:
        print(f"side_by_side: failed: {', '.join(failed)}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
