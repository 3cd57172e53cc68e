#!/usr/bin/env python3
import argparse
import re
import sys

PAD = re.compile(r"^\s*(sg13g2_IOPad\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


# The equivalence check reads pad cells as boxes with free outputs, so an input held at a port
# would stop at its pad. Each pad becomes the assignment that its Liberty function states.
def pad_as_wires(match):
    master = match.group(1)
    pins = {name: net for name, net in PIN.findall(match.group(3).strip()) if net}
    if master.startswith("sg13g2_IOPad") and len(pins) < 2:
        return ""
    if master.startswith("sg13g2_IOPadIn"):
        return f"  assign {pins['p2c']} = {pins['pad']} ;"
    if master.startswith("sg13g2_IOPadOut"):
        return f"  assign {pins['pad']} = {pins['c2p']} ;"
    if not pins:
        return ""
    sys.exit(f"no rule for the pad cell {master}")


def remove_ports(text, top, ports):
    start = re.search(r"^module %s\b" % re.escape(top), text, re.M)
    if start is None:
        sys.exit(f"no module {top}")
    header_end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():header_end].strip(" (\n").split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"not every port of {sorted(ports)} is on {top}")
    header = "module %s (%s" % (top, ",\n    ".join(kept))
    body_end = text.index("endmodule", header_end)
    body = text[header_end:body_end]
    for port in ports:
        body = re.sub(r"^(\s*)(input|output|inout)(\s.*\b%s\s*;)" % re.escape(port), r"\1wire\3", body, flags=re.M)
    return text[:start.start()] + header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--pads-as-wires", action="store_true")
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()
    if arguments.remove_port:
        text = remove_ports(text, arguments.top, set(arguments.remove_port))
    if arguments.pads_as_wires:
        text = PAD.sub(pad_as_wires, text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
