import argparse
import re
import sys

MODES = ("func", "shift", "capture")
CHECKS = ("setup", "hold")
EDGES = ("rise", "fall")


class Unreadable(Exception):
    pass


def timing_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    header = re.compile(r"(corner|database|parasitics) \S+|unannotated drivers (\d+)")
    slack = re.compile(r"(\w+) (setup|hold) ([-+]?\d+\.\d+) ns at (\S+)")
    figures = {}
    unannotated = None
    for number, line in enumerate(lines, 1):
        if match := header.fullmatch(line):
            if match.group(2) is not None:
                unannotated = int(match.group(2))
        elif match := slack.fullmatch(line):
            figures[match.group(1), match.group(2)] = (float(match.group(3)), match.group(4))
        else:
            raise Unreadable(f"{path}, line {number} can't be parsed: {line}")
    missing = [f"{mode} {check}" for mode in MODES for check in CHECKS if (mode, check) not in figures]
    if missing or unannotated is None:
        raise Unreadable(f"{path} lacks {', '.join(missing) or 'the annotation count'}")
    return figures, unannotated


def clock_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    insertion = re.compile(r"  insertion, (rise|fall)  (-?\d+\.\d+) ns at (\S+), margin (-?\d+\.\d+) ns")
    figures = {}
    mode = None
    for number, line in enumerate(lines, 1):
        if match := re.match(r"mode (\w+), period", line):
            mode = match.group(1)
        elif line.startswith("  insertion,"):
            match = insertion.fullmatch(line)
            if not match or mode is None:
                raise Unreadable(f"{path}, line {number} can't be parsed: {line}")
            figures[mode, match.group(1)] = (float(match.group(2)), match.group(3))
    missing = [f"{mode} {edge}" for mode in MODES for edge in EDGES if (mode, edge) not in figures]
    if missing:
        raise Unreadable(f"{path} lacks the insertion of {', '.join(missing)}")
    if not any(line == "CLOCK-TREE PASS" or line.startswith("CLOCK-TREE FAIL") for line in lines):
        raise Unreadable(f"{path} has no verdict")
    return figures


def labelled(text):
    parts = text.split(":", 2)
    if len(parts) != 3 or parts[1] not in ("slow", "fast"):
        sys.exit(f"CORNER-FIGURES ERROR: {text} is not LABEL:CORNER:FILE")
    return parts


parser = argparse.ArgumentParser()
parser.add_argument("--timing", type=labelled, action="append", default=[], help="LABEL:CORNER:REPORT")
parser.add_argument("--clock-tree", type=labelled, action="append", default=[], help="LABEL:CORNER:REPORT")
parser.add_argument("--slack-limit", type=float, default=0.0)
parser.add_argument("--insertion-limit", type=float, default=3.5)
args = parser.parse_args()
if not args.timing and not args.clock_tree:
    sys.exit("CORNER-FIGURES ERROR: no report given")

try:
    timing = {(label, corner): timing_report(path) for label, corner, path in args.timing}
    clocks = {(label, corner): clock_report(path) for label, corner, path in args.clock_tree}
except Unreadable as error:
    print(f"CORNER-FIGURES ERROR: {error}")
    sys.exit(2)

labels = list(dict.fromkeys(label for label, _ in list(timing) + list(clocks)))
misses = []


def row(name, values, unit="ns"):
    cells = [f"{value:+9.3f}" if value is not None else f"{'-':>9}" for value in values]
    change = ""
    if len(values) == 2 and None not in values:
        change = f"{values[1] - values[0]:+9.3f}"
    print(f"{name:<34}{''.join(f'{cell:>12}' for cell in cells)}{change:>12}  {unit}")


# SLACK
if timing:
    print(f"{'worst slack':<34}{''.join(f'{label:>12}' for label in labels)}{'change' if len(labels) == 2 else '':>12}")
    for corner in ("slow", "fast"):
        for check in CHECKS:
            for mode in MODES:
                values = [timing[label, corner][0][mode, check][0] if (label, corner) in timing else None
                          for label in labels]
                row(f"{check}, {corner}, {mode}", values)
    for (label, corner), (figures, unannotated) in timing.items():
        print(f"{label}, {corner}: {unannotated} drivers without parasitics")
        for (mode, check), (slack, pin) in figures.items():
            if slack < args.slack_limit:
                misses.append(f"{label}: {check} slack {slack:+.4f} ns under {args.slack_limit:+.3f} ns, "
                              f"{mode} mode, {corner} corner, at {pin}")
    counts = {unannotated for _, unannotated in timing.values()}
    if len(counts) > 1:
        misses.append(f"drivers without parasitics differ between runs: {sorted(counts)}")

# CLOCK INSERTION
# The limit holds at the slow corner, and the fast corner is shown beside it.
if clocks:
    print(f"{'core clock insertion':<34}{''.join(f'{label:>12}' for label in labels)}{'change' if len(labels) == 2 else '':>12}")
    for corner in ("slow", "fast"):
        for edge in EDGES:
            worst = {}
            for label in labels:
                if (label, corner) in clocks:
                    worst[label] = max((clocks[label, corner][mode, edge] + (mode,) for mode in MODES),
                                       key=lambda entry: entry[0])
            row(f"{edge}, {corner}, latest sink", [worst[label][0] if label in worst else None for label in labels])
            if corner == "slow":
                row(f"{edge}, margin to {args.insertion_limit:.2f} ns",
                    [args.insertion_limit - worst[label][0] if label in worst else None for label in labels])
            for label, (insertion, pin, mode) in worst.items():
                print(f"  {label}: {pin} in {mode} mode")
                if corner == "slow" and insertion > args.insertion_limit:
                    misses.append(f"{label}: core clock insertion {insertion:.3f} ns over {args.insertion_limit:.2f} ns, "
                                  f"{'rising' if edge == 'rise' else 'falling'} edge, at {pin} in {mode} mode")

for miss in misses:
    print(f"CORNER-FIGURES FAIL: {miss}")
if not misses:
    print("CORNER-FIGURES PASS")
sys.exit(1 if misses else 0)
