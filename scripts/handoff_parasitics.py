#!/usr/bin/env python3
"""Sign-off parasitics for the hand-off."""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def fail(message):
    print(f"handoff: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def script_database(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing, so the database that sign-off read cannot be determined")
    found = re.search(r'^set ::so::odb "([^"]*)"', open(path).read(), re.M)
    if not found or not found.group(1):
        fail(f"{path} names no database, so the parasitics' source cannot be determined")
    return found.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("database")
    parser.add_argument("signoff", help="sign-off output folder of the level")
    parser.add_argument("views", help="hand-off folder of the level")
    args = parser.parse_args()
    print(f"handoff: checking sign-off parasitics of {args.level}")

    # Find every corner's parasitics
    spefs = {}
    for corner, name in CORNERS.items():
        path = os.path.join(args.signoff, "parasitics", f"{name}.spef")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty; run make signoff for {args.level} first")
        spefs[corner] = path

    # Trace the parasitics to the database
    layout = os.path.join(args.signoff, "layout", "final.odb")
    extracted = script_database(os.path.join(args.signoff, "parasitics", "SS.tcl"))
    if os.path.realpath(extracted) != os.path.realpath(layout):
        fail(f"sign-off extracted {args.level} from {extracted}, not from its exported layout {layout}")
    exported = script_database(os.path.join(args.signoff, "layout", "export.tcl"))
    if os.path.realpath(exported) != os.path.realpath(args.database):
        fail(f"sign-off exported {args.level} from {exported}, not from {args.database}")

    # Check that the database is the one that sign-off read
    report = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report):
        fail(f"{report} is missing, so the database that sign-off read cannot be determined")
    inputs = json.load(open(report)).get("inputs", {})
    suffix = os.path.join(args.level, "results", "asap7", args.level, "base", os.path.basename(args.database))
    recorded = [digest for name, digest in inputs.items() if name.endswith(suffix)]
    if len(recorded) != 1:
        fail(f"{report} records no single input ending in {suffix}, so the database that sign-off read cannot be determined")
    digest = sha256(args.database)
    if recorded[0] != digest:
        fail(f"{args.database} has changed since sign-off read it (sha256 {digest[:12]}, sign-off {recorded[0][:12]}), so its parasitics are stale; run make signoff again")
    for corner, path in spefs.items():
        if os.path.getmtime(path) < os.path.getmtime(layout) or os.path.getmtime(layout) < os.path.getmtime(args.database):
            fail(f"{path} is older than the database that it was extracted from")
        with open(path) as stream:
            header = stream.read(200)
        if f'*DESIGN "{args.level}"' not in header:
            fail(f"{path} is not a SPEF of {args.level}")
    print(f"handoff: {args.level} parasitics extracted by sign-off from {args.database} (sha256 {digest[:12]})")

    # Copy them under the hand-off names
    os.makedirs(args.views, exist_ok=True)
    digests = set()
    for corner, path in spefs.items():
        target = os.path.join(args.views, f"{args.level}_{corner}.spef")
        shutil.copyfile(path, target)
        digests.add(sha256(target))
        print(f"handoff: {target} from {CORNERS[corner]}.spef")
    if len(digests) == 1:
        print(f"handoff: the three corners of {args.level} hold the same extraction")


if __name__ == "__main__":
    main()
