#!/usr/bin/env python3
import argparse
import os
import sys

CHECKS = {("input", "max"): "input setup", ("input", "min"): "input hold",
          ("output", "max"): "output setup", ("output", "min"): "output hold"}
RUNS = ("flat_board", "flat", "view", "view_underated")


def fail_to_run(message):
    print(f"BUDGETS ERROR: {message}")
    sys.exit(2)


def read(path, mode, corner, ends):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail_to_run(str(error))
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 9 or (fields[3], fields[4]) not in CHECKS:
            fail_to_run(f"{path}: unparsed line: {line}")
        run_mode, run_corner, port, direction, delay, clock, slack, inner, end_clock = fields
        if (run_mode, run_corner) != (mode, corner):
            fail_to_run(f"{path} holds {run_mode} at {run_corner}, not {mode} at {corner}")
        try:
            value = None if slack == "-" else float(slack)
        except ValueError:
            fail_to_run(f"{path}: unparsed slack: {line}")
        if clock != "-" and value is not None and end_clock != clock:
            fail_to_run(f"{path}: the path of clock {clock} ends at clock {end_clock}: {line}")
        rows[(port, direction, delay, clock)] = value
        ends[(port, direction, delay, clock)] = (inner, end_clock)
    if not rows:
        fail_to_run(f"{path} is empty")
    return rows


def cell(value):
    return "none" if value is None else f"{value:+.3f}"


def table(mode, corner, runs):
    header = ("Port", "Check", "Flat, board driver", "Flat", "View", "View - flat", "View, no derate")
    rows = []
    for port, direction, delay, clock in runs["flat"]:
        if clock != "-":
            continue
        board, flat, view, underated = (runs[run][(port, direction, delay, clock)] for run in RUNS)
        difference = None if flat is None or view is None else view - flat
        rows.append((port, CHECKS[(direction, delay)], cell(board), cell(flat), cell(view), cell(difference),
                     cell(underated)))
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"{mode} mode, {corner}, worst slack in ns:")
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", help="folder of MODE_CORNER_RUN.tsv files")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="optimism allowed, in ns")
    args = parser.parse_args()
    if not os.path.isdir(args.runs):
        fail_to_run(f"no folder {args.runs}")

    # READ
    # Every run of every view is read before anything is judged, so that a missing one stops the check.
    results = {}
    flat_ends = {}
    for mode in args.modes:
        for corner in args.corners:
            flat_ends[(mode, corner)] = {}
            runs = {run: read(os.path.join(args.runs, f"{mode}_{corner}_{run}.tsv"), mode, corner,
                              flat_ends[(mode, corner)] if run == "flat" else {}) for run in RUNS}
            if any(rows.keys() != runs["flat"].keys() for rows in runs.values()):
                fail_to_run(f"the runs of {mode} at {corner} time different ports")
            results[(mode, corner)] = runs

    # TABLES
    for (mode, corner), runs in results.items():
        table(mode, corner, runs)

    # OPTIMISM
    # The view must be no more optimistic than flat timing, on the worst path of each port and
    # check and on that of each clock, and must time every check that flat timing does. A port
    # and check fails once, on its largest optimism.
    # Where flat timing's worst path of a port ends with no clock, at a pin that case analysis
    # cuts off, no arc can carry it: that row is judged on the port's worst clocked path, and
    # the path is named. A port whose timed paths all end so fails.
    failures = {}
    worst = None
    for (mode, corner), runs in results.items():
        for (port, direction, delay, clock), flat in runs["flat"].items():
            view = runs["view"][(port, direction, delay, clock)]
            name = f"{port} {CHECKS[(direction, delay)]} {mode} {corner}"
            at = "" if clock == "-" else f" at {clock}"
            if flat is None:
                continue
            inner, end_clock = flat_ends[(mode, corner)][(port, direction, delay, clock)]
            if clock == "-" and end_clock == "-":
                clocked = [slack for (other, *check, other_clock), slack in runs["flat"].items()
                           if (other, *check) == (port, direction, delay) and other_clock != "-" and slack is not None]
                if not clocked:
                    failures.setdefault(name, (float("inf"), f"flat timing's path ends unclocked at {inner} "
                                                             f"({flat:+.3f} ns), and no arc can carry it"))
                    continue
                print(f"BUDGETS NOTE: {name}: flat timing's worst path ends unclocked at {inner} ({flat:+.3f} ns), "
                      f"where no arc can reach; judged on its worst clocked path ({min(clocked):+.3f} ns)")
                flat = min(clocked)
            if view is None:
                failures.setdefault(name, (float("inf"), f"view has no arc{at}, flat timing has {flat:+.3f} ns"))
                continue
            difference = view - flat
            if worst is None or difference > worst[0]:
                worst = (difference, f"{name}{at}")
            if difference > args.tolerance and difference > failures.get(name, (-1.0,))[0]:
                failures[name] = (difference, f"view optimistic by {difference:.3f} ns{at}")
    for name, (difference, text) in failures.items():
        print(f"BUDGETS FAIL: {name}: {text}")
    if failures:
        sys.exit(1)
    ports = len({key[0] for runs in results.values() for key in runs["flat"]})
    arcs = sum(1 for runs in results.values() for key, flat in runs["flat"].items() if flat is not None)
    summary = "no check" if worst is None else f"worst view - flat {worst[0]:+.3f} ns, {worst[1]}"
    print(f"BUDGETS PASS: {len(results)} views, {ports} ports, {arcs} timed rows, {summary}")


if __name__ == "__main__":
    main()
