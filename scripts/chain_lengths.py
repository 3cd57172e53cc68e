#!/usr/bin/env python3
import re
import sys

CHAIN_LINE = re.compile(r"chain (\d+) flops (\d+) head \S+ tail \S+")
LOCKUP_LINE = re.compile(r"lockups \d+")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: chain_lengths.py CHAIN_REPORT CHAINS")
    path, chains = sys.argv[1], int(sys.argv[2])
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"chain_lengths: {error}")
    lengths = {}
    for number, line in enumerate(lines, 1):
        found = CHAIN_LINE.fullmatch(line.strip())
        if found:
            chain = int(found.group(1))
            if chain in lengths:
                sys.exit(f"{path}:{number}: chain {chain} appears twice")
            lengths[chain] = int(found.group(2))
        elif not LOCKUP_LINE.fullmatch(line.strip()) and line.strip():
            sys.exit(f"{path}:{number}: cannot parse {line!r}")
    if sorted(lengths) != list(range(chains)):
        sys.exit(f"{path}: chains {sorted(lengths)}, expected 0 to {chains - 1}")
    print(" ".join(f"+chain_length{chain}={lengths[chain]}" for chain in range(chains)))


if __name__ == "__main__":
    main()
