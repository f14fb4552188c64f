#!/usr/bin/env bash
# Unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
ungated=$root/tests/unit/ungated
threads=${THREADS:-4}

# Build one bench against the RTL in $2 and run it in $3. Returns 0 on PASS,
# 1 on a FAIL that the bench reported, 2 if it did not build and 3 if it
# ended without a verdict.
run_bench() {
  local bench=$1
  local rtl=$2
  local dir=$3
  local top=${bench}_tb
  local sources
  local start

  case $bench in
    apf_section) sources="$rtl/dmx_pkg.sv $rtl/dmx_grade.sv $rtl/clock_gate.sv $rtl/apf_section.sv" ;;
    apf_section_160)
      sources="$rtl/dmx_pkg.sv $rtl/dmx_grade_160.sv $rtl/clock_gate.sv $rtl/apf_section.sv"
      top=apf_section_tb ;;
    dft8) sources="$rtl/dmx_pkg.sv $rtl/dft8.sv" ;;
    snapshot)
      sources="$rtl/dmx_pkg.sv $rtl/clock_gate.sv $rtl/sram_256x48.sv $rtl/snapshot.sv $ungated/snapshot_ungated.sv
        $srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ;;
    frame_buffer)
      sources="$rtl/dmx_pkg.sv $rtl/clock_gate.sv $rtl/sram_256x32.sv $rtl/frame_buffer.sv $ungated/frame_buffer_ungated.sv
        $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ;;
    ahb_regs)
      sources="$rtl/dmx_pkg.sv $rtl/clock_gate.sv $rtl/sync_bit.sv $rtl/ahb_regs.sv $ungated/ahb_regs_ungated.sv" ;;
    *) echo "unit: no bench named $bench"; exit 1 ;;
  esac

  # build with the kit's cell models as a library and its SRAM models in function mode
  echo "unit: building $bench"
  mkdir -p "$dir"
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-TIMESCALEMOD -DFUNCTIONAL \
    --top-module "$top" --Mdir "$dir" -o "$top" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
    $sources "$root/tests/unit/$top.sv" > "$dir/build.log" 2>&1 \
    || { echo "unit: $bench did not build, see $dir/build.log"; return 2; }

  echo "unit: running $bench"
  start=$SECONDS
  if "$dir/$top" | tee "$dir/run.log" && grep -q "^$top: PASS" "$dir/run.log"; then
    echo "unit: $bench passed in $((SECONDS - start)) s"
    return 0
  fi
  echo "unit: $bench FAILED after $((SECONDS - start)) s"
  if grep -q "^$top: FAIL" "$dir/run.log"; then
    return 1
  fi
  return 3
}

# Break one gate enable in a copy of the RTL and require its bench to fail.
fault() {
  local name=$1
  local bench=$2
  local file=$3
  local edit=$4
  local copy=$build/faults/$name
  local status=0
  local changed

  echo "unit: fault $name in $file"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  sed -i -e "$edit" "$copy/rtl/$file"

  # require an edit of exactly one line
  changed=$(diff "$root/rtl/$file" "$copy/rtl/$file" | grep -c '^>' || true)
  if [ "$changed" -ne 1 ]; then
    echo "unit: fault $name changed $changed lines of $file instead of one"
    unusable=$((unusable + 1))
    return
  fi
  diff "$root/rtl/$file" "$copy/rtl/$file" | grep '^[<>]' || true

  run_bench "$bench" "$copy/rtl" "$copy/$bench" > "$copy/bench.log" 2>&1 || status=$?
  case $status in
    1)
      echo "unit: fault $name caught"
      grep -m 1 "MISMATCH\|FAIL" "$copy/$bench/run.log" || true
      caught=$((caught + 1)) ;;
    0)
      echo "unit: fault $name NOT caught, see $copy/bench.log"
      missed=$((missed + 1)) ;;
    *)
      echo "unit: fault $name gave no verdict (status $status), see $copy/bench.log"
      unusable=$((unusable + 1)) ;;
  esac
}

if [ "${1:-}" = --faults ]; then
  caught=0
  missed=0
  unusable=0

  # snapshot gates
  fault stage_without_arm snapshot snapshot.sv \
    '/u_gate_stage/,/);/ s/\.enable(arm | busy | in_reset)/.enable(busy | in_reset)/'
  fault read_stage_early snapshot snapshot.sv \
    '/u_gate_read/,/);/ s/\.enable(read_pending\[1\] | hold | in_reset)/.enable(read_pending[0] | hold | in_reset)/'
  fault sram_on_write snapshot snapshot.sv \
    '/u_gate_sram/,/);/ s/\.enable(sram_enable | hold)/.enable(sram_write | hold)/'
  fault read_stage_without_hold snapshot snapshot.sv \
    '/u_gate_read/,/);/ s/\.enable(read_pending\[1\] | hold | in_reset)/.enable(read_pending[1] | in_reset)/'
  fault sram_without_hold snapshot snapshot.sv \
    '/u_gate_sram/,/);/ s/\.enable(sram_enable | hold)/.enable(sram_enable)/'
  fault snapshot_test_without_busy snapshot snapshot.sv \
    '/u_gate_test/,/);/ s/\.enable(test_busy | hold | in_reset)/.enable(hold | in_reset)/'

  # frame buffer gate
  fault read_path_without_out_valid frame_buffer frame_buffer.sv \
    '/u_gate_read/,/);/ s/enable_last | at_threshold | out_valid | in_reset/enable_last | at_threshold | in_reset/'
  fault read_path_without_at_threshold frame_buffer frame_buffer.sv \
    '/u_gate_read/,/);/ s/enable_last | at_threshold | out_valid | in_reset/enable_last | out_valid | in_reset/'
  fault read_path_without_hold frame_buffer frame_buffer.sv \
    '/u_gate_read/,/);/ s/out_valid | in_reset | hold/out_valid | in_reset/'
  fault frame_buffer_test_without_busy frame_buffer frame_buffer.sv \
    '/u_gate_test/,/);/ s/\.enable(test_busy | hold | in_reset)/.enable(hold | in_reset)/'

  # bus register gates
  fault branch_plus_one ahb_regs ahb_regs.sv \
    "/u_gate (/,/);/ s/== 3'(branch))/== 3'(branch + 1))/"
  fault branch_wrong_field ahb_regs ahb_regs.sv \
    '/u_gate (/,/);/ s/(read_address\[4:2\] ==/(read_address[3:1] ==/'
  fault held_on_coef ahb_regs ahb_regs.sv \
    '/u_gate_enable/,/);/ s/\.enable(write_held & (op == OP_CTRL))/.enable(write_coef)/'
  fault address_closed_in_reset ahb_regs ahb_regs.sv \
    '/u_gate_address/,/);/ s/\.enable(accept & ~waiting)/.enable(accept \& ~waiting \& rst_n)/'
  fault read_data_without_result ahb_regs ahb_regs.sv \
    '/u_gate_read_data/,/);/ s/\.enable(load_plain | load_result | ~rst_n)/.enable(load_plain | ~rst_n)/'

  echo "$caught caught, $missed not caught, $unusable unusable"
  [ "$missed" -eq 0 ] && [ "$unusable" -eq 0 ]
  exit
fi

benches=${*:-apf_section apf_section_160 dft8 snapshot frame_buffer ahb_regs}
failed=0

for bench in $benches; do
  run_bench "$bench" "${RTL_DIR:-$root/rtl}" "$build/$bench" || failed=$((failed + 1))
done

total=$(echo $benches | wc -w)
echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
