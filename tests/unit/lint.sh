#!/usr/bin/env bash
# Datapath lint
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
modules=${*:-adc_capture commutator apf_section delay_branch dft8 clock_gate sync_bit reset_sync sram_256x32 sram_256x48}
failed=0

# The kit's models carry a timescale and timing checks, and the RTL has none.
for module in $modules; do
  sources="$rtl/dmx_pkg.sv $rtl/$module.sv"
  if [ "$module" = apf_section ]; then
    sources="$sources $rtl/clock_gate.sv"
  fi
  if verilator --lint-only --quiet-stats -Wall -DFUNCTIONAL -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      "$root/tests/unit/kit_lint.vlt" $sources --top-module "$module" \
      -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
      -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
      -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
      -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
      -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; then
    echo "lint: $module clean"
  else
    echo "lint: $module has warnings"
    failed=$((failed + 1))
  fi
done

total=$(echo $modules | wc -w)
echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
