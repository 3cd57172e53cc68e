#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import NetlistError, read_verilog

MACRO_CELL = re.compile(r"RM_IHPSG13_1P_\w+")
ENABLES = ("A_MEN", "A_BIST_MEN")
CLOCKS = ("A_CLK", "A_BIST_CLK")
MACROS = 10
CORE_PERIOD_NS = 9.765625


def fail_to_run(message):
    print(f"SRAM-IDLE ERROR: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd", help="dump of the idle window, as cut by vcd_window.py")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="badalona_acq")
    parser.add_argument("--scope", default="power_tb.dut")
    args = parser.parse_args()

    # MACRO PINS
    try:
        design = read_verilog(args.netlist, args.top)
    except NetlistError as error:
        fail_to_run(str(error))
    macros = sorted(name for name, instance in design.instances.items() if MACRO_CELL.fullmatch(instance.cell))
    if len(macros) != MACROS:
        fail_to_run(f"{args.netlist} holds {len(macros)} SRAM macros, expected {MACROS}")
    watched = {}               # net -> list of (macro, pin)
    constants = {}
    for macro in macros:
        for pin in ENABLES + CLOCKS:
            bits = design.instances[macro].pins.get(pin)
            if not bits or len(bits) != 1 or bits[0] is None:
                fail_to_run(f"{macro} has no net on {pin}")
            net = bits[0].lstrip("\\")
            if net.startswith("1'b"):
                constants[(macro, pin)] = net[-1]
            else:
                watched.setdefault(net, []).append((macro, pin))

    # DUMP
    try:
        source = open(args.vcd)
    except OSError as error:
        fail_to_run(str(error))
    scopes = []
    codes = {}                 # code -> net
    tick_ns = None
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            match = re.match(r"\$timescale\s+(\d+)\s*(ps|ns|fs)", line)
            if not match:
                fail_to_run(f"unparsed timescale: {line.strip()}")
            tick_ns = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[match.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var" and ".".join(scopes) == args.scope:
            name = words[4].lstrip("\\")
            if name in watched:
                codes[words[3]] = name
        elif words[0] == "$enddefinitions":
            break
    if tick_ns is None:
        fail_to_run(f"{args.vcd} has no timescale")
    absent = sorted(set(watched) - set(codes.values()))
    if absent:
        fail_to_run(f"{args.vcd} does not hold the nets {', '.join(absent)}")

    value = {net: "x" for net in watched}
    since = {net: 0 for net in watched}
    high_ticks = {net: 0 for net in watched}
    unknown_ticks = {net: 0 for net in watched}
    rises = {net: 0 for net in watched}
    time = 0

    def settle(net, now):
        if value[net] == "1":
            high_ticks[net] += now - since[net]
        elif value[net] != "0":
            unknown_ticks[net] += now - since[net]
        since[net] = now

    for line in source:
        if line.startswith("#"):
            time = int(line[1:])
            continue
        if line[0] in "01xzXZ":
            code = line[1:].strip()
            if code in codes:
                net = codes[code]
                new = line[0].lower()
                settle(net, time)
                if new == "1" and value[net] == "0" and time > 0:
                    rises[net] += 1
                value[net] = new
    for net in watched:
        settle(net, time)
    window_ns = time * tick_ns
    if window_ns <= 0.0:
        fail_to_run(f"{args.vcd} holds an empty window")

    # RESULT
    misses = []
    print(f"sram-idle: {args.vcd}, {window_ns / 1000.0:.3f} us of armed idle, {len(macros)} macros")
    print(f"{'macro':<36} {'pin':<11} {'net':<28} {'high cycles':>11} {'unknown':>8} {'rises':>6}")
    for macro in macros:
        for pin in ENABLES + CLOCKS:
            if (macro, pin) in constants:
                level = constants[(macro, pin)]
                print(f"{macro:<36} {pin:<11} {'tied ' + level:<28} {'-':>11} {'-':>8} {'-':>6}")
                if level != "0" and pin in ENABLES:
                    misses.append(f"{macro} {pin} is tied to {level}")
                continue
            net = next(net for net, users in watched.items() if (macro, pin) in users)
            high = high_ticks[net] * tick_ns / CORE_PERIOD_NS
            unknown = unknown_ticks[net] * tick_ns / CORE_PERIOD_NS
            print(f"{macro:<36} {pin:<11} {net:<28} {high:11.1f} {unknown:8.1f} {rises[net]:6d}")
            if pin in ENABLES and (high_ticks[net] or unknown_ticks[net]):
                misses.append(f"{macro} {pin} is high or unknown for {high + unknown:.1f} core cycles")
            if pin in CLOCKS and (rises[net] or unknown_ticks[net]):
                misses.append(f"{macro} {pin} has {rises[net]} rising edges and {unknown:.1f} unknown cycles")
    for miss in misses:
        print(f"SRAM-IDLE FAIL: {miss}")
    if misses:
        sys.exit(1)
    print(f"SRAM-IDLE PASS: no enable high and no clock edge on the {len(macros)} macros in {window_ns / 1000.0:.1f} us")


if __name__ == "__main__":
    main()
