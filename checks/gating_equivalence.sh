#!/bin/bash
set -u
here=$(cd "$(dirname "$0")/.." && pwd)
root=${1:-$here}
only=${2:-}
work=${GATING_EQUIVALENCE_WORK:-$here/build/checks/gating_equivalence}
harness=$here/checks/gating_equivalence
reference=$here/tests/fixtures/release_1_0

fail() {
    echo "FAIL gating_equivalence: $*"
    exit 1
}

# TOOLS
for tool in sby yosys yices-smt2 yosys-abc; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -d "$root/rtl" ] || fail "no rtl/ under $root"
mkdir -p "$work" || fail "cannot create $work"

# RING MACROS
# Both rings read one word per step from the harness, and each macro input
# of the new ring is compared with that of the release 1.0 ring.
ring_cut="chtype -set ring_macro t:RM_IHPSG13_1P_1024x32_c2_bm_bist"
ring_cut+="; setparam -set CHECKED 1 channel_ring/t:ring_macro"
ring_cut+="; setparam -set BANK 1 channel_ring/n:g_bank?1?* channel_ring_1_0/n:g_bank?1?*"
ring_cut+="; hierarchy -top ring_equivalence"
ring_cut+="; add -global_input macro_contents 32 *ring_macro* channel_ring channel_ring_1_0 ring_equivalence"
ring_cut+="; add -global_input macro_probe 90 *ring_macro* channel_ring channel_ring_1_0 ring_equivalence"

# PROOFS
# Each line: proof, RTL files beside the module, slang parameters, engine,
# depth in solver steps (four to a clock cycle) and commands before prep.
# smtbmc proves by k-induction at that depth after a bounded check from
# reset to the same depth. Where a register of both copies can differ
# unseen for any number of cycles (the trigger's previous envelope, the
# ring's write address) k-induction cannot close, and abc pdr proves it.
# Every harness holds scan_en low, because scan shift replaces each D input.
# The scan check below covers the gates' test pins instead.
proofs=(
    "registers|channel_registers|lib/clock_gate.sv|-G TAPS=20|smtbmc yices|24|"
    "ring|channel_ring|lib/clock_gate.sv lib/sram_ring.sv||abc pdr|0|$ring_cut"
    "decimator|channel_decimator|lib/clock_gate.sv|-G TAPS=20|smtbmc yices|64|"
    "envelope|channel_envelope|lib/clock_gate.sv||smtbmc yices|24|"
    "trigger|channel_trigger|lib/clock_gate.sv||abc pdr|0|"
    "envelope_trigger|channel_envelope channel_trigger|lib/clock_gate.sv||abc pdr|0|"
)

write_sby() {
    local name=$1 modules=$2 library=$3 parameters=$4 engine=$5 depth=$6 commands=$7
    local tops="" sources="" files=""
    for module in $modules; do
        tops+=" --top $module --top ${module}_1_0"
        sources+=" $module.sv ${module}_1_0.sv"
        files+="$root/rtl/channel/$module.sv"$'\n'"$reference/${module}_1_0.sv"$'\n'
    done
    for file in $library; do
        sources+=" $(basename "$file")"
        files+="$root/rtl/$file"$'\n'
    done
    for model in sg13g2_slgcp_1.sv RM_IHPSG13_1P_1024x32_c2_bm_bist.sv; do
        sources+=" $model"
        files+="$harness/$model"$'\n'
    done
    files+="$harness/ring_macro.sv"$'\n'"$harness/equivalence_clock.sv"$'\n'"$harness/${name}_equivalence.sv"

    echo "[options]"
    echo "mode prove"
    [ "$depth" -gt 0 ] && echo "depth $depth"
    echo "multiclock on"
    echo
    echo "[engines]"
    echo "$engine"
    echo
    echo "[script]"
    echo "read_slang $parameters$tops$sources"
    echo "read_verilog -formal -sv ring_macro.sv equivalence_clock.sv ${name}_equivalence.sv"
    [ -n "$commands" ] && echo "${commands//; /$'\n'}"
    echo "prep -top ${name}_equivalence"
    echo "flatten"
    # Logic that is the same in both copies is merged, so that the solver
    # compares mainly what was changed.
    echo "opt_merge -share_all"
    echo "opt_clean"
    echo
    echo "[files]"
    echo "$files"
}

# SCAN CLOCKING
# Every gate of the partition must open on scan_en, or its flops would not
# shift.
partition=("$root"/rtl/lib/clock_gate.sv "$root"/rtl/lib/sram_ring.sv "$root"/rtl/channel/*.sv "$root"/rtl/ddc_channel.sv)
for file in "${partition[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done
yosys -q -l "$work/scan.log" -p "read_slang --blackboxed-module sg13g2_slgcp_1 --top ddc_channel \
        $harness/sg13g2_slgcp_1.sv $harness/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv ${partition[*]}
    hierarchy -top ddc_channel
    flatten
    opt_clean
    tee -o $work/scan_gates.txt select -count t:sg13g2_slgcp_1
    select -assert-none t:sg13g2_slgcp_1 w:scan_en %co1:+[SCE] %d" >/dev/null 2>&1
status=$?
gates=$(grep -oE "[0-9]+ objects" "$work/scan_gates.txt" 2>/dev/null | grep -oE "[0-9]+")
if [ $status -ne 0 ] || [ -z "$gates" ]; then
    grep -E "ERROR" "$work/scan.log" | head -3
    fail "scan: a clock gate of the partition does not open on scan_en, or the RTL cannot be read (log: $work/scan.log)"
fi
[ "$gates" -gt 0 ] || fail "scan: no clock gate found in the partition"
echo "PASS gating_equivalence scan: all $gates clock gates of the partition open on scan_en"

# One proof, with its verdict line in NAME.result
run_proof() {
    local name=$1 depth=$2 start=$SECONDS status verdict seconds failure file line step text
    timeout 240 sby -f -d "$work/$name" "$work/$name.sby" >"$work/$name.log" 2>&1
    status=$?
    seconds=$((SECONDS - start))
    verdict=$(grep -oE "DONE \((PASS|FAIL|ERROR|UNKNOWN|TIMEOUT)[^)]*\)" "$work/$name.log" | tail -1)
    failure=$(grep -oE "failed assertion .* at [a-z_]+\.sv:[0-9]+\.[0-9.-]+ step [0-9]+" "$work/$name.log" | head -1)
    if [ -n "$failure" ]; then
        file=$(sed -E 's/.* at ([a-z_]+\.sv):.*/\1/' <<<"$failure")
        line=$(sed -E 's/.*\.sv:([0-9]+)\..*/\1/' <<<"$failure")
        step=${failure##* }
        text=$(sed -n "${line}p" "$harness/$file" | sed -E 's/^ *//; s/;$//')
        echo "FAIL gating_equivalence: $name: $text fails at step $step (log: $work/$name.log)"
    elif [ $status -ne 0 ] || [ "$verdict" != "DONE (PASS, rc=0)" ]; then
        grep -E "ERROR" "$work/$name.log" | head -3
        echo "FAIL gating_equivalence: $name: ${verdict:-no verdict} after $seconds s, status $status (log: $work/$name.log)"
    elif [ "$depth" -gt 0 ] && ! grep -q "successful proof by k-induction" "$work/$name.log"; then
        echo "FAIL gating_equivalence: $name: no induction proof in $work/$name.log"
    elif [ "$depth" -eq 0 ] && ! grep -qi "engine_0 (abc pdr) returned pass" "$work/$name.log"; then
        echo "FAIL gating_equivalence: $name: no pdr proof in $work/$name.log"
    elif [ "$depth" -gt 0 ]; then
        echo "PASS gating_equivalence $name: bounded check and k-induction at $depth steps, $seconds s"
    else
        echo "PASS gating_equivalence $name: abc pdr, $seconds s"
    fi
}

# RUN
jobs_at_once=${GATING_EQUIVALENCE_JOBS:-2}
names=()
for line in "${proofs[@]}"; do
    IFS='|' read -r name modules library parameters engine depth commands <<<"$line"
    [ -z "$only" ] || [ "$only" = "$name" ] || continue
    for file in $modules; do
        [ -f "$root/rtl/channel/$file.sv" ] || fail "missing $root/rtl/channel/$file.sv"
        [ -f "$reference/${file}_1_0.sv" ] || fail "missing $reference/${file}_1_0.sv"
    done
    write_sby "$name" "$modules" "$library" "$parameters" "$engine" "$depth" "$commands" >"$work/$name.sby"
    rm -f "$work/$name.result"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs_at_once" ]; do
        wait -n
    done
    run_proof "$name" "$depth" >"$work/$name.result" &
    names+=("$name")
done
wait

# VERDICT
[ ${#names[@]} -gt 0 ] || fail "no proof named ${only:-at all}"
failed=0
for name in "${names[@]}"; do
    cat "$work/$name.result" 2>/dev/null
    grep -q "^PASS gating_equivalence $name:" "$work/$name.result" 2>/dev/null || failed=$((failed + 1))
done
[ $failed -eq 0 ] || fail "$failed of ${#names[@]} proofs failed"
echo "PASS gating_equivalence: ${#names[@]} proofs, every output equal to release 1.0 from reset"
