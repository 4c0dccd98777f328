#!/bin/bash
# ============================================================================
# run.sh
# Clear flag crossing check of the top in Icarus
# ============================================================================

# usage: tests/cdc/run.sh [RTL folder]   (default rtl/)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=${CDC_OUT:-$root/build/cdc}
seed_first=${CDC_SEED_FIRST:-1}
seed_count=${CDC_SEED_COUNT:-3}
status_view=${CDC_STATUS_VIEW:-gates}
parts=2
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The synchronizer is replaced by its metastability model
design=("$rtl/fg_pkg.sv")
for file in "$rtl"/*.sv; do
  case "$(basename "$file")" in
    fg_pkg.sv | fg_bit_sync.sv) ;;
    *) design+=("$file") ;;
  esac
done

# The status registers are simulated as plain flops and gates, as ASAP7 builds
# them. In RTL an unknown clear takes the else branch of every if statement at
# once, which hides the case in which separate flops resolve it differently.
sources=()
if [ "$status_view" = gates ]; then
  yosys -q -l "$out/status_gates.log" -p "\
    read_slang ${design[*]} $root/tests/cdc/fg_bit_sync_box.sv --top fg_status_regs; \
    synth -top fg_status_regs -flatten; dffunmap; opt_clean -purge; \
    write_verilog -noattr $out/fg_status_regs_gates.v" > /dev/null
  for file in "${design[@]}"; do
    [ "$(basename "$file")" = fg_status_regs.sv ] || sources+=("$file")
  done
  sources+=("$out/fg_status_regs_gates.v")
else
  sources=("${design[@]}")
fi

iverilog -g2012 -s keokuk_fg_cdc_tb -o "$out/cdc.vvp" \
  "${sources[@]}" "$root/tb/fakeram_256x64.v" "$root/tests/fourstate/icg_cell.v" \
  "$root/tests/cdc/metastability_pkg.sv" "$root/tests/cdc/fg_bit_sync_model.sv" \
  "$root/tests/cdc/keokuk_fg_cdc_tb.sv" \
  2> >(grep -v "sorry: constant selects in always_\* processes" >&2)

# ----------------------------------------------------------------------------
# Two parts side by side
# ----------------------------------------------------------------------------

for part in $(seq 0 $((parts - 1))); do
  timeout 600 vvp -n "$out/cdc.vvp" "+part=$part" "+parts=$parts" \
    "+seed_first=$seed_first" "+seed_count=$seed_count" > "$out/cdc_part$part.log" 2>&1 &
done
wait || true

: > "$out/cdc.log"
for part in $(seq 0 $((parts - 1))); do
  cat "$out/cdc_part$part.log" >> "$out/cdc.log"
done
grep -v '^CDC PART\|\$finish called' "$out/cdc.log" || true

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

awk -v parts="$parts" -v view="$status_view" \
    -v seeds="$seed_first to $((seed_first + seed_count - 1))" '
  /^CDC PART/ {
    found++
    window += $4; window_failed += $6; cleared += $8; served += $10; unknown += $12
    control += $14; control_failed += $16; harness += $18
  }
  END {
    failed  = window_failed + control_failed + harness + (parts - found)
    verdict = (failed == 0 && window > 0) ? "CDC PASS" : "CDC FAIL"
    printf "%s: window %d trials, %d failed (%d cleared, %d served at the serving edge, %d with the flag unknown there); control %d trials, %d failed; harness errors %d; %d of %d parts; seeds %s; status registers as %s\n",
      verdict, window, window_failed, cleared, served, unknown, control, control_failed,
      harness, found, parts, seeds, view
  }' "$out/cdc.log" | tee -a "$out/cdc.log"
tail -n 1 "$out/cdc.log" | grep -q "^CDC PASS"
