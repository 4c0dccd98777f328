# ============================================================================
# bus_plan.py
# Routed long buses of the top against the bus plan
# ============================================================================

import argparse
import bisect
import collections
import os
import re
import statistics
import sys

import odb

PARTITION_MASTER = "bank_partition"
TOP_LAYER_LEVEL = 7
PIN_ACCESS_UM = 0.3
PIN_SIDE_UM = 0.05
# The grid-load pin registers stand below their own pins, which span about
# 82 um at the middle of the north edge, so the station is judged against
# the pins' span; a crowded row may push a register a few widths east.
PIN_REGISTER_REACH_UM = 8.0
FLAT_CORNERS = ("SS", "FF")
OFFENDERS_SHOWN = 10
DBU = 1000

BUSES = (
    ("broadcast", "Weight broadcast", ("bcast_valid", "bcast_data")),
    ("partial_force", "Partial-force return", ("psum_valid", "psum_data")),
    ("grid_load", "Grid load", ("load_valid", "load_addr", "load_data")),
)
OTHER_PARTITION_PORTS = ("clk", "rst_n", "part_id", "scan_en", "scan_in", "scan_out")
GRID_PORTS = ("grid_row", "grid_data")

# Register names as synthesis leaves them, backslashes removed. The packed
# arrays of the reduction are flattened, so column_partial bit i belongs to
# column i / 198 and pair_sum bit i to pair i / 99.
STATIONS = (
    ("broadcast", r"u_weight_unit/(u_axis_[xyz]/weight|launch_[xyz]0|launch_valid)\b",
     lambda match: "launch"),
    ("broadcast", r"u_bcast_station/bcast_(data|valid)\b", lambda match: "middle"),
    ("partial_force", r"u_reduction/column_partial\[(\d+)\]",
     lambda match: f"column {int(match.group(1)) // 198}"),
    ("partial_force", r"u_reduction/column_(parity|valid)\[(\d+)\]",
     lambda match: f"column {match.group(2)}"),
    ("partial_force", r"u_reduction/pair_sum\[(\d+)\]",
     lambda match: f"pair {int(match.group(1)) // 99}"),
    ("partial_force", r"u_reduction/pair_(parity|valid)\[(\d+)\]",
     lambda match: f"pair {match.group(2)}"),
    ("partial_force", r"u_reduction/(final_operand\[\d+\]|final_parity|final_valid|sum\[\d+\]|sum_parity|sum_valid)",
     lambda match: "final"),
    ("grid_load", r"u_load_dist/pin_(data|row|valid)\b", lambda match: "pin register"),
    ("grid_load", r"u_load_dist/station1_(data|row|valid)\b", lambda match: "station 1"),
    ("grid_load", r"u_load_dist/load_(data|addr|valid)\b", lambda match: "station 2"),
)
STATION_LIST = {
    "broadcast": ("launch", "middle"),
    "partial_force": ("column 0", "column 1", "column 2", "column 3", "pair 0", "pair 1", "final"),
    "grid_load": ("pin register", "station 1", "station 2"),
}

# The final station registers the pair sums and, a cycle later, their sum
# for charge scaling, which is no part of the bus, so its outputs are not
# followed.
LAST_STATIONS = ("final",)


def um(value):
    return value / DBU


def plain_name(name):
    return name.replace("\\", "")


def base_name(name):
    return name.split("[", 1)[0]


def layer_list(counter):
    return ", ".join(f"{layer} {count}" for layer, count in sorted(counter.items()))


class Breaches:
    def __init__(self):
        self.items = collections.defaultdict(list)
        self.nets = set()

    def add(self, bus, kind, subject, detail=""):
        self.items[bus].append((kind, subject, detail))

    def count(self):
        return sum(len(entries) for entries in self.items.values())

    def show(self, bus):
        entries = self.items[bus]
        if not entries:
            print("  breaches           none")
            return
        kinds = collections.Counter(kind for kind, _, _ in entries)
        subjects = len({subject for _, subject, _ in entries})
        print(f"  breaches           {len(entries)} on {subjects} nets or registers")
        for kind, count in sorted(kinds.items()):
            print(f"    {kind:<36}{count:6d}")

        # Offenders, first of each kind ahead
        leading = []
        seen = set()
        for entry in entries:
            if entry[0] not in seen:
                seen.add(entry[0])
                leading.append(entry)
        rest = [entry for entry in entries if entry[0] in seen and entry not in leading]
        print("  first offenders")
        for kind, subject, detail in (leading + rest)[:OFFENDERS_SHOWN]:
            print(f"    {kind:<36}{subject}" + (f"  {detail}" if detail else ""))


# ----------------------------------------------------------------------------
# Floorplan from the database
# ----------------------------------------------------------------------------

class Plan:
    def __init__(self, block, guides):
        self.block = block
        self.die = block.getDieArea()
        self.parts = {}
        for inst in block.getInsts():
            if inst.getMaster().getName() != PARTITION_MASTER:
                continue
            match = re.fullmatch(r"u_part([0-7])", inst.getName())
            if match:
                self.parts[int(match.group(1))] = inst
        self.valid = sorted(self.parts) == list(range(8))
        if not self.valid:
            return
        self.index = {inst.getName(): i for i, inst in self.parts.items()}
        self.boxes = {}
        for i, inst in self.parts.items():
            box = inst.getBBox()
            self.boxes[i] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        self.orients = {i: inst.getOrient() for i, inst in self.parts.items()}

        # North row u_part0..3, south row u_part4..7
        self.strip_south = max(self.boxes[i][3] for i in range(4))
        self.channel = (max(self.boxes[i][3] for i in range(4, 8)),
                        min(self.boxes[i][1] for i in range(4)))
        self.columns = [(self.boxes[c][0], self.boxes[c][2]) for c in range(4)]
        self.middle = (self.die.xMin() + self.die.xMax()) // 2
        self.column_step = self.columns[1][0] - self.columns[0][0]
        self.tolerance = self.column_step // 4
        self.pair_channels = [(self.columns[2 * p][1] + self.columns[2 * p + 1][0]) // 2
                              for p in range(2)]
        grid_pins = [bterm.getBBox() for bterm in block.getBTerms()
                     if bterm.getName().startswith(GRID_PORTS)]
        if not grid_pins:
            self.valid = False
            return
        self.grid_span = (min(box.xMin() for box in grid_pins), max(box.xMax() for box in grid_pins))

        # A guide covers whole gcells, and the gcells along a partition edge
        # lie partly outside it, so a guide counts as inside a partition only
        # beyond its edge gcells.
        grid = block.getGCellGrid()
        steps = grid.getGridY() if grid is not None else []
        self.gcell = steps[1] - steps[0] if len(steps) > 1 else 0
        self.access = self.gcell if guides else int(round(PIN_ACCESS_UM * DBU))
        self.side = self.gcell if guides else int(round(PIN_SIDE_UM * DBU))
        self.edge = self.gcell if guides else 0
        self.cores = [(i, (b[0] + self.edge, b[1] + self.edge, b[2] - self.edge, b[3] - self.edge))
                      for i, b in sorted(self.boxes.items())]

    def station_span(self, station):
        tolerance = self.tolerance
        if station == "launch":
            return self.die.xMin(), self.columns[0][1], "over column 0"
        if station == "pin register":
            reach = int(round(PIN_REGISTER_REACH_UM * DBU))
            low, high = self.grid_span
            return (low - reach, high + reach,
                    f"grid pins {um(low):.1f} to {um(high):.1f} +- {PIN_REGISTER_REACH_UM:.1f}")
        if station in ("middle", "final"):
            return (self.middle - tolerance, self.middle + tolerance,
                    f"{um(self.middle):.1f} +- {um(tolerance):.1f}")
        if station.startswith("column"):
            low, high = self.columns[int(station.split()[1])]
            return low - tolerance, high + tolerance, f"column +- {um(tolerance):.1f}"
        if station.startswith("pair"):
            centre = self.pair_channels[int(station.split()[1])]
            return centre - tolerance, centre + tolerance, f"{um(centre):.1f} +- {um(tolerance):.1f}"
        return self.die.xMin(), self.die.xMax(), "along the strip"

    def in_channel(self, y):
        return self.channel[0] <= y <= self.channel[1]


# ----------------------------------------------------------------------------
# Partition pins, stations and bus trees
# ----------------------------------------------------------------------------

def bus_of_port(port):
    for bus, _, ports in BUSES:
        if port in ports:
            return bus
    return None


def sort_pin_nets(plan, breaches):
    pin_nets = {bus: {} for bus, _, _ in BUSES}
    pins = collections.Counter()
    pins_present = collections.Counter()
    other_nets = set()
    for index, inst in sorted(plan.parts.items()):
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            port = base_name(mterm.getName())
            bus = bus_of_port(port)
            if bus is None:
                if port not in OTHER_PARTITION_PORTS:
                    breaches.add("top", "unplanned partition pin", f"u_part{index}/{mterm.getName()}")
                elif iterm.getNet() is not None:
                    other_nets.add(iterm.getNet().getName())
                continue
            pins_present[bus] += 1
            net = iterm.getNet()
            if net is None:
                breaches.add(bus, "open partition pin", f"u_part{index}/{mterm.getName()}")
                continue
            pins[bus] += 1
            pin_nets[bus].setdefault(net.getName(), (net, []))[1].append((index, iterm))

    # Nets on two buses
    owners = collections.defaultdict(set)
    for bus, nets in pin_nets.items():
        for name in nets:
            owners[name].add(bus)
    for name, buses in owners.items():
        if len(buses) > 1:
            for bus in buses:
                breaches.add(bus, "net on two buses", plain_name(name))
    return pin_nets, pins, pins_present, other_nets


def find_stations(block):
    stations = {bus: collections.defaultdict(list) for bus, _, _ in BUSES}
    patterns = [(bus, re.compile(pattern), label) for bus, pattern, label in STATIONS]
    for inst in block.getInsts():
        if not inst.getMaster().isSequential():
            continue
        name = plain_name(inst.getName())
        for bus, pattern, label in patterns:
            match = pattern.match(name)
            if match:
                stations[bus][label(match)].append(inst)
                break
    return stations


def bus_trees(plan, stations, pin_nets):
    """Nets from each station, through repeaters and logic, to the next one."""
    trees = {}
    for bus, _, ports in BUSES:
        registers = {inst.getName() for insts in stations[bus].values() for inst in insts}
        sources = {}
        for label, insts in stations[bus].items():
            if label in LAST_STATIONS:
                continue
            for inst in insts:
                for iterm in inst.getITerms():
                    if iterm.isOutputSignal() and iterm.getNet() is not None:
                        sources[iterm.getNet().getName()] = iterm.getNet()
        origin = collections.defaultdict(set)
        for name, (net, partition_pins) in pin_nets[bus].items():
            for index, iterm in partition_pins:
                if iterm.isOutputSignal():
                    sources[name] = net
                    origin[name].add(index)
        if bus == "grid_load":
            for bterm in plan.block.getBTerms():
                if base_name(bterm.getName()) in GRID_PORTS and bterm.getNet() is not None:
                    sources[bterm.getNet().getName()] = bterm.getNet()

        # Forward walk to registers and partitions
        nets = dict(sources)
        following = collections.defaultdict(set)
        reached = {}
        frontier = list(sources.values())
        while frontier:
            net = frontier.pop()
            name = net.getName()
            hits = set()
            ends = False
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                if master.isBlock():
                    if base_name(iterm.getMTerm().getName()) in ports:
                        hits.add(plan.index[inst.getName()])
                        ends = True
                    continue
                if master.isSequential():
                    if inst.getName() in registers and iterm.getMTerm().getName() == "D":
                        ends = True
                    continue
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        after = output.getNet()
                        following[name].add(after.getName())
                        if after.getName() not in nets:
                            nets[after.getName()] = after
                            frontier.append(after)
            reached[name] = (ends, hits)

        # Nets that reach a station or a pin, with the partitions served. A
        # scan path out of a station reaches neither and is dropped.
        served = {}
        for name in nets:
            if name in served:
                continue
            stack = [(name, iter(following[name]))]
            trail = {name}
            while stack:
                current, branches = stack[-1]
                after = next(branches, None)
                if after is None:
                    stack.pop()
                    trail.discard(current)
                    ends, hits = reached.get(current, (False, set()))
                    found = set(hits) if ends else None
                    for branch in following[current]:
                        result = served.get(branch)
                        if result is not None:
                            found = (found or set()) | result
                    served[current] = found
                elif after not in served and after not in trail:
                    trail.add(after)
                    stack.append((after, iter(following[after])))
        tree = {name: (nets[name], set(result)) for name, result in served.items() if result is not None}

        # Source partition of each partial sum
        frontier = list(origin)
        while frontier:
            name = frontier.pop()
            for after in following[name]:
                if after in tree and not origin[name] <= origin[after]:
                    origin[after] |= origin[name]
                    frontier.append(after)
        for name, partitions in origin.items():
            if name in tree:
                tree[name][1].update(partitions)
        trees[bus] = tree
    return trees


# ----------------------------------------------------------------------------
# Wire and guide shapes
# ----------------------------------------------------------------------------

Shape = collections.namedtuple("Shape", "kind layer level box direction length line")


def via_boxes(via, x, y):
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None or layer.getType() != "ROUTING":
            continue
        boxes.append((layer, (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
    return boxes


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return None
    shapes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    width = 0
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
            width = layer.getWidth()
            point = None
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            point = tuple(wire.getCoord(decoder.getJunctionValue())[:2])
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
            if rule is not None:
                width = rule.getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()[:2]
            else:
                x, y = decoder.getPoint_ext()[:2]
            if point is not None and (x, y) != point:
                half = width // 2
                x1, y1 = point
                line = (min(x1, x), min(y1, y), max(x1, x), max(y1, y))
                box = (line[0] - half, line[1] - half, line[2] + half, line[3] + half)
                shapes.append(Shape("wire", layer, layer.getRoutingLevel(), box,
                                    "ew" if y1 == y else "ns", abs(x - x1) + abs(y - y1), line))
            point = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            for via_layer, box in via_boxes(via, *point):
                shapes.append(Shape("via", via_layer, via_layer.getRoutingLevel(), box, None, 0, None))
            shapes.append(Shape("cut", bottom, bottom.getRoutingLevel(), None, None, 0, None))
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
            width = layer.getWidth()
        elif opcode == odb.dbWireDecoder.RECT:
            # The Python binding returns no patch offsets, so a patch is taken
            # as a square of one pitch either side of its point. Patches are
            # smaller than that.
            half = layer.getPitch()
            box = (point[0] - half, point[1] - half, point[0] + half, point[1] + half)
            shapes.append(Shape("patch", layer, layer.getRoutingLevel(), box, None, 0, None))
    return shapes


def guide_shapes(net, gcell):
    guides = net.getGuides()
    if not guides:
        return None
    shapes = []
    half = gcell // 2
    for guide in guides:
        layer = guide.getLayer()
        box = guide.getBox()
        corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        via_layer = guide.getViaLayer()
        if via_layer is not None and via_layer.getName() != layer.getName():
            shapes.append(Shape("guide via", layer, layer.getRoutingLevel(), corners, None, 0, None))
            if via_layer.getRoutingLevel() > layer.getRoutingLevel():
                shapes.append(Shape("cut", layer, layer.getRoutingLevel(), None, None, 0, None))
            continue

        # Run of gcells, between the centres of its end gcells
        wide = box.xMax() - box.xMin()
        tall = box.yMax() - box.yMin()
        if wide > tall or (wide == tall and layer.getDirection() == "HORIZONTAL"):
            y = (box.yMin() + box.yMax()) // 2
            line = (box.xMin() + half, y, box.xMax() - half, y)
            direction = "ew"
        else:
            x = (box.xMin() + box.xMax()) // 2
            line = (x, box.yMin() + half, x, box.yMax() - half)
            direction = "ns"
        length = max(line[2] - line[0], line[3] - line[1], 0)
        shapes.append(Shape("guide", layer, layer.getRoutingLevel(), corners, direction, length, line))
    return shapes


def net_shapes(plan, net, guides):
    return guide_shapes(net, plan.gcell) if guides else wire_shapes(net)


# ----------------------------------------------------------------------------
# Shape rules
# ----------------------------------------------------------------------------

def overlap(a, b):
    low_x, low_y = max(a[0], b[0]), max(a[1], b[1])
    high_x, high_y = min(a[2], b[2]), min(a[3], b[3])
    if low_x < high_x and low_y < high_y:
        return (low_x, low_y, high_x, high_y)
    return None


def inside(inner, outer, margin_x, margin_y):
    return (inner[0] >= outer[0] - margin_x and inner[1] >= outer[1] - margin_y
            and inner[2] <= outer[2] + margin_x and inner[3] <= outer[3] + margin_y)


def at_pin(part, pin, plan):
    # A pin runs into the partition along its long side, so access reaches
    # further that way than across, where the next pin is 0.144 um away.
    if pin[3] - pin[1] >= pin[2] - pin[0]:
        return inside(part, pin, plan.side, plan.access)
    return inside(part, pin, plan.access, plan.side)


def describe(shape):
    box = shape.line or shape.box
    return (f"{shape.layer.getName()} {shape.kind} ({um(box[0]):.2f}, {um(box[1]):.2f})"
            f" to ({um(box[2]):.2f}, {um(box[3]):.2f})")


def check_shape(plan, shape, own_pins, served):
    """The first rule that the shape breaks, or None."""
    if shape.level > TOP_LAYER_LEVEL:
        return "above M7"

    over = False
    for index, core in plan.cores:
        part = overlap(shape.box, core)
        if part is None:
            continue
        over = True
        if shape.level < TOP_LAYER_LEVEL:
            if not any(at_pin(part, pin, plan) for pin in own_pins.get(index, ())):
                return f"M1-M6 inside u_part{index}"
        elif shape.direction == "ew":
            return f"east-west M7 over u_part{index}"

    if shape.level == TOP_LAYER_LEVEL and shape.direction != "ew":
        return None
    if shape.direction == "ew":
        y = shape.line[1]
        if y >= plan.strip_south:
            return None
        if plan.in_channel(y):
            for index in served:
                if index >= 4:
                    low, high = plan.columns[index - 4]
                    if shape.line[0] >= low - plan.access and shape.line[2] <= high + plan.access:
                        return None
            return "east-west in channel off column"
        return "east-west off strip"

    # Outside the partitions, shapes other than M7 verticals belong in the
    # strip or the row channel. Pin access into a partition was judged above.
    box = shape.box
    if box[1] >= plan.strip_south - plan.access:
        return None
    if box[1] >= plan.channel[0] - plan.access and box[3] <= plan.channel[1] + plan.access:
        return None
    if over:
        return None
    return "off corridor"


class Measure:
    def __init__(self):
        self.lengths = collections.Counter()
        self.vias = collections.Counter()
        self.strip_east_west = collections.Counter()
        self.over_partitions = 0
        self.intervals = []
        self.routed = 0


def strip_interval(plan, shape):
    if shape.direction == "ew" and shape.line[1] >= plan.strip_south and shape.length > 0:
        return (shape.line[0], shape.line[2], shape.layer.getName())
    return None


def measure_bus(plan, tree, guides, breaches, bus):
    measure = Measure()
    for name, (net, served) in sorted(tree.items()):
        shapes = net_shapes(plan, net, guides)
        if not shapes:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                breaches.add(bus, "no guides" if guides else "unrouted", plain_name(name))
            continue
        measure.routed += 1
        own_pins = collections.defaultdict(list)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getName() in plan.index:
                box = iterm.getBBox()
                own_pins[plan.index[inst.getName()]].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for shape in shapes:
            if shape.kind == "cut":
                measure.vias[shape.layer.getName()] += 1
                continue
            measure.lengths[shape.layer.getName()] += shape.length
            rule = check_shape(plan, shape, own_pins, served)
            if rule is not None:
                breaches.add(bus, rule, plain_name(name), describe(shape))
                breaches.nets.add(name)
            if shape.direction == "ns" and shape.level == TOP_LAYER_LEVEL:
                for box in plan.boxes.values():
                    part = overlap(shape.line[:2] + (shape.line[2] + 1, shape.line[3]), box)
                    if part is not None:
                        measure.over_partitions += part[3] - part[1]
            interval = strip_interval(plan, shape)
            if interval is not None:
                measure.intervals.append(interval)
                measure.strip_east_west[interval[2]] += shape.length
    return measure


# ----------------------------------------------------------------------------
# Strip cut
# ----------------------------------------------------------------------------

def worst_cut(intervals):
    events = []
    for low, high, _ in intervals:
        events.append((low, 1))
        events.append((high, -1))
    events.sort(key=lambda event: (event[0], -event[1]))
    count = best = 0
    where = None
    for x, step in events:
        count += step
        if count > best:
            best, where = count, x
    return where


def crossing(intervals, x):
    return collections.Counter(layer for low, high, layer in intervals if low <= x <= high)


def other_intervals(plan, guides, skip):
    intervals = []
    for net in plan.block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getName() in skip:
            continue
        for shape in net_shapes(plan, net, guides) or ():
            interval = strip_interval(plan, shape)
            if interval is not None:
                intervals.append(interval)
    return intervals


def free_tracks(plan, x, tech):
    """Tracks of the strip at x on M4 and M6, and those clear of supply shapes."""
    result = {}
    for name in ("M4", "M6"):
        layer = tech.findLayer(name)
        grid = plan.block.findTrackGrid(layer)
        if grid is None:
            result[name] = (0, 0)
            continue
        tracks = sorted(y for y in grid.getGridY() if plan.strip_south <= y <= plan.die.yMax())
        reach = layer.getWidth() // 2 + layer.getSpacing()
        blocked = set()
        for net in plan.block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia() or box.getTechLayer().getName() != name:
                        continue
                    if not box.xMin() <= x <= box.xMax():
                        continue
                    first = bisect.bisect_right(tracks, box.yMin() - reach)
                    last = bisect.bisect_left(tracks, box.yMax() + reach)
                    blocked.update(tracks[first:last])
        result[name] = (len(tracks), len(tracks) - len(blocked))
    return result


# ----------------------------------------------------------------------------
# Stations
# ----------------------------------------------------------------------------

def check_stations(plan, stations, bus, breaches):
    rows = []
    for label in STATION_LIST[bus]:
        insts = stations[bus].get(label)
        if not insts:
            breaches.add(bus, "station not found", label)
            continue
        low, high, planned = plan.station_span(label)
        xs = []
        misplaced = 0
        for inst in insts:
            box = inst.getBBox()
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            xs.append(x)
            if y < plan.strip_south:
                misplaced += 1
                breaches.add(bus, f"station {label} off strip", plain_name(inst.getName()),
                             f"at ({um(x):.1f}, {um(y):.1f})")
            elif not low <= x <= high:
                misplaced += 1
                breaches.add(bus, f"station {label} misplaced", plain_name(inst.getName()),
                             f"at x {um(x):.1f}, planned {planned}")
        rows.append((label, len(insts), statistics.median(xs), min(xs), max(xs), planned, misplaced))
    return rows


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

def read_flat(folder):
    """Setup and hold of each bus in the functional mode at each corner."""
    figures = collections.defaultdict(dict)
    problems = []
    headers = []
    if not os.path.isdir(folder):
        return figures, [f"no flat timing folder {folder}"], headers
    number = r"(-?\d+(?:\.\d+)?)"
    row = re.compile(rf"^\s+(\w+)\s+{number}\s+(\S+)\s+{number}\s+(\S+)\s*$")
    buses = {bus for bus, _, _ in BUSES}
    for corner in FLAT_CORNERS:
        path = os.path.join(folder, f"flat_func_{corner}.rpt")
        if not os.path.isfile(path):
            problems.append(f"missing {path}")
            continue
        with open(path) as handle:
            lines = handle.read().splitlines()
        headers += [f"{corner}  {line}" for line in lines
                    if line.startswith(("top netlist", "top parasitics", "clocks"))]
        in_table = False
        for line in lines:
            if line.startswith("Bus slack through the partition ports"):
                in_table = True
                continue
            if in_table and line and not line.startswith(" "):
                break
            match = row.match(line) if in_table else None
            if match and match.group(1) in buses:
                figures[match.group(1)][corner] = (float(match.group(2)), match.group(3),
                                                   float(match.group(4)), match.group(5))
        for bus, _, _ in BUSES:
            if corner not in figures[bus]:
                problems.append(f"{path} gives no slack of {bus}")
    return figures, problems, headers


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def print_layers(measure, tech):
    names = [tech.findRoutingLayer(level).getName() for level in range(1, TOP_LAYER_LEVEL + 1)]
    names += sorted(set(measure.lengths) - set(names))
    print(f"  {'layer':<19}" + "".join(f"{name:>9}" for name in names) + f"{'total':>10}")
    print(f"  {'length (um)':<19}" + "".join(f"{um(measure.lengths[name]):9.1f}" for name in names)
          + f"{um(sum(measure.lengths.values())):10.1f}")
    print(f"  {'vias to layer above':<19}" + "".join(f"{measure.vias[name]:9d}" for name in names)
          + f"{sum(measure.vias.values()):10d}")
    strip = sum(measure.strip_east_west.values())
    planned = measure.strip_east_west["M4"] + measure.strip_east_west["M6"]
    share = 100.0 * planned / strip if strip else 0.0
    print(f"  {'east-west in strip':<19}{um(strip):9.1f} um, {share:.0f}% on M4 and M6 ("
          + ", ".join(f"{layer} {um(length):.1f}" for layer, length in sorted(measure.strip_east_west.items()))
          + ")")
    print(f"  {'M7 over partitions':<19}{um(measure.over_partitions):9.1f} um")


def print_slack(bus, slack, args, breaches):
    if not args.flat:
        print("  worst slack        not read")
        return
    if not all(corner in slack.get(bus, {}) for corner in FLAT_CORNERS):
        print("  worst slack        missing")
        breaches.add(bus, "slack missing", args.flat)
        return
    figures = slack[bus]
    setup = min((figures[corner][0], figures[corner][1], corner) for corner in FLAT_CORNERS)
    hold = min((figures[corner][2], figures[corner][3], corner) for corner in FLAT_CORNERS)
    print(f"  worst slack        setup {setup[0]:7.1f} ps  {setup[2]}  {setup[1]}")
    print(f"                     hold  {hold[0]:7.1f} ps  {hold[2]}  {hold[1]}")
    if setup[0] < 0:
        breaches.add(bus, "negative setup slack", setup[1], f"{setup[0]:.1f} ps at {setup[2]}")
    if hold[0] < 0:
        breaches.add(bus, "negative hold slack", hold[1], f"{hold[0]:.1f} ps at {hold[2]}")


def main():
    global DBU
    parser = argparse.ArgumentParser(
        prog="openroad -python -no_init -exit scripts/bus_plan.py",
        description="routed buses of keokuk_fg against the bus plan; exit status 1 on any breach")
    parser.add_argument("db", help="routed keokuk_fg database (.odb)")
    parser.add_argument("--flat", help="folder of the flat timing reports")
    parser.add_argument("--no-slack", action="store_true", help="leave slack unread")
    parser.add_argument("--guides", action="store_true",
                        help="read route guides instead of wires, for development only")
    parser.add_argument("--nets-out", metavar="FILE",
                        help="write the nets whose wires break a shape rule, one a line, "
                             "as the database names them (the corridor stage reroutes them)")
    args = parser.parse_args()

    if not os.path.isfile(args.db):
        print(f"ERROR no database {args.db}")
        print("BUS PLAN FAIL")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    tech = db.getTech()
    DBU = block.getDbUnitsPerMicron()
    plan = Plan(block, args.guides)
    breaches = Breaches()

    print(f"Bus plan of {block.getName()}, {args.db}")
    if block.getName() != "keokuk_fg" or not plan.valid:
        print("ERROR the database is not the top with u_part0 to u_part7 and its grid pins")
        print("BUS PLAN FAIL")
        return 1
    for index, orient in sorted(plan.orients.items()):
        if orient != "R0":
            breaches.add("top", "partition orientation", f"u_part{index}", orient)

    # Settings
    print()
    if args.guides:
        print("  shapes read        ROUTE GUIDES, for development only, not a routed check")
        print(f"  partition edge     guides within {um(plan.edge):.3f} um (one gcell) of an "
              "outline edge count as outside")
    else:
        print("  shapes read        routed wires")
    print(f"  pin access         {um(plan.access):.3f} um past the end of a net's own partition pin, "
          f"{um(plan.side):.3f} um to its sides")
    print(f"  strip              y >= {um(plan.strip_south):.3f} um, middle x = {um(plan.middle):.3f} um")
    print(f"  row channel        y = {um(plan.channel[0]):.3f} to {um(plan.channel[1]):.3f} um")
    print(f"  station tolerance  {um(plan.tolerance):.3f} um, a quarter of the "
          f"{um(plan.column_step):.3f} um column step")
    slack, slack_problems = {}, []
    if args.flat:
        slack, slack_problems, headers = read_flat(args.flat)
        print(f"  flat timing        {args.flat}, mode func")
        for line in headers:
            print(f"                       {line}")
    elif args.no_slack:
        print("  flat timing        slack not read (--no-slack)")
    else:
        print("  flat timing        slack not read, no --flat folder given")

    pin_nets, pins, pins_present, other_nets = sort_pin_nets(plan, breaches)
    stations = find_stations(block)
    trees = bus_trees(plan, stations, pin_nets)

    # Buses
    bus_intervals = []
    routed = 0
    for bus, title, ports in BUSES:
        tree = trees[bus]
        print()
        print(f"{title} ({', '.join(ports)})")
        print()
        for name in pin_nets[bus]:
            if name not in tree:
                breaches.add(bus, "pin net off the bus tree", plain_name(name))
        measure = measure_bus(plan, tree, args.guides, breaches, bus)
        routed += measure.routed
        bus_intervals += measure.intervals
        print(f"  partition pins     {pins[bus]} of {pins_present[bus]} connected, on {len(pin_nets[bus])} nets")
        print(f"  bus tree           {len(tree)} nets, {len(tree) - len(pin_nets[bus])} of them "
              f"between stations, {measure.routed} with shapes")
        print_layers(measure, tech)
        where = worst_cut(measure.intervals)
        if where is not None:
            layers = crossing(measure.intervals, where)
            print(f"  worst strip cut    x = {um(where):.1f} um, {sum(layers.values())} east-west wires "
                  f"({layer_list(layers)})")
        print()
        print(f"  {'station':<14}{'registers':>9}{'median x':>10}{'west x':>9}{'east x':>9}"
              f"  {'planned x (um)':<18}{'misplaced':>9}")
        for label, count, median, west, east, planned, misplaced in check_stations(plan, stations, bus, breaches):
            print(f"  {label:<14}{count:9d}{um(median):10.1f}{um(west):9.1f}{um(east):9.1f}"
                  f"  {planned:<18}{misplaced:9d}")
        print()
        print_slack(bus, slack, args, breaches)
        breaches.show(bus)

    if routed == 0:
        breaches.add("top", "no bus net has shapes",
                     "the database has no route guides" if args.guides else "the database is not routed")

    # Strip cut against the tracks
    print()
    print("Strip cut")
    print()
    skip = {name for tree in trees.values() for name in tree}
    others = other_intervals(plan, args.guides, skip)
    where = worst_cut(bus_intervals)
    if where is None:
        breaches.add("top", "no bus wire in the strip", args.db)
    else:
        layers = crossing(bus_intervals, where)
        other_layers = crossing(others, where)
        tracks = free_tracks(plan, where, tech)
        on_planned = layers["M4"] + layers["M6"] + other_layers["M4"] + other_layers["M6"]
        clear = sum(free for _, free in tracks.values())
        print(f"  worst cut of the buses    x = {um(where):.1f} um")
        print(f"  bus wires                 {sum(layers.values()):6d}  ({layer_list(layers)})")
        print(f"  other top wires           {sum(other_layers.values()):6d}  ({layer_list(other_layers)})")
        print(f"  wires on M4 and M6        {on_planned:6d}")
        print(f"  tracks on M4 and M6       {sum(t for t, _ in tracks.values()):6d}  ("
              + ", ".join(f"{name} {total}" for name, (total, _) in sorted(tracks.items())) + ")")
        print(f"  clear of supply shapes    {clear:6d}  ("
              + ", ".join(f"{name} {free}" for name, (_, free) in sorted(tracks.items())) + ")")
        if on_planned > clear:
            breaches.add("top", "strip cut over capacity", f"x = {um(where):.1f} um",
                         f"{on_planned} wires on M4 and M6 against {clear} tracks")
    every = worst_cut(others + bus_intervals)
    if every is not None:
        layers = crossing(others + bus_intervals, every)
        print(f"  worst cut of every net    x = {um(every):.1f} um, {sum(layers.values())} wires "
              f"({layer_list(layers)})")
    unplanned = sum(1 for kind, _, _ in breaches.items["top"] if kind == "unplanned partition pin")
    print(f"  other partition pin nets  {len(other_nets):6d}  (clock, reset, straps, scan; not checked)")
    print(f"  feedthrough pins          {unplanned:6d}  (partition pins outside its port list)")
    breaches.show("top")

    if args.nets_out:
        with open(args.nets_out, "w") as handle:
            handle.write("# Written by scripts/bus_plan.py: nets whose wires break a shape rule of the bus plan\n")
            handle.write(f"# {args.db}\n")
            for name in sorted(breaches.nets):
                handle.write(name + "\n")
        print(f"  nets written       {len(breaches.nets)} to {args.nets_out}")

    # Result
    print()
    for problem in slack_problems:
        print(f"ERROR {problem}")
    unread = not args.flat and not args.no_slack
    if unread:
        print("ERROR slack was not read; give --flat DIR, or --no-slack to leave it out")
    failed = breaches.count()
    if failed or slack_problems or unread:
        reasons = [f"{failed} breaches"] if failed else []
        if slack_problems or unread:
            reasons.append("slack not read" if unread else "slack missing")
        print("BUS PLAN FAIL (" + ", ".join(reasons) + ")" + (" on route guides" if args.guides else ""))
        return 1
    if args.guides:
        print("BUS PLAN PASS on route guides only, not a routed top")
    elif args.no_slack:
        print("BUS PLAN PASS, slack not read (--no-slack)")
    else:
        print("BUS PLAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
