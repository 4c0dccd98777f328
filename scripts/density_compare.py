# ============================================================================
# density_compare.py
# RUDY estimate against the global router's usage
# ============================================================================

import argparse
import os
import sys
import time

import numpy as np
import odb

ESTIMATE_NAMES = ("PLAN_TOP_LAYER", "PARTITION_MASTER", "routing_layers", "blockages_by_layer",
                  "layer_supply", "net_boxes", "rudy_demand", "smoothed", "ratio")
EDGE_TILES = 2


def fail(message):
    print(f"ERROR {message}")
    print("density compare: FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def load_estimate():
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    try:
        import wire_density
    except ImportError as error:
        fail(f"wire_density.py cannot be loaded: {error}")
    namespace = vars(wire_density)
    missing = [name for name in ESTIMATE_NAMES if name not in namespace]
    if missing:
        fail(f"wire_density.py has no {', '.join(missing)}")
    wire_density.fail = fail
    return namespace


def read_block(path, role):
    if not os.path.isfile(path):
        fail(f"{role} database {path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{role} database {path} has no block")
    return database, chip.getBlock()


# ----------------------------------------------------------------------------
# Router grid
# ----------------------------------------------------------------------------

def cell_edges(lows, low, high, axis):
    edges = np.array(list(lows) + [high], dtype=np.int64)
    if edges.size < 3 or edges[0] > low or np.any(np.diff(edges) <= 0):
        fail(f"global-routing grid does not cover the die in {axis}")
    return edges


def guide_wires(block, names, x_edges, y_edges, horizontal):
    """Wires that the route guides put across the gcell edges of every layer."""
    shape = (x_edges.size - 1, y_edges.size - 1)
    wires = {name: np.zeros(shape) for name in names}
    guides = 0
    for net in block.getNets():
        for guide in net.getGuides():
            guides += 1
            name = guide.getLayer().getName()
            if name not in wires:
                continue
            box = guide.getBox()
            first_x = np.searchsorted(x_edges, box.xMin(), side="right") - 1
            last_x = np.searchsorted(x_edges, box.xMax() - 1, side="right") - 1
            first_y = np.searchsorted(y_edges, box.yMin(), side="right") - 1
            last_y = np.searchsorted(y_edges, box.yMax() - 1, side="right") - 1

            # A guide over gcells i to j uses the edges between them, and the
            # router books each edge on its lower gcell.
            if horizontal[name] and last_x > first_x:
                wires[name][first_x:last_x, first_y:last_y + 1] += 1
            elif not horizontal[name] and last_y > first_y:
                wires[name][first_x:last_x + 1, first_y:last_y] += 1
    if guides == 0:
        fail("no route guides in the routed database")
    return wires


def router_layers(block, tech, names, horizontal):
    grid = block.getGCellGrid()
    if grid is None:
        fail("no global-routing grid in the routed database")
    die = block.getDieArea()
    x_edges = cell_edges(grid.getGridX(), die.xMin(), die.xMax(), "x")
    y_edges = cell_edges(grid.getGridY(), die.yMin(), die.yMax(), "y")
    columns, rows = x_edges.size - 1, y_edges.size - 1
    wires = guide_wires(block, names, x_edges, y_edges, horizontal)

    # The router keeps raw track counts as capacity and books blockages and
    # layer adjustments as usage, so its free tracks are capacity less usage
    # plus the guides' own wires.
    layers = {}
    for name in names:
        layer = tech.findLayer(name)
        if layer is None:
            fail(f"routed database has no layer {name}")
        capacity = np.array([[grid.getCapacity(layer, i, j) for j in range(rows)] for i in range(columns)])
        usage = np.array([[grid.getUsage(layer, i, j) for j in range(rows)] for i in range(columns)])
        if capacity.sum() <= 0:
            fail(f"global-routing grid holds no capacity on {name}")
        blocked = usage - wires[name]
        if np.any(blocked < 0):
            fail(f"guides exceed the router's usage on {name} in {int((blocked < 0).sum())} gcells")
        layers[name] = {
            "wire": wires[name],
            "free": capacity - blocked,
            "overflow": np.maximum(usage - capacity, 0),
        }
    return x_edges, y_edges, layers


def tile_share(edges, origin, tile, count):
    """Length of every gcell inside every tile, in database units."""
    tile_low = origin + tile * np.arange(count)
    low = np.maximum(edges[None, :-1], tile_low[:, None])
    high = np.minimum(edges[None, 1:], tile_low[:, None] + tile)
    return np.clip(high - low, 0, None).astype(np.float64)


def router_tiles(layers, horizontal, x_edges, y_edges, die, tile, grid_shape, units):
    """Router wire and free track length (um) of every layer in every tile."""
    x_share = tile_share(x_edges, die.xMin(), tile, grid_shape[0])
    y_share = tile_share(y_edges, die.yMin(), tile, grid_shape[1])
    x_part = x_share / np.diff(x_edges)[None, :]
    y_part = y_share / np.diff(y_edges)[None, :]
    tiles = {}
    for name, values in layers.items():
        along, across = (x_share, y_part) if horizontal[name] else (x_part, y_share)
        scale = 1.0 / units
        tiles[name] = {key: along @ values[key] @ across.T * scale for key in ("wire", "free")}

        # Overflowed gcells are counted in the tile that holds their centre.
        centre_x = np.clip(((x_edges[:-1] + x_edges[1:]) // 2 - die.xMin()) // tile, 0, grid_shape[0] - 1)
        centre_y = np.clip(((y_edges[:-1] + y_edges[1:]) // 2 - die.yMin()) // tile, 0, grid_shape[1] - 1)
        overflow = np.zeros(grid_shape)
        hit = np.nonzero(values["overflow"])
        np.add.at(overflow, (centre_x[hit[0]], centre_y[hit[1]]), 1)
        tiles[name]["overflow"] = overflow
    return tiles


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

def inside(boxes, x, y):
    found = np.zeros(x.shape, dtype=bool)
    for box in boxes:
        found |= (x >= box.xMin()) & (x < box.xMax()) & (y >= box.yMin()) & (y < box.yMax())
    return found


def regions(block, tile, grid_shape, partition_master):
    die = block.getDieArea()
    x = die.xMin() + tile * (np.arange(grid_shape[0])[:, None] + 0.5) + np.zeros(grid_shape)
    y = die.yMin() + tile * (np.arange(grid_shape[1])[None, :] + 0.5) + np.zeros(grid_shape)
    edge = EDGE_TILES * tile
    partitions = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == partition_master]

    # Partition level
    if not partitions:
        macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
        over = inside(macros, x, y)
        north = ~over & (y >= die.yMax() - edge)
        return [("north edge", north), ("logic", ~over & ~north), ("over SRAMs", over)]

    # Top level
    over = inside(partitions, x, y)
    north = max(box.yMax() for box in partitions)
    strip_edge = (y >= north) & (y < north + edge)
    strip = y >= north + edge
    row_low = sorted({box.yMin() for box in partitions})
    rows = [[box for box in partitions if box.yMin() == low] for low in row_low]
    span_low = min(box.xMin() for box in partitions)
    span_high = max(box.xMax() for box in partitions)
    row_channel = np.zeros(grid_shape, dtype=bool)
    for lower, upper in zip(rows, rows[1:]):
        row_channel |= ((y >= max(box.yMax() for box in lower)) & (y < min(box.yMin() for box in upper))
                        & (x >= span_low) & (x < span_high))
    column_channels = np.zeros(grid_shape, dtype=bool)
    for row in rows:
        ordered = sorted(row, key=lambda box: box.xMin())
        for west, east in zip(ordered, ordered[1:]):
            column_channels |= ((x >= west.xMax()) & (x < east.xMin())
                                & (y >= west.yMin()) & (y < west.yMax()))
    margins = ~(over | strip_edge | strip | row_channel | column_channels)
    return [("strip edge", strip_edge), ("strip", strip), ("row channel", row_channel),
            ("column channels", column_channels), ("margins", margins), ("over partitions", over)]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def peak(values):
    values = values[~np.isnan(values)]
    return float(values.max()) if values.size else float("nan")


def figure(value, digits=2):
    return "-" if np.isnan(value) else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(
        description="RUDY demand of a placed database against the global router's usage and capacity "
                    "in the routed database of the same run. Run under 'openroad -python -no_init -exit'.")
    parser.add_argument("placed", help="placed database (3_place.odb)")
    parser.add_argument("routed", help="global-routed database of the same run (5_1_grt.odb)")
    parser.add_argument("--tile", type=float, default=2.16, help="tile edge in um, as the wire-density check")
    parser.add_argument("--bottom-layer", default="M2", help="lowest signal routing layer")
    parser.add_argument("--top-layer", help="highest signal routing layer (default by level)")
    parser.add_argument("--smooth", type=float, default=0.0, help="Gaussian filter of the estimate, sigma in tiles")
    parser.add_argument("--worst", type=int, default=10, help="tiles listed, densest first by the estimate")
    args = parser.parse_args()
    started = time.monotonic()

    estimate = load_estimate()
    placed_db, placed_block = read_block(args.placed, "placed")
    routed_db, routed_block = read_block(args.routed, "routed")
    name = placed_block.getName()
    if routed_block.getName() != name:
        fail(f"placed block {name} against routed block {routed_block.getName()}")
    die = placed_block.getDieArea()
    routed_die = routed_block.getDieArea()
    if (die.xMin(), die.yMin(), die.xMax(), die.yMax()) != (routed_die.xMin(), routed_die.yMin(),
                                                            routed_die.xMax(), routed_die.yMax()):
        fail("placed and routed databases have different dies")
    top_layer = args.top_layer or estimate["PLAN_TOP_LAYER"].get(name)
    if top_layer is None:
        fail(f"no top routing layer known for {name}, give --top-layer")
    units = placed_block.getDbUnitsPerMicron()
    tile = int(round(args.tile * units))
    grid_shape = (int(np.ceil(die.dx() / tile)), int(np.ceil(die.dy() / tile)))

    # Estimate, as the wire-density check forms it
    layers = estimate["routing_layers"](placed_db.getTech(), args.bottom_layer, top_layer)
    names = [layer.getName() for layer in layers]
    horizontal = {layer.getName(): layer.getDirection() == "HORIZONTAL" for layer in layers}
    shapes = estimate["blockages_by_layer"](placed_block)
    supply = {layer.getName(): estimate["layer_supply"](placed_block, layer, shapes.get(layer.getName(), []),
                                                        tile, grid_shape) for layer in layers}
    boxes = estimate["net_boxes"](placed_block)
    if not boxes:
        fail("no net with two or more pins in the placed database")
    minimum = min(layer.getPitch() for layer in layers)
    demand_h, demand_v = estimate["rudy_demand"](placed_block, boxes, tile, grid_shape, minimum)
    supply_h = sum(supply[n] for n in names if horizontal[n])
    supply_v = sum(supply[n] for n in names if not horizontal[n])
    smoothed, ratio = estimate["smoothed"], estimate["ratio"]
    filtered = {key: smoothed(values, args.smooth) for key, values in
                (("demand_h", demand_h), ("demand_v", demand_v), ("supply_h", supply_h), ("supply_v", supply_v))}
    density_h = ratio(filtered["demand_h"], filtered["supply_h"])
    density_v = ratio(filtered["demand_v"], filtered["supply_v"])
    density_h[supply_h <= 0] = np.nan
    density_v[supply_v <= 0] = np.nan
    density = np.fmax(density_h, density_v)
    served = density[~np.isnan(density)]
    if served.size == 0:
        fail("no tile has routing supply")

    # Router
    x_edges, y_edges, grid_layers = router_layers(routed_block, routed_db.getTech(), names, horizontal)
    router = router_tiles(grid_layers, horizontal, x_edges, y_edges, die, tile, grid_shape, units)
    wire_h = sum(router[n]["wire"] for n in names if horizontal[n])
    wire_v = sum(router[n]["wire"] for n in names if not horizontal[n])
    free_h = sum(router[n]["free"] for n in names if horizontal[n])
    free_v = sum(router[n]["free"] for n in names if not horizontal[n])
    overflow = sum(router[n]["overflow"] for n in names)
    use_h = ratio(wire_h, free_h)
    use_v = ratio(wire_v, free_v)
    use = np.fmax(use_h, use_v)
    areas = regions(placed_block, tile, grid_shape, estimate["PARTITION_MASTER"])
    region_of = np.full(grid_shape, "", dtype=object)
    for label, mask in areas:
        region_of[mask] = label
    finished = time.monotonic()

    # Header
    gcell_x = np.diff(x_edges).mean() / units
    gcell_y = np.diff(y_edges).mean() / units
    print(f"Level {name}  die {die.dx() / units:.2f} x {die.dy() / units:.2f} um  layers {names[0]} to {names[-1]}")
    print(f"  placed   {args.placed}")
    print(f"  routed   {args.routed}")
    print(f"  tiles    {grid_shape[0]} x {grid_shape[1]} of {tile / units:.2f} um, "
          f"Gaussian filter sigma {args.smooth:g} tiles")
    print(f"  gcells   {x_edges.size - 1} x {y_edges.size - 1} of {gcell_x:.2f} x {gcell_y:.2f} um")
    print()
    print(f"Estimate peak {served.max():.3f}, percentile 99 {np.percentile(served, 99):.3f}   "
          f"router peak tile use {peak(use):.3f}, overflowed gcells {int(overflow.sum())}")

    # Layers
    order = np.argsort(np.where(np.isnan(density), -1.0, density), axis=None)[::-1][:args.worst]
    worst = np.zeros(grid_shape, dtype=bool)
    worst[np.unravel_index(order, grid_shape)] = True
    level = np.ones(grid_shape, dtype=bool)
    for title, mask in (("over the whole level", level), (f"in the {args.worst} worst tiles", worst)):
        print()
        print(f"Track length in um per layer {title}")
        print(f"  {'':<11} {' estimate ':-^27}   {' router ':-^35}")
        print(f"  {'layer':<6} {'dir':<4} {'free':>9} {'RUDY':>9} {'density':>7}   {'free':>9} {'wire':>9} "
              f"{'use':>6} {'overflow':>8}")
        for layer_name in names:
            layer_tiles = router[layer_name]
            free = layer_tiles["free"][mask].sum()
            wire = layer_tiles["wire"][mask].sum()
            print(f"  {layer_name:<6} {'H' if horizontal[layer_name] else 'V':<4} {supply[layer_name][mask].sum():9.0f} "
                  f"{'':>9} {'':>7}   {free:9.0f} {wire:9.0f} {figure(ratio(wire, free)):>6} "
                  f"{int(layer_tiles['overflow'][mask].sum()):8d}")
        for label, demand, estimate_free, router_free, router_wire in (
                ("H", demand_h, supply_h, free_h, wire_h), ("V", demand_v, supply_v, free_v, wire_v)):
            free = router_free[mask].sum()
            wire = router_wire[mask].sum()
            print(f"  {'all':<6} {label:<4} {estimate_free[mask].sum():9.0f} {demand[mask].sum():9.0f} "
                  f"{figure(ratio(demand[mask].sum(), estimate_free[mask].sum())):>7}   {free:9.0f} {wire:9.0f} "
                  f"{figure(ratio(wire, free)):>6}")

    # Worst tiles
    print()
    print(f"Worst {args.worst} tiles by the estimate, lower left corner and lengths in um"
          f"{', estimate filtered' if args.smooth > 0 else ''}")
    print(f"  {'':<37} {' estimate ':-^27}   {' router ':-^35}")
    print(f"  {'x':>7} {'y':>7} {'region':<16} {'dir':<4} {'RUDY':>9} {'free':>9} {'density':>7}   "
          f"{'wire':>9} {'free':>9} {'use':>6} {'overflow':>8}")
    for index in order:
        column, row = np.unravel_index(index, grid_shape)
        across_h = np.nan_to_num(density_h[column, row], nan=-1.0) >= np.nan_to_num(density_v[column, row], nan=-1.0)
        demand, estimate_free, router_wire, router_free, router_use = (
            (filtered["demand_h"], filtered["supply_h"], wire_h, free_h, use_h) if across_h
            else (filtered["demand_v"], filtered["supply_v"], wire_v, free_v, use_v))
        print(f"  {(die.xMin() + column * tile) / units:7.2f} {(die.yMin() + row * tile) / units:7.2f} "
              f"{region_of[column, row]:<16} {'H' if across_h else 'V':<4} {demand[column, row]:9.1f} "
              f"{estimate_free[column, row]:9.1f} {figure(density[column, row]):>7}   "
              f"{router_wire[column, row]:9.1f} {router_free[column, row]:9.1f} "
              f"{figure(router_use[column, row]):>6} {int(overflow[column, row]):8d}")

    # Regions
    print()
    print("Regions, estimate as demand over free tracks, router as wire over free tracks")
    print(f"  {'':<23} {' estimate ':-^22}   {' router ':-^31}")
    print(f"  {'region':<16} {'tiles':>6} {'H':>6} {'V':>6} {'peak':>8}   {'H':>6} {'V':>6} {'peak':>8} {'overflow':>8}")
    for label, mask in areas:
        if not mask.any():
            continue
        print(f"  {label:<16} {int(mask.sum()):6d} "
              f"{figure(ratio(demand_h[mask].sum(), supply_h[mask].sum())):>6} "
              f"{figure(ratio(demand_v[mask].sum(), supply_v[mask].sum())):>6} "
              f"{figure(peak(density[mask])):>8}   "
              f"{figure(ratio(wire_h[mask].sum(), free_h[mask].sum())):>6} "
              f"{figure(ratio(wire_v[mask].sum(), free_v[mask].sum())):>6} "
              f"{figure(peak(use[mask])):>8} {int(overflow[mask].sum()):8d}")
    print()
    print("Regions, wire length against the estimate's supply and the router's capacity, in um")
    print(f"  {'':<16} {' horizontal ':-^39}   {' vertical ':-^39}")
    print(f"  {'region':<16} {'RUDY':>9} {'routed':>9} {'supply':>9} {'capacity':>9}   "
          f"{'RUDY':>9} {'routed':>9} {'supply':>9} {'capacity':>9}")
    for label, mask in areas:
        if not mask.any():
            continue
        print(f"  {label:<16} {demand_h[mask].sum():9.0f} {wire_h[mask].sum():9.0f} {supply_h[mask].sum():9.0f} "
              f"{free_h[mask].sum():9.0f}   {demand_v[mask].sum():9.0f} {wire_v[mask].sum():9.0f} "
              f"{supply_v[mask].sum():9.0f} {free_v[mask].sum():9.0f}")
    print()
    print(f"Run time {finished - started:.1f} s")


main()
