import argparse
import sys
from pathlib import Path


def fail_to_run(message):
    print(f"CLOCK-SPEF ERROR: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="copy a SPEF with one load pin moved to another cell's pin")
    parser.add_argument("spef")
    parser.add_argument("--pin", required=True, help="INSTANCE/PIN as the SPEF has it")
    parser.add_argument("--to", required=True, help="INSTANCE/PIN that takes its place")
    parser.add_argument("--cell", required=True, help="master of the new pin's instance")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    instance, _, pin = arguments.pin.rpartition("/")
    new_instance, _, new_pin = arguments.to.rpartition("/")
    if not instance or not new_instance:
        fail_to_run("pins are given as INSTANCE/PIN")

    try:
        lines = Path(arguments.spef).read_text().splitlines(keepends=True)
    except OSError as error:
        fail_to_run(str(error))

    # NAME MAP
    reference = f"{instance}:{pin}"
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[1] == instance:
            reference = f"{fields[0]}:{pin}"
            break
        if fields[:1] == ["*D_NET"]:
            break
    replacement = f"{new_instance}:{new_pin}"

    # NET OF THE PIN
    # Its wire stays as it is and ends on the new pin, which the new cells' own nets follow
    # without parasitics. Coupling capacitors of other nets to the pin move with it.
    changed = 0
    nets = []
    net = None
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["*D_NET"]:
            net = fields[1]
        if reference not in fields:
            continue
        if fields[:1] == ["*I"]:
            fields = ["*I", replacement, fields[2], "*D", arguments.cell]
            nets.append(net)
        else:
            fields = [replacement if field == reference else field for field in fields]
        lines[number] = " ".join(fields) + "\n"
        changed += 1
    if len(nets) != 1:
        fail_to_run(f"{arguments.spef}: {arguments.pin} ({reference}) is a load of {len(nets)} nets")

    Path(arguments.output).write_text("".join(lines))
    print(f"{arguments.output}: {arguments.pin} ({reference}) moved to {arguments.to} "
          f"on net {nets[0]}, {changed} lines")


if __name__ == "__main__":
    main()
