#!/usr/bin/env python3
"""Manifest of the hand-off views: each file, its corner or mode, size and SHA-256, and the commit."""

import argparse
import hashlib
import pathlib
import re
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected(level, modes):
    """{file name: (view, corner or mode)} of one level."""
    views = {
        f"{level}.odb": ("OpenROAD database", "-"),
        f"{level}.gds": ("GDS", "-"),
        f"{level}.lef": ("LEF abstract", "-"),
        f"{level}.v": ("Netlist", "-"),
        f"{level}.pg.v": ("Netlist with supply pins", "-"),
    }
    for corner, full in CORNERS.items():
        views[f"{level}_{corner}.lib"] = ("Liberty", full)
        views[f"{level}_{corner}.spef"] = ("SPEF", full)
        for mode in modes:
            views[f"{level}_{mode}_{corner}.sdc"] = ("SDC", f"{mode}, {full}")
    return views


def git(root, *arguments):
    result = subprocess.run(["git", "-C", str(root), *arguments], capture_output=True, text=True, check=False)
    if result.returncode:
        raise ValueError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, type=pathlib.Path, help="the hand-off folder, one subfolder a level")
    parser.add_argument("--levels", required=True, nargs="+")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--project", required=True, type=pathlib.Path)
    parser.add_argument("--run-log", type=pathlib.Path, help="make signoff's wall.txt, for the commit that built the databases")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    commit = git(args.project, "rev-parse", "HEAD")
    changed = git(args.project, "status", "--porcelain")
    state = "with uncommitted changes" if changed else "clean"

    builds = []
    if args.run_log and args.run_log.is_file():
        for line in args.run_log.read_text().splitlines():
            found = re.fullmatch(r"signoff start (\S+) (\S+)", line.strip())
            if found:
                builds.append(f"{found.group(2)} ({found.group(1)})")

    failures = []
    rows = []
    for level in args.levels:
        folder = args.root / level
        views = expected(level, args.modes)
        present = {path.name for path in folder.iterdir() if path.is_file()} if folder.is_dir() else set()
        for name in sorted(set(views) - present):
            failures.append(f"{level}/{name} is missing")
        for name in sorted(present - set(views)):
            failures.append(f"{level}/{name} is no view of the hand-off")
        for name in sorted(set(views) & present, key=lambda name: (views[name][0], name)):
            path = folder / name
            if path.stat().st_size == 0:
                failures.append(f"{level}/{name} is empty")
            view, condition = views[name]
            rows.append((f"{level}/{name}", view, condition, f"{path.stat().st_size:,}", sha256(path)))

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    title = "Hand-off views"
    text = [title, "=" * len(title), "",
            f"Written by scripts/handoff_manifest.py from commit {commit} ({state}) of the project.",
            "The views were written by ``make handoff`` from the final ECO databases and the sign-off "
            "command's extraction of them."]
    if builds:
        text.append(f"The databases come from ``make signoff`` started at commit {', '.join(builds)}.")
    else:
        text.append("No ``make signoff`` start is recorded beside the databases, so their commit is not known here.")
    text.append("")
    text.extend(table(rows, ("File", "View", "Corner or mode", "Bytes", "SHA-256")))
    args.out.write_text("\n".join(text) + "\n")
    print(f"handoff_manifest: {len(rows)} views in {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        sys.exit(1)
