# Coverage run vectors

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "..")))

from model import behaviour  # noqa: E402
from model import frames  # noqa: E402
from model import line  # noqa: E402
from model import runs  # noqa: E402
from model import scenario  # noqa: E402
from model.runs import ACK, FOREIGN, HEARTBEAT, NOMINAL_PS  # noqa: E402
from model.scenario import ALL, Run  # noqa: E402

FOLDER = os.path.dirname(os.path.abspath(__file__))
MARKER_BYTES = 32 * (line.AM_INTERVAL - 1)
BUFFER_EVENTS = 0xFFFF << 16
DESKEW_DROPS = 0xFFFF << 48
RESTORES = 0xFFFF << 48
REPLAYS_AND_NOTICES = 0xFFFFFFFF


def relock():
    """Lane 0 loses block lock, hunts through the aligner's wrap and locks again at the next markers.

    Frames start in the first block after the markers that give the lock, so
    lane 0's block beside its locking marker carries frame data.
    """
    # Slip 67 puts lane 0 at aligner offset 1, with every marker in block 0 of its word
    run = Run("relock", seed=61, rx_period_ps=NOMINAL_PS, skew_ps=(0, 4000, 9000, 13000),
              slips=(67, 20, 90, 40), logical_lanes=(2, 0, 3, 1), watchdog_us=250)
    runs.setup(run, seed_value=run.rng.getrandbits(64))
    before = 6000
    run.segment_start(before_marker=before)
    first_marker = 32 * before
    relock_marker = first_marker + MARKER_BYTES

    run.log("traffic")
    runs.traffic(run, bursts=2, burst_size=8)
    runs.checkpoint(run)

    # Zeros for 10 words give 20 invalid headers, so lane 0 loses block lock and marker lock. That
    # is one marker lock loss of lane 0 and one deskew drop.
    run.log("block lock loss")
    run.at(first_marker - 60000)
    run.lane_loss(0, 10)
    run.model.counters.lane[0][3] += 1
    run.model.counters.deskew_drops += 1
    run.op(scenario.OP_WAIT_NS, a32=2000)
    run.status_locked(0, False)
    run.idle(3000)

    # Frames from the first block after the marker that gives lock again. Deskew may resume at
    # these markers or at the next ones, so the frames may be missing but must be whole.
    run.log("relock marker")
    run.skip(relock_marker - run.cursor)
    for _ in range(4):
        run.venue(FOREIGN, HEARTBEAT, seq=run.rng.getrandbits(32), start=run.cursor,
                  expect=scenario.HOST_OPTIONAL)
        run.skip(16)
    run.idle(500)
    run.status_locked(0, True)
    run.idle(3000)
    runs.finish(run, masks={0x10: ALL & ~BUFFER_EVENTS, 0x11: ALL & ~BUFFER_EVENTS,
                            0x12: ALL & ~BUFFER_EVENTS, 0x13: ALL & ~BUFFER_EVENTS,
                            scenario.REG_STREAM_COUNT: ALL & ~DESKEW_DROPS},
                ranges={scenario.REG_STREAM_COUNT: {3: (1, 2)}})
    return run


def directed():
    """Requests and a replay behind rsd_ back-pressure, then table, order, frame and replay corner cases."""
    run = Run("directed", seed=62, rx_period_ps=NOMINAL_PS, skew_ps=(2000, 0, 5000, 9000),
              logical_lanes=(1, 2, 3, 0), watchdog_us=150)
    runs.setup(run, seed_value=run.rng.getrandbits(64))
    run.segment_start()

    # Orders of session 2 to replay
    run.log("orders")
    orders = [run.new_order(2, order_id=run.pick_order_id()) for _ in range(4)]
    done = run.send_orders(orders)
    run.skip(max(0, done - run.cursor))
    runs.heartbeats(run, 8)
    runs.checkpoint(run)

    # With rsd_tready low, a request of session 1 fills the output entry and the first replay beat
    # waits in the second entry
    run.log("rsd held")
    run.rsd_ready(0)
    run.idle(200)
    base_one = run.seq_out[1]
    run.venue(1, HEARTBEAT, seq=base_one + 1)
    run.idle(100)
    run.venue(2, frames.TYPE_RESEND, order_id=orders[1]["seq"] << 32)
    run.idle(300)

    # A request of session 3 waits behind them, is replaced when base moves, and is withdrawn
    # when the gap closes, so it never leaves
    base_three = run.seq_out[3]
    run.venue(3, HEARTBEAT, seq=base_three + 2)
    run.idle(100)
    run.venue(3, HEARTBEAT, seq=base_three)
    run.idle(100)
    run.venue(3, HEARTBEAT, seq=base_three + 1)
    run.seq_out[3] = base_three + 3
    run.idle(300)
    run.rsd_ready(1)
    run.idle(1000)
    run.venue(1, HEARTBEAT, seq=base_one)
    run.seq_out[1] = base_one + 2
    run.op(scenario.OP_CHECK_RSD, a32=len(run.rsd), v64=20000)

    # Only the request of session 1 leaves, where the model counts every request raised
    run.model.counters.resends_sent = 1
    run.snapshot()
    run.ring_read(scenario.REG_REPLAY_COUNT, expect=(1 << 48) | 1)
    run.idle(3000)

    # Thirty-one messages above base, then base itself, fill the whole window at once
    run.log("full window")
    base_four = run.seq_out[4]
    for offset in range(1, behaviour.SEQ_WINDOW):
        run.venue(4, HEARTBEAT, seq=base_four + offset)
    run.venue(4, HEARTBEAT, seq=base_four)
    run.seq_out[4] = base_four + behaviour.SEQ_WINDOW
    runs.heartbeats(run, 4, sessions=[4])

    # A bad ack of the order in way 2 and an execution report of it back to back. The report
    # waits on the ack's verdict and takes the held entry over.
    run.log("held way 2")
    values = run.bucket_ids(3)
    bucket = [run.new_order(0, order_id=value) for value in values]
    done = run.send_orders(bucket)
    run.skip(max(0, done - run.cursor))
    run.idle(300)
    run.orders_done(bucket[-1]["index"] + 1)
    bad = run.close(bucket[2], ACK, start=runs.split_start(run), flags=frames.BAD_FCS)
    run.close(bucket[2], frames.TYPE_EXEC)
    run.idle(300)
    run.close(bucket[2], ACK, seq=bad["venue"][2])
    run.close(bucket[0], ACK)
    run.close(bucket[1], ACK)
    runs.heartbeats(run, 4)

    # An order of ten beats runs past the eight beats of a replay slot. Its key matches no
    # session, so it is untracked whatever its length.
    run.log("long order")
    long_order = run.new_order(FOREIGN, length=160)
    done = run.send_orders([long_order])
    run.skip(max(0, done - run.cursor))
    run.idle(300)
    run.order_wait(long_order["index"] + 1)
    runs.heartbeats(run, 4)

    # Frames cut by an error block right after the start block, and after a data block in the
    # second half of a beat. A start at a multiple of 16 bytes is block 0 of a beat. A frame cut
    # before its first byte may give no host frame, so it is optional and a whole frame follows.
    run.log("cut frames")
    for offset in (0, 16):
        start = (max(run.layout.next_start(), run.cursor) + 15) // 16 * 16
        run.venue(5, HEARTBEAT, seq=run.seq_out[5], start=start, error_offset=offset,
                  expect=scenario.HOST_OPTIONAL if offset == 0 else 0)
        runs.heartbeats(run, 1, sessions=[5])
        run.idle(100)

    # Orders that reuse the slot of a replay being read. A write to the slot during the read
    # gives a notice, one before it a notice for the sequence number, one after it the replay.
    run.log("replay spoiled")
    stored = [run.new_order(6, order_id=run.pick_order_id()) for _ in range(5)]
    done = run.send_orders(stored)
    run.skip(max(0, done - run.cursor))
    run.idle(300)
    run.orders_done(stored[-1]["index"] + 1)
    for step, order in enumerate(stored):
        info = run.venue(6, frames.TYPE_RESEND, order_id=order["seq"] << 32)
        run.relax_last_replay()
        reuse = [run.new_order(6, order_id=run.pick_order_id(), seq=order["seq"] + 32 * (number + 1))
                 for number in range(6)]
        run.send_orders(reuse, position=info["start"], delay_ns=40 + 10 * step)
        run.idle(600)
        run.order_wait(reuse[-1]["index"] + 1)
    run.op(scenario.OP_CHECK_REPLAYS)

    # The report takes the held entry over without a restore write when the ack's verdict is
    # still open at its compare, so the restore count is 0 or 1. Replays and notices were
    # counted against the resend stream above.
    runs.finish(run, masks={scenario.REG_TABLE_COUNT: ALL & ~RESTORES,
                            scenario.REG_REPLAY_COUNT: ALL & ~REPLAYS_AND_NOTICES},
                ranges={scenario.REG_TABLE_COUNT: {3: (0, 1)}})
    return run


RUNS = {
    "relock": relock,
    "directed": directed,
}


def main():
    parser = argparse.ArgumentParser(description="Write the coverage run vectors.")
    parser.add_argument("--out", default=FOLDER, help="folder for the vectors")
    parser.add_argument("--only", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    command = "python3 tests/cases/coverage/generate.py"
    for name in arguments.only or list(RUNS):
        if name not in RUNS:
            print("generate: no run named %s" % name, file=sys.stderr)
            return 2
        started = time.time()
        run = RUNS[name]()
        run.write(arguments.out, command)
        print("generate: %-8s %5d frames %5d orders %4d resend items  %.1f s" % (
            name, run.frame_count, len(run.orders), len(run.rsd) - 1, time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
