# Bench vector generator

import argparse
import sys
import time

from model import runs


def main():
    parser = argparse.ArgumentParser(description="Write the sgr_top bench vectors.")
    parser.add_argument("--out", default="tests/cases/bench", help="folder for the vectors")
    parser.add_argument("--only", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    command = "python3 -m model.generate --out %s" % arguments.out
    names = arguments.only or list(runs.RUNS)
    for name in names:
        if name not in runs.RUNS:
            print("generate: no run named %s" % name, file=sys.stderr)
            return 2
        started = time.time()
        run = runs.RUNS[name]()
        run.write(arguments.out, command)
        print("generate: %-10s %5d frames %5d orders %4d resend items  %.1f s" % (
            name, run.frame_count, len(run.orders), len(run.rsd) - 1, time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
