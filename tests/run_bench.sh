#!/bin/sh
# usage: tests/run_bench.sh [test ...]   (no argument runs every test)
# BENCH_OUT names another build folder (default build/tb)
set -eu
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/tb}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
tests=${*:-"workload pointer_events connections size_change bursts registers first_pointer realign recentre scan_handover full_store"}

rtl="rtl/vtx_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/vtx_pkg.sv$')"
bench="tb/vtx_model_pkg.sv tb/vtx_port_gen.sv tb/vtx_model.sv tb/khamsin_vtx_tb.sv"
macros="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

mkdir -p $out
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module khamsin_vtx_tb --Mdir $out/obj -o khamsin_vtx_tb \
  $rtl $macros $cells $bench > $out/build.log 2>&1 || { tail -40 $out/build.log; exit 1; }

status=0
for test in $tests; do
  start=$(date +%s.%N)
  $out/obj/khamsin_vtx_tb +test=$test +period_ns=8.333 > $out/$test.log 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' $out/$test.log | tail -1)
  printf '%-16s %6.1f s  %s\n' "$test" "$(echo "$end - $start" | bc)" "$verdict"
  case "$verdict" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
