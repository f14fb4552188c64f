#!/usr/bin/env bash
# Datapath unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
threads=${THREADS:-4}
benches=${*:-apf_section dft8}
failed=0

for bench in $benches; do
  echo "unit: building ${bench}_tb"
  mkdir -p "$build/$bench"
  case $bench in
    apf_section) sources="$rtl/dmx_pkg.sv $rtl/clock_gate.sv $rtl/apf_section.sv" ;;
    dft8) sources="$rtl/dmx_pkg.sv $rtl/dft8.sv" ;;
    *) echo "unit: no bench named $bench"; exit 1 ;;
  esac

  # build with the kit's cell models as a library
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-TIMESCALEMOD \
    --top-module "${bench}_tb" --Mdir "$build/$bench" -o "${bench}_tb" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
    $sources "$root/tests/unit/${bench}_tb.sv" > "$build/$bench/build.log" 2>&1 \
    || { echo "unit: ${bench}_tb did not build, see $build/$bench/build.log"; failed=$((failed + 1)); continue; }

  echo "unit: running ${bench}_tb"
  if "$build/$bench/${bench}_tb" | tee "$build/$bench/run.log" && grep -q "^${bench}_tb: PASS" "$build/$bench/run.log"; then
    echo "unit: ${bench}_tb passed"
  else
    echo "unit: ${bench}_tb FAILED"
    failed=$((failed + 1))
  fi
done

total=$(echo $benches | wc -w)
echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
