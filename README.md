# Weever-DDC

Weever-DDC is the digital front end of one station of a cosmic-ray radio array, in IHP SG13G2 at 100 MHz. Four hardened channel partitions (`ddc_channel`) each mix their 200 MS/s ADC stream by a quarter of the sample rate, decimate it by 4 through a 20-tap polyphase low-pass to 50 MS/s complex, run an envelope trigger and keep a 2,048-sample pre-trigger ring in two SRAMs. The top (`weever_ddc`) forms the station trigger, stamps it against the GPS pulse per second, Huffman-codes the frozen rings and packs the codes into a packet buffer that the readout controller drains over a valid/ready stream. Registers sit behind a 32-bit AHB-Lite slave.

![Routed top, run 33: the L outline with the four partitions above the ADC notch and the packet buffer in the left leg](doc/images/weever_ddc_routed.png)

**State: release 1.0, with release 1.1 in progress.** Release 1.0 is commit 961541b (the design and scripts of commit eaa7128 with run 29's figures), and it stays buildable from its own checkout: run 29 (`make signoff SIGNOFF_FLAGS=--record` from commit eaa7128) and run 31 (the same without `--record`) give SIGNOFF PASS for `ddc_channel` and `weever_ddc`, `signoff run --release` passes on both levels of run 31's layout, and `make handoff` wrote the hand-off from it. The release notes (Weever-DDC release notes) give its figures, hand-off and known weaknesses.

Release 1.1 lowers the block's power at the workload by at least 10% at each level without changing its function: smaller clock-tree buffers without dummy loads at both levels, and clock gates on the partition's registers that hold (read for faults against the requirements and the plan, rows P1 to P3 of the design review; proved equal to release 1.0's RTL output by output; passing the locked testbench, mutants and coverage). The commits since release 1.0 change the RTL of the partition, the flow scripts, the checks and the sign-off configurations, so this checkout is no longer release 1.0. Run 33, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit 7c0283c, gives SIGNOFF PASS at both levels with every goal met, 11.60 mW per partition and 64.56 mW for the block (release 1.0: 13.70 and 77.40 mW), and `runs/signoff.csv` holds its figures. Release 1.1 is not made, because one project check fails at one pin: the clock-path slew at the lower packet buffer's `B_CLK` is 0.547 ns against 0.5 ns. Commit 2984060 mends its cause in the tree stage but has not been built through routing. The analysis, the estimates and the runs are in `runs/32_power_analysis.rst`, and the release notes give release 1.1's figures against 1.0.

## Targets and results

Each figure names its run. Run 29 (`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit eaa7128) gives every figure below unless another run is named; its partition is identical to that of runs 19 to 28. "Partition" and "top" name the level's sign-off, a script the project's own check. The sign-off figures are in `runs/signoff.csv` (run 29) and the records in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Event encode time, 4 x 2,048 samples | <= 8,400 smp_clk cycles | 8,218 | bench, run `test=workload`, run 29 |
| Station trigger latency | <= 30 smp_clk cycles | 10 | bench, run `test=workload`, run 29 |
| Testbench runs | all pass | every run passes (18 bench items at the top, 15 in the partition), also on both levels' netlists (24 gatesim items each) | partition, top, run 29 |
| Mutants caught, all / control | >= 26 of 30 / >= 14 of 20 | top 28 / 19, partition 29 / 20 (survivors in Weever-DDC test plan) | partition, top, run 29 |
| Line and branch coverage | >= 90% | 100% and 100% at both levels | partition, top, run 29 |
| Cells | about 86,000 | 102,710 placed cells other than fill and macros: top 19,310, partition 20,850 each (by kind in Weever-DDC plan) | `make report-cells`, run 29 |
| Partition standard-cell utilization | 52% | 52.0% as synthesized, 53.9% placed | floorplan check, run 03 |
| Die area (goal) | partition <= 820,100 um2, top <= 6,733,000 um2 | 820,018 um2; 6,732,178 um2 | partition, top, run 29 |
| Channels between partitions | <= 40 um | 39.84 um | `checks/partition_channels.tcl`, run 29 |
| Setup, every mode and corner | >= 0 | partition +0.139 ns; top +0.711 ns | partition, top, run 29 |
| Hold, every mode and corner | >= 0 | partition +0.100 ns; top +0.040 ns | partition, top, run 29 |
| Setup and hold, flat across levels | >= 0 | setup +0.121 ns, hold +0.027 ns | `checks/flat_timing.py`, run 29 |
| Hold buffers | < 8% of cell area per level | top 1.86%, partition 0.32% | `checks/hold_buffer_area.tcl`, run 29 |
| smp_clk insertion | top sinks <= 3.0 ns, partition sinks <= 5.0 ns | top sinks 2.32 to 2.79 ns, partition sinks 2.37 to 2.82 ns | `checks/clock_tree.py`, run 29 |
| smp_clk skew | <= 0.6 ns in a partition, <= 0.8 ns across the domain | at most 0.414 ns in a partition; 0.503 ns across the domain | `checks/clock_tree.py`, run 29 |
| hclk insertion and skew | <= 2.7 ns, <= 0.5 ns | 1.10 to 1.26 ns, 0.162 ns | `checks/clock_tree.py`, run 29 |
| rd_clk insertion and skew | <= 2.7 ns, <= 0.5 ns | 1.38 to 1.68 ns, 0.301 ns | `checks/clock_tree.py`, run 29 |
| Shift window | every register within 0.8 ns of the scan_clk mean | 0.28 ns late, 0.49 ns early of the mean (slow) | `checks/clock_tree.py`, run 29 |
| Clock-path slew | <= 0.5 ns at every corner and mode | 0.347 ns at slow in both modes (`clkbuf_leaf_60_clktap_leg_clock/A`); partition 77 ps at its register clock pins (typical, run 29) | `checks/clock_tree.py`, partition, run 29 |
| Slew, capacitance, fanout | within the SDC and Liberty limits | clean at both levels | partition, top, run 29 |
| Antenna, DRC, LVS | clean | clean at both levels | partition, top, run 29 |
| Scan shift | every chain | 12 chains, 7,713 flops, and the partition's 2 chains of 1,351 flops, no error | `checks/scan_shift.py`, run 29 |
| Power (workload activity) | | partition 13.70 mW, top 77.40 mW | partition, top, run 29 |
| Static IR drop | 1.5% per level | partition 0.044%, top 0.138% | partition, top, run 29 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide | `checks/topmetal2_spacing.py`, run 29 |
| Four-state reset simulation | no unknown control output | 0 unknown in 1,403,832 samples | `checks/reset_x.sh`, run 29 |

### Release 1.1 so far

Run 33 (`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit 7c0283c) against release 1.0's run 29, for the figures that release 1.1 set out to change or had to keep. Its other figures are in the release notes.

| Target | Limit | Run 29 (release 1.0) | Run 33 | Source |
|---|---|---|---|---|
| Power at the workload (goal) | partition <= 12.3 mW, whole block <= 69.6 mW | 13.70 mW; 77.40 mW | 11.60 mW; 64.56 mW | partition, top |
| Throughput and trigger latency (goals) | 8,218 and 10 cycles | 8,218 and 10 | 8,218 and 10 | bench, `test=workload` |
| Sign-off | SIGNOFF PASS | PASS at both levels | PASS at both levels, every goal met | partition, top |
| Setup / hold, every mode and corner | >= 0 | partition +0.139 / +0.100 ns; top +0.711 / +0.040 ns | partition +0.097 / +0.100 ns; top +0.968 / +0.081 ns | partition, top |
| Setup and hold, flat across levels | >= 0 | +0.121 / +0.027 ns | +0.085 / +0.064 ns | `checks/flat_timing.py` |
| Clock-path slew | <= 0.5 ns at every corner and mode | 0.347 ns | 0.547 ns at the lower packet buffer's `B_CLK` (fails; fix in commit 2984060, not yet routed) | `checks/clock_tree.py` |
| Hold buffers | < 8% of cell area | top 1.86%, partition 0.32% | top 2.10%, partition 0.89% | `checks/hold_buffer_area.tcl` |
| Mutants caught, all / control | >= 26 of 30 / >= 14 of 20 | top 28 / 19, partition 29 / 20 | 28 / 19 at both levels | partition, top |
| Die area (goal) | partition <= 820,100 um2, top <= 6,733,000 um2 | 820,018 um2; 6,732,178 um2 | as run 29 | partition, top |
| Static IR drop | 1.5% per level | partition 0.044%, top 0.138% | partition 0.040%, top 0.133% | partition, top |

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), test plan (`doc/test_plan.rst`), design review table (`doc/design_review.rst`, rows R1 to R12, S1 to S5 and C1 to C12) and integration notes (`doc/integration.rst`, figures from run 29 where it is named and otherwise from run 22, whose floorplan, pins, power grid and partition are the same).
- Full RTL of both levels at the sizes of the requirements: 8 single-port and 2 two-port SRAMs, 20 filter taps, frozen at commit 4a270f9.
- Bit-exact reference model and self-checking testbench, with every reset case of the requirements mapped to a run in the test plan, the `hrdata` mutant killed and the other surviving mutants shown equivalent, and mutants and coverage above their bars at both levels, in CI.
- Constraints for both levels in both modes, with every timing exception and its reason listed in the plan, and clock paths held to 0.5 ns (derived in the plan, section Clock-path transition).
- The closing run: run 29, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit eaa7128, gives SIGNOFF PASS at both levels, goals included, and every project check passes; `signoff/pending` is empty.
- Clock edges, the top's insertion, the shift window and the ECO's leftover antenna net, fixed in the tree stage and the ECO (rows C1, C10 to C12); the last edge, at the rd_clk mux's scan input, went when the ECO moved the scan-only delay lines beside their muxes and resized the rd_clk line (run 29).
- `make report-paths` and `make report-cells`, both in `make signoff`; the hold report counts the ECO's `hold_mend` cells too.
- Release 1.0: run 31 without `--record`, `signoff run --release` on both levels (SIGNOFF PASS, 30 and 31 checks) and `make handoff` (132 files, partition views within 0.023 ns of flat timing), all on run 31's layout.
- CI (`make ci`) for release 1.0: passed from a clean clone of commit 3e18ab2 with an empty HOME in 19 minutes (and of 127e974 beside run 31).
- Release 1.1 so far: the power analysis of release 1.0 with each fix's estimate (`make report-power`, run record 32); power goals in each level's configuration; smaller clock trees at both levels; clock gates on the partition's registers that hold, with their equivalence proof against release 1.0 (`checks/gating_equivalence.sh`, in `make signoff` and CI) and rows P1 to P5 of the design review; the scan-only delay lines placed and sized once in the tree stage; pin antenna areas in every block LEF, checked in the hand-off; both levels signed off in run 33 with every goal, 11.60 mW per partition and 64.56 mW for the block.
- CI (`make ci`) on the release 1.1 changes: passed from a clean clone of commit 79ebf6f with an empty HOME in 21 minutes, beside run 33, and again from a clean clone of commit 19fac1a, which carries every script change, in 15 minutes; the commits after it change documents only.

Open:
- Release 1.1 is not made: in run 33 the project's clock check fails at the lower packet buffer's `B_CLK` (0.547 ns against 0.5 ns at slow), so `make signoff` exits 1 although both levels pass sign-off; the miss stands in `signoff/pending` with its figure. `signoff run --release` passes on both levels of run 33's layout (30 and 31 checks) and `make handoff` wrote and checked its hand-off. Commit 2984060 makes the far clock copy that drives the pin an `sg13g2_buf_16`; a clean `make signoff --record` with it, and the release checks and hand-off on that layout, are still to run.
- The top's placement in run 33 is 3% longer than release 1.0's, global routing needed 40 extra rounds against 16, and the ECO's first pass rerouted for over an hour (row P5 and the release notes).
- The top's slow nets after routing (12 in run 29's first ECO pass, 42 in run 33's) are mostly the partition's output pins behind `sg13g2_buf_1` port buffers and the partition-edge nets with their antenna diodes. A stronger port buffer changed the top's placement for the worse (runs 24, 25 and 32) and was taken back, so the ECO still mends them (rows C2 and P5).
- The stricter copy of the kit's antenna deck (section ihp-sg13g2 of the sign-off command's notes on closing), run by hand and not part of `make signoff`, marks one gate on run 29's top (release 1.0): the input of the `sg13g2_buf_1` that drives `rd_data[29]`, at a ratio of 200.16 against 200, which those notes let stand up to 220. On run 33's top it marks nothing, as on runs 12, 14 and 22.
- The locked cell limits (36,000 and 28,000 per level) are twice the requirements' estimates of 18,000 and 14,000, and so looser than the requirements; they are locked and unchanged. The placed count, 102,710 over both levels in run 29, is above the requirements' "about 86,000"; the plan explains the difference by kind.
- Weaknesses within the limits in run 29: flat hold is +0.027 ns in shift at fast and the top's own hold +0.040 ns; the shift window's early side is 0.49 of 0.8 ns; the widest channel between partitions is 39.84 um against 40.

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
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's checks, the partition's sign-off beside the top's flow (run 29 took 2 hours 3 minutes at eight threads); `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make report-paths`, `make report-cells` | the worst paths of each level and mode, and each level's placed cells by kind (both part of `make signoff`) |
| `make report-power` | each level's power at the workload by kind, unit and register group, from its last sign-off (part of `make signoff`) |
| `make check-gating-equivalence` | the partition modules with clock gates against their release 1.0 copies, output by output from reset (part of `make signoff` and CI) |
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
