#!/usr/bin/env python3
import argparse
import os
import re
import sys

ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
PIN_SIDE = {"N": "south", "FS": "north", "FN": "south", "S": "north"}
FLOW_KEYS = ["unmatched_constraints", "unconstrained_endpoints", "illegal_macros", "unconnected_supply_pins"]


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


# READERS

def read_settings(path):
    settings = {}
    text = open(path).read()
    for name, value in re.findall(r"^set (\S+) +([^\n;]+)", text, re.M):
        settings[name] = value.strip()
    for side, body in re.findall(r"^set pads\((\w+)\) \{([^}]*)\}", text, re.M):
        settings["pads_" + side] = body.split()
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = ""
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": None, "units": 1000}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            design["units"] = int(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
            design["die"] = numbers[:4]
        elif stripped.startswith("ROW "):
            words = stripped.split()
            design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+", stripped):
            section = stripped.split()[0]
            statement = ""
        elif stripped.startswith("END ") and stripped.split()[1] == section:
            section = None
        elif section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            statement += " " + stripped
            if stripped.endswith(";"):
                parse_statement(design, section, statement.strip())
                statement = ""
    return design


def unescape(name):
    return name.replace("\\", "")


def parse_statement(design, section, statement):
    words = statement.split()
    if not words or words[0] != "-":
        return
    name = unescape(words[1])
    if section == "COMPONENTS":
        entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        match = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if match:
            entry["status"] = match.group(1)
            entry["x"] = int(match.group(2))
            entry["y"] = int(match.group(3))
            entry["orient"] = match.group(4)
        design["components"][name] = entry
    elif section == "PINS":
        match = re.search(r"\+ NET (\S+)", statement)
        design["pins"][name] = unescape(match.group(1)) if match else name
    else:
        # Special nets carry wires too, whose points look like connections.
        connections = design["nets"].setdefault(name, [])
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
            if not re.match(r"^(-?\d+|\*)$", instance):
                connections.append((unescape(instance), unescape(pin)))


# GEOMETRY

def box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    units = design["units"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / units
    y = component["y"] / units
    return (x, y, x + width, y + height)


def core_box(design):
    units = design["units"]
    rows = [row for row in design["rows"] if row[0] != "IOLibSite"]
    if not rows:
        return None
    xs = []
    ys = []
    for site, x, y, count, step in rows:
        xs += [x / units, (x + count * step) / units]
        ys.append(y / units)
    height = design["row_height"]
    return (min(xs), min(ys), max(xs), max(ys) + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


# CHECKS

def check_utilization(check, design, masters, settings, lanes):
    core = core_box(design)
    check.expect(core is not None, "floorplan: no placement rows")
    if core is None:
        return
    width = core[2] - core[0]
    height = core[3] - core[1]
    check.expect(abs(width - height) < 0.01, f"floorplan: core is {width:.2f} by {height:.2f} um, not square")
    cells = 0.0
    macros = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif master["class"].startswith("CORE"):
            cells += area
    # Every grade has the same outline, so each is held to the figure of its own cell area. One point
    # of tolerance catches an outline one 63-site step off, which moves the figure by about 1.7.
    target = float(settings["core_utilization" if lanes == 8 else f"core_utilization_lanes{lanes}"])
    utilization = (cells + macros) / (width * height)
    print(f"floorplan: utilization {100 * utilization:.1f}% of a {width:.2f} um core")
    check.expect(abs(utilization - target) <= 0.01,
                 f"floorplan: utilization {100 * utilization:.1f}% is not near {100 * target:.1f}%")


def check_macros(check, design, masters, settings):
    halo = float(settings["macro_halo"])
    channel = float(settings["pin_channel"])
    core = core_box(design)
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    check.expect(len(macros) == 10, f"macros: {len(macros)} found, 10 expected")
    boxes = {name: box(design, masters, name) for name in macros}

    for name, component in macros.items():
        orient = component["orient"]
        check.expect(component["status"] in ("FIXED", "FIRM", "COVER"), f"macros: {name} is not fixed")
        check.expect(orient in ORIENTATIONS, f"macros: {name} has orientation {orient}")
        if orient not in ORIENTATIONS or core is None:
            continue
        rect = boxes[name]
        check.expect(rect[0] >= core[0] - 0.001 and rect[1] >= core[1] - 0.001 and rect[2] <= core[2] + 0.001
                     and rect[3] <= core[3] + 0.001, f"macros: {name} leaves the core")

        # The pins face logic: open core in front of them, or the pins of a facing macro.
        side = PIN_SIDE[orient]
        if side == "north":
            front = (rect[0], rect[3], rect[2], rect[3] + channel / 2)
            check.expect(core[3] - rect[3] >= channel / 2, f"macros: {name} faces its pins to the core edge")
        else:
            front = (rect[0], rect[1] - channel / 2, rect[2], rect[1])
            check.expect(rect[1] - core[1] >= channel / 2, f"macros: {name} faces its pins to the core edge")
        for other, other_rect in boxes.items():
            if other != name and overlap(front, other_rect):
                facing = PIN_SIDE.get(macros[other]["orient"]) != side
                gap = other_rect[1] - rect[3] if side == "north" else rect[1] - other_rect[3]
                check.expect(facing and gap >= channel - 5.0,
                             f"macros: the pins of {name} face {other} across {gap:.1f} um")

    # Keep-outs: no standard cell within the halo of a macro.
    intruders = 0
    for name, component in design["components"].items():
        if component["x"] is None or not masters[component["master"]]["class"].startswith("CORE"):
            continue
        rect = box(design, masters, name)
        for macro, macro_rect in boxes.items():
            if overlap(rect, grow(macro_rect, halo - 0.001)):
                intruders += 1
                if intruders <= 5:
                    print(f"macros: {name} lies within the halo of {macro}")
    check.expect(intruders == 0, f"macros: {intruders} cells inside macro halos")

    # Capture memories along the south edge, east end at the east edge, clock corner free.
    capture = sorted((boxes[name] for name in macros if re.search(r"u_cap[01]\.u_macro$", name)))
    if len(capture) == 2 and core is not None:
        check.expect(all(abs(rect[1] - core[1]) < 0.01 for rect in capture),
                     "macros: capture memories are not on the south edge")
        check.expect(core[2] - capture[1][2] < 1.0, "macros: capture memories do not reach the east edge")
        corner = capture[0][0] - core[0]
        print(f"macros: clock corner {corner:.1f} um wide")
        check.expect(corner >= float(settings["clock_corner_min"]), f"macros: clock corner only {corner:.1f} um")


def pad_of(design, masters, port):
    net = design["pins"].get(port)
    for instance, pin in design["nets"].get(net, []):
        component = design["components"].get(instance)
        if component and masters[component["master"]]["class"].startswith("PAD") and pin == "pad" \
                and not component["master"].startswith("bondpad"):
            return instance
    return None


def check_pads(check, design, masters, settings):
    die = [value / design["units"] for value in design["die"]]
    for side in ("west", "north", "east", "south"):
        placed = []
        for item in settings.get("pads_" + side, []):
            instance = item if item in design["components"] else pad_of(design, masters, item)
            check.expect(instance is not None, f"pads: no pad for {item}")
            if instance is None:
                continue
            rect = box(design, masters, instance)
            centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
            distances = {"west": centre[0] - die[0], "east": die[2] - centre[0],
                         "south": centre[1] - die[1], "north": die[3] - centre[1]}
            actual = min(distances, key=distances.get)
            check.expect(actual == side, f"pads: {item} is on the {actual} side, not the {side}")
            placed.append((centre[1] if side in ("west", "east") else centre[0], item))
        order = [item for position, item in sorted(placed)]
        check.expect(order == settings.get("pads_" + side, []), f"pads: {side} side out of order: {order}")

    # An I/O filler between every two pads, so that no supply pad abuts another.
    pads = [box(design, masters, name) for name, component in design["components"].items()
            if component["master"].startswith("sg13g2_IOPad") and component["x"] is not None]
    for axis, lows in ((0, (die[1], die[3])), (1, (die[0], die[2]))):
        for edge in lows:
            row = sorted((rect for rect in pads if min(abs(rect[1 - axis] - edge), abs(rect[3 - axis] - edge)) < 200.5),
                         key=lambda rect: rect[axis])
            for left, right in zip(row, row[1:]):
                check.expect(right[axis] - left[axis + 2] >= 1.0, f"pads: two pads abut at {right[axis]:.1f} um")


def check_layers(check, settings):
    check.expect(settings.get("signal_layers") == "Metal1-Metal5",
                 f"routing: signal layers are {settings.get('signal_layers')}")


def source_net(design, masters, net_of, net, depth=0):
    # The net behind the buffers and inverters that repair put in.
    for instance, pin in design["nets"].get(net, []):
        master = masters.get(design["components"].get(instance, {}).get("master", ""))
        if master and master["pins"].get(pin) == "OUTPUT" and depth < 12:
            inputs = [name for name, direction in master["pins"].items() if direction == "INPUT"]
            if len(inputs) == 1 and not master["class"].startswith("PAD"):
                return source_net(design, masters, net_of, net_of.get((instance, inputs[0])), depth + 1)
    return net


def first_stage(design, masters, net_of, flop, async_inputs):
    # Named so in the synchronizers, or fed straight by an asynchronous input.
    if re.search(r"u_(sync|rst)\w*\.stage1\b", flop):
        return True
    net = source_net(design, masters, net_of, net_of.get((flop, "D")))
    for instance, pin in design["nets"].get(net, []):
        master = design["components"].get(instance, {}).get("master", "")
        if master.startswith("sg13g2_IOPadIn") and pin == "p2c":
            port = [p for i, p in design["nets"].get(net_of.get((instance, "pad")), []) if i == "PIN"]
            return any(name in async_inputs for name in port)
    return False


def check_chains(check, design, masters, settings):
    chains = int(settings["scan_chains"])
    lockup = settings.get("lockup_latch")
    async_inputs = settings["async_inputs"].strip("{}").split()
    flops = {name for name, component in design["components"].items()
             if component["master"].startswith("sg13g2_sdf")}
    check.expect(len(flops) > 0, "scan: no scan flops")
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    # The gate in front of each scan_out pad ends its chain.
    gates = {}
    for chain in range(chains):
        net = net_of.get((pad_of(design, masters, f"scan_out[{chain}]"), "c2p"))
        for instance, pin in design["nets"].get(net, []):
            if pin == "X":
                gates[instance] = chain

    # The next chain element behind a net, through the buffers and inverters that repair put in.
    def next_hop(net, depth=0):
        found = []
        for instance, pin in design["nets"].get(net, []):
            master = design["components"].get(instance, {}).get("master", "")
            if pin == "SCD" and instance in flops:
                found.append((instance, "Q"))
            elif pin == "D" and master == lockup:
                found.append((instance, "Q"))
            elif instance in gates and pin in ("A", "B"):
                found.append((instance, "end"))
            elif depth < 12 and master in masters and instance not in flops:
                pins = masters[master]["pins"]
                inputs = [name for name, direction in pins.items() if direction == "INPUT"]
                outputs = [name for name, direction in pins.items() if direction == "OUTPUT"]
                if inputs == [pin] and len(outputs) == 1:
                    found += next_hop(net_of.get((instance, outputs[0])), depth + 1)
        return found

    seen = set()
    checked_pairs = set()
    lengths = []
    for chain in range(chains):
        net = net_of.get((pad_of(design, masters, f"scan_in[{chain}]"), "p2c"))
        length = 0
        tail = None
        while True:
            hops = next_hop(net)
            if len(hops) != 1:
                check.expect(False, f"scan: chain {chain} has {len(hops)} ways on after {length} flops: {hops}")
                break
            instance, pin = hops[0]
            # A first stage must hand on to its own second stage alone.
            if tail is not None and first_stage(design, masters, net_of, tail, async_inputs) \
                    and tail not in checked_pairs:
                checked_pairs.add(tail)
                feed = source_net(design, masters, net_of, net_of.get((instance, "D")))
                check.expect(instance in flops and feed == net_of.get((tail, "Q")),
                             f"scan: the first stage {tail} feeds {instance} in chain {chain}")
            if pin == "end":
                check.expect(gates[instance] == chain, f"scan: chain {chain} ends at scan_out[{gates[instance]}]")
                break
            if instance in flops:
                if instance in seen:
                    check.expect(False, f"scan: {instance} is reached twice")
                    break
                seen.add(instance)
                length += 1
                tail = instance
            net = net_of.get((instance, pin))
        lengths.append(length)
        if tail is not None:
            check.expect(not first_stage(design, masters, net_of, tail, async_inputs),
                         f"scan: chain {chain} ends on the first stage of a synchronizer, {tail}")
    print(f"scan: chain lengths {lengths}")
    check.expect(len(seen) == len(flops), f"scan: {len(flops) - len(seen)} scan flops are in no chain")
    if lengths and min(lengths) > 0:
        check.expect(max(lengths) / min(lengths) <= 1.05, f"scan: chains are uneven, {lengths}")


def check_flow_report(check, path):
    mode = os.path.basename(path)
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            values[words[0]] = words[1]
    for key in FLOW_KEYS:
        check.expect(key in values and values[key].isdigit(), f"flow: {key} missing or unreadable in {mode}")
        if key in values and values[key].isdigit():
            check.expect(int(values[key]) == 0, f"flow: {key} is {values[key]} in {mode}")
    for net in ("VDD", "VSS"):
        check.expect(values.get("grid_" + net) == "connected",
                     f"flow: grid of {net} is {values.get('grid_' + net)} in {mode}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed")
    parser.add_argument("--floorplan-def")
    parser.add_argument("--settings", action="append", default=[],
                        help="settings files, a later one overriding an earlier one's values")
    parser.add_argument("--lef-dir")
    parser.add_argument("--flow-report", action="append", default=[])
    parser.add_argument("--only", choices=["macros", "pads", "chains", "utilization", "layers"])
    parser.add_argument("--lanes", type=int, default=8)
    arguments = parser.parse_args()
    check = Check()

    try:
        for report in arguments.flow_report:
            check_flow_report(check, report)
        if arguments.placed:
            settings = {}
            for path in arguments.settings:
                settings.update(read_settings(path))
            lefs = [os.path.join(arguments.lef_dir, name) for name in sorted(os.listdir(arguments.lef_dir))]
            masters = read_lef([path for path in lefs if path.endswith(".lef")])
            placed = read_def(arguments.placed)
            placed["row_height"] = float(settings["row_height"])
            groups = [arguments.only] if arguments.only else ["utilization", "macros", "pads", "chains", "layers"]
            if "utilization" in groups:
                floorplan = read_def(arguments.floorplan_def)
                floorplan["row_height"] = placed["row_height"]
                check_utilization(check, floorplan, masters, settings, arguments.lanes)
            if "macros" in groups:
                check_macros(check, placed, masters, settings)
            if "pads" in groups:
                check_pads(check, placed, masters, settings)
            if "chains" in groups:
                check_chains(check, placed, masters, settings)
            if "layers" in groups:
                check_layers(check, settings)
        if not arguments.flow_report and not arguments.placed:
            check.expect(False, "nothing to check")
    except (OSError, KeyError, ValueError, TypeError, IndexError) as error:
        check.expect(False, f"cannot read the inputs: {error!r}")

    for failure in check.failures:
        print("FAIL " + failure)
    print(f"{check.passes} checks passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
