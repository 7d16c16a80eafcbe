#!/usr/bin/env python3
import argparse
import glob
import math
import multiprocessing
import os
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY_LAYER = 235
# Each window file holds the shapes that touch its window grown by about
# 0.6 um, the small ones clipped to that box and long wires and cells whole.
MARGIN_UM = 0.65


def fail(message):
    print(f"drc_coverage: FAIL {message}")
    sys.exit(1)


def read_top(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


# DIE GRID
# The die is cut into ceil(W / 10 um) by ceil(H / 10 um) windows of equal size.
class Grid:
    def __init__(self, die):
        self.die = die
        self.columns = math.ceil(die.width() / WINDOW_UM)
        self.rows = math.ceil(die.height() / WINDOW_UM)
        self.width = die.width() / self.columns
        self.height = die.height() / self.rows

    def box(self, column, row, margin=0.0):
        return db.DBox(self.die.left + column * self.width - margin,
                       self.die.bottom + row * self.height - margin,
                       self.die.left + (column + 1) * self.width + margin,
                       self.die.bottom + (row + 1) * self.height + margin)

    def locate(self, x, y):
        column = min(self.columns - 1, max(0, math.floor((x - self.die.left) / self.width)))
        row = min(self.rows - 1, max(0, math.floor((y - self.die.bottom) / self.height)))
        return column, row

    # Windows whose box, grown by the margin, overlaps the given box.
    def windows(self, box, margin=0.0):
        first_column = max(0, math.floor((box.left - margin - self.die.left) / self.width))
        last_column = min(self.columns - 1, math.floor((box.right + margin - self.die.left) / self.width))
        first_row = max(0, math.floor((box.bottom - margin - self.die.bottom) / self.height))
        last_row = min(self.rows - 1, math.floor((box.top + margin - self.die.bottom) / self.height))
        found = set()
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                if self.box(column, row, margin).overlaps(box):
                    found.add((column, row))
        return found


def boundary(layout, top):
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer == BOUNDARY_LAYER:
            shapes = top.shapes(layer)
            if shapes.size() == 1:
                return list(shapes.each())[0].dbbox()
    fail(f"no single boundary shape on layer {BOUNDARY_LAYER}")


# OCCUPIED WINDOWS
# A window holds cells or wires when a placed instance or a top-level shape
# other than the boundary overlaps it.
def layer_regions(layout, top, recursive):
    regions = []
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer == BOUNDARY_LAYER:
            continue
        shapes = top.begin_shapes_rec(layer) if recursive else top.shapes(layer)
        region = db.Region(shapes)
        region.merged_semantics = False
        if not region.is_empty():
            regions.append(region)
    return regions


def occupied_windows(layout, top, grid):
    occupied = set()
    boxes = [instance.dbbox() for instance in top.each_inst()]
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer != BOUNDARY_LAYER:
            boxes.extend(shape.dbbox() for shape in top.shapes(layer).each())
    for box in boxes:
        occupied |= grid.windows(box)
    return occupied


# WINDOW OF A FILE
# The window is the one whose box, grown by the margin, every shape of the
# file overlaps. Some files also hold one filler cell a few microns away from
# their window, so up to STRAY_SHAPES shapes may lie outside it, and a file
# that holds nothing else is an empty window. A file that fits two windows
# alike is counted for neither, and one that fits none stops the count.
STRAY_SHAPES = 64


def window_of(path, die_box, grid):
    layout, top = read_top(path)
    if top.dbbox() != die_box:
        raise ValueError(f"{path} has the outline {top.dbbox()}, not the die's {die_box}")
    regions = layer_regions(layout, top, True)
    shapes = sum(region.count() for region in regions)
    if shapes == 0:
        raise ValueError(f"{path} holds no shape")
    extent = db.Box()
    for region in regions:
        extent += region.bbox()
    extent = extent.to_dtype(layout.dbu)
    if shapes <= STRAY_SHAPES and extent.width() < 0.5 and extent.height() < 0.5:
        return None
    # The window is searched around the median centre of the shapes, which a
    # stray filler's few shapes cannot move. A neighbour is given up on as
    # soon as more than STRAY_SHAPES shapes miss it.
    xs = []
    ys = []
    for region in regions:
        for polygon in region.each():
            centre = polygon.bbox().center()
            xs.append(centre.x)
            ys.append(centre.y)
    column, row = grid.locate(statistics.median(xs) * layout.dbu, statistics.median(ys) * layout.dbu)
    regions.sort(key=lambda region: -region.count())
    outside = []
    for near_column in range(max(0, column - 1), min(grid.columns, column + 2)):
        for near_row in range(max(0, row - 1), min(grid.rows, row + 2)):
            grown = db.Region(grid.box(near_column, near_row, MARGIN_UM).to_itype(layout.dbu))
            count = 0
            for region in regions:
                count += region.not_overlapping(grown).count()
                if count > STRAY_SHAPES:
                    break
            outside.append((count, (near_column, near_row)))
    outside.sort()
    if outside[0][0] > STRAY_SHAPES:
        raise ValueError(f"{path}: at least {outside[0][0]} of its {shapes} shapes lie outside every window")
    alike = [window for count, window in outside if count <= STRAY_SHAPES]
    if len(alike) > 1:
        return tuple(alike)
    return outside[0][1]


def place_files(arguments):
    paths, die_box, die = arguments
    grid = Grid(die)
    placed = []
    for path in paths:
        try:
            placed.append((path, window_of(path, die_box, grid)))
        except ValueError as error:
            placed.append((path, str(error)))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="the GDS that the drc runs read")
    parser.add_argument("runs", nargs="+", help="output folders of signoff runs with drc")
    parser.add_argument("--target", type=float, default=90.0, help="coverage in percent of occupied windows")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        fail(f"no GDS {arguments.gds}")
    try:
        layout, top = read_top(arguments.gds)
    except ValueError as error:
        fail(str(error))
    die = boundary(layout, top)
    grid = Grid(die)
    occupied = occupied_windows(layout, top, grid)

    runs = []
    for run in arguments.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            fail(f"{run} has no drc window files")
        runs.append((run, files))
    work = [(paths[index::arguments.jobs], top.dbbox(), die)
            for _, paths in runs for index in range(arguments.jobs)]
    with multiprocessing.Pool(arguments.jobs) as pool:
        placed = dict(item for chunk in pool.map(place_files, work) for item in chunk)

    covered = set()
    for run, files in runs:
        windows = set()
        empty = 0
        unplaced = 0
        for path in files:
            window = placed[path]
            if isinstance(window, str):
                fail(window)
            if window is None:
                empty += 1
                continue
            if isinstance(window[0], tuple):
                print(f"{path}: its shapes fit the windows {', '.join(map(str, window))} alike, not counted")
                unplaced += 1
                continue
            if window in windows:
                fail(f"{path} repeats the window {window} of the same run")
            windows.add(window)
        new = windows - covered
        covered |= windows
        print(f"{run}: {len(files)} window files, {empty} holding only a stray filler, {unplaced} not placed, "
              f"{len(new)} windows not drawn before, {len(covered & occupied)} occupied windows covered so far")

    share = 100.0 * len(covered & occupied) / len(occupied)
    print(f"die {die.width():.3f} x {die.height():.3f} um, {grid.columns} x {grid.rows} = "
          f"{grid.columns * grid.rows} windows, {len(occupied)} with cells or wires")
    print(f"covered {len(covered & occupied)} of {len(occupied)} occupied windows ({share:.1f}%), "
          f"and {len(covered - occupied)} empty windows")
    if share < arguments.target:
        fail(f"coverage {share:.1f}% is under {arguments.target:.0f}%")
    print("drc_coverage: PASS")


main()
