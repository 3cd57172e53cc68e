import argparse
import sys
from pathlib import Path

PERIODS = {"func": {"core_clk": 9.765625, "sample_clk": 244.140625, "ring_clk": 100.0},
           "shift": {"core_clk": 40.0}, "capture": {"core_clk": 40.0}}


def fail_to_run(message):
    print(f"CLOCK-SKEW ERROR: {message}")
    sys.exit(2)


def load(path, mode):
    """Arrivals from the clock's own edge, by pin, for each clock that reaches it."""
    rows = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail_to_run(str(error))
    for line in lines:
        fields = line.split("\t")
        if len(fields) < 3:
            fail_to_run(f"{path}: unparsed line: {line}")
        pin, cell = fields[:2]
        for entry in fields[2:]:
            try:
                clock, source, rise_early, rise_late, fall_early, fall_late = entry.split()
                offset = PERIODS[mode][clock] / 2 if source == "v" else 0.0
            except (ValueError, KeyError):
                fail_to_run(f"{path}: unparsed entry: {entry}")
            value = lambda text: None if text == "---" else float(text) - offset
            rows.append({"pin": pin, "cell": cell, "clock": clock,
                         "rise": (value(rise_early), value(rise_late)),
                         "fall": (value(fall_early), value(fall_late))})
    if not rows:
        fail_to_run(f"{path} is empty")
    return rows


def latencies(rows, clock, latch_edge, srams, measure, latches):
    found = {}
    for row in rows:
        macro = row["cell"].startswith("RM_IHPSG13")
        latch = row["cell"].startswith("sg13g2_dl")
        if row["clock"] != clock or (macro and not srams) or (latch and not latches):
            continue
        pair = row[latch_edge if latch else "rise"]
        if pair[0] is not None:
            found.setdefault(row["pin"], []).append(pair)
    result = {}
    for pin, pairs in found.items():
        early = min(pair[0] for pair in pairs)
        late = max(pair[1] for pair in pairs)
        result[pin] = (early + late) / 2 if measure == "midpoint" else late
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder with func.tsv, shift.tsv and capture.tsv of clock_arrivals.tcl")
    arguments = parser.parse_args()
    data = {mode: load(Path(arguments.folder) / f"{mode}.tsv", mode) for mode in PERIODS}

    # One change a row, from the sign-off's measure to the project's clock tree check.
    steps = [
        ("shift", "fall", False, "midpoint", True, "midpoint at the active edge, latches at the falling edge"),
        ("shift", "rise", False, "midpoint", True, "latches at the rising edge"),
        ("shift", "rise", False, "midpoint", False, "latches left out"),
        ("shift", "rise", False, "late", False, "late arrival in place of the midpoint"),
        ("shift", "rise", True, "late", False, "SRAM clock pins added"),
        ("func", "rise", True, "late", False, "func mode in place of shift"),
        ("func", "fall", False, "midpoint", True, "func mode, sign-off's measure"),
        ("shift", "fall", True, "late", True, "late arrival at the active edge, latches and SRAMs"),
    ]
    print("core_clk at the slow corner")
    for mode, edge, srams, measure, latches, label in steps:
        pins = latencies(data[mode], "core_clk", edge, srams, measure, latches)
        if not pins:
            fail_to_run(f"no core_clk pins in {mode}")
        low = min(pins, key=pins.get)
        high = max(pins, key=pins.get)
        print(f"{pins[high] - pins[low]:.3f} ns  {len(pins):5d} pins  {mode:7s}  {label}"
              f"  ({low} {pins[low]:.3f} to {high} {pins[high]:.3f})")


if __name__ == "__main__":
    main()
