#!/usr/bin/env python3
"""Wall time of each flow step of one level, from the flow's logs, as a table for a run record."""

import argparse
import pathlib
import re
import sys

ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\.")

# Steps grouped into the stages that the run records name
STAGES = [
    ("synthesis", ("1_",)),
    ("floorplan", ("2_",)),
    ("placement", ("3_",)),
    ("clock tree", ("4_",)),
    ("global route", ("5_1_",)),
    ("detailed route", ("5_2_",)),
    ("fill and report", ("5_3_", "6_")),
]


def seconds(log, others):
    """Sum of the Elapsed time lines of one log. A script run through the flow's 'run' target
    writes none, so its time is taken from the log's modification against the last log
    written before it."""
    total = 0.0
    found = False
    for line in log.read_text(errors="replace").splitlines():
        match = ELAPSED.match(line)
        if match:
            hours, minutes, secs = match.groups()
            total += int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)
            found = True
    if found:
        return total
    written = log.stat().st_mtime
    earlier = [other.stat().st_mtime for other in others if other.stat().st_mtime < written]
    if not earlier:
        raise ValueError(f"{log}: no 'Elapsed time' line and no earlier log to time it from")
    estimated.append(log.name)
    return written - max(earlier)


estimated = []


def clock(value):
    value = int(round(value))
    return f"{value // 3600}:{value % 3600 // 60:02d}:{value % 60:02d}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=pathlib.Path, help="the level's logs folder, e.g. build/sfd_top/logs/ihp-sg13g2/sfd_top")
    parser.add_argument("--variants", nargs="+", default=["base", "eco"])
    args = parser.parse_args()

    rows = []
    every_log = [path for variant in args.variants for path in (args.logs / variant).glob("*.log")
                 if not path.name.endswith(".tmp.log")]
    for variant in args.variants:
        folder = args.logs / variant
        if not folder.is_dir():
            sys.exit(f"stage_times: {folder} not found")
        logs = sorted(path for path in folder.glob("*.log") if not path.name.endswith(".tmp.log"))
        if not logs:
            sys.exit(f"stage_times: no logs in {folder}")
        times = {log.name: seconds(log, every_log) for log in logs}
        if variant == "base":
            for stage, prefixes in STAGES:
                chosen = [name for name in times if name.startswith(prefixes)]
                if chosen:
                    rows.append((stage, sum(times[name] for name in chosen)))
        else:
            rows.append((f"{variant} stage", sum(times.values())))

    width = max(len(stage) for stage, _ in rows)
    rule = "=" * width + "  " + "=" * 8
    print(rule)
    print("Stage".ljust(width) + "  " + "Wall")
    print(rule)
    for stage, value in rows:
        print(stage.ljust(width) + "  " + clock(value))
    print(rule)
    if estimated:
        print(f"From file times: {', '.join(estimated)}")


if __name__ == "__main__":
    main()
