# Weever-DDC

Weever-DDC is the digital front end of one station of a cosmic-ray radio array, in IHP SG13G2 at 100 MHz. Four hardened channel partitions (`ddc_channel`) each mix their 200 MS/s ADC stream by a quarter of the sample rate, decimate it by 4 through a 20-tap polyphase low-pass to 50 MS/s complex, run an envelope trigger and keep a 2,048-sample pre-trigger ring in two SRAMs. The top (`weever_ddc`) forms the station trigger, stamps it against the GPS pulse per second, Huffman-codes the frozen rings and packs the codes into a packet buffer that the readout controller drains over a valid/ready stream. Registers sit behind a 32-bit AHB-Lite slave.

![Routed top, run 14: the L outline with the four partitions above the ADC notch and the packet buffer in the left leg](doc/images/weever_ddc_routed.png)

**State: the partition is signed off at this commit's flow, the top is not.** Run 19 (`make signoff` from a clean checkout of commit 85cdf93) gives SIGNOFF PASS for `ddc_channel`, and `signoff run --release` on the same results passes too. Its top, `weever_ddc`, was stopped in the ECO's incremental detailed routing, which was not converging, so the top has not been signed off with this commit's scripts. The last signed-off top is run 14 (commit 409b780), with every project check passing on that layout. Release 1.0 has not been made (Weever-DDC release 1.0). The RTL is frozen at commit 4a270f9.

## Targets and results

Each figure names its run. Run 19 is `make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8` in a fresh clone of commit 85cdf93, and its partition figures are those of this commit's flow. Run 14 is the same command on commit 409b780, the last run that finished the top, and gives every figure of the top and of the flat checks across both levels. "Partition" and "top" name the level's sign-off, a script the project's own check. The sign-off figures are in `runs/signoff.csv` (partition from run 19, top from run 14) and the records in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Event encode time, 4 x 2,048 samples | <= 8,400 smp_clk cycles | 8,218 | bench, run `test=workload`, run 19 |
| Station trigger latency | <= 30 smp_clk cycles | 10 | bench, run `test=workload`, run 19 |
| Testbench runs | all pass | 12 of 12, also on the partition's netlist (gatesim) | partition, run 19 |
| Mutants caught, all / control | >= 26 of 30 / >= 14 of 20 | top 28 / 19 (commit 9064658, Weever-DDC test plan), partition 29 / 20 (run 19) | bench, partition |
| Line and branch coverage | >= 90% | 100% and 100% at both levels | partition run 19, top run 14 |
| Cells | about 86,000 | 102,836 placed cells other than fill and macros: top 19,632, partition 20,801 each (run 14, by kind in Weever-DDC plan); partition 20,850 in run 19 | `make report-cells`, partition |
| Partition standard-cell utilization | 52% | 52.0% as synthesized, 53.9% placed | floorplan check, run 03 |
| Die area (goal) | partition <= 820,100 um2, top <= 6,733,000 um2 | 820,018 um2 (run 19); 6,732,178 um2 (run 14) | partition, top |
| Channels between partitions | <= 40 um | 39.84 um | `checks/partition_channels.tcl`, run 14 |
| Setup, every mode and corner | >= 0 | partition +0.139 ns (run 19); top +0.374 ns (run 14) | partition, top |
| Hold, every mode and corner | >= 0 | partition +0.100 ns (run 19); top +0.083 ns (run 14) | partition, top |
| Setup and hold, flat across levels | >= 0 | setup +0.055 ns, hold +0.058 ns (run 14) | `checks/flat_timing.py` |
| Hold buffers | < 8% of cell area per level | top 1.85%, partition 0.39% (run 14) | `checks/hold_buffer_area.tcl` |
| smp_clk insertion | top sinks <= 3.0 ns, partition sinks <= 5.0 ns | top sinks 2.34 to 2.88 ns, partition sinks 2.33 to 2.93 ns (run 14) | `checks/clock_tree.py` |
| smp_clk skew | <= 0.6 ns in a partition, <= 0.8 ns across the domain | at most 0.505 ns; 0.602 ns (run 14); 0.312 ns inside the partition from its own pin (run 19) | `checks/clock_tree.py`, partition |
| hclk insertion and skew | <= 2.7 ns, <= 0.5 ns | 0.91 to 0.94 ns, 0.027 ns (run 14) | `checks/clock_tree.py` |
| rd_clk insertion and skew | <= 2.7 ns, <= 0.5 ns | 1.66 to 2.07 ns, 0.403 ns (run 14) | `checks/clock_tree.py` |
| Shift window | every register within 0.8 ns of the scan_clk mean | 0.40 ns late, 0.23 ns early of the mean (run 14, slow) | `checks/clock_tree.py` |
| Clock-path slew | <= 0.5 ns at every corner and mode (SDC, since commit b72333d) | partition 77 ps at its register clock pins at typical (run 19); top 0.812 ns in run 14, over the limit, and 0.488 ns on the routed top of run 16 before its last ECO pass | `checks/clock_tree.py`, partition |
| Slew, capacitance, fanout | within the SDC and Liberty limits | partition clean (run 19); top clean, worst 0.852 ns (run 14) | partition, top |
| Antenna, DRC, LVS | clean | partition clean (run 19); top clean, 0 antenna nets, 862 KLayout rules without a marker (run 14) | partition, top |
| Scan shift | every chain | 12 chains, 7,713 flops, and the partition's 2 chains of 1,351 flops, no error (run 14) | `checks/scan_shift.py` |
| Power (workload activity) | | partition 13.70 mW (run 19), top 78.61 mW (run 14) | partition, top |
| Static IR drop | 1.5% per level | partition 0.044% (run 19), top 0.180% (run 14) | partition, top |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide (run 14) | `checks/topmetal2_spacing.py` |
| Four-state reset simulation | no unknown control output | 0 unknown in 1,403,832 samples (run 14) | `checks/reset_x.sh` |

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), test plan (`doc/test_plan.rst`), design review table (`doc/design_review.rst`, rows R1 to R12, S1 to S5 and C1 to C8) and integration notes (`doc/integration.rst`).
- Full RTL of both levels at the sizes of the requirements: 8 single-port and 2 two-port SRAMs, 20 filter taps, frozen at commit 4a270f9.
- Bit-exact reference model and self-checking testbench, with every reset case of the requirements mapped to a run in the test plan, the `hrdata` mutant killed and the other surviving mutants shown equivalent, and mutants and coverage above their bars at both levels, in CI.
- Constraints for both levels in both modes, with every timing exception and its reason listed in the plan, and clock paths held to 0.5 ns (derived in the plan, section Clock-path transition).
- The partition's flow from synthesis to GDS with this commit's scripts, signed off (run 19), and `signoff run --release` passing on it.
- `make report-paths` (worst paths per level and mode, with what limits them) and `make report-cells` (placed cells by kind), both in `make signoff`, each seen to fail on a bad input.
- `make handoff` (GDS, abstract LEF, Liberty per mode and corner, netlists with and without supply pins, SPEF, standalone SDC, hold report, file listing, and the top timed against the partition's views), run on run 14's layout in development.
- CI (`make ci`): passed from a clean clone of commit ea8eb85 with an empty HOME in 15 minutes 41 seconds on an idle machine (about 13 minutes before the longer reset runs of the testbench).

Open:
- The top with this commit's scripts: run 19 did not finish it (the ECO's routing stood at 92 violations and stopped making progress), so the top's sign-off, the project's checks across both levels and the hand-off have not been run on this commit's layout. Runs 15 to 19 and their faults are recorded in `runs/`.
- Release 1.0 (Weever-DDC release 1.0): not made, because it needs the above.
- The top's ECO still gives 30 to 50 nets a strong driver in each pass, most of them partition output pins, although the wire estimates now match extraction on Metal5 (row C2).
- The stricter copy of the kit's antenna deck (section ihp-sg13g2 of the sign-off command's notes on closing) was run by hand on runs 12 and 14 only; it is not part of `make signoff`.
- The locked cell limits (36,000 and 28,000 per level) are twice the requirements' estimates of 18,000 and 14,000, and so looser than the requirements; they are locked and unchanged. The placed count, 102,836 over both levels in run 14, is above the requirements' "about 86,000"; the plan explains the difference by kind.
- Weaknesses within the limits in run 14's top: the widest channel between partitions is 39.84 um against 40.

## Running

The project needs the installed `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`).

The test command, which `.ci/run` calls:

    make ci

It runs the testbench, mutants and coverage of both levels, the project's check self-tests and the four-state reset simulation, the partition's flow through global placement with the floorplan check, and `signoff run --early` on both levels.

Other targets:

| Target | What it does |
|---|---|
| `make place-chan`, `make place-top` | synthesis and the project's stages through global placement |
| `make gds-top`, `make views-chan` | each level to GDS, the partition with its timing views |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's checks, the partition's sign-off beside the top's flow (run 14 took 2 hours 23 minutes at eight threads, before the parts ran side by side); `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make report-paths`, `make report-cells` | the worst paths of each level and mode, and each level's placed cells by kind (both part of `make signoff`) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, with the top timed against the partition's views |
| `make picture` | the layout pictures in `doc/images/` |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/lib/` holds the wrappers of SRAMs, clock gates, clock muxes and synchronizers |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model and the vectors it generates |
| `flow/` | ORFS synthesis settings, SDC by level and mode, and the project's Tcl stages |
| `checks/` | the project's own checks of what `signoff` does not measure |
| `signoff/` | sign-off configurations and locked limits, with a pending list while anything is open |
| `doc/` | specification, plan, test plan, design review, integration notes and release notes |
| `runs/` | run table and records |
