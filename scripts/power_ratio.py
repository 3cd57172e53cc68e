#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
NUMBER = r"([-+0-9.eE]+)"


def fail_to_run(message):
    print(f"POWER-RATIO ERROR: {message}")
    sys.exit(2)


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail_to_run(f"cannot read {path}: {error}")
    dump = re.search(r"^dump (\S+)", text, re.M)
    annotated = re.search(r"^annotated pins (\d+) of (\d+)", text, re.M)
    if not dump or not annotated:
        fail_to_run(f"{path} does not name its dump and annotated pins")
    # The first table is the design's, ahead of the list of the highest instances.
    table = text.split("Group", 1)
    if len(table) != 2:
        fail_to_run(f"{path} has no power table")
    powers = {}
    for name in GROUPS + ("Total",):
        match = re.search(rf"^{name}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s", table[1], re.M)
        if not match:
            fail_to_run(f"{path} has no line '{name}' in its power table")
        powers[name] = float(match.group(4))
    groups_sum = sum(powers[name] for name in GROUPS)
    if abs(groups_sum - powers["Total"]) > 0.01 * powers["Total"] + 1e-6:
        fail_to_run(f"{path}: groups add up to {groups_sum:.4e} W, the total is {powers['Total']:.4e} W")
    powers["cells"] = powers["Total"] - powers["Macro"] - powers["Pad"]
    powers["dump"] = dump.group(1)
    powers["annotated"] = f"{annotated.group(1)} of {annotated.group(2)}"
    return powers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--search", required=True, help="report of the full-search window")
    parser.add_argument("--capture", required=True, help="report of the capture window")
    parser.add_argument("--idle", required=True, help="report of the armed idle window")
    parser.add_argument("--capture-limit", type=float, default=0.25)
    parser.add_argument("--idle-limit", type=float, default=0.15)
    parser.add_argument("--search-limit-mw", type=float, help="largest full-search standard-cell power")
    parser.add_argument("--search-near-mw", type=float, nargs=2, metavar=("MW", "PERCENT"),
                        help="a full-search standard-cell power that the figure must stay within PERCENT of")
    args = parser.parse_args()

    runs = {"full search": read_report(args.search), "capture": read_report(args.capture),
            "armed idle": read_report(args.idle)}
    full = runs["full search"]["cells"]
    if full <= 0.0:
        fail_to_run(f"full-search standard-cell power is {full} W")

    print(f"{'window':<12} {'cells mW':>9} {'macros mW':>10} {'pads mW':>8} {'total mW':>9} {'ratio':>7} {'limit':>6}  dump")
    limits = {"full search": None, "capture": args.capture_limit, "armed idle": args.idle_limit}
    misses = []
    for name, powers in runs.items():
        ratio = powers["cells"] / full
        limit = limits[name]
        limit_text = f"{100 * limit:5.1f}%" if limit is not None else "     -"
        print(f"{name:<12} {1e3 * powers['cells']:9.3f} {1e3 * powers['Macro']:10.3f} {1e3 * powers['Pad']:8.3f} "
              f"{1e3 * powers['Total']:9.3f} {100 * ratio:6.1f}% {limit_text}  {powers['dump']} "
              f"({powers['annotated']} pins)")
        if limit is not None and ratio > limit:
            misses.append(f"{name} standard-cell power is {100 * ratio:.1f}% of full search, above {100 * limit:.0f}%")
    for miss in misses:
        print(f"POWER-RATIO FAIL: {miss}")
    if args.search_limit_mw is not None:
        verdict = "PASS" if 1e3 * full <= args.search_limit_mw else "FAIL"
        relation = "within" if verdict == "PASS" else "over"
        print(f"POWER-TARGET {verdict}: full-search standard-cell power {1e3 * full:.3f} mW, "
              f"{relation} {args.search_limit_mw:.1f} mW")
        if verdict == "FAIL":
            sys.exit(1)
    if args.search_near_mw is not None:
        reference, percent = args.search_near_mw
        change = 100 * (1e3 * full - reference) / reference
        verdict = "PASS" if abs(change) <= percent else "FAIL"
        print(f"POWER-TARGET {verdict}: full-search standard-cell power {1e3 * full:.3f} mW, "
              f"{change:+.2f}% from {reference:.2f} mW, {'within' if verdict == 'PASS' else 'outside'} {percent:.1f}%")
        if verdict == "FAIL":
            sys.exit(1)
    if misses:
        sys.exit(1)
    print("POWER-RATIO PASS: capture {:.1f}% (limit {:.0f}%), armed idle {:.1f}% (limit {:.0f}%)".format(
        100 * runs["capture"]["cells"] / full, 100 * args.capture_limit,
        100 * runs["armed idle"]["cells"] / full, 100 * args.idle_limit))


if __name__ == "__main__":
    main()
