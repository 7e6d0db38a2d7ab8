#!/usr/bin/env bash
# Builds and runs the conflict buffer unit testbench at depths 8, 16 and 32 under Verilator.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)

# build folder, CONFLICT_BUFFER_TB_OUT if set
out="${CONFLICT_BUFFER_TB_OUT:-$root/build/tb_conflict_buffer}"
case "$out" in
  /*) ;;
  *) out="$PWD/$out" ;;
esac

sources=(
  rtl/common/pse_pkg.sv
  rtl/common/pse_clock_gate.sv
  rtl/common/pse_sram_256x64.sv
  tb/models/fakeram_256x64.sv
  rtl/partition/pse_conflict_buffer.sv
  rtl/partition/pse_bank_array.sv
  tb/pse_conflict_buffer_tb.sv
)

failed=0
for depth in 8 16 32; do
  dir="$out/depth_$depth"
  log="$dir/run.log"
  mkdir -p "$dir"

  if ! (cd "$root" && verilator --binary --timing --assert -j 4 \
          --top-module pse_conflict_buffer_tb -GCONFLICT_DEPTH="$depth" \
          -Mdir "$dir/obj" -o sim "${sources[@]}") > "$dir/build.log" 2>&1; then
    echo "depth $depth: build failed, see $dir/build.log"
    failed=1
    continue
  fi

  # An assertion stops the simulation with %Error before the bench prints its verdict.
  "$dir/obj/sim" +verilator+quiet > "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] || ! grep -qx "BENCH PASS" "$log" || grep -q "%Error\|BENCH FAIL" "$log"; then
    echo "depth $depth: FAIL (exit $status), see $log"
    failed=1
  else
    echo "depth $depth: PASS"
  fi
done

exit "$failed"
