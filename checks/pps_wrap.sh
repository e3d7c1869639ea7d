#!/bin/bash
set -u
here=$(cd "$(dirname "$0")/.." && pwd)
source=${1:-$here/build/eco/src}
work=${PPS_WRAP_WORK:-$here/build/checks/pps_wrap}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "FAIL pps_wrap: $*"
    exit 1
}

# SOURCES
# The release 1.2 copy of the RTL and testbench. The run deposits a count
# into the cycle counter, which only the RTL has, so it stands outside the
# sign-off's bench runs and is built here with PPS_DEPOSIT.
command -v verilator >/dev/null || fail "verilator not found"
[ -d "$source/rtl" ] && [ -d "$source/tb" ] || fail "no rtl/ and tb/ under $source"
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
source=$(cd "$source" && pwd)
files=("$here/checks/pps_wrap_cells.sv"
       "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
       "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
       "$source"/rtl/lib/*.sv "$source"/rtl/channel/*.sv "$source/rtl/ddc_channel.sv" "$source"/rtl/top/*.sv
       "$source/rtl/weever_ddc.sv" "$source/tb/weever_ddc_tb.sv")
for file in "${files[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DPPS_DEPOSIT --top-module weever_ddc_tb \
        --output-groups 4 --output-split-cfuncs 1000 --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --Mdir "$work/obj" -o bench -I"$source/tb" "${files[@]}" >"$work/build.log" 2>&1; then
    grep -E "%Error" "$work/build.log" | head -5
    fail "verilator cannot build the bench (log: $work/build.log)"
fi

# RUN
# From the root of the copy, as sign-off runs the bench, at the smp_clk period.
(cd "$source" && timeout 600 "$work/obj/bench" +test=pps_wrap +period_ns=10) >"$work/run.log" 2>&1
status=$?
grep -E "^BENCH" "$work/run.log" | head -5
[ $status -eq 0 ] || fail "the bench stopped with status $status (log: $work/run.log)"
last=$(grep -v "^- " "$work/run.log" | grep -v "^$" | tail -1)
[ "$last" = "BENCH PASS" ] || fail "last line '$last' (log: $work/run.log)"
grep -q "BENCH FAIL" "$work/run.log" && fail "BENCH FAIL in $work/run.log"
echo "PASS pps_wrap: PPS_PERIOD across 2^32 cycles as specified"
