import argparse
import csv
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
DROP = re.compile(r"^power: (VDD|VSS) worst drop ([0-9.]+) mV \(([0-9.]+)%\)")


def fail_to_run(message):
    print(f"STRAP-CURRENTS ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def drops(folder):
    log = Path(folder) / "ir_scaled.log"
    if not log.exists():
        fail_to_run(f"missing {log}")
    found = {}
    for line in log.read_text().splitlines():
        match = DROP.match(line)
        if match:
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if set(found) != set(NETS):
        fail_to_run(f"{log} gives the drop of {sorted(found)} only")
    return found


def straps(folder, net):
    table = Path(folder) / f"{net}.straps.tsv"
    if not table.exists():
        fail_to_run(f"missing {table}")
    rows = {}
    with table.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                rows[row["pad"]] = (float(row["fed_ma"]), float(row["strap_ma"]))
            except (KeyError, TypeError, ValueError):
                fail_to_run(f"cannot read {table}: {row}")
    if "total" not in rows or "other pad cells" not in rows:
        fail_to_run(f"{table} has no total or other row")
    return rows


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="drop check folder of the start layout")
    parser.add_argument("--after", required=True, help="drop check folder of the changed layout")
    parser.add_argument("--unbonded", required=True, help="folder with a drop check folder per pair left out")
    parser.add_argument("--pairs", nargs="+", required=True)
    arguments = parser.parse_args()

    # DROP PER RAIL
    before = drops(arguments.before)
    after = drops(arguments.after)
    print("Drop at 1.25 times full-search power, all six pairs bonded\n")
    print(table(["rail", "release 1.0", "release 1.1"],
                [[net, f"{before[net][0]:.2f} mV ({before[net][1]:.3f}%)",
                  f"{after[net][0]:.2f} mV ({after[net][1]:.3f}%)"] for net in NETS]))

    # STRAP CURRENTS
    print("\nCurrent in mA fed by each pad and crossing the pad ring's inner edge within its cell\n")
    rows = []
    for net in NETS:
        old = straps(arguments.before, net)
        new = straps(arguments.after, net)
        if set(old) != set(new):
            fail_to_run(f"the two {net} tables name different pads")
        for pad in sorted(name for name in old if name not in ("total", "other pad cells")):
            rows.append([pad, f"{old[pad][0]:.2f}", f"{old[pad][1]:.2f}", f"{new[pad][0]:.2f}", f"{new[pad][1]:.2f}"])
        for name in ("other pad cells", "total"):
            rows.append([f"{net} {name}", "", f"{old[name][1]:.2f}", "", f"{new[name][1]:.2f}"])
        share_old = 100.0 * old["other pad cells"][1] / old["total"][1]
        share_new = 100.0 * new["other pad cells"][1] / new["total"][1]
        rows.append([f"{net} share along the rails", "", f"{share_old:.1f}%", "", f"{share_new:.1f}%"])
    print(table(["pad", "1.0 fed", "1.0 own strap", "1.1 fed", "1.1 own strap"], rows))

    # ONE PAIR UNBONDED
    print("\nRelease 1.1 with one pair unbonded, at 1.25 times full-search power\n")
    rows = []
    for pair in arguments.pairs:
        folder = Path(arguments.unbonded) / pair
        found = drops(folder)
        strongest = max((row[1], name) for net in NETS for name, row in straps(folder, net).items()
                        if name not in ("total", "other pad cells"))
        rows.append([pair] + [f"{found[net][0]:.2f} mV ({found[net][1]:.3f}%)" for net in NETS]
                    + [f"{strongest[0]:.2f} ({strongest[1]})"])
    print(table(["unbonded pair", "VDD", "VSS", "largest strap current, mA"], rows))


if __name__ == "__main__":
    main()
