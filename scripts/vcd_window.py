#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import NetlistError, read_verilog

UNITS = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}


def fail_to_run(message):
    print(f"VCD-WINDOW ERROR: {message}")
    sys.exit(2)


def figure(log_text, name):
    values = re.findall(rf"^FIGURE {name} ([0-9.]+)\s*$", log_text, re.M)
    if len(values) != 1:
        fail_to_run(f"the bench log holds {len(values)} lines 'FIGURE {name}', expected one")
    return float(values[0])


def new_codes(taken):
    # Codes of a fresh range, clear of those that the simulator gave out.
    number = 0
    while True:
        number += 1
        digits = []
        value = number
        while value:
            value, digit = divmod(value, 94)
            digits.append(chr(33 + digit))
        code = "}" + "".join(digits)
        if code not in taken:
            yield code


# HEADER
# The dump holds the top module's nets only. Each cell pin gets an alias of the net on it, so that
# the power tool, which reads activity at pins, sees every pin of the flat netlist.
def read_header(source, scope):
    header = []
    tick_fs = None
    scopes = []
    nets = {}                  # net name in the dump -> (code, width, low index)
    close_line = None
    for line in source:
        header.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:])
            if "$end" not in text:
                following = next(source)
                header.append(following)
                text += " " + following
            match = re.match(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                fail_to_run(f"unparsed timescale: {text.strip()}")
            tick_fs = int(match.group(1)) * UNITS[match.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            if ".".join(scopes) == scope:
                close_line = len(header) - 1
            scopes.pop()
        elif words[0] == "$var" and ".".join(scopes) == scope:
            width = int(words[2])
            code = words[3]
            name = words[4]
            low = 0
            if len(words) > 6 and words[5].startswith("["):
                match = re.match(r"\[(\d+)(?::(\d+))?\]", words[5])
                if not match:
                    fail_to_run(f"unparsed range in: {line.strip()}")
                low = int(match.group(2) if match.group(2) is not None else match.group(1))
            nets[name.lstrip("\\")] = (code, width, low)
        elif words[0] == "$enddefinitions":
            break
    else:
        fail_to_run("the dump has no $enddefinitions")
    if tick_fs is None:
        fail_to_run("the dump has no $timescale")
    if close_line is None:
        fail_to_run(f"the dump has no scope {scope}")
    return header, tick_fs, nets, close_line


def pin_aliases(netlist_path, top, nets, taken):
    try:
        design = read_verilog(netlist_path, top)
    except NetlistError as error:
        fail_to_run(str(error))
    codes = new_codes(taken)
    bit_codes = {}             # (vector code, bit position from the right) -> code of that bit
    lines = []
    pins = 0
    missing = 0
    for instance in design.instances.values():
        scope_lines = []
        for pin, bits in instance.pins.items():
            for position, net in enumerate(bits):
                pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                if net is None or net.startswith("1'b"):
                    continue
                net = net.lstrip("\\")
                code = None
                if net in nets and nets[net][1] == 1:
                    code = nets[net][0]
                else:
                    match = re.match(r"(.*)\[(\d+)\]$", net)
                    if match and match.group(1) in nets:
                        vector_code, width, low = nets[match.group(1)]
                        offset = int(match.group(2)) - low
                        if 0 <= offset < width:
                            key = (vector_code, offset)
                            if key not in bit_codes:
                                bit_codes[key] = next(codes)
                                lines.append(f"$var wire 1 {bit_codes[key]} {match.group(1)}[{match.group(2)}] $end\n")
                            code = bit_codes[key]
                if code is None:
                    missing += 1
                    continue
                scope_lines.append(f"$var wire 1 {code} {pin_name} $end\n")
                pins += 1
        if scope_lines:
            scope_name = instance.name.lstrip("\\")
            lines.append(f"$scope module {scope_name} $end\n")
            lines.extend(scope_lines)
            lines.append("$upscope $end\n")
    return lines, bit_codes, pins, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("log", help="bench log with the FIGURE power_from_ns and power_to_ns lines")
    parser.add_argument("out")
    parser.add_argument("--netlist", help="flat netlist whose cell pins get aliases of their nets")
    parser.add_argument("--top", default="badalona_acq")
    parser.add_argument("--scope", default="power_tb.dut", help="scope of the netlist in the dump")
    args = parser.parse_args()

    try:
        log_text = open(args.log).read()
        source = open(args.vcd)
    except OSError as error:
        fail_to_run(str(error))
    if "POWER-BENCH PASS" not in log_text:
        fail_to_run(f"{args.log} has no POWER-BENCH PASS line")
    from_ns = figure(log_text, "power_from_ns")
    to_ns = figure(log_text, "power_to_ns")
    if to_ns <= from_ns:
        fail_to_run(f"window from {from_ns} ns to {to_ns} ns is empty")

    header, tick_fs, nets, close_line = read_header(source, args.scope)
    aliases, bit_codes, pins, missing = [], {}, 0, 0
    if args.netlist:
        taken = {code for code, _, _ in nets.values()}
        aliases, bit_codes, pins, missing = pin_aliases(args.netlist, args.top, nets, taken)
    split = {}
    for (vector_code, offset), code in bit_codes.items():
        split.setdefault(vector_code, []).append((offset, code))

    out = open(args.out, "w")
    out.writelines(header[:close_line])
    out.writelines(aliases)
    out.writelines(header[close_line:])

    # VALUE CHANGES
    # Values are followed from the start, so the window opens with every signal at its value then.
    # Changes at the closing time are left out, because a window cut on clock edges would otherwise
    # count one edge more than it spans.
    start = round(from_ns * 1e6 / tick_fs)
    stop = round(to_ns * 1e6 / tick_fs)
    values = {}
    opened = False
    time = 0
    changes = 0

    def bit_lines(code, text):
        vector = text[1:].split()[0]
        for offset, bit_code in split[code]:
            bit = vector[-1 - offset] if offset < len(vector) else ("0" if vector[0] == "1" else vector[0])
            yield f"{bit}{bit_code}"

    for line in source:
        if line.startswith("#"):
            time = int(line[1:])
            if time >= stop:
                break
            if time > start and not opened and not values:
                fail_to_run(f"{args.vcd} starts at #{time}, after the window opens at #{start}")
            if time >= start:
                if not opened:
                    out.write("#0\n$dumpvars\n")
                    for code, text in values.items():
                        out.write(text + "\n")
                        if code in split:
                            out.writelines(f"{bit}\n" for bit in bit_lines(code, text))
                    out.write("$end\n")
                    opened = True
                if time > start:
                    out.write(f"#{time - start}\n")
            continue
        text = line.strip()
        if not text or text.startswith("$"):
            continue
        if text[0] in "01xzXZ":
            code = text[1:]
        elif text[0] in "bBrR":
            parts = text.split()
            if len(parts) != 2:
                fail_to_run(f"unparsed value change at #{time}: {text}")
            code = parts[1]
        else:
            fail_to_run(f"unparsed line at #{time}: {text}")
        values[code] = text
        if opened:
            out.write(text + "\n")
            if code in split:
                out.writelines(f"{bit}\n" for bit in bit_lines(code, text))
            changes += 1
    if not opened:
        fail_to_run(f"{args.vcd} ends at #{time}, before the window opens at #{start}")
    if time < stop:
        fail_to_run(f"{args.vcd} ends at #{time}, before the window closes at #{stop}")
    out.write(f"#{stop - start}\n")
    out.close()
    print(f"vcd-window: {args.vcd} from {from_ns:.3f} ns to {to_ns:.3f} ns "
          f"({(to_ns - from_ns) / 1000.0:.3f} us), {changes} changes, "
          f"{len(nets)} nets, {pins} pin aliases, {missing} pins on no dumped net")


if __name__ == "__main__":
    main()
