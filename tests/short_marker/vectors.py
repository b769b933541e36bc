# Short-marker and overrun vectors

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..")))

from model import line  # noqa: E402
from model import runs  # noqa: E402
from model.scenario import ALL  # noqa: E402
from model.scenario import Run  # noqa: E402

NOMINAL_PS = 5120.0
BYTES_PER_NS = 64.0 / (NOMINAL_PS / 1000.0)

# The first marker is block 201 of each lane, and every later one is an odd
# block too. A slip below 66 then puts every marker in the second half
# of an aligned word, so that lane delays its stream by one block. The
# earliest lane takes a slip above 66 and no delay, the latest one below 66
# and the delay, which is the worst case that the reserve covers.
FIRST_MARKER = 201
SLIP_EARLIEST = 79
SLIP_LATEST = 13

# Physical lanes: offset in ppm and place in the skew (0 earliest, 1 latest)
LANE_PLANS = {
    "short_marker": [(+100, 0.0), (-33, 2.0 / 3.0), (+33, 1.0 / 3.0), (-100, 1.0)],
    "overrun": [(+100, 0.0), (+100, 1.0 / 3.0), (-100, 2.0 / 3.0), (-100, 1.0)],
}

# The overrun run starts with the drift entry already spent (one word beyond
# the tolerance), so that 40 us apart, 1.6 words of drift, must overrun
EXTRA_SKEW_PS = {"short_marker": 0.0, "overrun": NOMINAL_PS}

# Counter fields that the overrun leaves to the testbench: buffer events and
# deskew drops. While deskew is down the merge pops no lane, so every lane
# overruns then, not only the earliest one.
OVERRUN_MASKS = {address: ALL & ~(0xFFFF << 16) for address in range(0x10, 0x14)}
OVERRUN_MASKS[0x15] = ALL & ~(0xFFFF << 48)

# The short-marker counters are read while traffic still runs, so miss records
# and session bases are left to the host checker, which sees every record
SHORT_MARKER_MASKS = {0x14: ALL & ~(0xFFFF << 16)}
SHORT_MARKER_MASKS.update({address: ALL & ~0xFFFFFFFF for address in range(0x18, 0x20)})

COUNTER_REGISTERS = (0x10, 0x11, 0x12, 0x13, 0x14, 0x15, 0x16) + tuple(range(0x18, 0x20))


def lane_setup(name, lane_depth, rng):
    """Periods, start delays and slips that give the run's line skew exactly."""
    skew_ps = (lane_depth - 4) * NOMINAL_PS + EXTRA_SKEW_PS[name]
    bit_ps = NOMINAL_PS / 132.0
    periods = []
    starts = []
    slips = []
    for ppm, share in LANE_PLANS[name]:
        if share == 0.0:
            slip = SLIP_EARLIEST
        elif share == 1.0:
            slip = SLIP_LATEST
        else:
            slip = rng.randrange(132)
        periods.append(NOMINAL_PS / (1.0 + ppm * 1e-6))
        starts.append(share * skew_ps + (SLIP_EARLIEST - slip) * bit_ps)
        slips.append(slip)
    return periods, starts, slips


def segment_traffic(run, duration_ns, order_count, acks_from_ns):
    """Orders at the segment start, then line-rate frames with their acks spread out."""
    rng = run.rng
    orders = []
    for _ in range(order_count):
        session = rng.randrange(8)
        orders.append(run.new_order(run.session_key[session], order_id=run.pick_order_id()))
    run.send_orders(orders)

    end_byte = duration_ns * BYTES_PER_NS
    first_ack = acks_from_ns * BYTES_PER_NS
    spacing = (end_byte - first_ack) / order_count
    pending = list(orders)
    next_ack = first_ack
    while run.cursor < end_byte or pending:
        if pending and run.cursor >= next_ack:
            order = pending.pop(0)
            run.venue(order["key_index"], runs.close_kind(rng), order_id=order["order_id"])
            next_ack += spacing
            continue
        session_key = run.session_key[rng.randrange(8)]
        choice = rng.random()
        if choice < 0.75:
            run.venue(session_key, runs.HEARTBEAT)
        elif choice < 0.85:
            run.venue(runs.FOREIGN, runs.HEARTBEAT, seq=rng.getrandbits(32))
        elif choice < 0.92:
            run.venue(session_key, runs.close_kind(rng), order_id=rng.getrandbits(64))
        else:
            run.venue(session_key, runs.HEARTBEAT, length=rng.randrange(65, 400))


def build(name, lane_depth, seed):
    periods, starts, slips = lane_setup(name, lane_depth, random.Random(seed))
    run = Run(name, seed=seed, rx_period_ps=periods, first_marker=FIRST_MARKER, skew_ps=starts, slips=slips,
              logical_lanes=(2, 0, 3, 1), watchdog_us=200)
    runs.setup(run)
    run.segment_start()
    if name == "short_marker":
        segment_traffic(run, duration_ns=21500, order_count=300, acks_from_ns=2500)
        masks = SHORT_MARKER_MASKS
    else:
        segment_traffic(run, duration_ns=3000, order_count=40, acks_from_ns=1500)
        run.segment_start(baseline=False)
        segment_traffic(run, duration_ns=5000, order_count=80, acks_from_ns=2000)
        masks = OVERRUN_MASKS
    run.end()
    expected = []
    for address in COUNTER_REGISTERS:
        mask = masks.get(address, ALL)
        expected.append((address, mask, run.model.ring_read(address) & mask))
    return run, expected


def write_expected(folder, name, expected, command):
    path = os.path.join(folder, "%s.expect.hex" % name)
    with open(path, "w") as handle:
        handle.write("// generated by: %s\n" % command)
        for address, mask, value in expected:
            handle.write("%02x%016x%016x\n" % (address, mask, value))
        handle.write("ff%016x%016x\n" % (0, 0))


def main():
    parser = argparse.ArgumentParser(description="Write the short-marker and overrun vectors.")
    parser.add_argument("--out", required=True, help="folder for the vectors")
    parser.add_argument("--lane-depth", type=int, required=True, help="LANE_DEPTH of sgr_lane")
    parser.add_argument("--interval", type=int, required=True, help="AM_INTERVAL of the test build")
    arguments = parser.parse_args()
    if not 10 <= arguments.lane_depth <= 14:
        print("vectors: LANE_DEPTH %d is outside 10 to 14" % arguments.lane_depth, file=sys.stderr)
        return 2

    # The model places markers from this module constant
    line.AM_INTERVAL = arguments.interval
    command = "python3 tests/short_marker/vectors.py --out %s --lane-depth %d --interval %d" % (
        arguments.out, arguments.lane_depth, arguments.interval)
    for name, seed in (("short_marker", 41), ("overrun", 42)):
        run, expected = build(name, arguments.lane_depth, seed)
        run.write(arguments.out, command)
        write_expected(arguments.out, name, expected, command)
        print("vectors: %-12s %5d frames %4d orders, lane skew %s ps" % (
            name, run.frame_count, len(run.orders), " ".join("%.1f" % value for value in run.skew_ps)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
