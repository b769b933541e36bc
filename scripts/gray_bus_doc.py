# Gray-bus document from the report

import argparse
import re
import sys
import textwrap

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
BUSES = ["write pointer", "read pointer"]
CORNERS = {"slow": "SS", "fast": "FF"}
DELAY_LIMIT = 700.0
SPREAD_LIMIT = 200.0

NUMBER = r"(-?\d+(?:\.\d+)?)"
FILE_HEADER = re.compile(r"^Gray buses of the flat sgr_top, (\w+) corner, (\w+) mode$")
BUS_HEADER = re.compile(r"^(u_lane\d) (write pointer|read pointer), (\w+) corner \((\S+) to (\S+)\)$")
COLUMNS = re.compile(r"^(Bit\s+Launching register\s+Clock pin ps\s+First stage D ps\s+Delay ps|\s+early / late\s+early / late\s+late)$")
BIT = re.compile(rf"^(\d+)\s+(\S+)\s+{NUMBER} / {NUMBER}\s+{NUMBER} / {NUMBER}\s+{NUMBER}$")
WORST = re.compile(rf"^Worst delay {NUMBER} ps at bit (\d+), limit {NUMBER} ps: (PASS|FAIL)$")
SPREAD = re.compile(rf"^Spread {NUMBER} ps \({NUMBER} less {NUMBER}\), limit {NUMBER} ps: (PASS|FAIL)$")


def say(text):
    print(f"gray-bus-doc: {text}", flush=True)


def fail(text):
    say(f"cannot write the document: {text}")
    say("FAIL")
    sys.exit(1)


def read_lines(path, what):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        fail(f"there is no {what} ({error})")


def parse_report(path):
    buses = {}
    corner = None
    mode = None
    bus = None
    in_preamble = False
    for number, line in enumerate(read_lines(path, "Gray-bus report"), 1):
        where = f"{path}:{number}"
        if not line.strip():
            continue

        # Start a corner
        match = FILE_HEADER.match(line)
        if match:
            corner, mode = match.groups()
            if corner not in CORNERS:
                fail(f"{where}: corner {corner} is neither slow nor fast")
            if mode != "func":
                fail(f"{where}: mode {mode}, not func")
            in_preamble = True
            bus = None
            continue
        if corner is None:
            fail(f"{where}: line before the first corner header: {line!r}")

        # Start a bus
        match = BUS_HEADER.match(line)
        if match:
            lane, name, bus_corner, clock, stage = match.groups()
            if bus_corner != corner:
                fail(f"{where}: {lane} {name} says {bus_corner} in the {corner} section")
            key = (lane, name, corner)
            if key in buses:
                fail(f"{where}: {lane} {name} at {corner} appears twice")
            bus = {"clock": clock, "stage": stage, "bits": [], "worst": None, "spread": None}
            buses[key] = bus
            in_preamble = False
            continue

        # Skip the definitions that head each corner
        if in_preamble:
            continue
        if bus is None:
            fail(f"{where}: line outside any bus: {line!r}")
        if COLUMNS.match(line):
            continue

        match = BIT.match(line)
        if match:
            bus["bits"].append((int(match.group(1)), match.group(2), float(match.group(7))))
            continue

        match = WORST.match(line)
        if match:
            delay, bit, limit, verdict = match.groups()
            bus["worst"] = (float(delay), int(bit), float(limit), verdict)
            continue

        match = SPREAD.match(line)
        if match:
            spread, latest, earliest, limit, verdict = match.groups()
            bus["spread"] = (float(spread), float(latest), float(earliest), float(limit), verdict)
            continue

        fail(f"{where}: line not understood: {line!r}")
    return buses


def check_buses(buses):
    for corner in CORNERS:
        for lane in LANES:
            for name in BUSES:
                key = (lane, name, corner)
                if key not in buses:
                    fail(f"the report has no {lane} {name} at the {corner} corner")
                bus = buses[key]
                if len(bus["bits"]) < 2:
                    fail(f"{lane} {name} at {corner} has {len(bus['bits'])} bits")
                if bus["worst"] is None or bus["spread"] is None:
                    fail(f"{lane} {name} at {corner} has no delay or spread line")
                if bus["worst"][2] != DELAY_LIMIT or bus["spread"][3] != SPREAD_LIMIT:
                    fail(f"{lane} {name} at {corner} is judged against {bus['worst'][2]} and {bus['spread'][3]} ps, "
                         f"not {DELAY_LIMIT:.0f} and {SPREAD_LIMIT:.0f} ps")
    extra = sorted(set(buses) - {(lane, name, corner) for lane in LANES for name in BUSES for corner in CORNERS})
    if extra:
        fail(f"the report holds buses that are not expected, the first: {extra[0]}")


def parse_log(path, corner):
    lines = read_lines(path, f"session log of the {corner} corner")
    inputs = {"netlists": None, "top_spef": None, "lane_spef": {}, "covered": False, "verdict": None}
    prefix = f"gray_bus_report {corner}: "
    for line in lines:
        if not line.startswith(prefix):
            continue
        text = line[len(prefix):]
        match = re.match(r"^reading (\S+\.v) and (\S+\.v)$", text)
        if match:
            inputs["netlists"] = match.groups()
        match = re.match(r"^reading (\S+\.spef)$", text)
        if match:
            inputs["top_spef"] = match.group(1)
        match = re.match(r"^reading (\S+\.spef) into (u_lane\d)$", text)
        if match:
            inputs["lane_spef"][match.group(2)] = match.group(1)
        if text == "parasitics cover every driver that has loads":
            inputs["covered"] = True
        if text in ("PASS", "FAIL") or text.startswith("FAIL ("):
            inputs["verdict"] = text
    if inputs["netlists"] is None or inputs["top_spef"] is None:
        fail(f"{path} does not name the netlists and the top's parasitics")
    missing = [lane for lane in LANES if lane not in inputs["lane_spef"]]
    if missing:
        fail(f"{path} shows no lane parasitics read into {', '.join(missing)}")
    if len(set(inputs["lane_spef"].values())) != 1:
        fail(f"{path} reads different lane parasitics into the lanes")
    if not inputs["covered"]:
        fail(f"{path} does not show that the parasitics cover every driver")
    if inputs["verdict"] is None:
        fail(f"{path} has no verdict line")
    return inputs


def wrap(paragraph):
    return textwrap.wrap(paragraph, 79, break_long_words=False, break_on_hyphens=False)


def table(rows):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--slow-log", required=True)
    parser.add_argument("--fast-log", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not arguments.run.strip():
        fail("no run is named (set GRAY_BUS_RUN to the run that built the databases)")

    # Read and check the report
    say(f"reading {arguments.report}")
    buses = parse_report(arguments.report)
    check_buses(buses)
    say(f"found all {len(LANES) * len(BUSES)} buses at {' and '.join(CORNERS.values())}")

    # Read what each session loaded
    logs = {"slow": parse_log(arguments.slow_log, "slow"), "fast": parse_log(arguments.fast_log, "fast")}
    if logs["slow"]["netlists"] != logs["fast"]["netlists"]:
        fail("the two corners read different netlists")
    lane_netlist, top_netlist = logs["slow"]["netlists"]
    say(f"both corners read {lane_netlist} and {top_netlist}")

    # Gather one row a bus, both corners side by side
    header = ["Lane", "Bus", "Launch clock"]
    for label in CORNERS.values():
        header += [f"Delay at {label} (ps)", f"Spread at {label} (ps)"]
    rows = [header + ["Verdict"]]
    misses = 0
    worst_bits = set()
    for lane in LANES:
        for name in BUSES:
            row = [f"``{lane}``", name, f"``{buses[(lane, name, 'slow')]['clock']}``"]
            verdict = "pass"
            for corner in CORNERS:
                bus = buses[(lane, name, corner)]
                delay, bit, _, delay_verdict = bus["worst"]
                spread, _, _, _, spread_verdict = bus["spread"]
                worst_bits.add(bit)
                row += [f"{delay:.1f}", f"{spread:.1f}"]
                if delay_verdict != "PASS" or spread_verdict != "PASS":
                    verdict = "miss"
                    misses += 1
            rows.append(row + [verdict])
    worst_delay = max(bus["worst"][0] for bus in buses.values())
    worst_spread = max(bus["spread"][0] for bus in buses.values())

    # Write the document
    run = arguments.run.strip()
    slow, fast = logs["slow"], logs["fast"]
    paragraphs = [
        f"This page is generated by ``{arguments.target}`` from ``{arguments.report}``, "
        f"the report that ``make gray-bus-report`` wrote for run {run}. Do not edit it by "
        "hand. Regenerate it from the run whose databases are handed off.",

        "Each lane buffer crosses between ``rx_clk`` and ``core_clk`` on two 5-bit Gray "
        "buses, the write pointer (launched on the lane's ``rx_clk``, synchronized in "
        "``u_read.u_wr_gray_sync``) and the read pointer (launched on ``core_clk``, "
        "synchronized in ``u_write.u_rd_gray_sync``). The four lane instances give eight "
        "buses. The specification requires, at SS and at FF, that the bits of each bus "
        f"reach the first synchronizer stage within {SPREAD_LIMIT:.0f} ps of each other and "
        f"within {DELAY_LIMIT:.0f} ps of launch.",
    ]
    method = [
        "The figures come from the flat layout, with each lane's own parasitics. "
        f"``scripts/gray_bus_report.tcl`` links the top's final netlist (``{top_netlist}``) "
        f"with the lane's final netlist (``{lane_netlist}``) under each of ``u_lane0`` to "
        f"``u_lane3``. At each corner it reads the top's parasitics (``{slow['top_spef']}``, "
        f"``{fast['top_spef']}``) and then the lane's parasitics into every lane instance "
        f"(``{slow['lane_spef']['u_lane0']}``, ``{fast['lane_spef']['u_lane0']}``), and both "
        "sessions found parasitics on every driver that has loads. These are the sign-off "
        f"outputs of run {run}. The clocks are propagated through the top's tree and the "
        "lanes' trees, under the functional constraints (``constraints/sgr_top.func.sdc`` "
        "and ``sgr_top.flat.sdc``) with their 5% derates.",

        "Delay is the late arrival at the first stage's D pin less the late arrival at "
        "the launching register's clock pin. Spread is the latest late arrival at the "
        "first stage less the earliest early arrival over the bus's bits, both counted "
        "from the launching clock's edge at its top pin, so the launching registers' "
        "own skew counts against it.",
    ]
    summary = (f"The worst delay is {worst_delay:.1f} ps against {DELAY_LIMIT:.0f} ps and the worst "
               f"spread {worst_spread:.1f} ps against {SPREAD_LIMIT:.0f} ps. ")
    if misses == 0:
        summary += "Every bus is within both limits at both corners."
    else:
        summary += f"{misses} of the 16 bus and corner pairs miss a limit."
    if len(worst_bits) == 1:
        summary += f" The worst delay of every bus is at bit {worst_bits.pop()}."

    text = ["Gray-bus report", "===============", ""]
    for paragraph in paragraphs:
        text += wrap(paragraph) + [""]
    text += ["How the figures were taken", "--------------------------", ""]
    for paragraph in method:
        text += wrap(paragraph) + [""]
    text += ["Results", "-------", ""] + wrap(summary) + [""]
    text += table(rows)

    # Explain merged launching registers and equal lanes where the figures show them
    notes = []
    merged = sorted({register.split("$")[0] for bus in buses.values() for _, register, _ in bus["bits"]
                     if "_gray[" not in register})
    if merged:
        notes.append("A bit's launching register is named as synthesis left it. Where synthesis "
                     "merged a pointer bit with an equal register of another name, the bit is "
                     f"launched from that register ({', '.join(f'``{name}``' for name in merged)}).")
    same_write = all(
        [(bit[0], bit[2]) for bit in buses[(lane, "write pointer", corner)]["bits"]]
        == [(bit[0], bit[2]) for bit in buses[(LANES[0], "write pointer", corner)]["bits"]]
        and buses[(lane, "write pointer", corner)]["spread"][0] == buses[(LANES[0], "write pointer", corner)]["spread"][0]
        for lane in LANES for corner in CORNERS)
    if same_write:
        notes.append("The write pointers of the four lanes have the same figures, since each bus "
                     "lies inside its lane and each ``rx_clkN`` reaches its lane the same way. The "
                     "read pointers differ by the top's ``core_clk`` arrival at each lane.")
    notes.append(f"The report itself, with every bit's arrivals, is ``{arguments.report}``.")
    for note in notes:
        text += [""] + wrap(note)
    with open(arguments.out, "w") as file:
        file.write("\n".join(text) + "\n")
    say(f"wrote {arguments.out} for run {run}, {misses} of 16 bus and corner pairs missing a limit")
    say("PASS")


if __name__ == "__main__":
    main()
