#!/usr/bin/env python3
"""Mirror a source folder into the build tree by content."""

import filecmp
import shutil
import sys
from pathlib import Path


def sync(source: Path, target: Path) -> list:
    changed = []
    wanted = set()
    for path in sorted(source.rglob("*")):
        if not path.is_file():
            continue
        relative = path.relative_to(source)
        wanted.add(relative)
        copy = target / relative
        if copy.exists() and filecmp.cmp(path, copy, shallow=False):
            continue
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(path, copy)
        # a changed file must look newer than anything built from its old content
        copy.touch()
        changed.append(relative)
        print(f"sync: {relative}")

    # drop files that left the source
    for path in sorted(target.rglob("*"), reverse=True):
        if path.is_file() and path.relative_to(target) not in wanted:
            path.unlink()
            changed.append(path.relative_to(target))
            print(f"sync: removed {path.relative_to(target)}")
    return changed


def invalidate(changed: list, results: Path) -> None:
    """Remove the flow's results from the first stage that a changed file feeds."""
    first = None
    block = results.parts[-2]
    for relative in changed:
        top = relative.parts[0]
        if top == "flow" and relative.suffix == ".mk" and relative.stem not in (block, "common"):
            continue
        # synthesis copies the flow's SDC, and the step after it reads that copy with the periods
        flow_sdc = relative in (Path("sdc/func.sdc"), Path("sdc/periods.tcl"))
        if top == "rtl" or relative.name == "synth.tcl" or (top == "flow" and relative.suffix == ".mk") or flow_sdc:
            stage = 1
        elif top == "flow":
            stage = 2
        else:
            continue
        first = stage if first is None else min(first, stage)
    if first is None or not results.is_dir():
        return
    for path in sorted(results.iterdir()):
        if path.name[:1].isdigit() and int(path.name[0]) >= first:
            path.unlink()
    print(f"sync: flow results from stage {first} on removed")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: sync_tree.py SOURCE TARGET [RESULTS]")
    changed = sync(Path(sys.argv[1]), Path(sys.argv[2]))
    print(f"sync: {len(changed)} file(s) changed")
    if len(sys.argv) == 4:
        invalidate(changed, Path(sys.argv[3]))
