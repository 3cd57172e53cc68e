import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"[^"]*"|(?:[^\s(){}:;,"\[]|\[[^\]]*\])+|[(){}:;,]')


def fail_to_run(message):
    print(f"CLOCK-LIBERTY ERROR: {message}")
    sys.exit(2)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.args[:1] == [name])]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail_to_run(str(error))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    position = 0
    try:
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                stack.pop()
                position += 1
                continue
            if token == ";":
                position += 1
                continue
            following = tokens[position + 1]
            if following == ":":
                # Some views leave out the semicolon, so a value also ends where the next
                # statement begins.
                stop = position + 3
                while tokens[stop] not in (";", "}") and tokens[stop + 1] not in (":", "("):
                    stop += 1
                stack[-1].attributes[token] = " ".join(unquote(word) for word in tokens[position + 2:stop])
                position = stop
            elif following == "(":
                close = tokens.index(")", position + 2)
                args = [unquote(word) for word in tokens[position + 2:close] if word != ","]
                if close + 1 < len(tokens) and tokens[close + 1] == "{":
                    group = Group(token, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    position = close + 2
                else:
                    stack[-1].attributes[token] = args
                    position = close + 1
            else:
                raise ValueError(f"unexpected {token!r} before {following!r}")
    except (IndexError, ValueError) as error:
        fail_to_run(f"{path}: unparsed Liberty near token {position}: {error}")
    if len(stack) != 1 or not root.find("library"):
        fail_to_run(f"{path}: no complete library group")
    return root.find("library")[0]


def numbers(entries):
    return [float(word) for entry in entries for word in entry.replace(",", " ").split()]


def table(group):
    values = numbers(group.attributes.get("values", []))
    if not values:
        raise ValueError(f"{group.kind} has no values")
    axes = [numbers(group.attributes.get(name, [])) for name in ("index_1", "index_2")]
    return axes, values


def interpolate(axis, values, x):
    if len(axis) < 2:
        return values[0]
    segment = 0
    while segment < len(axis) - 2 and x > axis[segment + 1]:
        segment += 1
    x0, x1 = axis[segment], axis[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (x - x0) / (x1 - x0)


def column(axes, values, load):
    """The delay table as a function of input transition alone, at one load."""
    transitions, loads = axes
    if not loads:
        return transitions, values
    width = len(loads)
    if len(values) != len(transitions) * width:
        raise ValueError("table size does not match its indices")
    rows = [values[row * width:(row + 1) * width] for row in range(len(transitions))]
    return transitions, [interpolate(loads, row, load) for row in rows]


# MINIMUM PULSE WIDTH
def pulse_widths(libraries):
    found = 0
    for path in libraries:
        library = parse(path)
        for cell in library.find("cell"):
            for pin in cell.find("pin"):
                for timing in pin.find("timing"):
                    if timing.attributes.get("timing_type") != "min_pulse_width":
                        continue
                    if timing.attributes.get("related_pin") != pin.args[0]:
                        continue
                    for kind, side in (("rise_constraint", "high"), ("fall_constraint", "low")):
                        for group in timing.find(kind):
                            try:
                                axes, values = table(group)
                            except ValueError as error:
                                fail_to_run(f"{path}: {cell.args[0]}/{pin.args[0]}: {error}")
                            if len(axes[0]) > 1 and len(values) != len(axes[0]):
                                fail_to_run(f"{path}: {cell.args[0]}/{pin.args[0]}: {kind} is not one-dimensional")
                            print("\t".join([cell.args[0], pin.args[0], side,
                                             " ".join(f"{x:g}" for x in axes[0]),
                                             " ".join(f"{x:g}" for x in values)]))
                            found += 1
    if found == 0:
        fail_to_run("no min_pulse_width table in " + " ".join(libraries))


# BOARD EDGE RATE
def edge_rate(arguments):
    library = parse(arguments.library)
    cells = library.find("cell", arguments.cell)
    if not cells:
        fail_to_run(f"{arguments.library}: no cell {arguments.cell}")
    pins = cells[0].find("pin", arguments.pin)
    pads = cells[0].find("pin", arguments.related_pin)
    if not pins or not pads:
        fail_to_run(f"{arguments.cell}: no pin {arguments.pin} or {arguments.related_pin}")
    arcs = [timing for timing in pins[0].find("timing")
            if timing.attributes.get("related_pin") == arguments.related_pin]
    if not arcs:
        fail_to_run(f"{arguments.cell}: no arc from {arguments.related_pin} to {arguments.pin}")
    try:
        rise, fall, rise_out, fall_out = [column(*table(arcs[0].find(kind)[0]), arguments.load)
                                          for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")]
    except (IndexError, ValueError) as error:
        fail_to_run(f"{arguments.cell}: no delay and transition tables from {arguments.related_pin}: {error}")
    if rise[0] != fall[0] or len(fall[0]) < 2:
        fail_to_run(f"{arguments.cell}: cell_rise and cell_fall have different or too few transitions")
    ceiling = float(pads[0].attributes.get("max_transition", fall[0][-1]))
    ceiling = min(ceiling, fall[0][-1])

    margins = {}
    for entry in arguments.margin:
        name, _, value = entry.partition("=")
        try:
            margins[name] = float(value)
        except ValueError:
            fail_to_run(f"unparsed margin {entry}")
    if not margins:
        fail_to_run("no margin given")
    budget = min(margins.values())

    def delays(transition):
        return interpolate(rise[0], rise[1], transition), interpolate(fall[0], fall[1], transition)

    # A slower edge at the pad moves the fall through the pad cell and leaves its rise delay and
    # its falling output transition as they are, so the falling edge at every sink moves alike.
    now_rise, now_fall = delays(arguments.transition)
    def growth(transition):
        return arguments.derate * (delays(transition)[1] - now_fall)

    print(f"{arguments.cell} {arguments.related_pin} to {arguments.pin}, "
          f"{Path(arguments.library).name}, load {arguments.load:.4f} pF")
    print(f"  at {arguments.transition:.3f} ns today: rise {now_rise:.3f} ns, fall {now_fall:.3f} ns, "
          f"distortion {now_fall - now_rise:.3f} ns")
    for name, value in sorted(margins.items(), key=lambda item: item[1]):
        print(f"  margin {name} {value:.3f} ns")
    print("  transition  rise      fall      distortion  later fall, derated  transition out, rise and fall")
    for row, transition in enumerate(fall[0]):
        late_rise, late_fall = delays(transition)
        print(f"  {transition:6.3f} ns   {late_rise:.3f} ns  {late_fall:.3f} ns  {late_fall - late_rise:.3f} ns    "
              f"{growth(transition):+.3f} ns            {rise_out[1][row]:.3f} ns, {fall_out[1][row]:.3f} ns")

    low, high = arguments.transition, ceiling
    if budget < 0:
        print(f"BOARD RULE: none, margin {min(margins, key=margins.get)} is already {budget:.3f} ns")
        return
    if growth(high) <= budget:
        largest, bound = high, "the pad's characterized transition"
    else:
        for _ in range(60):
            middle = (low + high) / 2
            low, high = (middle, high) if growth(middle) <= budget else (low, middle)
        largest, bound = low, f"margin {min(margins, key=margins.get)}"
    rule = int(largest * 20) / 20
    print(f"  largest transition {largest:.3f} ns, set by {bound}; "
          f"distortion {delays(rule)[1] - delays(rule)[0]:.3f} ns at {rule:.2f} ns")
    lower = library.attributes.get("slew_lower_threshold_pct_fall", "?")
    upper = library.attributes.get("slew_upper_threshold_pct_fall", "?")
    print(f"BOARD RULE: core_clk must have a transition of at most {rule:.2f} ns at the pad "
          f"({lower} to {upper}%)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    widths = commands.add_parser("pulse-widths", help="minimum pulse width tables of every clock pin")
    widths.add_argument("libraries", nargs="+")
    rate = commands.add_parser("edge-rate", help="largest transition at a pad within the given margins")
    rate.add_argument("library")
    rate.add_argument("--cell", required=True)
    rate.add_argument("--pin", required=True)
    rate.add_argument("--related-pin", required=True)
    rate.add_argument("--load", type=float, required=True, help="pF at the pin")
    rate.add_argument("--transition", type=float, required=True, help="ns at the related pin today")
    rate.add_argument("--derate", type=float, default=1.0, help="late cell derate")
    rate.add_argument("--margin", action="append", default=[], help="NAME=NS that a later fall may use")
    arguments = parser.parse_args()
    if arguments.command == "pulse-widths":
        pulse_widths(arguments.libraries)
    else:
        edge_rate(arguments)


if __name__ == "__main__":
    main()
