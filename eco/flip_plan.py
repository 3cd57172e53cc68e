#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist  # noqa: E402

SCAN_MAP = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
            "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
MAX_FANOUT = 8
PREFIX = "flip_"
SCAN_ENABLE_LEAF = "sg13g2_buf_4"
TAP_BUFFER = "sg13g2_buf_2"
CLOCK_DOMAINS = ("sample_clk", "ring_clk")
FIRST_STAGE = re.compile(r"u_(sync|rst)\w*\.stage1\b")
BUFFER = re.compile(r"sg13g2_buf_\d+$")

# RING READ AND ID
# The read multiplexer and the ID constant change by gates at the D pins of the shift frame,
# which loads read_data when ring_latch is high. The address is frame[38:32].
FRAME = "u_core.u_ring.frame"
FLIP_REGISTER = "u_core.u_ring.search_flip"
PRN_REGISTER = "u_core.u_ring.search_prn"
REFUSAL = "u_core.u_sequencer.cmd_refused"
ADDRESS_FLIP = 0x07
ADDRESS_ID = 0x00
ID_SET = [9]                       # ID [15:8] goes from 1 to 2
ID_CLEAR = [8]


class PlanError(Exception):
    pass


def register_name(instance_name):
    return instance_name.split("$")[0]


def inverted(instance_name):
    # A register that resets to 1 is kept as its complement in a flop that resets to 0.
    return "_PN1" in instance_name.split("$")[-1]


def family(cell):
    return re.sub(r"_\d+$", "", cell)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# START LAYOUT
class Layout:
    def __init__(self, path, cells):
        text = open(path).read()
        self.design = netlist.read_def(path)
        self.cells = cells
        self.raw = {}
        for section in ("COMPONENTS", "NETS", "SPECIALNETS"):
            found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}\b", text, re.M | re.S)
            for raw in re.findall(r"^\s*-\s+(\S+)", found.group(1) if found else "", re.M):
                self.raw[netlist.unescape(raw)] = raw
        self.place = {}
        found = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS\b", text, re.M | re.S)
        for statement in found.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              statement, re.S)
            if match:
                self.place[netlist.unescape(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        # Ports on clock nets sit in the DEF's special nets, which the reader leaves out.
        self.pad_port = {}
        for port, body in re.findall(r"^\s*-\s+(\S+)\s+\(\s*PIN\s+\S+\s*\)(.*?);", text, re.M | re.S):
            for owner in re.findall(r"\(\s*(\S+)\s+pad\s*\)", body):
                self.pad_port[netlist.unescape(owner)] = netlist.unescape(port)
        self.loads = {}
        self.driver = {}
        for instance in self.design.instances.values():
            if instance.cell not in cells:
                continue
            for pin, nets in instance.pins.items():
                for net in nets:
                    if netlist.pin_direction(cells, instance, pin) == "output":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
        self.added = {}            # loads that the plan adds to a net

    def instance(self, name):
        instance = self.design.instances.get(name)
        if instance is None:
            raise PlanError(f"the layout has no instance {name}")
        return instance

    def net(self, name, pin):
        nets = self.instance(name).pins.get(pin)
        if not nets or nets[0] is None:
            raise PlanError(f"{name}/{pin} is not connected in the layout")
        return nets[0]

    def fanout(self, net):
        return len(self.loads.get(net, [])) + self.added.get(net, 0)

    def where(self, name):
        return self.place.get(name)

    def registers(self, prefix):
        found = {}
        for name in self.design.instances:
            match = re.fullmatch(re.escape(prefix) + r"\[(\d+)\]\$\w+", name)
            if match:
                found[int(match.group(1))] = name
        return found

    def tap(self, net, near=None):
        # The net itself while it has a free load, else the nearest free output of a buffer
        # behind it, which carries the same signal. Behind an input pad, the last output of the
        # delay chain that hold repair put there is taken, so that new paths keep its delay.
        driver = self.driver.get(net)
        from_pad = driver is not None and "p2c" in driver[0].pins
        candidates = []
        seen = set()
        stack = [(net, 0)]
        while stack:
            current, depth = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.fanout(current) < MAX_FANOUT:
                source = self.driver.get(current)
                point = self.where(source[0].name) if source else None
                span = distance(point, near) if point and near else 0
                candidates.append((-depth if from_pad else span, current))
            for instance, pin in self.loads.get(current, []):
                if pin == "A" and (BUFFER.match(instance.cell) or instance.cell.startswith("sg13g2_dlygate")):
                    stack.append((instance.pins["X"][0], depth + 1))
        if not candidates:
            return self.split_load(net, near)
        chosen = min(candidates)[1]
        self.added[chosen] = self.added.get(chosen, 0) + 1
        return chosen

    def split_load(self, net, near):
        # A full net gets a buffer that takes over its load nearest to the new logic, and the
        # new logic joins the buffer's output.
        loads = [(distance(self.where(instance.name), near) if near else 0, instance.name, pin)
                 for instance, pin in self.loads.get(net, [])
                 if self.where(instance.name) and pin not in ("SCD", "SCE")]
        if not loads:
            raise PlanError(f"no load of {net} to move behind a buffer")
        _, name, pin = min(loads)
        plan = self.plan
        buffer = f"{PREFIX}tap_{len(plan.taps)}"
        plan.taps.append(buffer)
        plan.add_cell(buffer, TAP_BUFFER)
        output = plan.new_net()
        plan.link(buffer, "A", net)
        plan.link(buffer, "X", output)
        plan.link(name, pin, output)
        self.loads[net] = [load for load in self.loads[net] if not (load[0].name == name and load[1] == pin)]
        self.added[net] = self.added.get(net, 0) + 1
        self.added[output] = 2
        return output

    def forward_registers(self, start, limit=40):
        reached = set()
        stack = [(start, 0)]
        seen = set()
        while stack:
            instance, depth = stack.pop()
            if instance.name in seen or depth > limit:
                continue
            seen.add(instance.name)
            cell = self.cells.get(instance.cell)
            if cell is None or cell.kind != "logic":
                reached.add(instance.name)
                continue
            for pin, nets in instance.pins.items():
                if cell.pins.get(pin) == "output":
                    for load, _ in self.loads.get(nets[0], []):
                        stack.append((load, depth + 1))
        return reached


# CLOCK DOMAIN
# As the stitching does: a flop belongs to the clock port that its clock pin traces back to.
def clock_ports(layout, net, seen):
    if net in seen:
        return set()
    seen.add(net)
    driver = layout.driver.get(net)
    if driver is None:
        return set()
    instance = driver[0]
    if "p2c" in instance.pins:
        port = layout.pad_port.get(instance.name)
        return {port} if port else set()
    if "GCLK" in instance.pins:
        return clock_ports(layout, instance.pins["CLK"][0], seen)
    if any(pin in instance.pins for pin in ("CLK", "GATE", "GATE_N")):
        return set()
    cell = layout.cells[instance.cell]
    ports = set()
    for pin, nets in instance.pins.items():
        if cell.pins.get(pin) == "input" and nets[0] is not None:
            ports |= clock_ports(layout, nets[0], seen)
    return ports


def clock_domain(layout, name):
    ports = clock_ports(layout, layout.net(name, "CLK"), set())
    for domain in CLOCK_DOMAINS:
        if domain in ports:
            return domain
    return "core_clk"


class Plan:
    def __init__(self, layout):
        self.layout = layout
        self.cells = {}            # name -> master
        self.order = []
        self.nets = []
        self.links = []            # instance, pin, net
        self.removed = []
        self.dont_touch = []
        self.taps = []
        self.anchors = {}          # new cell -> layout points it joins
        self.count = 0

    def new_net(self):
        self.count += 1
        name = f"{PREFIX}net_{self.count}"
        self.nets.append(name)
        return name

    def add_cell(self, name, master):
        if name in self.layout.design.instances or name in self.cells:
            raise PlanError(f"the name {name} is taken")
        self.cells[name] = master
        self.order.append(name)
        self.anchors[name] = []

    def link(self, instance, pin, net):
        self.links.append((instance, pin, net))

    def gate(self, name, master, inputs, output_pin):
        self.add_cell(PREFIX + name, master)
        for pin, net in inputs.items():
            self.link(PREFIX + name, pin, net)
        net = self.new_net()
        self.link(PREFIX + name, output_pin, net)
        return net


# CONES
def cone(design, cells, drivers, roots):
    copied = {}
    leaves = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in leaves:
            continue
        if net is None or net.startswith("1'b"):
            raise PlanError(f"a cone reaches the constant {net}")
        driver = drivers.get(net)
        if driver is None:
            raise PlanError(f"no driver of {net} in the patched netlist")
        if driver[0] == "port":
            raise PlanError(f"a cone reads the port {net} directly")
        instance = driver[0]
        cell = cells.get(instance.cell)
        if cell is None or cell.kind != "logic" or "p2c" in instance.pins:
            leaves.add(net)
            continue
        if instance.name in copied:
            continue
        copied[instance.name] = instance
        for pin, nets in instance.pins.items():
            if cell.pins.get(pin) == "input":
                stack.extend(nets)
    return copied, leaves


def d_point(layout, name):
    # The net ahead of the buffers that hold repair put in front of a D pin, and the pin that
    # takes it, so that new logic joins the path ahead of its hold delay.
    load = (layout.instance(name), "D")
    net = layout.net(name, "D")
    while True:
        driver = layout.driver.get(net)
        if driver is None or not (BUFFER.match(driver[0].cell) or driver[0].cell.startswith("sg13g2_dlygate")):
            return net, load
        if len(layout.loads.get(net, [])) != 1:
            return net, load
        load = (driver[0], "A")
        net = driver[0].pins["A"][0]


def sweep(layout, net, cut):
    # Gates that fed only the cut pin, found backwards from it.
    removed = []
    loads = {net: [load for load in layout.loads.get(net, []) if load != cut]}
    stack = [net]
    while stack:
        current = stack.pop()
        if loads.get(current, layout.loads.get(current, [])):
            continue
        driver = layout.driver.get(current)
        if driver is None:
            continue
        instance = driver[0]
        cell = layout.cells.get(instance.cell)
        if cell is None or cell.kind != "logic" or "p2c" in instance.pins or instance.name in removed:
            continue
        outputs = [nets[0] for pin, nets in instance.pins.items() if cell.pins.get(pin) == "output"]
        if any(loads.get(output, layout.loads.get(output, [])) or layout.added.get(output) for output in outputs):
            continue
        removed.append(instance.name)
        for pin, nets in instance.pins.items():
            if cell.pins.get(pin) == "input" and nets[0] is not None:
                source = nets[0]
                loads[source] = [load for load in loads.get(source, layout.loads.get(source, []))
                                 if load[0] is not instance]
                stack.append(source)
    return removed


# SCAN CHAINS
def read_chains(layout, report_path):
    expected = {}
    heads = {}
    for line in open(report_path):
        match = re.match(r"chain (\d+) flops (\d+) head (\S+) tail", line)
        if match:
            expected[int(match.group(1))] = int(match.group(2))
            heads[netlist.unescape(match.group(3))] = int(match.group(1))
        elif line.strip() and not line.startswith("lockups"):
            raise PlanError(f"{report_path}: cannot parse {line.strip()!r}")
    scan_cells = {family(master) for master in SCAN_MAP.values()}
    previous = {}
    for name, instance in layout.design.instances.items():
        if family(instance.cell) not in scan_cells:
            continue
        net = instance.pins["SCD"][0]
        for _ in range(12):
            driver = layout.driver.get(net)
            if driver is None:
                break
            source = driver[0]
            if family(source.cell) in scan_cells:
                previous[name] = source.name
                break
            inputs = [nets[0] for pin, nets in source.pins.items()
                      if layout.cells[source.cell].pins.get(pin) == "input" and pin not in ("GATE_N", "RESET_B")]
            if len(inputs) != 1:
                break
            net = inputs[0]
    following_any = {}
    for second, first in previous.items():
        if first in following_any:
            raise PlanError(f"{first} feeds two scan inputs")
        following_any[first] = second
    chains = {}
    for head, chain in heads.items():
        members = [head]
        while members[-1] in following_any:
            members.append(following_any[members[-1]])
        if len(members) != expected[chain]:
            raise PlanError(f"chain {chain} holds {len(members)} flops in the layout and {expected[chain]} in {report_path}")
        chains[chain] = members
    following = {first: second for first, second in following_any.items()
                 if layout.net(second, "SCD") == layout.net(first, "Q")}
    return chains, following


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--chains", required=True, help="scan chain report of the start layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rebuild", nargs="*", default=[], help="registers whose next state is copied whole")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        lines = run(args)
    except (PlanError, netlist.NetlistError) as error:
        print(f"FLIP-PLAN ERROR: {error}")
        return 2
    print("\n".join(lines))
    return 0


def run(args):
    cells = netlist.read_liberty(args.liberty)
    new = netlist.read_verilog(args.new)
    new_drivers = netlist.drivers(new, cells)
    layout = Layout(args.start, cells)
    plan = Plan(layout)
    layout.plan = plan
    report = []

    def sequential(instance):
        cell = cells.get(instance.cell)
        return cell is not None and cell.kind in ("flop", "latch")

    # REGISTERS
    new_flops = sorted(name for name, instance in new.instances.items()
                       if sequential(instance) and name not in layout.design.instances)
    missing = sorted(name for name, instance in layout.design.instances.items()
                     if family(instance.cell) in {family(master) for master in SCAN_MAP.values()}
                     and name not in new.instances)
    if missing:
        raise PlanError(f"{len(missing)} registers of the layout are not in the patched netlist, first {missing[0]}")
    rebuilt = []
    for register in args.rebuild:
        matched = [name for name in layout.design.instances if register_name(name) == register]
        if len(matched) != 1 or matched[0] not in new.instances:
            raise PlanError(f"the register {register} matches {len(matched)} flops of the layout")
        rebuilt.extend(matched)
    report.append(f"new flops: {len(new_flops)}")

    # ENABLES OF NEW CLOCK GATES
    # A gate that synthesis inferred for new registers alone has no counterpart in the layout,
    # so those flops take its enable through a hold multiplexer on the ungated clock.
    new_loads = new.connections()
    clock_source = {}
    enable = {}
    for name in new_flops:
        net = new.instances[name].pins["CLK"][0]
        shared = [load.name for load, pin in new_loads.get(net, []) if pin == "CLK" and load.name in layout.design.instances]
        driver = new_drivers.get(net)
        if not shared and driver and driver[0] != "port" and cells[driver[0].cell].kind == "clock_gate":
            enable[name] = driver[0].pins["GATE"][0]
            net = driver[0].pins["CLK"][0]
        clock_source[name] = net

    # COPIED CONES
    roots = [new.instances[name].pins["D"][0] for name in new_flops + rebuilt] + sorted(set(enable.values()))
    copied, leaves = cone(new, cells, new_drivers, roots)
    net_map = {}
    for name in new_flops:
        net_map[new.instances[name].pins["Q"][0]] = plan.new_net()
    for leaf in sorted(leaves):
        if leaf in net_map:
            continue
        instance, pin = new_drivers[leaf]
        old = layout.instance(instance.name)
        if family(SCAN_MAP.get(instance.cell, instance.cell)) != family(old.cell):
            raise PlanError(f"{instance.name} is {instance.cell} in the patched netlist and {old.cell} in the layout")
        net_map[leaf] = layout.tap(layout.net(instance.name, pin), layout.where(instance.name))
    for name in sorted(copied):
        instance = copied[name]
        cell_name = PREFIX + "cone_" + name.strip("_").replace("$", "_")
        plan.add_cell(cell_name, instance.cell)
        for pin, nets in instance.pins.items():
            if nets[0] not in net_map:
                net_map[nets[0]] = plan.new_net()
            plan.link(cell_name, pin, net_map[nets[0]])
    report.append(f"cone cells copied from the patched netlist: {len(copied)}")

    # NEW FLOPS
    flop_net = {}
    for name in new_flops:
        instance = new.instances[name]
        master = SCAN_MAP.get(instance.cell)
        if master is None:
            raise PlanError(f"{name} is {instance.cell}, which has no scan twin")
        plan.add_cell(name, master)
        data = net_map[instance.pins["D"][0]]
        if name in enable:
            data = plan.gate(f"hold_{register_name(name).split('.')[-1].replace('[', '_').rstrip(']')}",
                             "sg13g2_mux2_1", {"A0": net_map[instance.pins["Q"][0]], "A1": data,
                                              "S": net_map[enable[name]]}, "X")
        plan.link(name, "D", data)
        plan.link(name, "Q", net_map[instance.pins["Q"][0]])
        flop_net[register_name(name)] = (net_map[instance.pins["Q"][0]], inverted(name))

    # REBUILT REGISTERS
    # The old next-state cone is cut at the flop's D pin, and gates left with no load go.
    for name in rebuilt:
        d_net, (load, pin) = d_point(layout, name)
        plan.link(load.name, pin, net_map[new.instances[name].pins["D"][0]])
        dead = sweep(layout, d_net, (load, pin))
        plan.removed.extend(dead)
        report.append(f"{register_name(name)}: next state copied, {len(dead)} cells of the old cone removed")

    # TRUE VALUES OF THE FLIP POINT
    flip = []
    for bit in range(7):
        net, complement = flop_net[f"{FLIP_REGISTER}[{bit}]"]
        flip.append(plan.gate(f"flip_true_{bit}", "sg13g2_inv_1", {"A": net}, "Y") if complement else net)

    # RING READ AND ID
    frame = layout.registers(FRAME)
    address = [layout.tap(layout.net(frame[32 + bit], "Q"), layout.where(frame[32 + bit])) for bit in range(7)]
    latch_pads = [instance for instance, pin in layout.loads.get("ring_latch", []) if "p2c" in instance.pins]
    if len(latch_pads) != 1:
        raise PlanError("no pad on ring_latch")
    latch = layout.tap(latch_pads[0].pins["p2c"][0], layout.where(frame[0]))
    upper_zero = plan.gate("read_upper_zero", "sg13g2_nor4_1",
                           {"A": address[6], "B": address[5], "C": address[4], "D": address[3]}, "Y")
    low = {bit: address[bit] if (ADDRESS_FLIP >> bit) & 1 else None for bit in range(3)}
    select_flip = plan.gate("read_select_flip", "sg13g2_and4_1",
                            {"A": upper_zero, "B": low[0], "C": low[1], "D": low[2]}, "X")
    latch_flip = plan.gate("read_latch_flip", "sg13g2_and2_1", {"A": select_flip, "B": latch}, "X")
    low_zero = plan.gate("read_low_zero", "sg13g2_nor3_1", {"A": address[0], "B": address[1], "C": address[2]}, "Y")
    latch_id = plan.gate("read_latch_id", "sg13g2_and3_1", {"A": upper_zero, "B": low_zero, "C": latch}, "X")
    if ADDRESS_FLIP != 0x07 or ADDRESS_ID != 0x00:
        raise PlanError("the read decode is written for SEARCH_FLIP at 0x07 and ID at 0x00")
    for bit in range(7):
        old, (load, pin) = d_point(layout, frame[bit])
        new_d = plan.gate(f"read_bit_{bit}", "sg13g2_a21o_1", {"A1": latch_flip, "A2": flip[bit], "B1": old}, "X")
        plan.link(load.name, pin, new_d)
    for bit in ID_SET:
        old, (load, pin) = d_point(layout, frame[bit])
        new_d = plan.gate(f"read_id_{bit}", "sg13g2_or2_1", {"A": old, "B": latch_id}, "X")
        plan.link(load.name, pin, new_d)
    for bit in ID_CLEAR:
        old, (load, pin) = d_point(layout, frame[bit])
        new_d = plan.gate(f"read_id_{bit}", "sg13g2_nor2b_1", {"A": latch_id, "B_N": old}, "Y")
        plan.link(load.name, pin, new_d)
    report.append("ring read: frame[6:0] take SEARCH_FLIP at 0x07, frame[9:8] take ID version 2")

    # REFUSAL OF FLIP POINT 0
    # The sequencer's validity check reads the PRN as 0 while the flip point is 0, so such a
    # SEARCH is refused as PRN 0 is. Only the PRN loads whose logic reaches cmd_refused move;
    # the loads of the running and queued copies take the PRN only with a valid search.
    any_low = plan.gate("flip_any_low", "sg13g2_or4_1", {"A": flip[0], "B": flip[1], "C": flip[2], "D": flip[3]}, "X")
    any_high = plan.gate("flip_any_high", "sg13g2_or3_1", {"A": flip[4], "B": flip[5], "C": flip[6]}, "X")
    zero = plan.gate("flip_zero", "sg13g2_nor2_1", {"A": any_low, "B": any_high}, "Y")
    nonzero = plan.gate("flip_nonzero", "sg13g2_inv_1", {"A": zero}, "Y")
    refusal = [name for name in layout.design.instances if register_name(name) == REFUSAL]
    if len(refusal) != 1:
        raise PlanError(f"{REFUSAL} matches {len(refusal)} flops")
    moved = 0
    for bit, name in sorted(layout.registers(PRN_REGISTER).items()):
        q_net = layout.net(name, "Q")
        checks = []
        for instance, pin in layout.loads.get(q_net, []):
            if pin == "SCD" or layout.cells[instance.cell].kind != "logic":
                continue
            reached = layout.forward_registers(instance)
            if refusal[0] in reached:
                if any(register.startswith(FRAME) for register in reached):
                    raise PlanError(f"{instance.name} on {q_net} reaches both the refusal and the ring's frame")
                checks.append((instance, pin))
        if not checks:
            raise PlanError(f"no load of {q_net} reaches {REFUSAL}")
        if inverted(name):
            gated = plan.gate(f"prn_gate_{bit}", "sg13g2_or2_1", {"A": q_net, "B": zero}, "X")
        else:
            gated = plan.gate(f"prn_gate_{bit}", "sg13g2_and2_1", {"A": q_net, "B": nonzero}, "X")
        layout.added[q_net] = layout.added.get(q_net, 0) + 1 - len(checks)
        for instance, pin in checks:
            plan.link(instance.name, pin, gated)
            moved += 1
    report.append(f"PRN check: {moved} loads moved behind the flip point's zero test")

    # PLACEMENT TARGETS
    positions = place(plan, layout)

    # CLOCK AND RESET
    # A clock leaf counts only where it drives flops. A leaf that feeds clock gates is ahead of
    # the gates' own trees, and a flop there would be the earliest sink of its clock.
    def sibling_nets(pin, instance):
        net = clock_source[instance.name] if pin == "CLK" else instance.pins[pin][0]
        found = {}
        for load, load_pin in new_loads.get(net, []):
            if load_pin == pin and load.name in layout.design.instances and sequential(load):
                layout_net = layout.net(load.name, pin)
                found.setdefault(layout_net, layout.where(load.name))
        return found

    def clock_leaf_of_flops(net):
        return all(layout.cells[load.cell].kind != "clock_gate" for load, _ in layout.loads.get(net, []))

    domains = {}
    for name in new_flops:
        instance = new.instances[name]
        point = positions[name]
        for pin in ("CLK", "RESET_B"):
            options = sibling_nets(pin, instance)
            if not options:
                raise PlanError(f"no flop of the layout shares {name}/{pin}")
            free = [(distance(where, point), net) for net, where in options.items()
                    if layout.fanout(net) < MAX_FANOUT and (pin != "CLK" or clock_leaf_of_flops(net))]
            if not free:
                raise PlanError(f"every net that {name}/{pin} could join already drives {MAX_FANOUT} pins")
            chosen = min(free)[1]
            layout.added[chosen] = layout.added.get(chosen, 0) + 1
            plan.link(name, pin, chosen)
            if pin == "CLK":
                driver = layout.driver[chosen][0]
                sample = [load.name for load, load_pin in layout.loads[chosen] if load_pin == "CLK"][0]
                domains[name] = clock_domain(layout, sample)
                report.append(f"clock: {register_name(name)} on {chosen} ({driver.name}, "
                              f"{layout.fanout(chosen)} pins), {domains[name]}")

    # SCAN CHAINS
    chains, following = read_chains(layout, args.chains)
    chain_of = {member: chain for chain, members in chains.items() for member in members}
    lengths = {chain: len(members) for chain, members in chains.items()}
    limit = max(lengths.values())
    domain_cache = {}

    def domain_of(name):
        if name not in domain_cache:
            domain_cache[name] = domains[name] if name in domains else clock_domain(layout, name)
        return domain_cache[name]

    q_net = {name: layout.net(name, "Q") for name in following}
    places = dict(layout.place)
    for name in new_flops:
        q_net[name] = flop_net[register_name(name)][0]
        places[name] = positions[name]
    # The chains are filled to the longest one's length where the domains allow, and one flop
    # longer at a time where they don't.
    base_following = dict(following)
    base_lengths = dict(lengths)
    base_chain_of = dict(chain_of)
    for cap in range(limit, limit + 64):
        following = dict(base_following)
        lengths = dict(base_lengths)
        chain_of = dict(base_chain_of)
        inserted = []
        for name in sorted(new_flops, key=lambda flop: (domains[flop] == "core_clk", flop)):
            point = positions[name]
            options = []
            for first, second in following.items():
                if lengths[chain_of[first]] >= cap or FIRST_STAGE.search(first):
                    continue
                if first not in places or domain_of(first) != domains[name] or domain_of(second) != domains[name]:
                    continue
                if first in layout.design.instances and second in layout.design.instances \
                        and layout.net(second, "D") == layout.net(first, "Q"):
                    continue
                options.append((distance(places[first], point), first))
            if not options:
                break
            first = min(options)[1]
            second = following[first]
            following[first] = name
            following[name] = second
            chain_of[name] = chain_of[first]
            lengths[chain_of[first]] += 1
            inserted.append((name, first, second))
        if len(inserted) == len(new_flops):
            break
    else:
        raise PlanError("no chain lengths take the new flops")
    for name, first, second in inserted:
        plan.link(name, "SCD", q_net[first])
        plan.link(second, "SCD", q_net[name])
    with open(args.chains_out, "w") as out:
        for line in open(args.chains):
            match = re.match(r"chain (\d+) flops (\d+) (head .*)", line)
            if match:
                chain = int(match.group(1))
                out.write(f"chain {chain} flops {lengths[chain]} {match.group(3)}\n")
            else:
                out.write(line)
    report.append("scan chains: " + ", ".join(f"{chain} {lengths[chain]}" for chain in sorted(lengths)))

    # SCAN ENABLE BRANCH
    # Every leaf of the balanced tree drives 8 pins, so the new flops get leaves of their own,
    # each fed from a tree buffer that still has a free load.
    groups = split([(positions[name], name) for name in new_flops], MAX_FANOUT)
    tree = {}
    for name, instance in layout.design.instances.items():
        if name.startswith("scan_enable_tree_") and "X" in instance.pins:
            tree[instance.pins["X"][0]] = layout.where(name)
    for index, group in enumerate(groups):
        centre = (sum(point[0] for point, _ in group) // len(group), sum(point[1] for point, _ in group) // len(group))
        free = [(distance(where, centre), net) for net, where in tree.items() if layout.fanout(net) < MAX_FANOUT]
        if not free:
            raise PlanError("no buffer of the scan_en tree has a free load")
        source = min(free)[1]
        layout.added[source] = layout.added.get(source, 0) + 1
        leaf = f"scan_enable_flip_{index}"
        plan.add_cell(leaf, SCAN_ENABLE_LEAF)
        plan.nets.append(f"{leaf}_net")
        plan.link(leaf, "A", source)
        plan.link(leaf, "X", f"{leaf}_net")
        positions[leaf] = centre
        plan.dont_touch.extend([leaf, f"{leaf}_net"])
        for _, name in group:
            plan.link(name, "SCE", f"{leaf}_net")
        report.append(f"scan_en: {leaf} drives {len(group)} pins, fed from {source} "
                      f"({layout.driver[source][0].name})")

    # FANOUT
    buffered = fix_fanout(plan, layout)
    for name in plan.order:
        if name not in positions:
            points = [positions.get(instance) or layout.where(instance)
                      for instance, pin, net in plan.links
                      if net in {n for i, p, n in plan.links if i == name and p == "X"} and instance != name]
            points = [point for point in points if point]
            positions[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    report.append(f"fanout: {buffered} buffers take the new loads of nets over {MAX_FANOUT} pins")

    write_tcl(args.tcl, plan, layout, positions)
    report.append(f"cells added: {len(plan.cells)}, removed: {len(plan.removed)}, nets added: {len(plan.nets)}")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
        for name in plan.removed:
            out.write(f"removed {name}\n")
    return report


def fix_fanout(plan, layout):
    # A net that the new logic takes over the Liberty fanout limit gets buffers that carry the new
    # cells' loads, 8 at most each.
    def is_input(instance, pin):
        master = plan.cells.get(instance) or layout.instance(instance).cell
        return layout.cells[master].pins.get(pin) == "input"

    counts = {}
    for net, loads in layout.loads.items():
        counts[net] = len(loads)
    new_loads = {}
    for index, (instance, pin, net) in enumerate(plan.links):
        if not is_input(instance, pin):
            continue
        if instance not in plan.cells:
            old = layout.instance(instance).pins.get(pin, [None])[0]
            if old is not None and old != net:
                counts[old] = counts.get(old, 0) - 1
        else:
            new_loads.setdefault(net, []).append(index)
        counts[net] = counts.get(net, 0) + 1
    buffers = 0
    for net in sorted(counts):
        if counts[net] <= MAX_FANOUT:
            continue
        movable = new_loads.get(net, [])
        groups = [movable[start:start + MAX_FANOUT] for start in range(0, len(movable), MAX_FANOUT)]
        if counts[net] - len(movable) + len(groups) > MAX_FANOUT or net.startswith(("clknet", "scan_enable")):
            raise PlanError(f"{net} would drive {counts[net]} pins, and buffering the new loads does not bring it to {MAX_FANOUT}")
        for group in groups:
            name = f"{PREFIX}fanout_{buffers}"
            buffers += 1
            plan.add_cell(name, TAP_BUFFER)
            output = plan.new_net()
            plan.link(name, "A", net)
            plan.link(name, "X", output)
            for index in group:
                instance, pin, _ = plan.links[index]
                plan.links[index] = (instance, pin, output)
    return buffers


def split(items, size):
    # Bisection into groups of at most size, as few as the count allows.
    if len(items) <= size:
        return [items]
    xs = [point[0] for point, _ in items]
    ys = [point[1] for point, _ in items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    items = sorted(items, key=lambda item: (item[0][axis], item[1]))
    groups = -(-len(items) // size)
    first = size * -(-groups // 2)
    return split(items[:first], size) + split(items[first:], size)


# PLACEMENT TARGETS
# Each new cell starts at the mean of the layout cells and new cells that it joins; the
# legalizer then takes it to the nearest free sites.
def place(plan, layout):
    joins = {name: [] for name in plan.cells}
    net_members = {}
    for instance, pin, net in plan.links:
        net_members.setdefault(net, set()).add(instance)
    for net, members in net_members.items():
        points = []
        driver = layout.driver.get(net)
        if driver is not None and "p2c" not in driver[0].pins and layout.where(driver[0].name):
            points.append(layout.where(driver[0].name))
        for member in members:
            if member not in plan.cells and layout.where(member):
                points.append(layout.where(member))
        for member in members:
            if member in plan.cells:
                joins[member].append((points, [other for other in members if other in plan.cells and other != member]))
    positions = {}
    fixed = [point for entries in joins.values() for points, _ in entries for point in points]
    centre = (sum(p[0] for p in fixed) // max(1, len(fixed)), sum(p[1] for p in fixed) // max(1, len(fixed)))
    for name in plan.cells:
        positions[name] = centre
    for _ in range(50):
        for name in plan.cells:
            points = []
            for anchors, others in joins[name]:
                points.extend(anchors)
                points.extend(positions[other] for other in others)
            if points:
                positions[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    return positions


def write_tcl(path, plan, layout, positions):
    def net_name(net):
        return layout.raw.get(net, net)

    def inst_name(name):
        return layout.raw.get(name, escape(name))

    with open(path, "w") as out:
        out.write("# Written by eco/flip_plan.py from the patched netlist and the start layout.\n")
        out.write("set flip_nets {\n")
        for net in plan.nets:
            out.write(f"  {{{net}}}\n")
        out.write("}\nset flip_cells {\n")
        for name in plan.order:
            x, y = positions[name]
            out.write(f"  {{{inst_name(name)}}} {plan.cells[name]} {x} {y}\n")
        out.write("}\nset flip_links {\n")
        for instance, pin, net in plan.links:
            out.write(f"  {{{inst_name(instance)}}} {pin} {{{net_name(net)}}}\n")
        out.write("}\nset flip_removed {\n")
        for name in plan.removed:
            out.write(f"  {{{inst_name(name)}}}\n")
        out.write("}\nset flip_dont_touch {\n")
        for name in plan.dont_touch:
            out.write(f"  {{{name}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    sys.exit(main())
