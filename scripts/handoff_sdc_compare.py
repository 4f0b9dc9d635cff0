#!/usr/bin/env python3
"""Compare worst slacks under the source and the hand-off constraints, mode by mode and corner by corner."""

import argparse
import re
import sys

FIGURES = ["setup", "hold", "setup_from_inputs", "setup_to_outputs", "hold_from_inputs", "hold_to_outputs"]
WARNING = re.compile(r"warning", re.I)
JOINT = "all"


class Unreadable(Exception):
    pass


def read_log(path, corners):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    figures = {}
    warnings = []
    reading = False
    for line in lines:
        if line.startswith("CHECK reading"):
            reading = True
        elif line.startswith("CHECK read done"):
            reading = False
        words = line.split()
        if len(words) == 4 and words[0] == "CHECK" and words[2] in FIGURES:
            figures.setdefault(words[1], {})[words[2]] = None if words[3] == "none" else float(words[3])
        if WARNING.search(line):
            warnings.append((reading, line.strip()))
    if "CHECK done" not in lines:
        raise Unreadable(f"{path} does not end with CHECK done")
    for corner in corners:
        missing = [name for name in FIGURES if name not in figures.get(corner, {})]
        if missing:
            raise Unreadable(f"{path} lacks {', '.join(missing)} at {corner}")
    return figures, warnings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="folder of MODE_SESSION_source.log and MODE_SESSION_handoff.log,"
                        f" SESSION a corner or '{JOINT}'")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    joint = parser.add_mutually_exclusive_group()
    joint.add_argument("--joint", action="store_true", help=f"also compare the sessions '{JOINT}' with every corner")
    joint.add_argument("--joint-self", action="store_true", help=f"also compare the hand-off session '{JOINT}' with"
                       " the hand-off's own sessions of one corner")
    parser.add_argument("--single-tolerance", type=float, required=True, help="ns, one corner a session")
    parser.add_argument("--joint-tolerance", type=float, default=0.0005, help="ns, every corner in one session")
    options = parser.parse_args()

    faults = []
    rows = []
    self_rows = []
    sessions = [(corner, [corner], options.single_tolerance) for corner in options.corners]
    if options.joint:
        sessions.append((JOINT, options.corners, options.joint_tolerance))
    try:
        for mode in options.modes:
            for session, corners, tolerance in sessions:
                source, source_warnings = read_log(f"{options.logs}/{mode}_{session}_source.log", corners)
                handoff, handoff_warnings = read_log(f"{options.logs}/{mode}_{session}_handoff.log", corners)
                for reading, line in source_warnings:
                    if reading:
                        faults.append(f"{mode} {session}: the source constraints warn: {line}")
                for _, line in handoff_warnings:
                    faults.append(f"{mode} {session}: the hand-off read warns: {line}")
                for corner in corners:
                    for name in FIGURES:
                        before, after = source[corner][name], handoff[corner][name]
                        if (before is None) != (after is None):
                            faults.append(f"{mode} {corner}: {name} is {before} with the source constraints, {after}"
                                          " with the hand-off")
                            continue
                        difference = 0.0 if before is None else after - before
                        rows.append((mode, session, corner, name, before, after, difference))
                        if abs(difference) > tolerance:
                            where = "in one session for all corners" if session == JOINT else "alone"
                            faults.append(f"{mode} {corner} {where}: {name} slack {after:.4f} ns with the hand-off"
                                          f" constraints, {before:.4f} ns with the source, {difference:+.4f} ns off")
        if options.joint_self:
            for mode in options.modes:
                joint_figures, joint_warnings = read_log(f"{options.logs}/{mode}_{JOINT}_handoff.log", options.corners)
                for _, line in joint_warnings:
                    faults.append(f"{mode} {JOINT}: the hand-off read warns: {line}")
                for corner in options.corners:
                    alone, _ = read_log(f"{options.logs}/{mode}_{corner}_handoff.log", [corner])
                    for name in FIGURES:
                        before, after = alone[corner][name], joint_figures[corner][name]
                        if (before is None) != (after is None):
                            faults.append(f"{mode} {corner}: {name} is {before} with the hand-off constraints alone,"
                                          f" {after} in one session for all corners")
                            continue
                        difference = 0.0 if before is None else after - before
                        self_rows.append((mode, corner, name, before, after, difference))
                        if abs(difference) > options.joint_tolerance:
                            faults.append(f"{mode} {corner} in one session for all corners: {name} slack {after:.4f} ns"
                                          f" with the hand-off constraints, {before:.4f} ns with them alone,"
                                          f" {difference:+.4f} ns off")
    except Unreadable as error:
        print(f"ERROR {error}")
        sys.exit(2)

    print(f"{'mode':<6}{'session':<9}{'corner':<7}{'worst slack':<20}{'source ns':>11}{'hand-off ns':>13}"
          f"{'difference':>12}")
    for mode, session, corner, name, before, after, difference in rows:
        shown = [f"{value:.4f}" if value is not None else "none" for value in (before, after)]
        print(f"{mode:<6}{session:<9}{corner:<7}{name:<20}{shown[0]:>11}{shown[1]:>13}{difference:>+12.4f}")
    if self_rows:
        print()
        print(f"{'mode':<6}{'corner':<7}{'worst slack':<20}{'alone ns':>11}{'all in one ns':>15}{'difference':>12}")
        for mode, corner, name, before, after, difference in self_rows:
            shown = [f"{value:.4f}" if value is not None else "none" for value in (before, after)]
            print(f"{mode:<6}{corner:<7}{name:<20}{shown[0]:>11}{shown[1]:>15}{difference:>+12.4f}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"hand-off constraints: {len(faults)} faults")
        sys.exit(1)
    worst = max(abs(row[6]) for row in rows if row[1] != JOINT)
    print(f"hand-off constraints: no warning, slacks within {options.single_tolerance} ns of the source's corner by"
          f" corner (at most {worst:.4f} ns off)" +
          (f", and within {options.joint_tolerance} ns with every corner in one session" if options.joint else "") +
          (f", and within {options.joint_tolerance} ns of themselves with every corner in one session"
           if options.joint_self else ""))


if __name__ == "__main__":
    main()
