#!/usr/bin/env python3
# ============================================================================
# sync_rule_test.py
# Synchronizer-stage rule of the scan shift simulation on small netlists
# ============================================================================

# Each case runs the rule of scripts/scan_shift_sim.py that the stages of
# every synchronizer wrapper are plain flops on no chain, on the hand-written
# netlists of tests/cases/scan_sync/, and compares its verdict with the
# expected one. Every failing case must fail and the clean case must pass.

import contextlib
import io
import sys
import types
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CASES = ROOT / "tests" / "cases" / "scan_sync"
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift_sim  # noqa: E402

WRAPPERS = ["fg_bit_sync", "fg_reset_sync"]
CLEAR_STAGE = "u_status_regs/u_request_clear_sync/stage2$_DFF_P_"

# name, level netlist, chain members, wrappers, expected verdict
RUNS = [
    ("every stage plain", "plain.v", ["u_status_regs/holding$_DFF_P_"], WRAPPERS, "pass"),
    ("stages are scan flops", "scan_stage.v", ["u_status_regs/holding$_DFF_P_"], WRAPPERS, "fail"),
    ("a stage on a chain", "plain.v", ["u_status_regs/holding$_DFF_P_", CLEAR_STAGE], WRAPPERS, "fail"),
    ("a wrapper without flops", "missing_stage.v", [], WRAPPERS, "fail"),
    ("no wrapper instance", "plain.v", [], ["fg_other_sync"], "fail"),
]


def verdict(netlist, members, wrappers):
    modules = scan_shift_sim.read_modules(CASES / netlist)
    cells = scan_shift_sim.module_instances(modules["keokuk_fg"])
    args = types.SimpleNamespace(synthesis=str(CASES / "synthesis.v"), sync_module=wrappers)
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            scan_shift_sim.check_sync_stages(args, "keokuk_fg", cells, {0: members})
    except SystemExit as stop:
        return ("fail" if stop.code else "pass"), output.getvalue()
    return "pass", output.getvalue()


def main():
    misses = 0
    for name, netlist, members, wrappers, expected in RUNS:
        result, output = verdict(netlist, members, wrappers)
        errors = [line for line in output.splitlines() if line.startswith("ERROR")]
        print(f"{name}: {result} (expected {expected})" + (f", {errors[0]}" if errors else ""))
        misses += result != expected
    print(f"synchronizer stage rule: {'PASS' if misses == 0 else 'FAIL'}, "
          f"{len(RUNS) - misses} of {len(RUNS)} cases as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
