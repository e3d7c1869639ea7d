# Weever-DDC

Weever-DDC is the digital front end of one station of a cosmic-ray radio array, in IHP SG13G2 at 100 MHz. Four hardened channel partitions (`ddc_channel`) each mix their 200 MS/s ADC stream by a quarter of the sample rate, decimate it by 4 through a 20-tap polyphase low-pass to 50 MS/s complex, run an envelope trigger and keep a 2,048-sample pre-trigger ring in two SRAMs. The top (`weever_ddc`) forms the station trigger, stamps it against the GPS pulse per second, Huffman-codes the frozen rings and packs the codes into a packet buffer that the readout controller drains over a valid/ready stream. Registers sit behind a 32-bit AHB-Lite slave.

![Routed top, run 22: the L outline with the four partitions above the ADC notch and the packet buffer in the left leg](doc/images/weever_ddc_routed.png)

**State: the partition is signed off, the top is not.** Runs 22 and 23 (`make signoff` from clean checkouts of commits 374b871 and 6f113af) give SIGNOFF PASS for `ddc_channel`, as runs 19 and 20 did with the same figures. The top, `weever_ddc`, now comes through routing and its ECO, and each run misses sign-off narrowly. Run 22 missed on one scan clock net (1.356 ns of slew against 1 ns) and one gated tree's root edge (0.516 ns against 0.5 ns). Commit 6f113af fixed both, and run 23 then missed on one antenna net in sign-off (ratio 255 against 200) and, in the project's clock check, on the top's latest smp_clk register (3.035 ns against 3.0 ns), one leaf's clock edge (0.522 ns) and the shift window (rd_clk registers 0.844 ns before the mean against 0.8 ns). The causes are in the record of run 23. The last run that signed off both levels is run 14 (commit 409b780), with older scripts. Release 1.0 has not been made (Weever-DDC release 1.0). The RTL is frozen at commit 4a270f9.

## Targets and results

Each figure names its run. Runs 19, 20, 22 and 23 are `make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8` in fresh clones, and the partition came out identical in all four. Run 22 (commit 374b871) gives every top figure below and the flat checks across both levels, and run 23's differences are in its record. "Partition" and "top" name the level's sign-off, a script the project's own check. The sign-off figures are in `runs/signoff.csv` (partition from run 19, top still from run 14, because run 22's top did not pass) and the records in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Event encode time, 4 x 2,048 samples | <= 8,400 smp_clk cycles | 8,218 | bench, run `test=workload`, run 22 |
| Station trigger latency | <= 30 smp_clk cycles | 10 | bench, run `test=workload`, run 22 |
| Testbench runs | all pass | every run passes (18 bench items at the top, 15 in the partition), also on both levels' netlists (24 gatesim items each) | partition, top, run 22 |
| Mutants caught, all / control | >= 26 of 30 / >= 14 of 20 | top 28 / 19, partition 29 / 20 (survivors in Weever-DDC test plan) | partition, top, run 22 |
| Line and branch coverage | >= 90% | 100% and 100% at both levels | partition, top, run 22 |
| Cells | about 86,000 | 102,731 placed cells other than fill and macros: top 19,331, partition 20,850 each (by kind in Weever-DDC plan, run 14) | `make report-cells`, run 22 |
| Partition standard-cell utilization | 52% | 52.0% as synthesized, 53.9% placed | floorplan check, run 03 |
| Die area (goal) | partition <= 820,100 um2, top <= 6,733,000 um2 | 820,018 um2; 6,732,178 um2 | partition, top, run 22 |
| Channels between partitions | <= 40 um | 39.84 um | `checks/partition_channels.tcl`, run 22 |
| Setup, every mode and corner | >= 0 | partition +0.139 ns; top +0.934 ns | partition, top, run 22 |
| Hold, every mode and corner | >= 0 | partition +0.100 ns; top +0.059 ns | partition, top, run 22 |
| Setup and hold, flat across levels | >= 0 | setup +0.121 ns, hold +0.042 ns | `checks/flat_timing.py`, run 22 |
| Hold buffers | < 8% of cell area per level | top 2.05%, partition 0.32% | `checks/hold_buffer_area.tcl`, run 22 |
| smp_clk insertion | top sinks <= 3.0 ns, partition sinks <= 5.0 ns | top sinks 2.49 to 2.96 ns, partition sinks 2.58 to 3.02 ns | `checks/clock_tree.py`, run 22 |
| smp_clk skew | <= 0.6 ns in a partition, <= 0.8 ns across the domain | at most 0.366 ns in a partition; 0.531 ns across the domain | `checks/clock_tree.py`, run 22 |
| hclk insertion and skew | <= 2.7 ns, <= 0.5 ns | 1.13 to 1.29 ns, 0.157 ns | `checks/clock_tree.py`, run 22 |
| rd_clk insertion and skew | <= 2.7 ns, <= 0.5 ns | 1.47 to 1.85 ns, 0.388 ns | `checks/clock_tree.py`, run 22 |
| Shift window | every register within 0.8 ns of the scan_clk mean | 0.33 ns late, 0.33 ns early of the mean (slow) | `checks/clock_tree.py`, run 22 |
| Clock-path slew | <= 0.5 ns at every corner and mode | **missed**: 0.516 ns in func at `clkbuf_0_u_register_bank.config_clk/A`, 1.347 ns in shift at `u_rd_clk_scan_delay.g_stage[0].u_delay/A` (slow); partition 77 ps at its register clock pins (typical) | `checks/clock_tree.py`, partition, run 22 |
| Slew, capacitance, fanout | within the SDC and Liberty limits | partition clean; top **missed** at 2 pins of one net, 1.356 ns against 1 ns at slow | partition, top, run 22 |
| Antenna, DRC, LVS | clean | clean at both levels | partition, top, run 22 |
| Scan shift | every chain | 12 chains, 7,713 flops, and the partition's 2 chains of 1,351 flops, no error | `checks/scan_shift.py`, run 22 |
| Power (workload activity) | | partition 13.70 mW, top 77.36 mW | partition, top, run 22 |
| Static IR drop | 1.5% per level | partition 0.044%, top 0.162% | partition, top, run 22 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide | `checks/topmetal2_spacing.py`, run 22 |
| Four-state reset simulation | no unknown control output | 0 unknown in 1,403,832 samples | `checks/reset_x.sh`, run 22 |

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), test plan (`doc/test_plan.rst`), design review table (`doc/design_review.rst`, rows R1 to R12, S1 to S5 and C1 to C10) and integration notes (`doc/integration.rst`, figures from run 22).
- Full RTL of both levels at the sizes of the requirements: 8 single-port and 2 two-port SRAMs, 20 filter taps, frozen at commit 4a270f9.
- Bit-exact reference model and self-checking testbench, with every reset case of the requirements mapped to a run in the test plan, the `hrdata` mutant killed and the other surviving mutants shown equivalent, and mutants and coverage above their bars at both levels, in CI.
- Constraints for both levels in both modes, with every timing exception and its reason listed in the plan, and clock paths held to 0.5 ns (derived in the plan, section Clock-path transition).
- The partition's flow from synthesis to GDS, signed off (runs 19, 20, 22 and 23), and `signoff run --release` passing on it (run 19).
- The top's flow from synthesis through routing and its three ECO passes to GDS with DRC, LVS and antennas clean in run 22, and DRC and LVS clean in run 23. The ECO's routing stall of run 19 was at the notch's inner corner, which now holds no cells (row C9).
- `make report-paths` and `make report-cells`, both in `make signoff` and run on run 22.
- CI (`make ci`): passed from a clean clone of commit baadf15 with an empty HOME in 16 minutes 29 seconds, beside a flow run; later commits change only run records and documents.

Open:
- The top's sign-off, with each miss and its figure in `signoff/pending`. Run 23 (commit 6f113af) misses on one antenna net left by the ECO's last pass, the top's latest smp_clk register at 3.035 ns, the clock edge into `clkbuf_leaf_108_clktap_leg_clock` (0.522 ns) and the shift window (0.844 ns). The shift window moved because the buffer ahead of the rd_clk delay line no longer adds delay, and that line is short by its last stage (next item).
- The top's tree-stage repair turns the last stage of the rd_clk scan-only delay line into an `sg13g2_buf_2` before the lines are marked dont_touch (runs 22 and 23).
- Release 1.0 (Weever-DDC release 1.0): not made, because it needs the above. The hand-off script and the view check ran on run 22's layout outside `make` (views within 0.016 ns of flat timing); `make handoff` has not run on a signed-off top of the current scripts.
- The stricter copy of the kit's antenna deck (section ihp-sg13g2 of the sign-off command's notes on closing) was run by hand on the top's GDS of runs 12, 14 and 22, with no marker each time; it is not part of `make signoff`.
- The locked cell limits (36,000 and 28,000 per level) are twice the requirements' estimates of 18,000 and 14,000, and so looser than the requirements; they are locked and unchanged. The placed count, 102,731 over both levels in run 22, is above the requirements' "about 86,000"; the plan explains the difference by kind.
- Weaknesses within the limits in run 22: the widest channel between partitions is 39.84 um against 40; the top's latest smp_clk register sits at 2.96 ns against 3.0 ns.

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
