# Bench vector generator

import argparse
import sys
import time

from model import line
from model import runs

SIGNOFF_INTERVAL = line.AM_INTERVAL


def main():
    parser = argparse.ArgumentParser(description="Write the sgr_top bench vectors.")
    parser.add_argument("--out", default="tests/cases/bench", help="folder for the vectors")
    parser.add_argument("--only", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    command = "python3 -m model.generate --out %s" % arguments.out
    known = dict(runs.RUNS)
    known.update(runs.WINDOW_RUNS)
    names = arguments.only or list(known)
    for name in names:
        if name not in known:
            print("generate: no run named %s" % name, file=sys.stderr)
            return 2
        started = time.time()

        # The window runs are for a build with short marker spacing
        line.AM_INTERVAL = runs.WINDOW_INTERVAL if name in runs.WINDOW_RUNS else SIGNOFF_INTERVAL
        run = known[name]()
        run.write(arguments.out, command)
        print("generate: %-14s %5d frames %5d orders %4d resend items  %.1f s" % (
            name, run.frame_count, len(run.orders), len(run.rsd) - 1, time.time() - started))
    line.AM_INTERVAL = SIGNOFF_INTERVAL
    return 0


if __name__ == "__main__":
    sys.exit(main())
