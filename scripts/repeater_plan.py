#!/usr/bin/env python3
# ============================================================================
# repeater_plan.py
# Repeater spacing of the top's bus layers at SS
# ============================================================================

import argparse
import bisect
import gzip
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LAYERS = ("M4", "M6", "M7")
LAYER_USE = {
    "M4": "east-west in the strip",
    "M6": "east-west in the strip",
    "M7": "north-south over the partitions",
}
# Layers below and above a bus wire, as the dense-bus bound takes them
NEIGHBOUR_LAYERS = {"M4": (3, 5), "M6": (5, 7), "M7": (6, 8)}

SET_RC = "setRC.tcl"
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
RCX_RULES = "rcx_patterns.rules"
BUFFER_LIBERTY = "lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
CELL_SUFFIX = "_ASAP7_75t_L"
DRIVERS = ("BUFx2", "BUFx4", "BUFx6f", "BUFx8", "BUFx12")

PARTITION_LIBERTY = "build/bank_partition/views/bank_partition_slow.lib"
PARTITION_CELL = "bank_partition"
PARTITION_PORTS = ("bcast_data", "load_data")

SLEW_LIMIT = 320.0
REPAIR_SHARE = 0.8
DELAY_TOLERANCE = 0.10

# North-row partition (112.32 um) and row channel (8.10 um), with the leg
# to the pin, from the strip's south edge
HOP_LENGTH = 125.0

SEARCH_LOW = 2.0
SEARCH_HIGH = 4000.0
OUTPUT = "doc/repeaters.rst"
COMMAND = "python3 scripts/repeater_plan.py"


class PlanError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise PlanError(f"missing {path}")
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise PlanError(f"cannot read {path}: {error}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise PlanError(f"{where}: '{text}' is not a number")


# ----------------------------------------------------------------------------
# Wire figures
# ----------------------------------------------------------------------------

def read_set_rc(path):
    """Per-layer resistance (kohm/um) and capacitance (fF/um) of the flow."""
    layer_line = re.compile(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    via_line = re.compile(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)")
    wire_line = re.compile(r"set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    figures = {}
    for count, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        where = f"{path} line {count}"
        match = layer_line.fullmatch(text)
        if match:
            if match.group(1) in figures:
                raise PlanError(f"{where}: layer {match.group(1)} given twice")
            figures[match.group(1)] = (number(match.group(2), where), number(match.group(3), where))
            continue
        if via_line.fullmatch(text) or wire_line.fullmatch(text):
            continue
        raise PlanError(f"{where}: unparsed line '{text}'")
    for layer in LAYERS:
        if layer not in figures:
            raise PlanError(f"{path} gives no resistance and capacitance for {layer}")
    return figures


def read_tech_lef(path):
    """Direction, pitch, width and spacing of the bus layers."""
    layers = {}
    current = None
    for count, line in enumerate(read_text(path).splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        match = re.fullmatch(r"LAYER\s+(\S+)", text)
        if match:
            current = match.group(1) if match.group(1) in LAYERS else None
            if current:
                layers[current] = {}
            continue
        if current is None:
            continue
        if text == f"END {current}":
            current = None
            continue
        # The first plain SPACING is the minimum, ahead of its range rules.
        match = re.fullmatch(r"(DIRECTION|PITCH|WIDTH|SPACING)\s+(\S+)\s*;", text)
        if match and match.group(1) not in layers[current]:
            key, value = match.groups()
            layers[current][key] = value if key == "DIRECTION" else number(value, f"{path} line {count}")
    for layer in LAYERS:
        missing = [key for key in ("DIRECTION", "PITCH", "WIDTH", "SPACING") if key not in layers.get(layer, {})]
        if missing:
            raise PlanError(f"{path}: layer {layer} has no {', '.join(missing)}")
    return layers


def read_rcx_rules(path):
    """Tables of the extraction rules, by their heading line."""
    tables = {}
    lines = read_text(path).splitlines()
    index = 0
    while index < len(lines):
        heading = lines[index].strip()
        match = re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) ?(\d+)?(?: UNDER (\d+))?", heading)
        if not match or match.group(3) is None or index + 1 >= len(lines):
            index += 1
            continue
        header = re.fullmatch(r"DIST count (\d+) width (\S+)", lines[index + 1].strip())
        if not header and not lines[index + 1].strip():
            tables[heading] = (None, [])
            index += 2
            continue
        if not header:
            raise PlanError(f"{path} line {index + 2}: no DIST line after '{heading}'")
        rows = []
        for offset in range(int(header.group(1))):
            where = f"{path} line {index + 3 + offset}"
            if index + 2 + offset >= len(lines):
                raise PlanError(f"{where}: table '{heading}' ends early")
            fields = lines[index + 2 + offset].split()
            if len(fields) != 4:
                raise PlanError(f"{where}: unparsed row '{lines[index + 2 + offset]}'")
            rows.append([number(field, where) for field in fields])
        tables[heading] = (number(header.group(2), path), rows)
        index += 2 + int(header.group(1))
    return tables


def dense_bus_figures(tables, tech, path):
    """Resistance and capacitance of a bus wire between two neighbours at minimum spacing."""
    figures = {}
    for layer in LAYERS:
        level = int(layer[1:])
        width = tech[layer]["WIDTH"]
        spacing = tech[layer]["SPACING"]
        resistance_name = f"Metal {level} RESOVER 0"
        below, above = NEIGHBOUR_LAYERS[layer]
        coupling_name = f"Metal {level} OVER {below} UNDER {above}"
        for name in (resistance_name, coupling_name):
            if name not in tables or not tables[name][1]:
                raise PlanError(f"{path} has no table '{name}'")
            if abs(tables[name][0] - width) > 1e-6:
                raise PlanError(f"{path}: '{name}' is for width {tables[name][0]}, the LEF gives {width}")

        # The rules give resistance in kohm/um and capacitance in pF/um.
        resistance = tables[resistance_name][1][0][3]
        rows = sorted(tables[coupling_name][1])
        distances = [row[0] for row in rows]
        if not distances[0] <= spacing <= distances[-1]:
            raise PlanError(f"{path}: '{coupling_name}' does not cover spacing {spacing}")
        position = max(1, bisect.bisect_left(distances, spacing))
        low, high = rows[position - 1], rows[position]
        share = (spacing - low[0]) / (high[0] - low[0]) if high[0] > low[0] else 0.0
        coupling = low[1] + share * (high[1] - low[1])
        fringe = low[2] + share * (high[2] - low[2])
        figures[layer] = (resistance, 1000.0 * (fringe + 2.0 * coupling), coupling_name)
    return figures


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name() == name)]

    def one(self, kind, name, where):
        found = self.find(kind, name)
        if len(found) != 1:
            raise PlanError(f"{where}: {len(found)} {kind} groups named '{name}' in {self.kind} {self.name()}")
        return found[0]


TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise PlanError(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        return token

    def parse_body(group):
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                value = take().strip('"')
                if position < len(tokens) and tokens[position] == ";":
                    take()
                group.attributes.setdefault(name, []).append(value)
            elif mark == "(":
                arguments = []
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token != ",":
                        arguments.append(token.strip('"'))
                after = tokens[position] if position < len(tokens) else ";"
                if after == "{":
                    take()
                    child = Group(name, arguments)
                    parse_body(child)
                    group.groups.append(child)
                else:
                    if after == ";":
                        take()
                    group.attributes.setdefault(name, []).append(arguments)
            else:
                raise PlanError(f"{path}: unparsed statement at '{name} {mark}'")

    root = Group("file", [])
    while position < len(tokens):
        kind = take()
        if take() != "(":
            raise PlanError(f"{path}: unparsed start at '{kind}'")
        arguments = []
        while True:
            token = take()
            if token == ")":
                break
            if token != ",":
                arguments.append(token.strip('"'))
        if take() != "{":
            raise PlanError(f"{path}: '{kind}' is not a group")
        group = Group(kind, arguments)
        parse_body(group)
        root.groups.append(group)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise PlanError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def attribute(group, name, where):
    values = group.attributes.get(name)
    if not values:
        raise PlanError(f"{where}: {group.kind} {group.name()} has no {name}")
    return values[0]


def check_units(library, path, check_thresholds):
    units = {
        "time_unit": attribute(library, "time_unit", path).lower(),
        "pulling_resistance_unit": attribute(library, "pulling_resistance_unit", path).lower(),
    }
    load = attribute(library, "capacitive_load_unit", path)
    if units["time_unit"] != "1ps" or units["pulling_resistance_unit"] != "1kohm" or \
            [item.lower() for item in load] != ["1", "ff"]:
        raise PlanError(f"{path}: units {units} and load unit {load}, where 1ps, 1kohm and 1 fF are needed")
    if check_thresholds:
        for edge in ("rise", "fall"):
            lower = number(attribute(library, f"slew_lower_threshold_pct_{edge}", path), path)
            upper = number(attribute(library, f"slew_upper_threshold_pct_{edge}", path), path)
            derate = number(attribute(library, "slew_derate_from_library", path), path)
            if (lower, upper, derate) != (10.0, 90.0, 1.0):
                raise PlanError(f"{path}: slew is measured {lower}-{upper}% with derate {derate}, "
                                "where 10-90% and 1 are needed")


def number_list(text, where):
    return [number(item, where) for item in text.replace(",", " ").split()]


class Table:
    """Two-dimensional lookup as the timer does it, linear beyond the edges."""

    def __init__(self, group, templates, where):
        template_name = group.name()
        if template_name not in templates:
            raise PlanError(f"{where}: unknown table template {template_name}")
        variables, template_indices = templates[template_name]
        if variables != ["input_net_transition", "total_output_net_capacitance"]:
            raise PlanError(f"{where}: template {template_name} has variables {variables}")
        indices = []
        for key, fallback in zip(("index_1", "index_2"), template_indices):
            given = group.attributes.get(key)
            indices.append(number_list(given[0][0], where) if given else fallback)
        if len(indices[0]) < 2 or len(indices[1]) < 2:
            raise PlanError(f"{where}: table with fewer than two points on an axis")
        rows = attribute(group, "values", where)
        values = [number_list(row, where) for row in rows]
        if len(values) != len(indices[0]) or any(len(row) != len(indices[1]) for row in values):
            raise PlanError(f"{where}: table shape does not match its index")
        self.slews, self.loads = indices
        self.values = values

    @staticmethod
    def bracket(axis, value):
        position = bisect.bisect_right(axis, value) - 1
        position = min(max(position, 0), len(axis) - 2)
        low, high = axis[position], axis[position + 1]
        return position, (value - low) / (high - low)

    def __call__(self, slew, load):
        row, row_share = self.bracket(self.slews, slew)
        column, column_share = self.bracket(self.loads, load)
        corner = self.values
        near = corner[row][column] + column_share * (corner[row][column + 1] - corner[row][column])
        far = corner[row + 1][column] + column_share * (corner[row + 1][column + 1] - corner[row + 1][column])
        return near + row_share * (far - near)


def templates_of(library, path):
    templates = {}
    for group in library.find("lu_table_template"):
        variables = [attribute(group, f"variable_{index}", path) for index in (1, 2)
                     if group.attributes.get(f"variable_{index}")]
        indices = [number_list(group.attributes[f"index_{index}"][0][0], path)
                   for index in (1, 2) if group.attributes.get(f"index_{index}")]
        templates[group.name()] = (variables, indices)
    return templates


class Buffer:
    def __init__(self, library, templates, base, path):
        self.base = base
        self.name = base + CELL_SUFFIX
        where = f"{path}, {self.name}"
        cell = library.one("cell", self.name, path)
        self.area = number(attribute(cell, "area", where), where)
        pin_a = cell.one("pin", "A", where)
        self.input_cap = max(number(attribute(pin_a, key, where), where)
                             for key in ("capacitance", "rise_capacitance", "fall_capacitance"))
        pin_y = cell.one("pin", "Y", where)
        self.max_cap = number(attribute(pin_y, "max_capacitance", where), where)
        arcs = [arc for arc in pin_y.find("timing") if arc.attributes.get("related_pin", [""])[0] == "A"]
        if len(arcs) != 1:
            raise PlanError(f"{where}: {len(arcs)} timing arcs from A to Y")
        self.delay = {}
        self.slew = {}
        for edge in ("rise", "fall"):
            self.delay[edge] = Table(arcs[0].one(f"cell_{edge}", None, where), templates, where)
            self.slew[edge] = Table(arcs[0].one(f"{edge}_transition", None, where), templates, where)


def read_buffers(path):
    library = parse_liberty(path)
    check_units(library, path, True)
    templates = templates_of(library, path)
    return [Buffer(library, templates, base, path) for base in DRIVERS]


def read_partition_pins(path):
    library = parse_liberty(path)
    check_units(library, path, False)
    cell = library.one("cell", PARTITION_CELL, path)
    pins = {port: [] for port in PARTITION_PORTS}
    groups = list(cell.find("pin"))
    for bus in cell.find("bus"):
        groups += bus.find("pin")
    for pin in groups:
        port = pin.name().split("[", 1)[0]
        if port in pins:
            pins[port].append(number(attribute(pin, "capacitance", f"{path}, pin {pin.name()}"), path))
    for port, values in pins.items():
        if not values:
            raise PlanError(f"{path}: no pin of {port} on {PARTITION_CELL}")
    return pins


# ----------------------------------------------------------------------------
# Stage model
# ----------------------------------------------------------------------------

def pi_model(resistance, capacitance, load):
    """Reduced pi model (near cap, resistance, far cap) of a line and its load."""
    if resistance <= 0.0 or capacitance <= 0.0:
        return capacitance + load, 0.0, 0.0
    first = capacitance + load
    second = -resistance * (capacitance ** 2 / 3.0 + capacitance * load + load ** 2)
    third = resistance ** 2 * (2.0 * capacitance ** 3 / 15.0 + 2.0 * capacitance ** 2 * load / 3.0
                               + 4.0 * capacitance * load ** 2 / 3.0 + load ** 3)
    far = second ** 2 / third
    return first - far, -third ** 2 / second ** 3, far


def stage(driver, edge, layer_rc, length, load, input_slew):
    """Delay and far-end slew (ps) of one buffer driving a wire to a pin."""
    resistance = layer_rc[0] * length
    capacitance = layer_rc[1] * length
    total_cap = capacitance + load
    near, pi_resistance, far = pi_model(resistance, capacitance, load)

    # Effective load, charge matched to the pi model at the driver's 50% point
    effective = total_cap
    tau = pi_resistance * far
    for _ in range(100):
        half_ramp = driver.slew[edge](input_slew, effective) / 1.6
        shielded = far * (1.0 - tau / half_ramp * (1.0 - math.exp(-half_ramp / tau))) if tau > 0.0 else far
        updated = near + shielded
        if abs(updated - effective) < 1e-6:
            break
        effective = updated
    else:
        raise PlanError(f"effective load of {driver.name} on {length:.1f} um did not settle")
    elmore = resistance * (capacitance / 2.0 + load)
    delay = driver.delay[edge](input_slew, effective) + elmore

    # The driver's resistance and the wire's charge the same capacitance, so
    # the resistive part of the table slew adds to the wire's slew directly.
    step = 0.1 * total_cap
    slope = (driver.slew[edge](input_slew, total_cap + step)
             - driver.slew[edge](input_slew, total_cap - step)) / (2.0 * step)
    driver_slew = driver.slew[edge](input_slew, total_cap)
    wire_slew = math.log(9.0) * elmore
    far_slew = math.sqrt(driver_slew ** 2 + 2.0 * slope * total_cap * wire_slew + wire_slew ** 2)
    return delay, far_slew, total_cap


def chain(driver, layer_rc, length):
    """Worst edge of a long chain of equal stages, each fed by the one before."""
    worst_delay = 0.0
    worst_slew = 0.0
    for edge in ("rise", "fall"):
        slew = 20.0
        for _ in range(500):
            delay, updated, total_cap = stage(driver, edge, layer_rc, length, driver.input_cap, slew)
            if abs(updated - slew) < 1e-5:
                break
            slew = updated
        else:
            raise PlanError(f"slew of a {driver.name} chain at {length:.1f} um did not settle")
        worst_delay = max(worst_delay, delay)
        worst_slew = max(worst_slew, updated)
    return worst_delay, worst_slew, total_cap


def length_at_slew(driver, layer_rc, target):
    low, high = SEARCH_LOW, SEARCH_HIGH
    if chain(driver, layer_rc, low)[1] > target:
        raise PlanError(f"{driver.name} exceeds {target:.0f} ps on a {low} um wire")
    if chain(driver, layer_rc, high)[1] < target:
        raise PlanError(f"{driver.name} stays under {target:.0f} ps up to {high} um")
    while high - low > 0.05:
        middle = (low + high) / 2.0
        if chain(driver, layer_rc, middle)[1] > target:
            high = middle
        else:
            low = middle
    return low


def least_delay_spacing(driver, layer_rc, longest):
    """Spacing of least delay per um, on a 1 um grid up to the given length."""
    # The tables are piecewise linear, so the delay per um has small
    # ripples along a broad minimum, and a plain scan finds its floor.
    lengths = [float(length) for length in range(int(SEARCH_LOW), int(longest) + 1)]
    if not lengths:
        raise PlanError(f"no spacing of {driver.name} below {longest:.1f} um")
    return min(lengths, key=lambda length: chain(driver, layer_rc, length)[0] / length)


def hop(driver, layer_rc, length, load, input_slew):
    delay = 0.0
    slew = 0.0
    for edge in ("rise", "fall"):
        edge_delay, edge_slew, total_cap = stage(driver, edge, layer_rc, length, load, input_slew)
        delay = max(delay, edge_delay)
        slew = max(slew, edge_slew)
    return delay, slew, total_cap


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def plan_layer(buffers, layer_rc):
    rows = []
    for driver in buffers:
        spacing = length_at_slew(driver, layer_rc, REPAIR_SHARE * SLEW_LIMIT)
        best = least_delay_spacing(driver, layer_rc, spacing)
        best_delay, _, best_cap = chain(driver, layer_rc, best)
        spacing_delay, _, spacing_cap = chain(driver, layer_rc, spacing)
        if max(best_cap, spacing_cap) > driver.max_cap:
            raise PlanError(f"{driver.name} exceeds its max_capacitance at {spacing:.0f} um")
        rows.append({
            "driver": driver,
            "limit": length_at_slew(driver, layer_rc, SLEW_LIMIT),
            "spacing": spacing,
            "spacing_delay": spacing_delay / spacing * 1000.0,
            "best": best,
            "best_delay": best_delay / best * 1000.0,
        })

    # Smallest driver within the tolerance of the fastest
    fastest = min(row["best_delay"] for row in rows)
    chosen = next(row for row in rows if row["best_delay"] <= fastest * (1.0 + DELAY_TOLERANCE))
    return rows, chosen


def plan(flow_home):
    platform = os.path.join(flow_home, "platforms", "asap7")
    if not os.path.isdir(platform):
        raise PlanError(f"no ASAP7 platform at {platform}")
    # setRC.tcl is written in the Liberty's units, which check_units holds
    # to kohm and fF.
    set_rc = read_set_rc(os.path.join(platform, SET_RC))
    tech = read_tech_lef(os.path.join(platform, TECH_LEF))
    rules = read_rcx_rules(os.path.join(platform, RCX_RULES))
    dense = dense_bus_figures(rules, tech, RCX_RULES)
    buffers = read_buffers(os.path.join(platform, BUFFER_LIBERTY))
    partition_pins = read_partition_pins(os.path.join(ROOT, PARTITION_LIBERTY))

    layers = {}
    for layer in LAYERS:
        rows, chosen = plan_layer(buffers, set_rc[layer])
        dense_rc = dense[layer][:2]
        layers[layer] = {
            "rows": rows,
            "chosen": chosen,
            "dense_spacing": length_at_slew(chosen["driver"], dense_rc, REPAIR_SHARE * SLEW_LIMIT),
        }

    # Hop to a south-row pin, its driver fed at the repair target
    pin_cap = max(max(values) for values in partition_pins.values())
    hops = []
    for driver in buffers:
        delay, slew, total_cap = hop(driver, set_rc["M7"], HOP_LENGTH, pin_cap, REPAIR_SHARE * SLEW_LIMIT)
        if total_cap > driver.max_cap:
            raise PlanError(f"{driver.name} exceeds its max_capacitance on the south-row hop")
        dense_slew = hop(driver, dense["M7"][:2], HOP_LENGTH, pin_cap, REPAIR_SHARE * SLEW_LIMIT)[1]
        hops.append({"driver": driver, "delay": delay, "slew": slew, "dense_slew": dense_slew})
    return {
        "set_rc": set_rc, "tech": tech, "dense": dense, "buffers": buffers,
        "partition_pins": partition_pins, "pin_cap": pin_cap, "layers": layers, "hops": hops,
    }


def smallest_hop_driver(hops, key, limit):
    return next((row["driver"].name for row in hops if row[key] <= limit), None)


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    words = text.split()
    lines = []
    current = ""
    for word in words:
        if current and len(current) + 1 + len(word) > 100:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    return lines + [current, ""]


def document(result):
    set_rc = result["set_rc"]
    tech = result["tech"]
    dense = result["dense"]
    layers = result["layers"]
    hops = result["hops"]
    limit = SLEW_LIMIT
    target = REPAIR_SHARE * SLEW_LIMIT

    lines = [f".. Generated by {COMMAND} from the ASAP7 platform under $FLOW_HOME and the",
             ".. partition's slow Liberty. Edit the script, not this file.", ""]
    lines += ["=" * 16, "Repeater spacing", "=" * 16, ""]
    lines += paragraph(
        "The top's buses run east-west in the strip on M4 and M6 and turn south on M7, the only top "
        "layer over the partitions. They are repeated with LVT buffers. At SS every top pin is held to "
        f"a slew of {limit:.0f} ps, and the flow's repair aims at {target:.0f} ps, "
        f"{100 * (1.0 - REPAIR_SHARE):.0f}% inside the limit. "
        "The spacing of repeaters on each layer and the driver of the hop to a south-row partition "
        "are derived here from the wire figures of the flow and the buffers' Liberty at SS.")

    # Spacing by layer
    lines += heading("1 Spacing by layer", "=")
    lines += paragraph(
        f"Repeaters on a layer stand no further apart than its recommended spacing, which holds the slew "
        f"at the next buffer's input to {target:.0f} ps. Where a hop is short of slack, the least-delay "
        "spacing gives the fewest ps per mm, and it is sought no further out than the recommended "
        "spacing. The driver of each layer is the smallest whose least delay per mm lies within "
        f"{100 * DELAY_TOLERANCE:.0f}% of the fastest candidate's. It is listed below with its figures.")
    rows = []
    for layer in LAYERS:
        chosen = layers[layer]["chosen"]
        rows.append([layer, LAYER_USE[layer], f"``{chosen['driver'].name}``", f"{chosen['limit']:.0f}",
                     f"{chosen['spacing']:.0f}", f"{chosen['best']:.0f}", f"{chosen['best_delay']:.0f}",
                     f"{layers[layer]['dense_spacing']:.0f}"])
    lines += table(["Layer", "Use", "Driver", f"{limit:.0f} ps length (um)", "Recommended (um)",
                    "Least-delay spacing (um)", "Delay there (ps/mm)", "Dense bus (um)"], rows)
    lines += paragraph(
        f"The {limit:.0f} ps length is the wire at which the slew reaches the limit. The dense-bus column "
        "gives the recommended spacing with the dense-bus figures of section 3.")

    # South-row hop
    lines += heading("2 Hop to the south row", "=")
    lines += paragraph(
        f"A south-row partition pin is reached by one M7 wire of about {HOP_LENGTH:.0f} um from the "
        "strip's south edge, over the north-row partition and into the row channel, and no buffer can "
        f"stand on the way. The driver stands at the strip's edge, is fed at {target:.0f} ps and is "
        f"loaded by the partition's largest input pin ({result['pin_cap']:.3f} fF). The slew at the pin "
        "for each driver is listed below.")
    rows = [[f"``{row['driver'].name}``", f"{row['delay']:.0f}", f"{row['slew']:.0f}", f"{row['dense_slew']:.0f}"]
            for row in hops]
    lines += table(["Driver", "Delay (ps)", "Slew at the pin (ps)", "Dense-bus slew (ps)"], rows)
    within_limit = smallest_hop_driver(hops, "slew", limit)
    dense_target = smallest_hop_driver(hops, "dense_slew", target)
    if within_limit is None:
        lines += paragraph(f"No candidate keeps the pin within {limit:.0f} ps.")
    else:
        text = f"The smallest driver that keeps the pin within {limit:.0f} ps is ``{within_limit}``."
        if dense_target is None:
            text += f" No candidate meets {target:.0f} ps on a dense bus."
        elif dense_target == within_limit:
            text += f" It meets {target:.0f} ps on a dense bus as well."
        else:
            text += f" On a dense bus, ``{dense_target}`` is the smallest that meets {target:.0f} ps."
        lines += paragraph(text)

    # Inputs
    lines += heading("3 Wire and buffer figures", "=")
    lines += paragraph(
        f"Wire resistance and capacitance are those of the flow's estimates ({SET_RC} in the ASAP7 "
        f"platform). The tech LEF ({TECH_LEF}) gives width, pitch and minimum spacing. The extraction "
        f"rules ({RCX_RULES}) give a dense-bus bound, a wire with a neighbour at minimum spacing on "
        "each side, over and under routed layers. The layer figures are listed below.")
    rows = []
    for layer in LAYERS:
        resistance, capacitance = set_rc[layer]
        dense_resistance, dense_capacitance, _ = dense[layer]
        rows.append([layer, tech[layer]["DIRECTION"].lower(), f"{1000 * tech[layer]['WIDTH']:.0f}",
                     f"{1000 * tech[layer]['PITCH']:.0f}", f"{1000 * resistance:.2f}", f"{capacitance:.4f}",
                     f"{1000 * dense_resistance:.2f}", f"{dense_capacitance:.4f}"])
    lines += table(["Layer", "Direction", "Width (nm)", "Pitch (nm)", "R (ohm/um)", "C (fF/um)",
                    "Dense R (ohm/um)", "Dense C (fF/um)"], rows)
    lines += paragraph(
        "The dense-bus figures come from the rules' resistance table and the tables "
        + ", ".join(f"``{dense[layer][2]}``" for layer in LAYERS)
        + ", taken at the LEF's minimum spacing.")
    lines += paragraph(f"The buffers are the LVT cells of {BUFFER_LIBERTY} (SS, 0.63 V, 100 C), "
                       "listed below.")
    rows = [[f"``{driver.name}``", f"{driver.area:.4f}", f"{driver.input_cap:.3f}", f"{driver.max_cap:.2f}"]
            for driver in result["buffers"]]
    lines += table(["Cell", "Area (um2)", "Input cap (fF)", "Max cap (fF)"], rows)
    lines += paragraph(f"The partition's slow view ({PARTITION_LIBERTY}) gives its bus input pins the "
                       "capacitances below.")
    rows = [[f"``{port}``", str(len(values)), f"{min(values):.3f}", f"{max(values):.3f}"]
            for port, values in result["partition_pins"].items()]
    lines += table(["Port", "Pins", "Least cap (fF)", "Largest cap (fF)"], rows)

    # Method
    lines += heading("4 Method", "=")
    lines += paragraph(
        "A stage is a buffer driving a uniform wire to the next buffer's input. Its delay is the "
        "buffer's table delay at an effective load, matched in charge to the wire's reduced pi model at "
        "the driver's 50% point, plus the wire's Elmore delay E. The slew at the far end is "
        "``sqrt(s^2+2kCw+w^2)``, where s is the table slew at the whole load C, k the table's slope "
        "against load and w is E ln 9, which errs high because a distributed line's own slew is nearer "
        "1.8 E. In a chain each stage is fed at the slew that the one before delivers, and the worse of "
        "the rising and falling edges is kept.")

    # Drivers by layer
    lines += heading("5 Candidates by layer", "=")
    for number_of_layer, layer in enumerate(LAYERS, 1):
        lines += heading(f"5.{number_of_layer} {layer}", "-")
        resistance, capacitance = set_rc[layer]
        lines += paragraph(f"With {1000 * resistance:.2f} ohm/um and {capacitance:.4f} fF/um, the "
                           f"candidates on {layer} give the figures below.")
        rows = [[f"``{row['driver'].name}``", f"{row['limit']:.0f}", f"{row['spacing']:.0f}",
                 f"{row['spacing_delay']:.0f}", f"{row['best']:.0f}", f"{row['best_delay']:.0f}"]
                for row in layers[layer]["rows"]]
        lines += table(["Driver", f"{limit:.0f} ps length (um)", "Recommended (um)", "Delay there (ps/mm)",
                        "Least-delay spacing (um)", "Delay there (ps/mm)"], rows)
    while lines and lines[-1] == "":
        lines.pop()
    return "\n".join(lines) + "\n"


def summary(result):
    print(f"{'layer':<7}{'driver':<21}{'320 ps':>9}{'spacing':>9}{'least':>9}{'ps/mm':>8}{'dense':>8}")
    for layer in LAYERS:
        entry = result["layers"][layer]
        chosen = entry["chosen"]
        print(f"{layer:<7}{chosen['driver'].name:<21}{chosen['limit']:9.0f}{chosen['spacing']:9.0f}"
              f"{chosen['best']:9.0f}{chosen['best_delay']:8.0f}{entry['dense_spacing']:8.0f}")
    print()
    print(f"south-row hop, {HOP_LENGTH:.0f} um of M7, pin {result['pin_cap']:.3f} fF")
    for row in result["hops"]:
        print(f"  {row['driver'].name:<21}delay {row['delay']:5.0f} ps  slew {row['slew']:5.0f} ps  "
              f"dense {row['dense_slew']:5.0f} ps")


def main():
    parser = argparse.ArgumentParser(prog=COMMAND,
                                     description=f"repeater spacing of M4, M6 and M7 at SS, written to {OUTPUT}")
    parser.add_argument("--output", default=os.path.join(ROOT, OUTPUT), help="document to write")
    args = parser.parse_args()

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise PlanError("FLOW_HOME is not set")
        result = plan(flow_home)
        text = document(result)
    except PlanError as error:
        print(f"ERROR {error}")
        print("REPEATER PLAN FAIL")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    summary(result)
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
