#!/bin/bash
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
reference=cdccddf
lags=
cycles=100000
seed=1
lane=$root/rtl/ntc_lane.sv
build=$root/build/lane_equiv
while getopts r:l:n:s:f:b: option; do
  case $option in
    r) reference=$OPTARG ;;
    l) lags=$OPTARG ;;
    n) cycles=$OPTARG ;;
    s) seed=$OPTARG ;;
    f) lane=$(realpath "$OPTARG") ;;
    b) build=$OPTARG ;;
    *) exit 2 ;;
  esac
done

mkdir -p "$build"
package=$root/rtl/ntc_pkg.sv
if [ -n "$lags" ]; then
  sed -E "s/(parameter int LAGS = )[0-9]+;/\1$lags;/" "$package" > "$build/ntc_pkg.sv"
  package=$build/ntc_pkg.sv
fi
git -C "$root" show "$reference:rtl/ntc_lane.sv" | sed 's/^module ntc_lane$/module ntc_lane_ref/' > "$build/ntc_lane_ref.sv"
grep -q '^module ntc_lane_ref$' "$build/ntc_lane_ref.sv"

verilator --binary -Wno-fatal --assert --top-module lane_equiv_tb -j 4 -Mdir "$build/obj" \
  "$package" "$lane" "$build/ntc_lane_ref.sv" "$root/tests/unit/lane_equiv/lane_equiv_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }
"$build/obj/Vlane_equiv_tb" +cycles="$cycles" +seed="$seed" | tee "$build/run.log"
grep -q '^LANE EQUIV PASS' "$build/run.log"
