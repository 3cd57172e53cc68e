#!/usr/bin/env python3
import argparse
import re
import sys

MARK = "ideal_clock_arcs.py"


def fail_to_run(message):
    print(f"IDEAL-ARCS ERROR: {message}")
    sys.exit(2)


SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}


def commands(path):
    text = open(path).read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def words(command):
    found, word, depth = [], "", 0
    for char in command:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                found.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        fail_to_run(f"unbalanced brackets: {command}")
    return found + ([word] if word else [])


def options(command):
    parts = words(command)
    values = {}
    for index, word in enumerate(parts):
        if word in ("-from", "-to", "-rise_to", "-fall_to", "-through", "-clock", "-name") and index + 1 < len(parts):
            values[word] = parts[index + 1]
        elif word.startswith("-"):
            values[word] = None
    return parts, values


def names(value, kind):
    found = []
    for group in re.findall(rf"{kind}\s+(\{{[^}}]*\}}|[^\s\]]+)", value or ""):
        found += group.strip("{}").split()
    return found


# BOUNDED ARCS
# Setup arcs of inputs whose paths the SDC bounds with set_max_delay -ignore_clock_latency,
# from the port or from the clock of its input delay, as {port: capturing clock ports}. The
# model writer takes the clock's arrival at the capturing register off these arcs as off any
# other, while the top's bound must not count it. Hold arcs keep the arrival, as flat timing does.
def bounded_arcs(sdc):
    clock_ports, delay_clocks, bounds = {}, {}, []
    for command in commands(sdc):
        parts, values = options(command)
        if parts[0] == "create_clock":
            clock_ports[values.get("-name") or names(command, "get_ports")[0]] = names(command, "get_ports")
        elif parts[0] == "create_generated_clock":
            fail_to_run(f"{sdc}: generated clocks are not handled: {command}")
        elif parts[0] == "set_input_delay":
            for port in names(command, "get_ports"):
                delay_clocks.setdefault(port, set()).update(names(values.get("-clock"), "get_clocks"))
        elif parts[0] == "set_max_delay" and "-ignore_clock_latency" in values:
            if "-through" in values or "-rise_to" in values or "-fall_to" in values:
                fail_to_run(f"{sdc}: a bound with -through, -rise_to or -fall_to is not handled: {command}")
            to = values.get("-to")
            if to is not None and (names(to, "get_ports") or names(to, "get_pins") or names(to, "get_cells")):
                continue
            bounds.append((names(values.get("-from"), "get_ports"), names(values.get("-from"), "get_clocks"),
                           None if to is None else names(to, "get_clocks")))
    every_clock = sorted({port for ports in clock_ports.values() for port in ports})
    arcs = {}
    for ports, from_clocks, to_clocks in bounds:
        captured = every_clock if to_clocks is None else [port for clock in to_clocks
                                                           for port in clock_ports.get(clock, [])]
        for port in ports:
            if port in delay_clocks:
                fail_to_run(f"{sdc}: {port} has an input delay as well as a bound of its own")
            arcs.setdefault(port, set()).update(captured)
        for port, clocks in delay_clocks.items():
            if clocks & set(from_clocks):
                if not clocks <= set(from_clocks):
                    fail_to_run(f"{sdc}: {port} has input delays on {sorted(clocks)}, of which only "
                                f"{sorted(clocks & set(from_clocks))} are bounded")
                arcs.setdefault(port, set()).update(captured)
    return arcs


# LIBERTY GROUPS
def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail_to_run("unbalanced braces")


def pin_span(text, name, path):
    match = re.search(rf'^\s*pin\("{re.escape(name)}"\)\s*\{{', text, re.M)
    if not match:
        fail_to_run(f"{path} has no pin {name}")
    return match.start(), group_end(text, match.start())


def timing_groups(text, start, end):
    groups = []
    for match in re.finditer(r"^[ \t]*timing\(\)\s*\{", text[start:end], re.M):
        first = start + match.start()
        groups.append((first, group_end(text, first)))
    return groups


def templates(text):
    found = {}
    for match in re.finditer(r"^\s*lu_table_template\((\w+)\)\s*\{", text, re.M):
        body = text[match.end():group_end(text, match.start()) - 1]
        found[match.group(1)] = " ".join(body.split())
    return found


def arc_key(group):
    related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
    kind = re.search(r"timing_type\s*:\s*(\w+)", group)
    return (related.group(1) if related else "-", kind.group(1) if kind else "combinational")


def largest(group):
    values = [float(value) for row in re.findall(r'values\(([^;]*)\);', group, re.S)
              for value in re.findall(r"-?[0-9.]+(?:e[-+]?\d+)?", row)]
    return max(values) if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", help="Liberty view written with propagated clocks, rewritten in place")
    parser.add_argument("ideal", help="model of the same corner and mode written with ideal clocks")
    parser.add_argument("--sdc", required=True, help="constraints that both were written from")
    args = parser.parse_args()
    try:
        view = open(args.view).read()
        ideal = open(args.ideal).read()
        arcs = bounded_arcs(args.sdc)
    except OSError as error:
        fail_to_run(str(error))
    if MARK in view:
        fail_to_run(f"{args.view} has been corrected already")
    view_templates, ideal_templates = templates(view), templates(ideal)
    if not view_templates:
        fail_to_run(f"{args.view} has no lu_table_template")

    # TEMPLATES
    # The two models number their templates each in its own order, so each table of a copied
    # arc is given the view's template of the same axes, or a new one.
    names = {body: name for name, body in view_templates.items()}
    added = []

    def rename(match):
        kind, name = match.groups()
        if name == "scalar":
            return match.group(0)
        if name not in ideal_templates:
            fail_to_run(f"{args.ideal} has no template {name}")
        body = ideal_templates[name]
        if body not in names:
            names[body] = f"template_ideal_{len(added) + 1}"
            lines = "".join(f"    {line.strip()};\n" for line in body.split(";") if line.strip())
            added.append(f"  lu_table_template({names[body]}) {{\n{lines}  }}\n")
        return f"{kind}({names[body]})"

    # ARCS
    changed, lines = {}, []
    note = (f"      /* Arc of the model with ideal clocks, put in by scripts/{MARK}, because the\n"
            f"         SDC bounds it with set_max_delay -ignore_clock_latency. */\n")
    for port, captured in sorted(arcs.items()):
        def bounded(text, start, end):
            groups = [(first, last) for first, last in timing_groups(text, start, end)
                      if arc_key(text[first:last])[0] in captured and arc_key(text[first:last])[1] in SETUP_TYPES]
            keys = [arc_key(text[first:last]) for first, last in groups]
            if len(set(keys)) != len(keys):
                fail_to_run(f"pin {port} has more than one arc of a kind: {sorted(keys)}")
            return dict(zip(keys, groups))

        old = bounded(view, *pin_span(view, port, args.view))
        new = bounded(ideal, *pin_span(ideal, port, args.ideal))
        if set(old) != set(new):
            fail_to_run(f"pin {port}: arcs {sorted(old)} with propagated clocks, {sorted(new)} with ideal ones")
        for key, (first, last) in sorted(old.items(), key=lambda item: item[1][0], reverse=True):
            before = largest(view[first:last])
            group = re.sub(r"(\w+)\((\w+)\)(?=\s*\{)", rename, ideal[new[key][0]:new[key][1]])
            view = view[:first] + note + group + view[last:]
            after = largest(group)
            lines.append(f"ideal arc {port} {key[1]} {key[0]}: largest entry "
                         + ("no table" if before is None or after is None else f"{before:+.5f} -> {after:+.5f} ns"))
        if old:
            changed[port] = len(old)

    if added:
        first_type = re.search(r"^\s*(type|cell)\s*\(", view, re.M)
        view = view[:first_type.start()] + "\n" + "".join(added) + view[first_type.start():]
    open(args.view, "w").write(view)
    print("\n".join(sorted(lines)))
    print(f"ideal arcs: {sum(changed.values())} arcs on {len(changed)} pins, {len(added)} templates added")


if __name__ == "__main__":
    main()
