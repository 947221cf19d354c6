#!/usr/bin/env bash
# usage: scripts/run_unit_tests.sh [bench ...]   (no argument runs every unit bench)
set -uo pipefail
cd "$(dirname "$0")/.."

# UNIT_OUT names another build folder, SRAM_CORE another behavioural core of the macros,
# UNIT_JOBS the compile threads, UNIT_RTL copies that replace the RTL files of the same name,
# and UNIT_ASSERT=--no-assert leaves the RTL's assertions out
out=${UNIT_OUT:-build/unit}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
core=${SRAM_CORE:-$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v}
[ -f "$core" ] || { echo "unit benches: no SRAM core model $core"; exit 1; }
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
  $core"
rtl="rtl/vtx_pkg.sv $(ls rtl/*.sv | grep -v -e '^rtl/vtx_pkg.sv$' -e '^rtl/khamsin_vtx.sv$')"
for copy in ${UNIT_RTL:-}; do
  [ -f "$copy" ] || { echo "unit benches: no RTL copy $copy"; exit 1; }
  rtl=$(echo "$rtl" | tr ' ' '\n' | sed "s|^rtl/$(basename "$copy")\$|$copy|" | tr '\n' ' ')
  case " $rtl " in
    *" $copy "*) ;;
    *) echo "unit benches: $copy replaces no RTL file"; exit 1 ;;
  esac
done
assert=${UNIT_ASSERT:---assert}
benches=${*:-$(cd tests/unit && ls *_tb.sv | sed 's/\.sv$//')}

passed=0
failed=0
mkdir -p $out
for bench in $benches; do
  log=$out/$bench.log
  if verilator --binary --timing $assert --timescale 1ns/1ps -j ${UNIT_JOBS:-4} -Wno-fatal -Wno-lint -Wno-style \
      -DFUNCTIONAL --top-module $bench --Mdir $out/$bench -o $bench \
      $rtl $models tests/unit/$bench.sv > $log 2>&1 \
    && timeout 300 $out/$bench/$bench >> $log 2>&1 \
    && grep -q '^BENCH PASS' $log && ! grep -q -e '^BENCH FAIL' -e '%Error' $log; then
    echo "unit $bench: pass"
    passed=$((passed + 1))
  else
    echo "unit $bench: FAIL (see $log)"
    failed=$((failed + 1))
  fi
done
echo "unit benches: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
