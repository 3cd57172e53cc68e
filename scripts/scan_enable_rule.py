import argparse
import re
import sys
from pathlib import Path

# Exit 1 is a pin left unreached or a rule missed, and 2 a report that could not be read.
CLASSES = ["scan flops", "clock gates"]
NUMBER = r"(-?\d+\.\d+)"
HEADER = {
    "database": r"(\S+)",
    "parasitics": r"(\S+)",
    "constraints": r"(.+)",
    "test period": NUMBER + " ns",
    "func period": NUMBER + " ns",
    "pad cell": r"(\S+) \((\S+)\)",
    "tree": r"(\d+) drivers, (\d+) without parasitics",
    "gates without a test pin": r"(.+)",
    "other loads": r"(.+)",
}
COUNTS = {
    "instances": r"(\d+)",
    "pins": r"(\d+)",
    "reached": r"(\d+)",
    "unreached": r"(.+)",
}
FIGURES = {
    "scan_en late arrival": NUMBER + r" ns at (\S+)",
    "scan_en early arrival": NUMBER + r" ns at (\S+)",
    "core_clk early arrival": NUMBER + r" ns at (\S+)",
    "core_clk late arrival": NUMBER + r" ns at (\S+)",
    "setup time": NUMBER + " to " + NUMBER + " ns",
    "hold time": NUMBER + " to " + NUMBER + " ns",
    "uncertainty": NUMBER + " ns setup, " + NUMBER + " ns hold",
    "setup slack at test period": NUMBER + r" ns at (\S+)",
    "setup slack at func period": NUMBER + r" ns at (\S+)",
    "hold slack": NUMBER + r" ns at (\S+)",
    "settle before the edge": NUMBER + " ns by pin, " + NUMBER + " ns from the extremes",
    "hold after the edge": NUMBER + " ns by pin, " + NUMBER + " ns from the extremes",
}


def fail_to_run(message):
    print(f"SCAN-ENABLE ERROR: {message}")
    sys.exit(2)


def load(path, corner):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail_to_run(str(error))
    if not lines or lines[0] != f"scan_en at the {corner} corner":
        fail_to_run(f"{path} is not a report of the {corner} corner")

    report = {"header": {}, "sections": {}, "fails": [], "passed": False}
    periods = {}
    target = report["header"]
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}, line {number}"
        if not line:
            continue
        if line.startswith("SCAN-ENABLE FAIL: "):
            report["fails"].append(line)
            continue
        if line == "SCAN-ENABLE PASS":
            report["passed"] = True
            continue
        key, separator, value = line.partition(": ")
        if not separator:
            fail_to_run(f"{where} can't be parsed: {line}")
        if key == "section":
            if value not in CLASSES or value in report["sections"]:
                fail_to_run(f"{where}: unexpected section {value}")
            target = report["sections"][value] = {}
            continue
        if key == "other loads":
            target = report["header"]
        match = re.fullmatch(r"setup slack at (\d+\.\d+) ns", key)
        if match and target is not report["header"]:
            name = "test" if float(match.group(1)) == periods.get("test") else "func"
            if float(match.group(1)) != periods.get(name):
                fail_to_run(f"{where}: setup slack at no period of the header")
            key = f"setup slack at {name} period"
        patterns = HEADER if target is report["header"] else {**COUNTS, **FIGURES}
        if key not in patterns or key in target:
            fail_to_run(f"{where} can't be parsed: {line}")
        match = re.fullmatch(patterns[key], value)
        if not match:
            fail_to_run(f"{where} can't be parsed: {line}")
        target[key] = match.groups()
        if key.endswith(" period") and target is report["header"]:
            periods[key.split()[0]] = float(match.group(1))

    missing = [key for key in HEADER if key not in report["header"]]
    missing += [f"section {name}" for name in CLASSES if name not in report["sections"]]
    for name, section in report["sections"].items():
        missing += [f"{name}: {key}" for key in COUNTS if key not in section]
        if section.get("reached", ("0",))[0] != "0":
            missing += [f"{name}: {key}" for key in FIGURES if key not in section]
    if missing:
        fail_to_run(f"{path} lacks {', '.join(missing)}")
    if not report["fails"] and not report["passed"]:
        fail_to_run(f"{path} has no result line")
    return report


def value(section, key, index=0):
    return float(section[key][index])


def bound(sections):
    """The tester's settle and hold times over every SCE pin, from the extremes of each class."""
    settle = (max(value(section, "scan_en late arrival") for section in sections)
              - min(value(section, "core_clk early arrival") for section in sections)
              + max(value(section, "setup time", 1) for section in sections)
              + max(value(section, "uncertainty", 0) for section in sections))
    keep = (max(value(section, "core_clk late arrival") for section in sections)
            - min(value(section, "scan_en early arrival") for section in sections)
            + max(value(section, "hold time", 1) for section in sections)
            + max(value(section, "uncertainty", 1) for section in sections))
    return settle, keep


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--settle", type=float, required=True, help="ns before the edge at the pads")
    parser.add_argument("--hold", type=float, required=True, help="ns after the edge at the pads")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    corners = {"slow": load(arguments.slow, "slow"), "fast": load(arguments.fast, "fast")}
    fails = []
    rows = []
    for corner, report in corners.items():
        fails += [f"{line} ({corner})" for line in report["fails"]]
        for name, section in report["sections"].items():
            instances, pins, reached = (int(section[key][0]) for key in ("instances", "pins", "reached"))
            if not instances == pins == reached:
                fails.append(f"SCAN-ENABLE FAIL: {name} at the {corner} corner: {reached} of {pins} SCE pins "
                             f"reached on {instances} cells")
    counts = {corner: [report["sections"][name]["pins"][0] for name in CLASSES] for corner, report in corners.items()}
    if counts["slow"] != counts["fast"]:
        fails.append(f"SCAN-ENABLE FAIL: the corners count different pins, {counts['slow']} and {counts['fast']}")

    complete = all(int(report["sections"][name]["reached"][0]) > 0
                   for report in corners.values() for name in CLASSES)
    if complete:
        labels = [
            ("SCE pins reached", lambda section: f"{section['reached'][0]} of {section['pins'][0]}"),
            ("scan_en late arrival", lambda section: f"{value(section, 'scan_en late arrival'):.3f}"),
            ("scan_en early arrival", lambda section: f"{value(section, 'scan_en early arrival'):.3f}"),
            ("core_clk early arrival", lambda section: f"{value(section, 'core_clk early arrival'):.3f}"),
            ("core_clk late arrival", lambda section: f"{value(section, 'core_clk late arrival'):.3f}"),
            ("setup time, largest", lambda section: f"{value(section, 'setup time', 1):.3f}"),
            ("hold time, largest", lambda section: f"{value(section, 'hold time', 1):.3f}"),
            ("setup slack, test period", lambda section: f"{value(section, 'setup slack at test period'):.3f}"),
            ("setup slack, func period", lambda section: f"{value(section, 'setup slack at func period'):.3f}"),
            ("hold slack", lambda section: f"{value(section, 'hold slack'):.3f}"),
            ("settle before the edge, by pin", lambda section: f"{value(section, 'settle before the edge'):.3f}"),
            ("settle, from the extremes", lambda section: f"{value(section, 'settle before the edge', 1):.3f}"),
            ("hold after the edge, by pin", lambda section: f"{value(section, 'hold after the edge'):.3f}"),
            ("hold, from the extremes", lambda section: f"{value(section, 'hold after the edge', 1):.3f}"),
        ]
        rows.append(f"{'figure (ns)':32}" + "".join(f"{name + ', ' + corner:>22}" for name in CLASSES
                                                     for corner in corners))
        for label, show in labels:
            rows.append(f"{label:32}" + "".join(f"{show(corners[corner]['sections'][name]):>22}"
                                                for name in CLASSES for corner in corners))

        # The rule covers every SCE pin at both corners.
        rows.append("")
        need = {corner: bound(list(report["sections"].values())) for corner, report in corners.items()}
        for index, (what, limit) in enumerate([("settle before the edge", arguments.settle),
                                               ("hold after the edge", arguments.hold)]):
            corner = max(need, key=lambda name: need[name][index])
            worst = need[corner][index]
            rows.append(f"{what}, every SCE pin: {need['slow'][index]:.3f} ns slow, {need['fast'][index]:.3f} ns fast, "
                        f"rule {limit:.1f} ns")
            if worst > limit:
                fails.append(f"SCAN-ENABLE FAIL: {what} needs {worst:.3f} ns at the {corner} corner, "
                             f"over the rule's {limit:.1f} ns")

    summary = ["scan_en against the rising core_clk edge, both at their pads", ""] + rows + [""]
    summary += fails if fails else ["SCAN-ENABLE PASS"]
    text = "\n".join(summary) + "\n"
    parts = [text] + [Path(path).read_text() for path in (arguments.slow, arguments.fast)]
    Path(arguments.output).write_text("\n".join(parts))
    print(text, end="")
    sys.exit(1 if fails else 0)


if __name__ == "__main__":
    main()
