#!/bin/bash

set -u
here=$(cd "$(dirname "$0")/.." && pwd)
cases=$here/tests/cases/checks
work=$here/build/checks/selftest
failures=0

# A failure counts only with the line that the planted fault must give, so a
# check that cannot run does not pass here either.
expect() {
    local name=$1 pattern=$2
    shift 2
    local log=$work/$name.log
    "$@" >"$log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -Eq "$pattern" "$log"; then
        echo "PASS selftest $name: $(grep -E "$pattern" "$log" | head -1)"
    else
        echo "FAIL selftest $name: status $status, expected /$pattern/ (log: $log)"
        tail -3 "$log"
        failures=$((failures + 1))
    fi
}

rm -rf "$work"
mkdir -p "$work" || exit 1

# RESET SIMULATION
# A copy of the RTL with one patch applied each time.
for patch in "$cases"/reset_x_*.patch; do
    name=$(basename "$patch" .patch)
    copy=$work/$name
    mkdir -p "$copy"
    cp -r "$here/rtl" "$copy/"
    if ! patch -s -d "$copy" -p1 <"$patch"; then
        echo "FAIL selftest $name: patch does not apply"
        failures=$((failures + 1))
        continue
    fi
    expect "$name" "^FAIL reset_x: [0-9]+ of [0-9]+ output samples unknown" \
        env RESET_X_WORK="$copy/sim" "$here/checks/reset_x.sh" "$copy"
done

# HOLD-BUFFER AREA
# A generated database of ten inverters and two hold buffers.
odb=$work/hold_case.odb
HOLD_CASE_ODB=$odb openroad -exit -no_init -no_splash "$cases/hold_area_case.tcl" >"$work/hold_case.log" 2>&1
expect hold_buffer_area "^FAIL hold_buffer_area: hold buffers at or over" \
    env HOLD_LEVELS="hold_case=$odb" openroad -exit -no_init -no_splash "$here/checks/hold_buffer_area.tcl"

# FLAT TIMING
# Two instances of a small block, each with its own SPEF, at a period that
# its internal path misses.
flat=$cases/flat_timing
expect flat_timing "^FAIL flat_timing: .*setup func slow -" \
    "$here/checks/flat_timing.py" --top flat_case_top --netlist "$flat/top.v" --spef "slow=$flat/top.spef" \
    --block "flat_case_block=$flat/block.v" --block-spef "flat_case_block:slow=$flat/block.spef" \
    --sdc "func=$flat/case.sdc" --corners slow --out "$work/flat_timing"

# CLOCK TREE
clock=$work/clock_tree
python3 "$cases/clock_tree/generate.py" "$clock" >"$work/clock_case.log" 2>&1
expect clock_tree "^FAIL clock_tree: .*smp_clk skew 1\.[0-9]+ ns > 0\.8" \
    "$here/checks/clock_tree.py" --top clock_case --partition clock_case --netlist "$clock/clock_case.v" \
    --spef "slow=$clock/clock_case.spef" --sdc "func=$cases/clock_tree/case.sdc" --corners slow --out "$clock/out"
expect clock_tree_slew "^FAIL clock_tree: .*func slow clock-path slew 0\.[0-9]+ ns > 0\.01 at [0-9]+ pins" \
    "$here/checks/clock_tree.py" --top clock_case --partition clock_case --netlist "$clock/clock_case.v" \
    --spef "slow=$clock/clock_case.spef" --sdc "func=$cases/clock_tree/case.sdc,$cases/clock_tree/slew_limit.sdc" \
    --corners slow --out "$clock/out_slew"

# PARTITION CHANNELS
channels=$work/channel_case.odb
CHANNELS_CASE_ODB=$channels openroad -exit -no_init -no_splash "$cases/partition_channels/channel_case.tcl" \
    >"$work/channel_case.log" 2>&1
expect partition_channels "^FAIL partition_channels: .*u_chan1 to u_chan2 is 50\.00 um" \
    env CHANNELS_DB="$channels" CHANNELS_PARTITION=channel_case_partition \
    openroad -exit -no_init -no_splash "$here/checks/partition_channels.tcl"

# TOPMETAL2 SPACING
python=${PYTHON_EXE:-python3}
"$python" "$cases/topmetal2/generate.py" "$work/topmetal2_case.gds" >"$work/topmetal2_case.log" 2>&1
expect topmetal2_spacing "^FAIL topmetal2_spacing: 2 places under 5\.0 um" \
    "$python" "$here/checks/topmetal2_spacing.py" "$work/topmetal2_case.gds"

# SCAN SHIFT
scan=$work/scan_shift
python3 "$cases/scan_shift/generate.py" "$scan" broken >"$work/scan_case.log" 2>&1
expect scan_shift "^FAIL scan_shift: [0-9]+ bits wrong" \
    python3 "$here/checks/scan_shift.py" --netlist "$scan/scan_case.v" --top scan_case --chains 2 \
    --clock scan_clk --hold "scan_en=1'b1" --hold "reset_n=1'b1" --out "$scan/out"

# WORST PATHS
# A level of two flops whose SDC has no clock, so no path is read.
paths=$work/worst_paths
PATHS_CASE=$paths openroad -exit -no_init -no_splash "$cases/worst_paths/case.tcl" >"$work/paths_case.log" 2>&1
expect worst_paths "^FAIL worst_paths: cannot run: paths_case func slow: no path read" \
    python3 "$here/checks/worst_paths.py" --level "paths_case=$paths" \
    --sdc "paths_case:func=$cases/worst_paths/unclocked.sdc" --out "$paths/out"

# CELL KINDS
# A buffer under an unknown name must be reported, not counted as logic.
cells=$work/cells_case.odb
CELLS_CASE_ODB=$cells openroad -exit -no_init -no_splash "$cases/cell_kinds/case.tcl" >"$work/cells_case.log" 2>&1
expect cell_kinds "^FAIL cell_kinds: cells_case has 1 unclassified instances" \
    env CELLS_LEVELS="cells_case=$cells" openroad -exit -no_init -no_splash "$here/checks/cell_kinds.tcl"

# HAND-OFF CONSTRAINTS
# A small netlist under SDCs that the resolver cannot write back as plain
# constraints.
handoff=$here/tests/cases/handoff
for case in unresolved_objects unresolved_proc; do
    expect "handoff_$case" "^FAIL resolve_sdc: .*$case\.sdc line [0-9]+: " \
        env HANDOFF_BUILD="$handoff" HANDOFF_OUT="$work/handoff_$case" LEVEL=resolve_case MODE=func CORNER=slow \
        PARTITION_LIB= HANDOFF_SDC="$handoff/$case.sdc" sta -no_init -no_splash -exit "$here/flow/handoff/sdc.tcl"
done

# HAND-OFF PIN ANTENNA AREAS
# An abstract whose input adc_data[1] has lost its gate area lines
expect handoff_pin_antenna "^  pin_antenna_missing\.lef: PIN adc_data\[1\] \(input\) has no ANTENNAGATEAREA" \
    python3 "$here/flow/handoff/handoff.py" --pin-antenna "$handoff/pin_antenna_missing.lef"

# CLOCK-GATING EQUIVALENCE
# cfg_rdata's clock gate without the cycle that clears the read data
copy=$work/gating_equivalence_rdata_clear
mkdir -p "$copy"
cp -r "$here/rtl" "$copy/"
if patch -s -d "$copy" -p1 <"$cases/gating_equivalence_rdata_clear.patch"; then
    expect gating_equivalence "^FAIL gating_equivalence: registers: assert \(rdata_new == rdata_old\) fails" \
        env GATING_EQUIVALENCE_WORK="$copy/proof" "$here/checks/gating_equivalence.sh" "$copy" registers
else
    echo "FAIL selftest gating_equivalence: patch does not apply"
    failures=$((failures + 1))
fi

# POWER BREAKDOWN
# A power table whose last row has lost two of its columns
expect power_breakdown "^FAIL power_breakdown: .*instances\.tsv:4: unparsed line" \
    python3 "$here/checks/power_breakdown.py" --level "power_case=$cases/power_breakdown"

# VIEW TIMING
# The flat case's block against a view that needs no setup and switches at once
flat=$cases/flat_timing
expect view_timing "^FAIL view_timing: optimistic by over 0\.025 ns: func slow setup view \+" \
    "$here/checks/view_timing.py" --top flat_case_top --netlist "$flat/top.v" --spef "slow=$flat/top.spef" \
    --block "flat_case_block=$flat/block.v" --block-spef "flat_case_block:slow=$flat/block.spef" \
    --view "func:slow=$handoff/block_optimistic.lib" --sdc "func=$flat/case.sdc" --corners slow --out "$work/view_timing"

# LEF PINS
# An abstract whose output data[0] lies one track higher than in its reference
lef=$cases/lef_pins
expect lef_pins "^FAIL lef_pins: pin data\[0\]: direction, use or shapes differ" \
    python3 "$here/checks/lef_pins.py" "$lef/reference.lef" "$lef/pin_moved.lef"

# ECO CONES
# A patched netlist that changes the register the patch was not meant to
expect eco_cones "^FAIL cones: changed registers differ from .*expected\.txt: unexpected \['second'\]" \
    python3 "$here/flow/weever_ddc_eco/cones.py" --old "$cases/cones/old.v" --new "$cases/cones/new.v" \
    --expected "$cases/cones/expected.txt" --liberty "${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
    --out "$work/cones_case.tcl" --report "$work/cones_case.txt"

# ECO CLOCK WIRES
# A clock trunk with the same pins whose wire moved from Metal4 to Metal2
# and Metal3, beside an untouched leaf and a rerouted data net
expect eco_clock_wires "^FAIL eco_clock_wires: 2 clock nets of the start, 1 kept with their wires, 0 with changed sinks, 1 rerouted: trunk$" \
    python3 "$here/checks/eco_clock_wires.py" --start "$cases/eco_clock_wires/start.def" --final "$cases/eco_clock_wires/final.def"
# The same with the flop resized in place and its leaf routed again: the
# leaf counts as changed, and the trunk still fails.
expect eco_clock_wires_resized "^FAIL eco_clock_wires: 2 clock nets of the start, 0 kept with their wires, 1 with changed sinks, 1 rerouted: trunk$" \
    python3 "$here/checks/eco_clock_wires.py" --start "$cases/eco_clock_wires/start.def" --final "$cases/eco_clock_wires/final_resized.def"
# A DEF without its COMPONENTS section cannot be judged.
expect eco_clock_wires_no_components "^FAIL eco_clock_wires: cannot run: .*final_no_components.def: no COMPONENTS section$" \
    python3 "$here/checks/eco_clock_wires.py" --start "$cases/eco_clock_wires/start.def" --final "$cases/eco_clock_wires/final_no_components.def"

# VERDICT
if [ $failures -ne 0 ]; then
    echo "FAIL selftest: $failures checks did not fail as planted"
    exit 1
fi
echo "PASS selftest: every check failed on its bad input"
