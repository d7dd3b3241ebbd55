#!/usr/bin/env python3
"""Hash manifest of a frozen test block."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

HEADER = "# sha256 and path of every frozen file; written by scripts/freeze.py --write, checked by --check"


def digests(root: Path, folders: list[str], manifest: Path) -> dict[str, str]:
    found = {}
    for folder in folders:
        base = root / folder
        if base.is_file():
            paths = [base]
        elif base.is_dir():
            paths = sorted(base.rglob("*"))
        else:
            raise SystemExit(f"freeze: no folder or file {base}")
        for path in paths:
            if path.is_file() and path.resolve() != manifest.resolve():
                found[path.relative_to(root).as_posix()] = hashlib.sha256(path.read_bytes()).hexdigest()
    return found


def read_manifest(path: Path) -> tuple[list[str], dict[str, str]]:
    folders, entries = [], {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("# sha256"):
            continue
        if line.startswith("# paths ") or line.startswith("# folders "):
            folders = line.split()[2:]
            continue
        # Paths may hold spaces, so only the first space parts the digest from the path.
        digest, _, name = line.partition(" ")
        if not re.fullmatch(r"[0-9a-f]{64}", digest) or not name:
            raise SystemExit(f"freeze: {path}:{number}: unreadable line: {line}")
        if name in entries:
            raise SystemExit(f"freeze: {path}:{number}: {name} is listed twice")
        entries[name] = digest
    if not folders:
        raise SystemExit(f"freeze: {path} names no paths")
    return folders, entries


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("manifest", type=Path)
    parser.add_argument("--root", type=Path, default=Path("."))
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", nargs="+", metavar="PATH", help="folders and files to freeze, relative to the root")
    action.add_argument("--check", action="store_true")
    args = parser.parse_args()

    # Write the manifest
    if args.write:
        entries = digests(args.root, args.write, args.manifest)
        lines = [HEADER, "# paths " + " ".join(args.write)]
        lines += [f"{digest} {name}" for name, digest in sorted(entries.items())]
        args.manifest.write_text("\n".join(lines) + "\n")
        print(f"freeze: {len(entries)} files in {args.manifest}")
        return 0

    # Compare every frozen folder with the manifest
    if not args.manifest.is_file():
        print(f"freeze: no manifest {args.manifest}")
        return 1
    folders, expected = read_manifest(args.manifest)
    present = digests(args.root, folders, args.manifest)
    faults = [f"changed: {name}" for name in sorted(expected) if name in present and present[name] != expected[name]]
    faults += [f"missing: {name}" for name in sorted(expected) if name not in present]
    faults += [f"not in the manifest: {name}" for name in sorted(present) if name not in expected]
    for fault in faults:
        print(f"freeze: {fault}")
    print(f"freeze: {len(expected)} files, {len(faults)} differences: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
