#!/usr/bin/env python3
import argparse
import sys

CHECKS = {("input", "max"): "input setup", ("input", "min"): "input hold",
          ("output", "max"): "output setup", ("output", "min"): "output hold"}


def fail_to_run(message):
    print(f"BUDGETS ERROR: {message}")
    sys.exit(2)


def read(path):
    rows = {}
    corners = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail_to_run(str(error))
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 6 or (fields[2], fields[3]) not in CHECKS:
            fail_to_run(f"{path}: unparsed line: {line}")
        corner, port, direction, delay, slack, inner = fields
        corners.add(corner)
        rows[(port, direction, delay)] = None if slack == "-" else float(slack)
    if not rows:
        fail_to_run(f"{path} is empty")
    if len(corners) != 1:
        fail_to_run(f"{path} mixes corners {' '.join(sorted(corners))}")
    return corners.pop(), rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat_board", help="flat timing with the board's driving cells")
    parser.add_argument("flat", help="flat timing without them")
    parser.add_argument("view", help="the Liberty view")
    parser.add_argument("view_underated", help="the Liberty view without the derates")
    args = parser.parse_args()
    corners, runs = zip(*(read(path) for path in (args.flat_board, args.flat, args.view, args.view_underated)))
    if len(set(corners)) != 1:
        fail_to_run(f"the runs are of different corners: {' '.join(corners)}")
    if any(run.keys() != runs[1].keys() for run in runs):
        fail_to_run("the runs time different ports")

    def cell(value):
        return "none" if value is None else f"{value:+.3f}"

    header = ("Port", "Check", "Flat, board driver", "Flat", "View", "View - flat", "View, no derate")
    table = []
    for port, direction, delay in runs[1]:
        board, flat, view, underated = (run[(port, direction, delay)] for run in runs)
        difference = None if flat is None or view is None else view - flat
        table.append((port, CHECKS[(direction, delay)], cell(board), cell(flat), cell(view), cell(difference),
                      cell(underated)))
    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"{corners[0]}, worst slack in ns:")
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()


if __name__ == "__main__":
    main()
