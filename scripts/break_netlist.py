#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import NetlistError, drivers, read_liberty, read_verilog


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


class Editor:
    def __init__(self, design):
        self.design = design
        self.loads = design.connections()
        self.edits = {}            # instance name -> {pin: new net}
        self.new_wires = []

    def instance(self, name):
        instance = self.design.instances.get(name)
        if instance is None:
            raise NetlistError(f"{self.design.path}: no instance {name}")
        return instance

    def net(self, instance, pin):
        nets = instance.pins.get(pin)
        if not nets or len(nets) != 1 or nets[0] is None:
            raise NetlistError(f"{instance.name}: pin {pin} is not connected to one net")
        return nets[0]

    def connect(self, instance, pin, net):
        self.net(instance, pin)
        self.edits.setdefault(instance.name, {})[pin] = net

    def wire(self, name):
        self.new_wires.append(name)
        return name

    def write(self, path):
        text = self.design.text
        pieces = []
        position = 0
        for instance in sorted((self.design.instances[name] for name in self.edits), key=lambda item: item.start):
            body = text[instance.start:instance.end]
            for pin, net in self.edits[instance.name].items():
                body, count = re.subn(r"(\.%s\s*\()[^()]*(\))" % re.escape(pin),
                                      lambda match: match.group(1) + verilog_name(net) + match.group(2), body)
                if count != 1:
                    raise NetlistError(f"{instance.name}: cannot rewrite pin {pin}")
            pieces.append(text[position:instance.start])
            pieces.append(body)
            position = instance.end
        pieces.append(text[position:])
        result = "".join(pieces)
        header = re.search(r"^\s*module\s+%s\b[^;]*;\n" % re.escape(self.design.top), result, re.M)
        if header is None:
            raise NetlistError(f"{self.design.path}: cannot find the header of {self.design.top}")
        declarations = "".join(f"  wire {verilog_name(name)};\n" for name in self.new_wires)
        result = result[:header.end()] + declarations + result[header.end():]
        with open(path, "w") as output:
            output.write(result)


# BREAKS

def float_output(editor, port):
    pads = [instance for instance, pin in editor.loads.get(port, []) if "c2p" in instance.pins]
    if len(pads) != 1:
        raise NetlistError(f"{port}: {len(pads)} output pads on the port")
    editor.connect(pads[0], "c2p", editor.wire(f"{port}_floating"))
    return f"{pads[0].name} c2p left undriven"


def bypass_gate(editor, name):
    gate = editor.instance(name)
    clock = editor.net(gate, "CLK")
    gated = editor.net(gate, "GCLK")
    moved = 0
    for instance, pin in editor.loads.get(gated, []):
        if instance is not gate:
            editor.connect(instance, pin, clock)
            moved += 1
    if moved == 0:
        raise NetlistError(f"{name} drives nothing")
    return f"{moved} pins moved from the output of {name} to its clock"


def stack_gates(editor, names):
    gates = [editor.instance(name) for name in names]
    for upper, lower in zip(gates, gates[1:]):
        editor.connect(lower, "CLK", editor.net(upper, "GCLK"))
    return "clock pins rewired so that " + " drives ".join(names)


def skip_tail(editor, cells, report, chain):
    tails = dict(re.findall(r"^chain (\d+) flops \d+ head \S+ tail (\S+)$", open(report).read(), re.M))
    if chain not in tails:
        raise NetlistError(f"{report}: no chain {chain}")
    tail = editor.instance(tails[chain].replace("\\", ""))
    tail_output = editor.net(tail, "Q")
    port = f"scan_out[{chain}]"
    pads = [instance for instance, pin in editor.loads.get(port, []) if "c2p" in instance.pins]
    if len(pads) != 1:
        raise NetlistError(f"{port}: {len(pads)} output pads on the port")
    driver = drivers(editor.design, cells)

    # Walk back from the pad through the test_mode gate and any buffers to the pin on the tail output.
    def search(instance, pin, depth):
        net = editor.net(instance, pin)
        if net == tail_output:
            return instance, pin
        origin = driver.get(net)
        if depth == 0 or origin is None or origin[0] == "port" or cells[origin[0].cell].kind != "logic":
            return None
        source = origin[0]
        for name, direction in cells[source.cell].pins.items():
            if direction == "input" and name in source.pins:
                found = search(source, name, depth - 1)
                if found:
                    return found
        return None

    found = search(pads[0], "c2p", 6)
    if found is None:
        raise NetlistError(f"{tail.name} does not reach {port}")
    instance, pin = found
    editor.connect(instance, pin, editor.net(tail, "SCD"))
    return f"{port} skips the tail {tail.name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top")
    parser.add_argument("--liberty", action="append", default=[], help="cell views, needed to follow a chain")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--float-output", metavar="PORT", help="leave the core side of an output pad undriven")
    action.add_argument("--bypass-gate", metavar="GATE", help="move every load of a clock gate to its clock")
    action.add_argument("--stack-gates", metavar="GATE,GATE,...", help="clock each gate from the one before")
    action.add_argument("--skip-chain-tail", metavar="REPORT:CHAIN",
                        help="take out the tail flop of a chain named in the flow's chain report")
    arguments = parser.parse_args()

    try:
        editor = Editor(read_verilog(arguments.netlist, arguments.top))
        if arguments.float_output:
            done = float_output(editor, arguments.float_output)
        elif arguments.bypass_gate:
            done = bypass_gate(editor, arguments.bypass_gate)
        elif arguments.stack_gates:
            done = stack_gates(editor, arguments.stack_gates.split(","))
        else:
            report, _, chain = arguments.skip_chain_tail.rpartition(":")
            if not arguments.liberty:
                raise NetlistError("--skip-chain-tail needs --liberty")
            done = skip_tail(editor, read_liberty(arguments.liberty), report, chain)
        editor.write(arguments.output)
    except (NetlistError, OSError) as error:
        sys.exit(f"break_netlist: {error}")
    print(f"{arguments.output}: {done}")


if __name__ == "__main__":
    main()
