#!/bin/bash
set -u
here=$(cd "$(dirname "$0")/.." && pwd)
root=${1:-$here/build/eco/src}
work=${BRIDGE_RESET_WORK:-$here/build/checks/bridge_reset_skew}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

fail() {
    echo "FAIL bridge_reset_skew: $*"
    exit 1
}

# SOURCES
command -v iverilog >/dev/null || fail "iverilog not found"
[ -d "$root/rtl" ] || fail "no rtl/ under $root"
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
sources=("$root"/rtl/lib/*.sv "$root"/rtl/channel/*.sv "$root"/rtl/ddc_channel.sv "$root"/rtl/top/*.sv "$root"/rtl/weever_ddc.sv)
models=("$sram"/RM_IHPSG13_1P_1024x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        "$sram"/RM_IHPSG13_2P_1024x32_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        "$cells"/sg13g2_stdcell.v "$cells"/sg13g2_udp.v)
for file in "$here/checks/bridge_reset_skew_tb.sv" "${sources[@]}" "${models[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# COMPILE
if ! iverilog -g2012 -o "$work/bridge_reset_skew.vvp" -s bridge_reset_skew_tb \
        "$here/checks/bridge_reset_skew_tb.sv" "${sources[@]}" "${models[@]}" >"$work/compile.log" 2>&1; then
    grep -E "error|syntax" "$work/compile.log" | sort -u | head -20
    fail "iverilog cannot read the RTL (log: $work/compile.log)"
fi

# RUN
timeout 900 vvp -n "$work/bridge_reset_skew.vvp" >"$work/run.log" 2>&1
status=$?
grep -E "^SKEW (SETUP|TIMEOUT|CALIBRATION)" "$work/run.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status (log: $work/run.log)"
grep -q "^SKEW DONE" "$work/run.log" || fail "the bench did not finish (log: $work/run.log)"

# VERDICT
# One line per case, and a case without its line fails.
failures=0
for name in acknowledged_read acknowledged_write read_sweep write_sweep ahb_error; do
    line=$(grep -E "^SKEW $name (PASS|FAIL) " "$work/run.log" | tail -1)
    if [ -z "$line" ]; then
        echo "FAIL bridge_reset_skew $name: no result (log: $work/run.log)"
        failures=$((failures + 1))
        continue
    fi
    read -r _ _ verdict text <<<"$line"
    echo "$verdict bridge_reset_skew $name: $text"
    [ "$verdict" = PASS ] || failures=$((failures + 1))
done
[ $failures -eq 0 ] || exit 1
