#!/bin/bash
set -u
here=$(cd "$(dirname "$0")/.." && pwd)
root=${1:-$here}
work=${RESET_X_WORK:-$here/build/checks/reset_x}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

fail() {
    echo "FAIL reset_x: $*"
    exit 1
}

# SOURCES
command -v iverilog >/dev/null || fail "iverilog not found"
[ -d "$root/rtl" ] || fail "no rtl/ under $root"
mkdir -p "$work" || fail "cannot create $work"
sources=("$root"/rtl/lib/*.sv "$root"/rtl/channel/*.sv "$root"/rtl/ddc_channel.sv "$root"/rtl/top/*.sv "$root"/rtl/weever_ddc.sv)
models=("$sram"/RM_IHPSG13_1P_1024x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        "$sram"/RM_IHPSG13_2P_1024x32_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        "$cells"/sg13g2_stdcell.v "$cells"/sg13g2_udp.v)
for file in "${sources[@]}" "${models[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# COMPILE
# Only errors count: the kit's cell models draw many "sorry" notes about
# specify blocks, which Icarus ignores in a zero-delay run.
if ! iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb \
        "$here/checks/reset_x_tb.sv" "${sources[@]}" "${models[@]}" >"$work/compile.log" 2>&1; then
    grep -E "error|syntax" "$work/compile.log" | sort -u | head -20
    fail "iverilog cannot read the RTL (log: $work/compile.log)"
fi

# RUN
timeout 1800 vvp -n "$work/reset_x.vvp" >"$work/run.log" 2>&1
status=$?
grep -E "^RESET_X" "$work/run.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status (log: $work/run.log)"
grep -q "RESET_X timeout" "$work/run.log" && fail "bench timed out"

summary=$(grep -E "^RESET_X samples [0-9]+ unknown [0-9]+ words [0-9]+ lasts [0-9]+" "$work/run.log")
[ -n "$summary" ] || fail "no summary line in $work/run.log"
read -r _ _ samples _ unknown _ words _ lasts _ <<<"$summary"

# VERDICT
# The closing event must reach the readout, or the bit pointer and rd_data
# were never exercised.
[ "$samples" -gt 1000 ] || fail "only $samples samples checked"
[ "$unknown" -eq 0 ] || fail "$unknown of $samples output samples unknown"
[ "$lasts" -gt 0 ] || fail "no event reached the readout ($words words, $lasts with rd_last)"
echo "PASS reset_x: 0 unknown in $samples output samples, $words words read with $lasts rd_last"
