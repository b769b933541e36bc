#!/usr/bin/env python3
"""Hand-off GDS read back with klayout."""

import argparse
import os
import sys

import klayout.db as db


def fail(message):
    print(f"handoff: {message}")
    sys.exit(1)


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"klayout cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"{path} has the top cells {tops}, not {top_name} alone")
    top = layout.cell(top_name)
    if top.bbox().empty():
        fail(f"{path} has an empty {top_name}")
    return layout, top


def shape_counts(layout, cell):
    return {str(layout.get_info(index)): cell.shapes(index).size()
            for index in layout.layer_indexes() if cell.shapes(index).size()}


def same_geometry(layout, cell, other_layout, other):
    """Compare two cells' own shapes layer by layer, as merged regions."""
    for index in set(layout.layer_indexes()):
        info = layout.get_info(index)
        other_index = other_layout.find_layer(info)
        region = db.Region(cell.shapes(index))
        other_region = db.Region(other.shapes(other_index)) if other_index is not None else db.Region()
        if not (region ^ other_region).is_empty():
            return False
    for index in other_layout.layer_indexes():
        if layout.find_layer(other_layout.get_info(index)) is None and other.shapes(index).size():
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("--lane", default="sgr_lane")
    parser.add_argument("--top", default="sgr_top")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--srams", type=int, default=12)
    args = parser.parse_args()

    # Read each level
    lane_path = os.path.join(args.handoff, args.lane, f"{args.lane}.gds")
    top_path = os.path.join(args.handoff, args.top, f"{args.top}.gds")
    lane_layout, lane = read(lane_path, args.lane)
    print(f"handoff: {lane_path}: {args.lane}, {lane.bbox().width() * lane_layout.dbu:.3f} by "
          f"{lane.bbox().height() * lane_layout.dbu:.3f} um, {lane.child_cells()} child cells")
    top_layout, top = read(top_path, args.top)
    print(f"handoff: {top_path}: {args.top}, {top.bbox().width() * top_layout.dbu:.3f} by "
          f"{top.bbox().height() * top_layout.dbu:.3f} um, {top.child_cells()} child cells")

    # Count the lane and SRAM placements
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + 1
    if placed.get(args.lane, 0) != args.lanes:
        fail(f"{top_path} places {args.lane} {placed.get(args.lane, 0)} times, not {args.lanes}")
    srams = {name: count for name, count in placed.items() if name.startswith("fakeram")}
    if sum(srams.values()) != args.srams:
        fail(f"{top_path} places {sum(srams.values())} SRAMs, not {args.srams}")

    # Compare the merged lane with the lane's own GDS, cell by cell
    # The merge adds the lane GDS's copy of each cell that the top's GDS
    # already holds, so such a cell can hold every shape twice. The cells are
    # therefore compared by their merged geometry.
    lane_cells = [lane_layout.cell(index) for index in lane.called_cells()] + [lane]
    doubled = 0
    for cell in lane_cells:
        merged = top_layout.cell(cell.name)
        if merged is None:
            fail(f"{top_path} lacks the cell {cell.name} of {lane_path}")
        if not same_geometry(lane_layout, cell, top_layout, merged):
            fail(f"cell {cell.name} of {top_path} differs from the one in {lane_path}")
        counts = shape_counts(lane_layout, cell)
        if counts and shape_counts(top_layout, merged) == {layer: 2 * count for layer, count in counts.items()}:
            doubled += 1
    merged_lane = top_layout.cell(args.lane)
    if merged_lane.bbox() != lane.bbox():
        fail(f"{args.lane} in {top_path} spans {merged_lane.bbox()}, and in {lane_path} {lane.bbox()}")
    lane_shapes = sum(shape_counts(lane_layout, lane).values())
    print(f"handoff: {top_path} merges {args.lane} ({lane_shapes} shapes of its own, "
          f"{len(lane_cells)} cells, each with the geometry that it has in {lane_path}), placed {args.lanes} times")
    if doubled:
        print(f"handoff: {doubled} of these cells hold each of their shapes twice in {top_path}")

    # Report empty SRAM cells
    for name, count in sorted(srams.items()):
        cell = top_layout.cell(name)
        content = "an empty cell" if cell.bbox().empty() else "with its layout"
        print(f"handoff: {top_path} places {name} {count} times, {content}")
    print("handoff: GDS readback passed")


if __name__ == "__main__":
    main()
