#!/usr/bin/env python3
"""Hand-off readback against the sign-off command's timing of the same level, mode by mode and corner by corner.

The worst setup and hold slack must match the sign-off figures, and so must every endpoint's own
worst slack, since a wrong port budget can leave the worst path alone.
"""

import argparse
import json
import pathlib
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CHECKS = {"max": "setup", "min": "hold"}

# The record check holds a slack to 2% of the period
RECORD_PERCENT = 2.0


def read_timing(path, strict):
    """Worst slack by side, and each endpoint's worst slack by side, from rows of the sign-off command's form.

    Names lose their escapes, which differ between a database and a netlist. With strict, a row of
    any other kind fails, since the readback writes only these.
    """
    worst = {}
    ends = {}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "slack" and len(fields) == 7 and fields[1] in CHECKS:
                side, slack, end = fields[1], float(fields[4]), fields[5].replace("\\", "")
                key = (side, end)
                ends[key] = min(slack, ends.get(key, slack))
                continue
            if kind == "worst" and len(fields) == 3 and fields[1] in CHECKS:
                worst[fields[1]] = float(fields[2])
                continue
        except ValueError:
            pass
        if kind == "end" and len(fields) == 1:
            finished = True
        elif strict or kind in ("slack", "worst", "end"):
            raise ValueError(f"{path}:{number}: cannot read {line[:120]!r}")
    if not finished:
        raise ValueError(f"{path} is cut off")
    if set(worst) != set(CHECKS) or not ends:
        raise ValueError(f"{path}: no worst slacks or no endpoints")
    return worst, ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="the sign-off command's output folder")
    parser.add_argument("--readback", required=True, type=pathlib.Path, help="folder of MODE_CORNER.tsv")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+", choices=sorted(CORNERS))
    parser.add_argument("--table", required=True, type=pathlib.Path)
    args = parser.parse_args()

    figures = json.loads((args.signoff / "report.json").read_text())["figures"]
    tolerance = figures["period_ns"] * RECORD_PERCENT / 100

    failures = []

    # Every mode and corner that the sign-off command timed must be read back
    timed = {(mode, corner) for mode in args.modes for corner in args.corners}
    full_names = {full: corner for corner, full in CORNERS.items()}
    for name in sorted(figures):
        found = re.fullmatch(r"(setup|hold)_slack_(\w+)_ns", name)
        if not found:
            continue
        mode_corner = found.group(2)
        corner = next((full for full in full_names if mode_corner.endswith("_" + full)), None)
        if corner is None:
            failures.append(f"sign-off figure {name} names no known corner")
        elif (mode_corner[:-len(corner) - 1], full_names[corner]) not in timed:
            failures.append(f"sign-off figure {name}: that mode and corner is not read back")

    rows = []
    largest = (0.0, "-")
    for mode in args.modes:
        for corner in args.corners:
            signoff_worst, signoff_ends = read_timing(args.signoff / "timing" / mode / CORNERS[corner] / "sta.tsv", False)
            our_worst, our_ends = read_timing(args.readback / f"{mode}_{corner}.tsv", True)
            for side, check in CHECKS.items():
                label = f"{mode} {corner} {check}"
                recorded = figures.get(f"{check}_slack_{mode}_{CORNERS[corner]}_ns")
                if recorded is None:
                    failures.append(f"{label}: report.json has no figure")
                elif abs(recorded - signoff_worst[side]) > 1e-6:
                    failures.append(f"{label}: sta.tsv gives {signoff_worst[side]:.6f} ns and report.json {recorded:.6f} ns")
                difference = our_worst[side] - signoff_worst[side]
                if abs(difference) > tolerance:
                    failures.append(f"{label}: worst slack {our_worst[side]:.4f} ns against {signoff_worst[side]:.4f} ns")

                # Endpoint by endpoint
                ours = {end: slack for (end_side, end), slack in our_ends.items() if end_side == side}
                theirs = {end: slack for (end_side, end), slack in signoff_ends.items() if end_side == side}
                only_ours = sorted(set(ours) - set(theirs))
                only_theirs = sorted(set(theirs) - set(ours))
                for end in only_ours[:5]:
                    failures.append(f"{label}: {end} is timed in the readback only")
                for end in only_theirs[:5]:
                    failures.append(f"{label}: {end} is timed at sign-off only")
                if len(only_ours) + len(only_theirs) > 10:
                    failures.append(f"{label}: {len(only_ours) + len(only_theirs)} endpoints are timed on one side only")
                worst_end = (0.0, "-")
                off = 0
                for end in set(ours) & set(theirs):
                    step = ours[end] - theirs[end]
                    if abs(step) > abs(worst_end[0]):
                        worst_end = (step, end)
                    if abs(step) > tolerance:
                        off += 1
                        if off <= 5:
                            failures.append(f"{label}: {end} {ours[end]:.4f} ns against {theirs[end]:.4f} ns")
                if off > 5:
                    failures.append(f"{label}: {off} endpoints differ by more than {tolerance:.4f} ns")
                if abs(worst_end[0]) > abs(largest[0]):
                    largest = (worst_end[0], f"{label} at {worst_end[1]}")
                rows.append((mode, corner, check, our_worst[side], signoff_worst[side], difference,
                             len(set(ours) & set(theirs)), worst_end[0]))

    lines = [f"{args.level}: hand-off readback against sign-off, slack in ns, tolerance {tolerance:.4f} ns "
             f"({RECORD_PERCENT:g}% of the {figures['period_ns']:g} ns period)",
             "",
             f"{'mode':<13}{'corner':<7}{'check':<6}{'readback':>10}{'sign-off':>10}{'diff ps':>9}"
             f"{'endpoints':>11}{'largest ps':>12}"]
    for mode, corner, check, ours, theirs, difference, count, endpoint in rows:
        lines.append(f"{mode:<13}{corner:<7}{check:<6}{ours:>10.4f}{theirs:>10.4f}{difference * 1000:>9.1f}"
                     f"{count:>11}{endpoint * 1000:>12.1f}")
    lines.append("")
    lines.append(f"largest endpoint difference {largest[0] * 1000:.1f} ps ({largest[1]})")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append("FAIL" if failures else "PASS")
    args.table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"handoff_compare: {error}", file=sys.stderr)
        sys.exit(1)
