#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter


class Unreadable(Exception):
    pass


def fail_to_run(message):
    print(f"HANDOFF ERROR: {message}")
    sys.exit(2)


def bits(name, width):
    if not width:
        return [name]
    high, low = (int(value) for value in width.strip("[]").split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(high, low - step, -step)]


# READERS
# Each returns the signal ports as {name: direction} and the supply names it holds.

def read_lef(path, top):
    text = open(path).read()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
    if not size:
        raise Unreadable("no SIZE")
    signals, supplies, ports = {}, set(), []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin_body)
        use = re.search(r"USE\s+(\w+)\s*;", pin_body)
        if not direction or not use:
            raise Unreadable(f"pin {name} has no DIRECTION or USE")
        if use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
        else:
            signals[name] = direction.group(1).lower()
        for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S):
            layers = re.findall(r"LAYER\s+(\S+)\s*;", port.group(1))
            rects = re.findall(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;", port.group(1))
            if len(layers) != 1 or len(rects) != 1:
                raise Unreadable(f"a port of {name} is not one rectangle on one layer")
            ports.append((name, layers[0], tuple(float(value) for value in rects[0])))
    obstructions = []
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.append((layer, tuple(float(value) for value in words[1:5])))
    return signals, supplies, {"ports": ports, "obstructions": obstructions}


def read_liberty(path, top):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    signals, supplies, facts = {}, set(), {}
    stack = []
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;')
    for match in token.finditer(text):
        group, group_name, attribute, value = match.groups()
        if group:
            stack.append((group, group_name))
            if group == "library" and len(stack) == 1:
                facts["library"] = group_name
        elif attribute:
            if not stack:
                raise Unreadable(f"attribute {attribute} outside any group")
            kind, name = stack[-1]
            if kind == "library" and attribute in ("nom_voltage", "nom_temperature"):
                facts[attribute] = float(value)
            elif kind == "pin" and attribute == "direction" and len(stack) >= 2:
                signals[name] = value.strip()
        elif match.group(0) == "}":
            if not stack:
                raise Unreadable("unbalanced braces")
            kind, name = stack.pop()
            if kind == "pg_pin":
                supplies.add(name)
    if stack:
        raise Unreadable("unbalanced braces")
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if cells != [top]:
        raise Unreadable(f"holds the cells {cells}, not {top} alone")
    return signals, supplies, facts


def read_netlist(path, top):
    text = open(path).read()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise Unreadable(f"no module {top}")
    listed = [name.strip() for name in module.group(1).split(",")]
    signals, supplies = {}, set()
    declared = set()
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;",
                                             module.group(2), re.M):
        declared.add(name)
        for bit in bits(name, width.strip()):
            if direction == "inout":
                supplies.add(bit)
            else:
                signals[bit] = direction
    if set(listed) != declared:
        raise Unreadable("the port list and the port declarations differ")
    return signals, supplies, {}


def read_spef(path, top):
    names = {}
    signals = {}
    section = None
    design = None
    directions = {"I": "input", "O": "output", "B": "inout"}
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] == "*D_NET":
                break
            elif words[0].startswith("*") and section and len(words) == 1:
                section = None
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                if words[1] not in directions:
                    raise Unreadable(f"unparsed port line: {line.strip()}")
                signals[names.get(words[0], words[0])] = directions[words[1]]
    if design != top:
        raise Unreadable(f"names the design {design}, not {top}")
    if not signals:
        raise Unreadable("has no *PORTS section")
    return signals, set(), {}


def sdc_commands(path):
    lines, command = [], ""
    for line in open(path):
        line = line.rstrip("\n")
        if line.lstrip().startswith("#") and not command:
            continue
        command += line.rstrip("\\") + " "
        if not line.endswith("\\"):
            if command.strip():
                lines.append(command.strip())
            command = ""
    if command.strip():
        raise Unreadable("ends inside a command")
    return lines


def read_sdc(path, top):
    references = []
    for command in sdc_commands(path):
        ports = []
        for group in re.findall(r"get_ports\s+(\{[^}]*\}|\S+?)\]", command):
            ports += group.strip("{}").split()
        if ports:
            references.append((command.split()[0], ports))
    if not references:
        raise Unreadable("names no port")
    return references


# CHECKS

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--liberty-modes", nargs="+", required=True, help="modes with Liberty views")
    parser.add_argument("--unnamed-mode", required=True, help="mode whose Liberty views do not name it")
    parser.add_argument("--pads", type=int, required=True)
    parser.add_argument("--signals", type=int, required=True)
    parser.add_argument("--pin-layer", required=True)
    parser.add_argument("--label-layer", required=True, help="GDS layer/datatype of the pin labels")
    parser.add_argument("--bond-pad", required=True, help="bond pad cell in the GDS")
    args = parser.parse_args()
    if not os.path.isdir(args.views):
        fail_to_run(f"no folder {args.views}")

    top = args.top
    unknown = sorted(set(args.liberty_modes) - set(args.modes))
    if unknown:
        fail_to_run(f"Liberty views of modes that have no SDC: {' '.join(unknown)}")
    libraries = {}
    for mode in args.liberty_modes:
        for corner in args.corners:
            stem = f"{top}_{corner}" if mode == args.unnamed_mode else f"{top}_{mode}_{corner}"
            libraries[f"{stem}.lib"] = (mode, corner)
    liberty_sdcs = [f"{mode}_liberty.sdc" for mode in args.liberty_modes]
    views = {"lef": [f"{top}.lef"], "gds": [f"{top}.gds"], "netlist": [f"{top}.v", f"{top}_pg.v"],
             "liberty": list(libraries),
             "spef": [f"{top}_{corner}.spef" for corner in args.corners],
             "sdc": [f"{mode}.sdc" for mode in args.modes] + liberty_sdcs}
    readers = {"lef": read_lef, "liberty": read_liberty, "netlist": read_netlist, "spef": read_spef,
               "sdc": read_sdc}
    failures = []
    found = {}

    # PRESENCE
    for kind, names in views.items():
        for name in names:
            path = os.path.join(args.views, name)
            if not os.path.isfile(path):
                failures.append(f"missing view: {path}")
            elif os.path.getsize(path) == 0:
                failures.append(f"empty view: {path}")
            elif kind in readers:
                try:
                    found[name] = (kind, readers[kind](path, top))
                except (Unreadable, ValueError, IndexError, UnicodeDecodeError) as error:
                    failures.append(f"{name}: cannot read it: {error}")

    # REFERENCE
    # The LEF gives the pads, the signal ports with their directions, and the supply names.
    lef_name = f"{top}.lef"
    reference = found.get(lef_name)
    if reference is None:
        failures.append(f"{lef_name}: no reference, so no view was compared")
        report(failures, 0)
    signals, supplies, lef = reference[1]
    ports = lef["ports"]
    if len(ports) != args.pads:
        failures.append(f"{lef_name}: {len(ports)} pads, not {args.pads}")
    if len(signals) != args.signals:
        failures.append(f"{lef_name}: {len(signals)} signal ports, not {args.signals}")
    for name, layer, rect in ports:
        if layer != args.pin_layer:
            failures.append(f"{lef_name}: pin {name} is on {layer}, not {args.pin_layer}")
        for obs_layer, obs in lef["obstructions"]:
            if obs_layer == layer and overlap(rect, obs):
                failures.append(f"{lef_name}: an obstruction on {layer} covers pin {name}")
                break
    for name in sorted(signals):
        if Counter(port[0] for port in ports)[name] != 1:
            failures.append(f"{lef_name}: signal port {name} does not have exactly one pad")

    # VIEWS AGAINST THE LEF
    for name, (kind, result) in sorted(found.items()):
        if kind == "lef":
            continue
        if kind == "sdc":
            for command, names in result:
                for port in names:
                    if port not in signals:
                        failures.append(f"{name}: {command} names {port}, which is no signal port")
                    elif command in ("set_input_delay", "create_clock", "set_driving_cell") \
                            and signals[port] != "input":
                        failures.append(f"{name}: {command} on {port}, an {signals[port]}")
                    elif command in ("set_output_delay", "set_load") and signals[port] != "output":
                        failures.append(f"{name}: {command} on {port}, an {signals[port]}")
            if name in liberty_sdcs and any(command == "set_driving_cell" for command, _ in result):
                failures.append(f"{name}: the Liberty views' constraints hold set_driving_cell")
            continue
        view_signals, view_supplies, facts = result
        for port in sorted(set(signals) - set(view_signals)):
            failures.append(f"{name}: lacks signal port {port}")
        for port in sorted(set(view_signals) - set(signals)):
            failures.append(f"{name}: has signal port {port}, which the LEF lacks")
        for port in sorted(set(signals) & set(view_signals)):
            if view_signals[port] != signals[port]:
                failures.append(f"{name}: {port} is an {view_signals[port]}, the LEF's an {signals[port]}")
        if kind == "liberty" or name == f"{top}_pg.v":
            if view_supplies != supplies:
                failures.append(f"{name}: supplies {sorted(view_supplies)}, the LEF's {sorted(supplies)}")
        elif view_supplies:
            failures.append(f"{name}: has the supply ports {sorted(view_supplies)}")
        if kind == "liberty":
            mode, corner = libraries[name]
            if facts.get("library") != name[:-len(".lib")]:
                failures.append(f"{name}: library {facts.get('library')}, not {name[:-len('.lib')]} of {mode} mode")
            check_corner(name, corner, facts, failures)

    # GDS
    gds_name = f"{top}.gds"
    if os.path.isfile(os.path.join(args.views, gds_name)) and os.path.getsize(os.path.join(args.views, gds_name)):
        check_gds(os.path.join(args.views, gds_name), top, ports, args, failures)

    report(failures, len(ports), len(signals), sum(len(names) for names in views.values()))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_corner(name, corner, facts, failures):
    match = re.fullmatch(r"[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    if not match:
        failures.append(f"{name}: corner {corner} does not read as VOLTS and TEMPERATURE")
        return
    volts = float(f"{match.group(1)}.{match.group(2)}")
    temperature = float(match.group(4)) * (-1 if match.group(3) else 1)
    if abs(facts.get("nom_voltage", -1) - volts) > 1e-6 or abs(facts.get("nom_temperature", -999) - temperature) > 1e-6:
        failures.append(f"{name}: written at {facts.get('nom_voltage')} V and {facts.get('nom_temperature')} C, "
                        f"not at {corner}")


def check_gds(path, top, ports, args, failures):
    try:
        import klayout.db as db
    except ImportError:
        fail_to_run("the klayout module is not installed")
    name = os.path.basename(path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        failures.append(f"{name}: cannot read it: {error}")
        return
    cells = [cell for cell in layout.top_cells() if cell.name == top]
    if not cells:
        failures.append(f"{name}: no top cell {top}")
        return
    cell = cells[0]
    pads = sum(1 for instance in cell.each_inst() if instance.cell.name == args.bond_pad)
    if pads != args.pads:
        failures.append(f"{name}: {pads} {args.bond_pad} cells, not {args.pads}")
    layer, datatype = (int(value) for value in args.label_layer.split("/"))
    labels = []
    index = layout.find_layer(layer, datatype)
    if index is not None:
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            labels.append((shape.text.string, shape.text.x * layout.dbu, shape.text.y * layout.dbu))
    unmatched = list(ports)
    for label, x, y in labels:
        hit = next((port for port in unmatched if port[0] == label
                    and port[2][0] <= x <= port[2][2] and port[2][1] <= y <= port[2][3]), None)
        if hit is None:
            failures.append(f"{name}: label {label} at ({x:.1f}, {y:.1f}) lies on no LEF pin of that name")
        else:
            unmatched.remove(hit)
    for port in unmatched:
        failures.append(f"{name}: no label on the pad of {port[0]} at ({port[2][0]:.1f}, {port[2][1]:.1f})")


def report(failures, pads, signals=0, views=0):
    for failure in failures:
        print(f"HANDOFF FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"HANDOFF PASS: {views} views, {pads} pads, {signals} signal ports")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, IndexError, KeyError) as error:
        fail_to_run(f"{type(error).__name__}: {error}")
