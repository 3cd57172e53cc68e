#!/usr/bin/env python3
import argparse
import sys

from netlist import NetlistError, drivers, read_design, read_liberty

MISSED = 1
CANNOT_RUN = 2


# CLOCK TRACE
# Each net maps to {source: (fewest gates, most gates)} over every path back to a source, a
# source being a port, a register output, a tie or an undriven net. Paths go through a clock
# gate by its clock pin alone and through every other cell by all of its inputs.

def trace_clocks(cells, driver):
    sources = {}

    def trace(net):
        if net in sources:
            if sources[net] is None:
                raise NetlistError(f"the clock path loops through net {net}")
            return sources[net]
        sources[net] = None
        origin = driver.get(net)
        if net.startswith("1'b"):
            found = {"tie": (0, 0)}
        elif origin is None:
            found = {"undriven " + net: (0, 0)}
        elif origin[0] == "port":
            found = {"port " + origin[1]: (0, 0)}
        else:
            instance = origin[0]
            cell = cells[instance.cell]
            if cell.kind in ("flop", "latch"):
                found = {"register " + instance.name: (0, 0)}
            else:
                if cell.kind == "clock_gate":
                    inputs = [(cell.clock_pin, 1)]
                else:
                    inputs = [(name, 0) for name, direction in cell.pins.items()
                              if direction in ("input", "inout") and name in instance.pins]
                found = {} if inputs else {"tie": (0, 0)}
                for name, added in inputs:
                    for input_net in instance.pins[name]:
                        for source, (fewest, most) in trace(input_net).items():
                            fewest, most = fewest + added, most + added
                            if source in found:
                                fewest = min(found[source][0], fewest)
                                most = max(found[source][1], most)
                            found[source] = (fewest, most)
        sources[net] = found
        return found

    return trace


# REPORT

def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat Verilog netlist or DEF")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top")
    parser.add_argument("--clock", action="append", default=None,
                        help="clock ports whose paths count (default core_clk, sample_clk and ring_clk)")
    parser.add_argument("--root", default="core_clk", help="port from which gating levels are counted")
    parser.add_argument("--min-share", type=float, default=90.0, help="percent of flops behind a gate")
    parser.add_argument("--max-levels", type=int, default=2)
    arguments = parser.parse_args()
    clocks = ["port " + name for name in (arguments.clock or ["core_clk", "sample_clk", "ring_clk"])]
    root = "port " + arguments.root

    try:
        cells = read_liberty(arguments.liberty)
        design = read_design(arguments.netlist, arguments.top)
        driver = drivers(design, cells)
        if root not in ("port " + name for name in design.ports):
            raise NetlistError(f"{arguments.netlist}: no port {arguments.root}")
        trace = trace_clocks(cells, driver)
        flops = [instance for instance in design.instances.values()
                 if instance.cell in cells and cells[instance.cell].kind == "flop"]
        if not flops:
            raise NetlistError(f"{arguments.netlist}: no flops")
        gated = 0
        ungated_units = {}
        unclocked = []
        levels = {}
        deepest = []
        for flop in flops:
            nets = flop.pins.get(cells[flop.cell].clock_pin) or [None]
            if nets[0] is None:
                unclocked.append(flop.name)
                continue
            paths = {source: count for source, count in trace(nets[0]).items() if source in clocks}
            if not paths:
                unclocked.append(flop.name)
                continue
            if min(fewest for fewest, _ in paths.values()) >= 1:
                gated += 1
            else:
                unit = ".".join(flop.name.split(".")[:2])
                ungated_units[unit] = ungated_units.get(unit, 0) + 1
            if root in paths:
                most = paths[root][1]
                levels[most] = levels.get(most, 0) + 1
                if most > arguments.max_levels:
                    deepest.append(flop.name)
    except NetlistError as error:
        print(f"GATING ERROR: {error}")
        return CANNOT_RUN

    share = 100.0 * gated / len(flops)
    most_levels = max(levels) if levels else 0
    print(f"flops: {len(flops)}")
    print(f"flops behind a clock gate: {gated} ({share:.1f}%)")
    print("ungated flops by unit: " + ", ".join(
        f"{unit} {count}" for unit, count in sorted(ungated_units.items(), key=lambda item: -item[1])))
    print(f"flops without a clock from {', '.join(name[5:] for name in clocks)}: {len(unclocked)}")
    print(f"flops by gating levels from {arguments.root}: "
          + ", ".join(f"{count} at {level}" for level, count in sorted(levels.items())))
    print(f"most gating levels from {arguments.root}: {most_levels}")

    misses = []
    if share < arguments.min_share:
        misses.append(f"{share:.1f}% of flops gated, below {arguments.min_share:g}%")
    if deepest:
        misses.append(f"{len(deepest)} flops behind more than {arguments.max_levels} gates, such as {deepest[0]}")
    if not levels:
        misses.append(f"no flop is clocked from {arguments.root}")
    for miss in misses:
        print(f"GATING FAIL: {miss}")
    if misses:
        return MISSED
    print("GATING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
