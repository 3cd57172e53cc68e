import argparse
import re
import statistics
import sys


def net_caps(path):
    """Total capacitance of each net in pF, by name, with the file's C_UNIT applied."""
    names = {}
    caps = {}
    scale = None
    in_map = False
    try:
        with open(path) as lines:
            for line in lines:
                if line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
                elif line.startswith("*NAME_MAP"):
                    in_map = True
                elif line.startswith("*D_NET"):
                    in_map = False
                    _, name, total = line.split()[:3]
                    caps[names.get(name, name)] = float(total)
                elif in_map and (entry := re.match(r"(\*\d+)\s+(\S+)", line)):
                    names[entry.group(1)] = entry.group(2)
                elif line.strip():
                    in_map = False
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"SPEF-CAPS ERROR: {path}: {error}")
    if scale is None or not caps:
        sys.exit(f"SPEF-CAPS ERROR: {path} has no C_UNIT or no net")
    return {name: total * scale for name, total in caps.items()}


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--largest", type=int, default=8)
parser.add_argument("--net", action="append", default=[], help="regular expression of nets to list")
args = parser.parse_args()

before = net_caps(args.before)
after = net_caps(args.after)
common = [name for name in before if name in after]
lost = [name for name in before if name not in after]
if lost:
    print(f"SPEF-CAPS ERROR: {len(lost)} nets of {args.before} missing from {args.after}, first {lost[0]}")
    sys.exit(2)

total_before = sum(before[name] for name in common)
total_after = sum(after[name] for name in common)
print(f"nets {len(common)}, total {total_before:.2f} pF without fill, {total_after:.2f} pF with it "
      f"({100 * (total_after / total_before - 1):+.2f}%)")

# Nets of 5 fF and more, so that short stubs do not crowd the list.
changes = sorted(((after[name] / before[name] - 1, name) for name in common if before[name] >= 0.005))
values = [change for change, _ in changes]
print(f"change of nets from 5 fF: median {100 * statistics.median(values):+.1f}%, "
      f"90th percentile {100 * values[int(0.9 * (len(values) - 1))]:+.1f}%, largest {100 * values[-1]:+.1f}%")


def show(name):
    print(f"  {name:<48} {1000 * before[name]:9.2f} fF {1000 * after[name]:9.2f} fF "
          f"{100 * (after[name] / before[name] - 1):+7.1f}%")


print("largest relative increase")
for _, name in reversed(changes[-args.largest:]):
    show(name)
for pattern in args.net:
    matched = sorted((name for name in common if re.fullmatch(pattern, name)), key=lambda name: -before[name])
    print(f"nets matching {pattern}: {len(matched)}")
    for name in matched[:args.largest]:
        show(name)
