#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py
# Shift simulation of every scan chain in a netlist
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "empty.v")
KIT_FLAVOUR = "R"
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(\w+)$")
SHIFT_MARGIN = 32


def fail(message):
    print(f"ERROR {message}")
    print("scan shift simulation: FAIL")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", help="netlist of the level under test")
    parser.add_argument("chains", help="chain file, lines of 'chain position instance'")
    parser.add_argument("--top", help="module under test (default: last module of the netlist)")
    parser.add_argument("--netlist", dest="netlists", action="append", default=[],
                        help="further netlist, such as a partition under the top")
    parser.add_argument("--model", action="append", default=None,
                        help="behavioural model of a macro (default: tb/fakeram_256x64.v)")
    parser.add_argument("--clock", action="append", default=None, help="clock port (default: clk)")
    parser.add_argument("--enable", action="append", default=None,
                        help="port held at 1 in shift mode (default: scan_en)")
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=VALUE",
                        help="constant on an input; every other input is tied to 0")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE:OFFSET:FILE",
                        help="chains of a hardened block, renumbered from OFFSET on the level's ports")
    parser.add_argument("--synthesis", help="hierarchical netlist from synthesis, which names the "
                        "instances of each --sync-module")
    parser.add_argument("--sync-module", action="append", default=[],
                        help="synchronizer wrapper whose stages must be plain flops on no chain")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--work", default=str(ROOT / "build" / "scan_sim"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and run each")
    args = parser.parse_args()
    args.model = args.model if args.model is not None else [str(ROOT / "tb" / "fakeram_256x64.v")]
    args.clock = args.clock or ["clk"]
    args.enable = args.enable or ["scan_en"]
    return args


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

def read_chains(path, chains, prefix="", offset=0):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}:{number}: expected 'chain position instance'")
            chain, position = int(fields[0]) + offset, int(fields[1])
            # The database escapes brackets; the netlist spells them plainly.
            instance = prefix + re.sub(r"\\(.)", r"\1", fields[2])
            chains.setdefault(chain, {})
            if position in chains[chain]:
                fail(f"{path}:{number}: chain {chain} position {position} given twice")
            chains[chain][position] = instance


def order_chains(chains):
    ordered = {}
    for chain, positions in sorted(chains.items()):
        if sorted(positions) != list(range(len(positions))):
            fail(f"chain {chain}: positions are not 0 to {len(positions) - 1}")
        ordered[chain] = [positions[p] for p in range(len(positions))]
    if not ordered:
        fail("no chain found")
    return ordered


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_modules(path):
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+)\s*\((.*?)^\s*endmodule", text, re.S | re.M):
        modules[match.group(1)] = match.group(2)
    if not modules:
        fail(f"{path}: no module found")
    return modules


def module_ports(body):
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for match in declaration.finditer(body):
        width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        for name in match.group(4).split(","):
            ports[name.strip()] = (match.group(1), width)
    return ports


def module_instances(body):
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", body, re.M):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------

SYNTHESIS_INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)


def wrapper_paths(modules, module, wrappers, prefix=""):
    # Synthesis names each instance's copy of a module <module>$<instance
    # path>, so the module is the part of the name before the first '$'.
    paths = []
    for match in SYNTHESIS_INSTANCE.finditer(modules[module]):
        kind, instance = match.group(1).lstrip("\\"), match.group(2).lstrip("\\")
        if kind in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if kind.split("$", 1)[0] in wrappers:
            paths.append(prefix + instance)
        elif kind in modules:
            paths.extend(wrapper_paths(modules, kind, wrappers, f"{prefix}{instance}/"))
    return paths


def check_sync_stages(args, top, cells, chains):
    # Each flop under an instance of a wrapper, as the synthesis netlist
    # places them, must be a plain flop of the level's netlist on no chain.
    synthesis = {name.lstrip("\\"): body for name, body in read_modules(args.synthesis).items()}
    if top not in synthesis:
        fail(f"module {top} not in {args.synthesis}")
    paths = wrapper_paths(synthesis, top, set(args.sync_module))
    if not paths:
        fail(f"no instance of {', '.join(args.sync_module)} in {args.synthesis}")
    on_chain = {flop for flops in chains.values() for flop in flops}
    faults = 0
    for path in sorted(paths):
        stages = sorted(name for name in cells if name.startswith(path + "/"))
        flops = [name for name in stages if cells[name].startswith(("DFF", "SDF"))]
        if not flops:
            print(f"ERROR synchronizer {path}: no flop in the netlist")
            faults += 1
            continue
        for name in flops:
            if cells[name].startswith("SDF"):
                print(f"ERROR synchronizer stage {name} is a scan flop ({cells[name]})")
                faults += 1
            if name in on_chain:
                print(f"ERROR synchronizer stage {name} is on a scan chain")
                faults += 1
        print(f"synchronizer {path}: {len(flops)} stages, "
              f"{', '.join(sorted({cells[name] for name in flops}))}")
    if faults:
        fail(f"{faults} faults on the stages of {len(paths)} synchronizers")
    print(f"synchronizer stages: {len(paths)} synchronizers, every stage plain and on no chain")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def write_models(flavours, work):
    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "verilog" / "stdcell"
    written = []
    for flavour in sorted(flavours):
        parts = []
        for name in KIT_MODELS:
            path = kit / name
            if not path.is_file():
                fail(f"kit model {path} not found")
            text = path.read_text()
            # The kit models have zero delay, so a flop behind a deeper branch of
            # the buffered clock tree could sample its neighbour's new output.
            # Every flop output is held back 20 ps to keep the shift free of races.
            if "SEQ" in name and "buf (QN, int_fwire_IQN);" not in text:
                fail(f"{path}: flop output not found where the delay goes")
            text = text.replace("buf (QN, int_fwire_IQN);", "buf #0.02 (QN, int_fwire_IQN);")
            if flavour != KIT_FLAVOUR:
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            parts.append(text)
        path = work / f"asap7_cells_{flavour}.v"
        path.write_text("\n".join(parts))
        written.append(path)
    return written


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\S+?)\s*[(;]", Path(path).read_text(), re.M))
    return names


# ----------------------------------------------------------------------------
# Generated bench files
# ----------------------------------------------------------------------------

def write_instance(path, top, ports, args):
    ties = {}
    for item in args.tie:
        name, _, value = item.partition("=")
        if name not in ports or not value:
            fail(f"--tie {item}: no such input or no value")
        ties[name] = value

    width = ports[args.scan_in][1]
    connections = []
    for name, (direction, size) in ports.items():
        if name == args.scan_in:
            connections.append((name, f"scan_in_bus[{width - 1}:0]"))
        elif name == args.scan_out:
            connections.append((name, f"scan_out_bus[{width - 1}:0]"))
        elif direction != "input":
            connections.append((name, ""))
        elif name in args.clock:
            connections.append((name, "clock"))
        elif name in args.enable:
            connections.append((name, "1'b1"))
        elif name in ties:
            connections.append((name, f"{size}'d{ties[name]}"))
        else:
            connections.append((name, f"{size}'d0"))

    column = max(len(name) for name, _ in connections)
    lines = [f"  {top} dut ("]
    for index, (name, signal) in enumerate(connections):
        separator = "," if index < len(connections) - 1 else ""
        lines.append(f"    .{name:<{column}} ({signal}){separator}")
    lines.append("  );")
    path.write_text("\n".join(lines) + "\n")


def flop_path(name, module, modules):
    # A name not found here may cross into a hardened block at a slash
    instances = modules[module]
    if name in instances:
        return [name] if instances[name].startswith("SDF") else None
    for cut in [i for i, character in enumerate(name) if character == "/"]:
        head, rest = name[:cut], name[cut + 1:]
        if instances.get(head) in modules:
            below = flop_path(rest, instances[head], modules)
            if below:
                return [head, *below]
    return None


def write_chain_table(path, chains, top, modules, width):
    table = ["  task automatic load_chains;"]
    for index, (chain, flops) in enumerate(chains.items()):
        if chain >= width:
            fail(f"chain {chain} has no scan port bit (width {width})")
        table.append(f"    chain_port[{index}]   = {chain};")
        table.append(f"    chain_length[{index}] = {len(flops)};")
    table.append("  endtask")
    table.append("")

    table.append("  task automatic check_order;")
    missing = []
    for index, flops in enumerate(chains.values()):
        for position, instance in enumerate(flops):
            names = flop_path(instance, top, modules)
            if names is None:
                missing.append(instance)
                continue
            reference = "".join(f".\\{name} " for name in names)
            table.append(f"    check_flop({index}, {position}, dut{reference}.QN);")
    table.append("  endtask")
    if missing:
        fail(f"{len(missing)} chain entries are not scan flops of the netlist, first {missing[0]}")
    path.write_text("\n".join(table) + "\n")


# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

def run(command, log, timeout):
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout)
    return result, time.monotonic() - start


def main():
    args = parse_arguments()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    for path in [args.netlist, args.chains, *args.netlists, *args.model, BENCH]:
        if not Path(path).is_file():
            fail(f"{path} not found")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Netlist and chains
    modules = read_modules(args.netlist)
    top = args.top or list(modules)[-1]
    if top not in modules:
        fail(f"module {top} not in {args.netlist}")
    ports = module_ports(modules[top])
    for name in (args.scan_in, args.scan_out, *args.clock, *args.enable):
        if name not in ports:
            fail(f"port {name} not on module {top}")
    if ports[args.scan_in][1] != ports[args.scan_out][1]:
        fail(f"{args.scan_in} and {args.scan_out} differ in width")
    chains = {}
    read_chains(args.chains, chains)
    for block in args.block:
        instance, _, rest = block.partition(":")
        offset, _, path = rest.partition(":")
        if not offset.isdigit() or not Path(path).is_file():
            fail(f"--block {block}: expected INSTANCE:OFFSET:FILE")
        read_chains(path, chains, instance + "/", int(offset))
    chains = order_chains(chains)

    # Synchronizer stages
    if bool(args.synthesis) != bool(args.sync_module):
        fail("--synthesis and --sync-module go together")
    if args.synthesis:
        if not Path(args.synthesis).is_file():
            fail(f"{args.synthesis} not found")
        check_sync_stages(args, top, module_instances(modules[top]), chains)

    # Cell models
    netlists = [args.netlist, *args.netlists]
    instances = {}
    for path in netlists:
        for name, body in read_modules(path).items():
            instances[name] = module_instances(body)
    used = {cell for cells in instances.values() for cell in cells.values()}
    flavours = {CELL_NAME.match(cell).group(1) for cell in used if CELL_NAME.match(cell)}
    models = write_models(flavours, work)
    undefined = used - defined_modules([*models, *args.model, *netlists])
    if undefined:
        fail(f"no model for {', '.join(sorted(undefined))}")

    # Bench files
    width = ports[args.scan_in][1]
    write_instance(work / "scan_shift_dut.svh", top, ports, args)
    write_chain_table(work / "scan_shift_chains.svh", chains, top, instances, width)
    unused = sorted(set(range(width)) - set(chains))
    if unused:
        print(f"note: scan port bits {unused} have no chain in {args.chains} and are not checked")
    longest = max(len(flops) for flops in chains.values())
    shifts = longest + SHIFT_MARGIN

    # Compile
    image = work / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), "-I", str(work),
                       f"-DSCAN_CHAINS={len(chains)}", f"-DSCAN_SHIFTS={shifts}", f"-DSCAN_WIDTH={width}",
                       str(BENCH), *map(str, models), *args.model, *netlists]
    result, compile_seconds = run(compile_command, work / "compile.log", args.timeout)
    # The kit's sequential models use 'ifnone' on edge paths, which Icarus skips.
    messages = [line for line in result.stdout.splitlines() if "sorry: ifnone" not in line]
    if result.returncode != 0:
        print("\n".join(messages[-20:]))
        fail("iverilog failed")

    # Shift
    result, run_seconds = run(["vvp", "-n", str(image)], work / "scan_shift.log", args.timeout)
    print(result.stdout.rstrip())
    print(f"module {top}, {len(chains)} chains, {sum(len(f) for f in chains.values())} flops, "
          f"{shifts} shifts")
    print(f"compile {compile_seconds:.1f} s, simulation {run_seconds:.1f} s")
    verdicts = [line.strip() for line in result.stdout.splitlines() if line.startswith("SCAN ")]
    passed = result.returncode == 0 and verdicts == ["SCAN PASS"]
    print(f"scan shift simulation: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
