#!/usr/bin/env bash
# Datapath unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
threads=${THREADS:-4}
benches=${*:-apf_section apf_section_160 dft8}
failed=0

for bench in $benches; do
  echo "unit: building $bench"
  mkdir -p "$build/$bench"
  top=${bench}_tb
  case $bench in
    apf_section) sources="$rtl/dmx_pkg.sv $rtl/dmx_grade.sv $rtl/clock_gate.sv $rtl/apf_section.sv" ;;
    apf_section_160)
      sources="$rtl/dmx_pkg.sv $rtl/dmx_grade_160.sv $rtl/clock_gate.sv $rtl/apf_section.sv"
      top=apf_section_tb ;;
    dft8) sources="$rtl/dmx_pkg.sv $rtl/dft8.sv" ;;
    *) echo "unit: no bench named $bench"; exit 1 ;;
  esac

  # build with the kit's cell models as a library
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-TIMESCALEMOD \
    --top-module "$top" --Mdir "$build/$bench" -o "$top" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
    $sources "$root/tests/unit/$top.sv" > "$build/$bench/build.log" 2>&1 \
    || { echo "unit: $bench did not build, see $build/$bench/build.log"; failed=$((failed + 1)); continue; }

  echo "unit: running $bench"
  if "$build/$bench/$top" | tee "$build/$bench/run.log" && grep -q "^$top: PASS" "$build/$bench/run.log"; then
    echo "unit: $bench passed"
  else
    echo "unit: $bench FAILED"
    failed=$((failed + 1))
  fi
done

total=$(echo $benches | wc -w)
echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
