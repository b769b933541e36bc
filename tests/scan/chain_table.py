#!/usr/bin/env python3
# Scan chain table for the shift testbench

import argparse
import re
import sys

LANES = 4
LANE_CHAINS = 3
TOP_OWN_CHAINS = 5

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
CHAIN = re.compile(r"^chain (\d+) (\S+) (scan_in\[(\d+)\]) (scan_out\[(\d+)\]) (\d+)$")
CELL = re.compile(r"^cell (\S+)$")


class TableError(Exception):
    pass


def read_netlist(path):
    """Return {module: {instance: master}} for every module of a netlist."""
    modules = {}
    current = None
    try:
        with open(path) as netlist:
            for line in netlist:
                words = line.split()
                if not words:
                    continue
                if words[0] == "module":
                    current = modules.setdefault(words[1].split("(")[0], {})
                    continue
                if words[0] == "endmodule":
                    current = None
                    continue
                match = INSTANCE.match(line)
                if current is None or not match or match.group(1) in KEYWORDS:
                    continue
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                current[name] = match.group(1)
    except OSError as error:
        raise TableError(f"cannot read netlist {path}: {error.strerror}")
    if not modules:
        raise TableError(f"no module in netlist {path}")
    return modules


def read_chains(path):
    """Return the chains of a record as a list of (index, clock, cells)."""
    chains = []
    try:
        with open(path) as record:
            lines = record.read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read chain file {path}: {error.strerror}")
    expected = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        chain = CHAIN.match(line)
        cell = CELL.match(line)
        if chain:
            index = int(chain.group(1))
            if int(chain.group(4)) != index or int(chain.group(6)) != index:
                raise TableError(f"{path}:{number}: chain {index} runs from {chain.group(3)} to {chain.group(5)}")
            if any(index == known for known, _, _ in chains):
                raise TableError(f"{path}:{number}: chain {index} is listed twice")
            chains.append((index, chain.group(2), []))
            expected[index] = int(chain.group(7))
        elif cell and chains:
            # The record keeps the database's escapes, as in u_write.wr_position\[3\]
            chains[-1][2].append(re.sub(r"\\(.)", r"\1", cell.group(1)))
        else:
            raise TableError(f"{path}:{number}: cannot parse '{line}'")
    if not chains:
        raise TableError(f"no chain in {path}")
    for index, _, cells in chains:
        if len(cells) != expected[index] or not cells:
            raise TableError(f"{path}: chain {index} gives length {expected[index]} but lists {len(cells)} cells")
    return sorted(chains)


def chain_inversion(module_name, instances, index, cells):
    """Return 1 when the chain inverts, from the masters of its cells."""
    inverting = 0
    for name in cells:
        master = instances.get(name)
        if master is None:
            raise TableError(f"chain {index}: cell {name} is not in module {module_name}")
        if not master.startswith("SDFH"):
            raise TableError(f"chain {index}: cell {name} is a {master}, not a scan flop")
        # Every SDFH drives its chain from QN only
        inverting += 1
    return inverting % 2


def check_coverage(module_name, instances, chains):
    chained = {name for _, _, cells in chains for name in cells}
    scan_flops = {name for name, master in instances.items() if master.startswith("SDFH")}
    outside = sorted(scan_flops - chained)
    if outside:
        raise TableError(f"{len(outside)} scan flops of {module_name} are in no chain, the first {outside[0]}")
    print(f"scan table: {module_name} has {len(scan_flops)} scan flops, all in the chain file")


def module_of(modules, name, path):
    if name not in modules:
        raise TableError(f"no module {name} in {path}")
    return modules[name]


def lane_rows(arguments):
    modules = read_netlist(arguments.lane_netlist)
    lane = module_of(modules, "sgr_lane", arguments.lane_netlist)
    chains = read_chains(arguments.lane_chains)
    if [index for index, _, _ in chains] != list(range(LANE_CHAINS)):
        raise TableError(f"{arguments.lane_chains} holds chains {[index for index, _, _ in chains]}, "
                         f"not 0 to {LANE_CHAINS - 1}")
    check_coverage("sgr_lane", lane, chains)
    rows = []
    for index, clock, cells in chains:
        rows.append((index, clock, len(cells), chain_inversion("sgr_lane", lane, index, cells)))
    return rows


def top_rows(arguments):
    modules = read_netlist(arguments.top_netlist)
    top = module_of(modules, "sgr_top", arguments.top_netlist)
    chains = read_chains(arguments.top_chains)
    if [index for index, _, _ in chains] != list(range(TOP_OWN_CHAINS)):
        raise TableError(f"{arguments.top_chains} holds chains {[index for index, _, _ in chains]}, "
                         f"not 0 to {TOP_OWN_CHAINS - 1}")
    check_coverage("sgr_top", top, chains)
    rows = []
    for index, clock, cells in chains:
        rows.append((index, clock, len(cells), chain_inversion("sgr_top", top, index, cells)))

    # Lane N carries top chains 5 + 3N to 7 + 3N on its own clock and core_clk
    lane_chains = lane_rows(arguments)
    for lane in range(LANES):
        name = f"u_lane{lane}"
        if top.get(name) != "sgr_lane":
            raise TableError(f"sgr_top has no sgr_lane instance {name}")
        for index, clock, length, invert in lane_chains:
            if clock == "rx_clk":
                clock = f"rx_clk{lane}"
            rows.append((TOP_OWN_CHAINS + LANE_CHAINS * lane + index, clock, length, invert))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the chain table of one level for the shift testbench.")
    parser.add_argument("--level", choices=["sgr_lane", "sgr_top"], required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.level == "sgr_top":
            if not arguments.top_netlist or not arguments.top_chains:
                raise TableError("sgr_top needs --top-netlist and --top-chains")
            rows = top_rows(arguments)
        else:
            rows = lane_rows(arguments)
    except TableError as error:
        print(f"scan table: ERROR {error}")
        return 1

    with open(arguments.out, "w") as table:
        for index, clock, length, invert in rows:
            table.write(f"{index} {clock} {length} {invert}\n")
            print(f"scan table: chain {index} on {clock}, {length} cells, "
                  f"{'inverting' if invert else 'not inverting'}")
    print(f"scan table: {len(rows)} chains written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
