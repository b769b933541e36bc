#!/usr/bin/env python3
# Broken scan link in a copy of a netlist

import argparse
import re
import sys

SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def chain_cells(path, index):
    cells = []
    current = None
    with open(path) as record:
        for line in record:
            words = line.split()
            if len(words) >= 2 and words[0] == "chain":
                current = int(words[1])
            elif len(words) == 2 and words[0] == "cell" and current == index:
                cells.append(re.sub(r"\\(.)", r"\1", words[1]))
    return cells


def find_scan_input(lines, name):
    """Return the line number and net of the SI pin of one instance."""
    escaped = re.compile(r"^\s*\S+\s+\\" + re.escape(name) + r"\s+\(")
    plain = re.compile(r"^\s*\S+\s+" + re.escape(name) + r"\s*\(")
    for start, line in enumerate(lines):
        if escaped.match(line) or plain.match(line):
            for number in range(start, len(lines)):
                match = SCAN_INPUT.search(lines[number])
                if match:
                    return number, match.group(1)
                if lines[number].rstrip().endswith(");"):
                    break
            raise ValueError(f"instance {name} has no SI pin")
    raise ValueError(f"no instance {name}")


def main():
    parser = argparse.ArgumentParser(description="Connect one scan flop's SI to the net ahead of its predecessor.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        cells = chain_cells(arguments.chains, arguments.chain)
        if len(cells) < 3:
            raise ValueError(f"chain {arguments.chain} has {len(cells)} cells in {arguments.chains}")
        with open(arguments.netlist) as netlist:
            lines = netlist.read().split("\n")

        # Feed the middle cell from its predecessor's input, which takes the
        # predecessor out of the chain and shortens it by one
        target = cells[len(cells) // 2]
        before = cells[len(cells) // 2 - 1]
        number, old_net = find_scan_input(lines, target)
        _, new_net = find_scan_input(lines, before)
        lines[number] = lines[number].replace(f".SI({old_net})", f".SI({new_net})", 1)
    except (OSError, ValueError) as error:
        print(f"break link: ERROR {error}")
        return 1

    with open(arguments.out, "w") as netlist:
        netlist.write("\n".join(lines))
    print(f"break link: chain {arguments.chain}, cell {target}: SI moved from {old_net.strip()} to {new_net.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
