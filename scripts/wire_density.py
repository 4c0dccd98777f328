# ============================================================================
# wire_density.py
# RUDY wire-density map of a placed level
# ============================================================================

import argparse
import math
import os
import shutil
import subprocess
import sys
import time

import numpy as np
import odb

PLAN_TOP_LAYER = {"keokuk_fg": "M7", "bank_partition": "M6"}
PARTITION_MASTER = "bank_partition"
FINE_STEPS = 8
SCORE_SHARE = 0.10
HEAT_FULL_SCALE = 1.5

# Demand and supply are filtered as the estimate's method does. Unfiltered,
# the placed top of run T09 peaked at 2.33 on one tile row along the north
# partitions' edge, where two-pin repeater nets 120 um long lie wholly in
# their pin row; the global router of the same run moved 179 of 200 such
# nets out of that row, by a median of 6.1 um and 90% within 16 um, with no
# overflow. Two tiles (4.32 um) is that reach.
SMOOTH_TILES = 2.0


def fail(message):
    print(f"ERROR {message}")
    print("wire density: FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Routing supply
# ----------------------------------------------------------------------------

def routing_layers(tech, bottom, top):
    layers = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    names = [layer.getName() for layer in layers]
    for name in (bottom, top):
        if name not in names:
            fail(f"routing layer {name} not in the technology")
    return layers[names.index(bottom):names.index(top) + 1]


def placed(instance, box):
    # The SWIG binding of dbTransform.apply takes no Rect, so the mirror is done here.
    orientation = instance.getOrient()
    if orientation not in ("R0", "MY", "MX", "R180"):
        fail(f"{instance.getName()}: orientation {orientation} not handled")
    outline = instance.getBBox()
    width = instance.getMaster().getWidth()
    height = instance.getMaster().getHeight()
    x_low, x_high = box.xMin(), box.xMax()
    y_low, y_high = box.yMin(), box.yMax()
    if orientation in ("MY", "R180"):
        x_low, x_high = width - x_high, width - x_low
    if orientation in ("MX", "R180"):
        y_low, y_high = height - y_high, height - y_low
    return (outline.xMin() + x_low, outline.yMin() + y_low, outline.xMin() + x_high, outline.yMin() + y_high)


def blockages_by_layer(block):
    shapes = {}

    def add(layer, box):
        if layer is not None:
            shapes.setdefault(layer.getName(), []).append(box)

    # Macro and partition obstructions and pins
    for instance in block.getInsts():
        master = instance.getMaster()
        if not master.isBlock():
            continue
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes.extend(mpin.getGeometry())
        for box in boxes:
            add(box.getTechLayer(), placed(instance, box))

    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        add(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Supply rails and straps
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                add(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def layer_supply(block, layer, rects, tile, grid_shape):
    """Free track length (um) of one layer in every tile, in its preferred direction."""
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    horizontal = layer.getDirection() == "HORIZONTAL"
    grid = block.findTrackGrid(layer)
    if grid is None:
        fail(f"no track grid on {layer.getName()}")
    tracks = np.array(sorted(set(grid.getGridY() if horizontal else grid.getGridX())), dtype=np.int64)
    if tracks.size == 0:
        fail(f"no {'horizontal' if horizontal else 'vertical'} tracks on {layer.getName()}")

    along_origin = die.xMin() if horizontal else die.yMin()
    across_origin = die.yMin() if horizontal else die.xMin()
    along_tiles = grid_shape[0] if horizontal else grid_shape[1]
    across_tiles = grid_shape[1] if horizontal else grid_shape[0]
    step = tile / FINE_STEPS
    free = np.ones((tracks.size, along_tiles * FINE_STEPS), dtype=bool)

    # A track is lost where a shape comes within one spacing of its wire.
    margin = layer.getSpacing() + layer.getWidth() // 2
    for x_low, y_low, x_high, y_high in rects:
        across_low, across_high = (y_low, y_high) if horizontal else (x_low, x_high)
        along_low, along_high = (x_low, x_high) if horizontal else (y_low, y_high)
        first = np.searchsorted(tracks, across_low - margin, side="right")
        last = np.searchsorted(tracks, across_high + margin, side="left")
        start = max(0, int((along_low - along_origin) // step))
        stop = min(free.shape[1], int(math.ceil((along_high - along_origin) / step)))
        if first < last and start < stop:
            free[first:last, start:stop] = False

    per_track = free.reshape(tracks.size, along_tiles, FINE_STEPS).sum(axis=2) * (step / units)
    across_index = np.clip((tracks - across_origin) // tile, 0, across_tiles - 1)
    supply = np.zeros((across_tiles, along_tiles))
    np.add.at(supply, across_index, per_track)
    return supply.T if horizontal else supply


# ----------------------------------------------------------------------------
# Net demand
# ----------------------------------------------------------------------------

def net_boxes(block):
    boxes = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        xs = []
        ys = []
        for iterm in net.getITerms():
            box = iterm.getBBox()
            xs.append((box.xMin() + box.xMax()) // 2)
            ys.append((box.yMin() + box.yMax()) // 2)
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            xs.append((box.xMin() + box.xMax()) // 2)
            ys.append((box.yMin() + box.yMax()) // 2)
        if len(xs) >= 2:
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


def overlaps(low, high, origin, tile, count):
    first = max(0, int((low - origin) // tile))
    last = min(count - 1, int((high - origin) // tile))
    edges = origin + tile * np.arange(first, last + 2, dtype=np.float64)
    lengths = np.minimum(edges[1:], high) - np.maximum(edges[:-1], low)
    return first, np.clip(lengths, 0.0, None)


# RUDY is the rectangular uniform wire density of "AutoDMP: Automated
# DREAMPlace-based Macro Placement" (sections "PPA Proxies" and "DREAMPlace
# Extensions"). Every net spreads (w + h) / (w * h) over its pin bounding box,
# the w part on horizontal tracks and the h part on vertical ones. The score of
# the same section is the mean of the densest 10% of tiles.
def rudy_demand(block, boxes, tile, grid_shape, minimum):
    """Horizontal and vertical wire length (um) that RUDY puts in every tile."""
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    horizontal = np.zeros(grid_shape)
    vertical = np.zeros(grid_shape)
    for x_low, y_low, x_high, y_high in boxes:

        # A straight net is widened to one track so that its box has an area.
        if x_high - x_low < minimum:
            centre = (x_low + x_high) / 2
            x_low, x_high = centre - minimum / 2, centre + minimum / 2
        if y_high - y_low < minimum:
            centre = (y_low + y_high) / 2
            y_low, y_high = centre - minimum / 2, centre + minimum / 2
        width = (x_high - x_low) / units
        height = (y_high - y_low) / units

        column, x_overlap = overlaps(x_low, x_high, die.xMin(), tile, grid_shape[0])
        row, y_overlap = overlaps(y_low, y_high, die.yMin(), tile, grid_shape[1])
        area = np.outer(x_overlap, y_overlap) / (units * units)
        horizontal[column:column + x_overlap.size, row:row + y_overlap.size] += area / height
        vertical[column:column + x_overlap.size, row:row + y_overlap.size] += area / width
    return horizontal, vertical


def smoothed(values, sigma):
    if sigma <= 0:
        return values
    reach = int(math.ceil(3 * sigma))
    kernel = np.exp(-0.5 * (np.arange(-reach, reach + 1) / sigma) ** 2)
    kernel /= kernel.sum()
    for axis in (0, 1):
        values = np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="same"), axis, values)
    return values


# ----------------------------------------------------------------------------
# Heat map
# ----------------------------------------------------------------------------

def heat_colour(value):
    if math.isnan(value):
        return (96, 96, 96)
    level = min(max(value / HEAT_FULL_SCALE, 0.0), 1.0)
    stops = ((0.0, (0, 0, 80)), (0.33, (0, 150, 220)), (0.55, (60, 200, 60)),
             (0.67, (240, 220, 0)), (1.0, (220, 0, 0)))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if level <= high:
            share = (level - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_heat_map(path, density, outlines, tile, origin, scale):
    columns, rows = density.shape
    pixels = np.zeros((rows * scale, columns * scale, 3), dtype=np.uint8)
    for column in range(columns):
        for row in range(rows):
            top = (rows - 1 - row) * scale
            pixels[top:top + scale, column * scale:(column + 1) * scale] = heat_colour(density[column, row])

    # Macro and partition outlines in white
    for x_low, y_low, x_high, y_high in outlines:
        left = int((x_low - origin[0]) / tile * scale)
        right = min(columns * scale - 1, int((x_high - origin[0]) / tile * scale))
        bottom = rows * scale - 1 - int((y_low - origin[1]) / tile * scale)
        top = max(0, rows * scale - 1 - int((y_high - origin[1]) / tile * scale))
        bottom = min(bottom, rows * scale - 1)
        pixels[top:bottom + 1, left] = 255
        pixels[top:bottom + 1, right] = 255
        pixels[top, left:right + 1] = 255
        pixels[bottom, left:right + 1] = 255

    # matplotlib is not installed, so a PPM is written and converted.
    converter = shutil.which("convert")
    if converter is None:
        fail("ImageMagick convert not found, no heat map written")
    portable = os.path.splitext(path)[0] + ".ppm"
    with open(portable, "wb") as handle:
        handle.write(f"P6 {columns * scale} {rows * scale} 255\n".encode())
        handle.write(pixels.tobytes())
    result = subprocess.run([converter, portable, path], capture_output=True, text=True)
    os.remove(portable)
    if result.returncode != 0 or not os.path.isfile(path):
        fail(f"convert failed: {result.stderr.strip()}")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def ratio(demand, supply):
    with np.errstate(divide="ignore", invalid="ignore"):
        return np.where(supply > 0, demand / np.where(supply > 0, supply, 1.0), np.nan)


def strip_report(block, args, tile, boxes, supplies, horizontal_demand, horizontal_supply, vertical_demand, vertical_supply):
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    partitions = [instance.getBBox() for instance in block.getInsts()
                  if instance.getMaster().getName() == PARTITION_MASTER]
    if not partitions:
        return
    strip_low = max(box.yMax() for box in partitions)
    strip_high = core.yMax()
    row_first = int(math.ceil((strip_low - die.yMin()) / tile))
    row_last = int((strip_high - die.yMin()) // tile)
    if row_last <= row_first:
        fail("no whole tile row in the strip")
    rows = slice(row_first, row_last)
    strip_height = (row_last - row_first) * tile / units

    strip_h = ratio(horizontal_demand[:, rows].sum(), horizontal_supply[:, rows].sum())
    strip_v = ratio(vertical_demand[:, rows].sum(), vertical_supply[:, rows].sum())
    print()
    print(f"Strip  y {strip_low / units:.2f} to {strip_high / units:.2f} um, "
          f"{row_last - row_first} tile rows ({strip_height:.2f} um)")
    print(f"  mean density          H {float(strip_h):6.3f}   V {float(strip_v):6.3f}")
    print(f"  {'layer':<6} {'east-west tracks across the strip':>34}")
    for name, supply in supplies.items():
        across = supply[:, rows].sum() / (supply.shape[0] * tile / units)
        print(f"  {name:<6} {across:34.0f}")

    # East-west cut of every corridor column, in wires against free tracks
    column_tiles = max(1, int(round(args.column_um * units / tile)))
    west_ends = np.sort(np.array([box[0] for box in boxes]))
    east_ends = np.sort(np.array([box[2] for box in boxes]))
    print()
    print(f"Strip columns of {column_tiles * tile / units:.2f} um (east-west wires against tracks at the cut)")
    print("  (nets: every net whose pin box spans the column's west edge)")
    print(f"  {'x from':>8} {'x to':>8} {'nets':>6} {'H wires':>8} {'H tracks':>9} {'H dens':>7} {'H peak':>7} "
          f"{'V dens':>7} {'V peak':>7}")
    worst = None
    for first in range(0, horizontal_demand.shape[0], column_tiles):
        columns = slice(first, min(first + column_tiles, horizontal_demand.shape[0]))
        span = (columns.stop - columns.start) * tile / units
        wires = horizontal_demand[columns, rows].sum() / span
        tracks = horizontal_supply[columns, rows].sum() / span
        h_density = ratio(wires, tracks)
        v_density = ratio(vertical_demand[columns, rows].sum(), vertical_supply[columns, rows].sum())
        h_peak = np.nanmax(np.append(ratio(horizontal_demand[columns, rows], horizontal_supply[columns, rows]), 0.0))
        v_peak = np.nanmax(np.append(ratio(vertical_demand[columns, rows], vertical_supply[columns, rows]), 0.0))
        edge = die.xMin() + first * tile
        crossing = np.searchsorted(west_ends, edge, side="left") - np.searchsorted(east_ends, edge, side="right")
        print(f"  {first * tile / units:8.2f} {(first * tile) / units + span:8.2f} {crossing:6d} {wires:8.0f} {tracks:9.0f} "
              f"{float(h_density):7.3f} {h_peak:7.3f} {float(v_density):7.3f} {v_peak:7.3f}")
        if worst is None or h_density > worst[1]:
            worst = (first * tile / units, float(h_density), wires, tracks)
    print(f"  worst column at x {worst[0]:.2f} um: {worst[2]:.0f} wires on {worst[3]:.0f} tracks, "
          f"H density {worst[1]:.3f}")


def main():
    parser = argparse.ArgumentParser(
        description="RUDY wire density of a placed database against its routing supply. "
                    "Run under 'openroad -python -no_init -exit'.")
    parser.add_argument("odb", help="placed database (.odb)")
    parser.add_argument("--tile", type=float, default=2.16, help="tile edge in um")
    parser.add_argument("--bottom-layer", default="M2", help="lowest signal routing layer")
    parser.add_argument("--top-layer", help="highest signal routing layer (default by level)")
    parser.add_argument("--percentile", type=float, default=99.0, help="percentile that is reported and limited")
    parser.add_argument("--peak-limit", type=float, default=2.0, help="fail above this peak tile density")
    parser.add_argument("--percentile-limit", type=float, default=1.0, help="fail above this percentile density")
    parser.add_argument("--adjustment", type=float, default=0.0,
                        help="share of every layer's free tracks held back, as the global router's layer adjustment")
    parser.add_argument("--threshold", type=float, default=0.8, help="density counted as a hot tile")
    parser.add_argument("--column-um", type=float, default=20.0, help="width of a strip column in um")
    parser.add_argument("--smooth", type=float, default=SMOOTH_TILES,
                        help="Gaussian filter of demand and supply, sigma in tiles (0 for none)")
    parser.add_argument("--png", help="heat map to write (PNG)")
    parser.add_argument("--scale", type=int, help="pixels per tile in the heat map (default near 1,000 pixels wide)")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        fail(f"{args.odb} not found")
    started = time.monotonic()

    # Database
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{args.odb}: no block")
    block = chip.getBlock()
    units = block.getDbUnitsPerMicron()
    top_layer = args.top_layer or PLAN_TOP_LAYER.get(block.getName())
    if top_layer is None:
        fail(f"no top routing layer known for {block.getName()}, give --top-layer")
    layers = routing_layers(database.getTech(), args.bottom_layer, top_layer)
    die = block.getDieArea()
    tile = int(round(args.tile * units))
    grid_shape = (int(math.ceil(die.dx() / tile)), int(math.ceil(die.dy() / tile)))
    loaded = time.monotonic()

    # Supply
    shapes = blockages_by_layer(block)
    horizontal_supply = np.zeros(grid_shape)
    vertical_supply = np.zeros(grid_shape)
    supplies = {}
    print(f"Level {block.getName()}  die {die.dx() / units:.2f} x {die.dy() / units:.2f} um  "
          f"tiles {grid_shape[0]} x {grid_shape[1]} of {tile / units:.2f} um  layers "
          f"{layers[0].getName()} to {layers[-1].getName()}")
    print()
    print(f"  {'layer':<6} {'dir':<4} {'tracks/tile':>11} {'free':>7}   adjustment {args.adjustment:.0%}")
    for layer in layers:
        supply = layer_supply(block, layer, shapes.get(layer.getName(), []), tile, grid_shape)
        supply *= 1.0 - args.adjustment
        horizontal = layer.getDirection() == "HORIZONTAL"
        if horizontal:
            supplies[layer.getName()] = supply
        open_supply = layer_supply(block, layer, [], tile, grid_shape)
        (horizontal_supply if horizontal else vertical_supply)[:] += supply
        per_tile = open_supply.sum() / (grid_shape[0] * grid_shape[1]) / (tile / units)
        print(f"  {layer.getName():<6} {'H' if horizontal else 'V':<4} {per_tile:11.1f} "
              f"{supply.sum() / open_supply.sum():7.1%}")
    supplied = time.monotonic()

    # Demand
    boxes = net_boxes(block)
    minimum = min(layer.getPitch() for layer in layers)
    horizontal_demand, vertical_demand = rudy_demand(block, boxes, tile, grid_shape, minimum)
    demanded = time.monotonic()

    # Density per tile, the worse direction of the two
    # Demand and supply are filtered alike, so that a tile may borrow the tracks of its neighbours.
    horizontal_density = ratio(smoothed(horizontal_demand, args.smooth), smoothed(horizontal_supply, args.smooth))
    vertical_density = ratio(smoothed(vertical_demand, args.smooth), smoothed(vertical_supply, args.smooth))
    horizontal_density[horizontal_supply <= 0] = np.nan
    vertical_density[vertical_supply <= 0] = np.nan
    density = np.fmax(horizontal_density, vertical_density)
    served = density[~np.isnan(density)]
    if served.size == 0:
        fail("no tile has routing supply")
    ordered = np.sort(served)[::-1]
    peak = float(ordered[0])
    percentile = float(np.percentile(served, args.percentile))
    score = float(ordered[:max(1, int(ordered.size * SCORE_SHARE))].mean())
    hot = float((served > args.threshold).mean())
    peak_index = np.unravel_index(np.nanargmax(density), density.shape)

    # Demand that lands where a direction has no track at all
    stranded_h = horizontal_demand[horizontal_supply <= 0].sum() / max(horizontal_demand.sum(), 1e-9)
    stranded_v = vertical_demand[vertical_supply <= 0].sum() / max(vertical_demand.sum(), 1e-9)

    print()
    print(f"Nets {len(boxes)}   RUDY wire length H {horizontal_demand.sum():.0f} um  V {vertical_demand.sum():.0f} um")
    print(f"Gaussian filter sigma {args.smooth:g} tiles")
    print(f"Usage (demand over supply)   H {horizontal_demand.sum() / horizontal_supply.sum():6.1%}   "
          f"V {vertical_demand.sum() / vertical_supply.sum():6.1%}")
    print(f"Demand on tiles without tracks   H {stranded_h:6.1%}   V {stranded_v:6.1%}")
    figures = (
        ("Tiles with supply", f"{served.size} of {density.size}"),
        ("Peak density", f"{peak:.3f} at ({peak_index[0] * tile / units:.2f}, "
                         f"{peak_index[1] * tile / units:.2f}) um"),
        (f"Percentile {args.percentile:g}", f"{percentile:.3f}"),
        ("Percentile 50", f"{float(np.median(served)):.3f}"),
        (f"Mean of top {SCORE_SHARE:.0%} (score)", f"{score:.3f}"),
        (f"Tiles over {args.threshold:g}", f"{hot:.2%}"),
    )
    for label, value in figures:
        print(f"{label:<29}{value}")

    strip_report(block, args, tile, boxes, supplies, horizontal_demand, horizontal_supply, vertical_demand, vertical_supply)

    if args.png:
        outlines = [(instance.getBBox().xMin(), instance.getBBox().yMin(),
                     instance.getBBox().xMax(), instance.getBBox().yMax())
                    for instance in block.getInsts() if instance.getMaster().isBlock()]
        scale = args.scale or max(1, 1000 // grid_shape[0])
        write_heat_map(args.png, density, outlines, tile, (die.xMin(), die.yMin()), scale)
        print()
        print(f"Heat map {args.png} (0 to {HEAT_FULL_SCALE:g}, grey where no track)")

    finished = time.monotonic()
    print(f"Run time  read {loaded - started:.1f} s  supply {supplied - loaded:.1f} s  "
          f"demand {demanded - supplied:.1f} s  total {finished - started:.1f} s")

    # Verdict
    failures = []
    if peak > args.peak_limit:
        failures.append(f"peak {peak:.3f} above {args.peak_limit:g}")
    if percentile > args.percentile_limit:
        failures.append(f"percentile {args.percentile:g} at {percentile:.3f} above {args.percentile_limit:g}")
    for failure in failures:
        print(f"ERROR {failure}")
    print(f"wire density: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
