# Vectors with one expected value changed

import sys

from model import scenario


def main():
    path = sys.argv[1]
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


if __name__ == "__main__":
    sys.exit(main())
