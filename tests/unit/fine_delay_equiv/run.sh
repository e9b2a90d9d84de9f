#!/bin/bash
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
reference=c7f38c1
cycles=100000
seed=1
unit=$root/rtl/ntc_fine_delay.sv
build=$root/build/fine_delay_equiv
while getopts r:n:s:f:b: option; do
  case $option in
    r) reference=$OPTARG ;;
    n) cycles=$OPTARG ;;
    s) seed=$OPTARG ;;
    f) unit=$(realpath "$OPTARG") ;;
    b) build=$OPTARG ;;
    *) exit 2 ;;
  esac
done

mkdir -p "$build"
git -C "$root" show "$reference:rtl/ntc_fine_delay.sv" \
  | sed 's/^module ntc_fine_delay (/module ntc_fine_delay_ref (/' > "$build/ntc_fine_delay_ref.sv"
grep -q '^module ntc_fine_delay_ref (' "$build/ntc_fine_delay_ref.sv"

verilator --binary -Wno-fatal --assert --top-module fine_delay_equiv_tb -j 4 -Mdir "$build/obj" \
  "$unit" "$root/rtl/ntc_clock_gate.sv" "$root/tb/models/ICGx5_ASAP7_75t_L.sv" "$build/ntc_fine_delay_ref.sv" "$root/tests/unit/fine_delay_equiv/fine_delay_equiv_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
"$build/obj/Vfine_delay_equiv_tb" +cycles="$cycles" +seed="$seed" | tee "$build/run.log"
grep -q '^FINE DELAY EQUIV PASS' "$build/run.log"
