#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh
# Flat timing of both levels, every mode and corner
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  echo "usage: flat_timing.sh --top-netlist FILE --top-spef-ss FILE --top-spef-ff FILE"
  echo "       [--partition-views DIR] [--out DIR] [--func-input-budget PS]"
  echo "       [--func-output-budget PS] [--shift-budget PS] [--ideal-clocks]"
  echo "       [--threads N] [--jobs N]"
  echo "flat timing: FAIL"
  exit 1
}

top_netlist=""
top_spef_ss=""
top_spef_ff=""
partition_views=$root/build/bank_partition/views
out=$root/build/flat
ideal_clocks=0
threads=4
jobs=1

# Partition port budgets (ps)
# The functional ones leave the top two thirds of the 943 ps period. The
# shift one is half the 5.0 ns shift period each way, as the partition's
# shift constraints close it.
func_input_budget=629
func_output_budget=629
shift_budget=2500

while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist)        top_netlist=$2; shift 2 ;;
    --top-spef-ss)        top_spef_ss=$2; shift 2 ;;
    --top-spef-ff)        top_spef_ff=$2; shift 2 ;;
    --partition-views)    partition_views=$2; shift 2 ;;
    --out)                out=$2; shift 2 ;;
    --func-input-budget)  func_input_budget=$2; shift 2 ;;
    --func-output-budget) func_output_budget=$2; shift 2 ;;
    --shift-budget)       shift_budget=$2; shift 2 ;;
    --ideal-clocks)       ideal_clocks=1; shift ;;
    --threads)            threads=$2; shift 2 ;;
    --jobs)               jobs=$2; shift 2 ;;
    *)                    echo "ERROR unknown argument $1"; usage ;;
  esac
done
[ -n "$top_netlist" ] && [ -n "$top_spef_ss" ] && [ -n "$top_spef_ff" ] || usage
case $jobs in
  '' | *[!0-9]* | 0) echo "ERROR --jobs takes a positive count"; usage ;;
esac
top_netlist=$(realpath -m "$top_netlist")
top_spef_ss=$(realpath -m "$top_spef_ss")
top_spef_ff=$(realpath -m "$top_spef_ff")
partition_views=$(realpath -m "$partition_views")
out=$(realpath -m "$out")

if ! command -v sta >/dev/null; then
  echo "ERROR sta is not installed"
  echo "flat timing: FAIL"
  exit 1
fi
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

session() {
  local mode=$1 corner=$2
  local log=$out/flat_${mode}_${corner}.log
  local top_spef=$top_spef_ss
  [ "$corner" = FF ] && top_spef=$top_spef_ff
  local start status result
  start=$(date +%s)
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT_DIR=$out \
  FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
  FLAT_PARTITION_NETLIST=$partition_views/bank_partition.v \
  FLAT_PARTITION_SPEF=$partition_views/bank_partition_$corner.spef \
  FLAT_FUNC_INPUT_BUDGET=$func_input_budget FLAT_FUNC_OUTPUT_BUDGET=$func_output_budget \
  FLAT_SHIFT_BUDGET=$shift_budget FLAT_IDEAL_CLOCKS=$ideal_clocks \
    sta -no_init -no_splash -threads "$threads" -exit "$root/scripts/flat_timing.tcl" >"$log" 2>&1
  status=$?
  result=FAIL
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "FLAT PASS" ]; then
    result=PASS
  fi
  {
    printf '%-6s %-3s %-5s %5d s\n' "$mode" "$corner" "$result" "$(($(date +%s) - start))"
    grep '^ERROR' "$log"
  } >"$out/flat_${mode}_${corner}.result"
  [ $result = PASS ]
}

# Sessions are collected in the order they start, so the summary reads the
# same at any job count.
failed=0
summary=$out/flat_summary.txt
: >"$summary"
running=()

collect() {
  local pid=${running[0]%% *} name=${running[0]#* }
  running=("${running[@]:1}")
  wait "$pid" || failed=$((failed + 1))
  if [ -s "$out/flat_$name.result" ]; then
    tee -a "$summary" <"$out/flat_$name.result"
  else
    echo "$name FAIL, session left no result" | tee -a "$summary"
  fi
  rm -f "$out/flat_$name.result"
}

for mode in func shift; do
  for corner in SS FF; do
    [ ${#running[@]} -ge "$jobs" ] && collect
    rm -f "$out/flat_${mode}_${corner}.result"
    session "$mode" "$corner" &
    running+=("$! ${mode}_${corner}")
  done
done
while [ ${#running[@]} -gt 0 ]; do
  collect
done

if [ $failed -gt 0 ]; then
  echo "flat timing: FAIL ($failed of 4 sessions)" | tee -a "$summary"
  exit 1
fi
echo "flat timing: PASS" | tee -a "$summary"
