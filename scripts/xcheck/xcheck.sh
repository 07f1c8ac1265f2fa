#!/usr/bin/env bash
# ============================================================================
# xcheck.sh
# Four-state reset simulation in Icarus Verilog
# ============================================================================
#
# Usage: scripts/xcheck/xcheck.sh sacele_tmu|tmu_slice [RTL_DIR]

set -u

level=${1:?level: sacele_tmu or tmu_slice}
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${2:-$root/rtl}" && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=$flow_home/platforms/asap7/verilog
work=${XCHECK_DIR:-$root/build/xcheck}/$level
here=$root/scripts/xcheck

fail() {
  echo "xcheck $level: FAIL: $*" >&2
  exit 1
}

mkdir -p "$work" || fail "cannot create $work"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
case $level in
  sacele_tmu)
    bench=xcheck_top_tb
    rams="fakeram_256x64 fakeram_256x128 fakeram7_2048x39 fakeram7_256x32"
    sources=("$rtl/tmu_pkg.sv")
    for file in "$rtl"/*.sv; do
      [ "$(basename "$file")" = tmu_pkg.sv ] || sources+=("$file")
    done
    ;;
  tmu_slice)
    bench=xcheck_slice_tb
    rams="fakeram_256x64 fakeram_256x128"
    sources=("$rtl/tmu_pkg.sv" "$rtl/tmu_clock_gate.sv" "$rtl/tmu_fifo.sv" "$rtl/tmu_way_ram.sv"
             "$rtl/tmu_desc_ram.sv" "$rtl/tmu_count_rf.sv" "$rtl"/tmu_slice_*.sv "$rtl/tmu_slice.sv")
    ;;
  *)
    fail "unknown level"
    ;;
esac

for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# ----------------------------------------------------------------------------
# Macro models
# ----------------------------------------------------------------------------
# The kit's fakeram models are used with two edits. Their specify block holds
# an edge path that Icarus cannot parse, and their write ORs the data into the
# old word, which would leave a swept entry unknown where the macro overwrites.
models=()
for ram in $rams; do
  [ -f "$kit/$ram.v" ] || fail "missing $kit/$ram.v"
  sed -e '/^ *specify/,/^ *endspecify/d' \
      -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      "$kit/$ram.v" > "$work/$ram.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/$ram.v" || fail "write of $ram.v not recognized"
  models+=("$work/$ram.v")
done
sed 's/ICG_CELL/ICGx2_ASAP7_75t_L/' "$here/icg_cell.v" > "$work/icg_cell.v"
models+=("$root/tb/models/fakeregfile_64x64.v" "$work/icg_cell.v")

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
start=$(date +%s)

iverilog -g2012 -o "$work/sim.vvp" -s "$bench" \
  "${sources[@]}" "${models[@]}" "$here/$bench.sv" > "$work/compile.log" 2>&1
compile_status=$?

# Icarus widens the sensitivity of an always_comb that selects constant bits,
# which changes nothing here. Any other "sorry" is a construct it did not model.
grep -v 'constant selects in always_\* processes' "$work/compile.log" | grep -E 'error|sorry' > "$work/compile_errors.txt"
if [ $compile_status -ne 0 ] || [ -s "$work/compile_errors.txt" ]; then
  cat "$work/compile_errors.txt" >&2
  fail "compile (exit $compile_status), see $work/compile.log"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
timeout 120 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
run_status=$?
seconds=$(( $(date +%s) - start ))

grep '^XCHECK' "$work/sim.log"
corrupted=$(grep -c 'warning: ce_in=1' "$work/sim.log")
echo "xcheck $level: $corrupted macro accesses with an unknown address or write enable"
echo "xcheck $level: $seconds s"

[ $run_status -eq 0 ] || fail "simulation exit $run_status, see $work/sim.log"
grep -q "^XCHECK FAIL\|^XCHECK ERROR" "$work/sim.log" && fail "see $work/sim.log"
grep -q "^XCHECK PASS $level\$" "$work/sim.log" || fail "no verdict, see $work/sim.log"
echo "xcheck $level: PASS"
