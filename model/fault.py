# Vectors that the bench must reject

import argparse
import sys

from model import line
from model import runs
from model import scenario


def venue_flag(path):
    """Invert the venue flag of the first venue frame whose host frame is required."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, text in enumerate(lines):
        if text.startswith("//"):
            continue
        word = int(text, 16)
        if word >> 120 != scenario.ITEM_VENUE:
            continue
        tail = int(lines[number + 1], 16)
        if tail & scenario.EXPECT_VENUE and not tail & scenario.HOST_OPTIONAL:
            lines[number + 1] = "%032x" % (tail ^ scenario.EXPECT_VENUE)
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            print("fault: venue flag of the first venue frame inverted in %s" % path)
            return 0
    print("fault: no venue frame in %s" % path, file=sys.stderr)
    return 1


def short_sweep(folder):
    """An overrun sweep of four positions, too short to span a message's FCS window."""
    line.AM_INTERVAL = runs.WINDOW_INTERVAL
    run = runs.window_sweep("overrun", seed=51, first_cycle=20, positions=4)
    run.write(folder, "python3 -m model.fault sweep %s" % folder)
    print("fault: overrun sweep of 4 positions written to %s" % folder)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write vectors that the bench must reject.")
    parser.add_argument("kind", choices=["venue", "sweep"], help="venue: flip a flag in a stream file; "
                        "sweep: a window sweep too short to span the window")
    parser.add_argument("path", help="stream file (venue) or folder (sweep)")
    arguments = parser.parse_args()
    if arguments.kind == "venue":
        return venue_flag(arguments.path)
    return short_sweep(arguments.path)


if __name__ == "__main__":
    sys.exit(main())
