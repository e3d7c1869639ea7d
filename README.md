# Weever-DDC

Weever-DDC is the digital front end of one station of a cosmic-ray radio array, in IHP SG13G2 at 100 MHz. Four hardened channel partitions (`ddc_channel`) each mix their 200 MS/s ADC stream by a quarter of the sample rate, decimate it by 4 through a 20-tap polyphase low-pass to 50 MS/s complex, run an envelope trigger and keep a 2,048-sample pre-trigger ring in two SRAMs. The top (`weever_ddc`) forms the station trigger, stamps it against the GPS pulse per second, Huffman-codes the frozen rings and packs the codes into a packet buffer that the readout controller drains over a valid/ready stream. Registers sit behind a 32-bit AHB-Lite slave.

![Routed top: the L outline with the four partitions above the ADC notch and the packet buffer in the left leg](doc/images/weever_ddc_routed.png)

**State: not signed off.** Run 13 is `make signoff` from a clean checkout of commit 74c7fb0, synthesis to sign-off at both levels. The partition `ddc_channel` gives SIGNOFF PASS. The top `weever_ddc` gives SIGNOFF FAIL on one item only: its slew and every other electrical item pass, but `signoff/pending` still held the row for run 12's slew miss, which the command fails as stale; the row has since been removed. The project's clock check missed one limit, rd_clk skew at 0.506 ns against 0.5; every other project check passes. The RTL is frozen at commit 4a270f9.

## Targets and results

"Bench" is `signoff run --only bench,mutants,coverage` on the RTL. "Partition" and "top" are run 13 (commit 74c7fb0): `make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8` in a fresh clone, which builds both levels from synthesis to GDS, runs `signoff run --record` on each level and then the project's checks on the same layout, flat across both levels where the check says so. The figures are in `runs/signoff.csv`, and the records of runs 08 to 13 in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Event encode time, 4 x 2,048 samples | <= 8,400 smp_clk cycles | 8,218 | bench, run `test=workload` |
| Station trigger latency | <= 30 smp_clk cycles | 10 | bench, run `test=workload` |
| Testbench runs | all pass | 12 of 12, also on both netlists (gatesim) | bench, partition, top |
| Mutants caught, all / control | >= 26 of 30 / >= 14 of 20 | top 27 / 19, partition 29 / 20 | bench |
| Line and branch coverage | >= 90% | 100% and 100% at both levels | bench |
| Cells | about 86,000 | 102,798 placed cells other than fill: top 19,594, partition 20,801 each | top, partition |
| Partition standard-cell utilization | 52% | 52.0% as synthesized, 53.9% placed | floorplan check, run 03 |
| Channels between partitions | <= 40 um | 39.84 um | `checks/partition_channels.tcl`, top |
| Setup, every mode and corner | >= 0 | partition +0.070 ns, top +0.384 ns | partition, top |
| Hold, every mode and corner | >= 0 | partition +0.101 ns, top +0.077 ns | partition, top |
| Setup and hold, flat across levels | >= 0 | setup +0.055 ns, hold +0.062 ns | `checks/flat_timing.py`, top |
| Hold buffers | < 8% of cell area per level | top 1.85%, partition 0.39% | `checks/hold_buffer_area.tcl`, top |
| smp_clk insertion | top sinks <= 3.0 ns, partition sinks <= 5.0 ns | top sinks 2.34 to 2.88 ns, partition sinks 2.33 to 2.93 ns | `checks/clock_tree.py`, top |
| smp_clk skew | <= 0.6 ns in a partition, <= 0.8 ns across the domain | at most 0.505 ns; 0.605 ns | `checks/clock_tree.py`, top |
| hclk insertion and skew | <= 2.7 ns, <= 0.5 ns | 0.91 to 0.94 ns, 0.026 ns | `checks/clock_tree.py`, top |
| rd_clk insertion and skew | <= 2.7 ns, <= 0.5 ns | 1.56 to 2.07 ns, **0.506 ns (missed)** | `checks/clock_tree.py`, top |
| Shift window | every register within 0.8 ns of the scan_clk mean | 0.39 ns late, 0.22 ns early of the mean (slow) | `checks/clock_tree.py`, top |
| Slew, capacitance, fanout | within the SDC and Liberty limits | clean at both levels (top: worst slew 0.840 ns at slow) | partition, top |
| Antenna, DRC, LVS | clean | clean at both levels (top: 0 antenna nets, 862 KLayout rules without a marker, LVS clean) | partition, top |
| Scan shift | every chain | 12 chains, 7,713 flops, and the partition's 2 chains of 1,351 flops, no error | `checks/scan_shift.py`, partition and top |
| Power (workload activity) | | partition 13.80 mW, top 78.56 mW | partition, top |
| Static IR drop | 1.5% per level | partition 0.038%, top 0.184% | partition, top |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide | `checks/topmetal2_spacing.py`, top |
| Four-state reset simulation | no unknown control output | 0 unknown in 1,403,832 samples | `checks/reset_x.sh` |

The routed partition, with its two ring SRAMs along the top edge and the channel between them for the `cfg_*` and `ring_*` pins:

![Routed partition](doc/images/ddc_channel_routed.png)

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), design review table (`doc/design_review.rst`) and integration notes.
- Full RTL of both levels at the sizes of the requirements: 8 single-port and 2 two-port SRAMs, 20 filter taps. The RTL is frozen at commit 4a270f9 (section RTL freeze of the specification).
- Bit-exact reference model and self-checking testbench, with mutants and coverage above their bars at both levels, in CI.
- Constraints for both levels in both modes, with every timing exception and its reason listed in the plan.
- The flow of both levels from synthesis to GDS, with a hold ECO on the routed database of each level.
- `make signoff` from a clean checkout (run 13): the partition signed off; at the top every sign-off check passes on the layout, hold in both modes at every corner, slew, antennas, DRC, LVS, equivalence, power and IR drop, and the project's checks pass but rd_clk skew.

Open:
- The top's verdict in run 13 is SIGNOFF FAIL, on the stale pending row alone. The row is removed; a sign-off run without it has yet to give the top's verdict.
- rd_clk skew 0.506 ns against 0.5 in run 13. The ECO now pads rd_clk leaves to within 0.2 ns instead of 0.3 ns; on run 13's routed database that gave 0.400 ns in the ECO's own report, not yet through sign-off.
- The clock check's clock-path slew measurement was added after run 13 started; on run 12's layout it found no clock pin over the SDC's 1 ns (worst 0.831 ns at an rd_clk leaf buffer input, at slow).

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
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's checks (hours); `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make picture` | the layout pictures in `doc/images/` |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/lib/` holds the wrappers of SRAMs, clock gates, clock muxes and synchronizers |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model and the vectors it generates |
| `flow/` | ORFS synthesis settings, SDC by level and mode, and the project's Tcl stages |
| `checks/` | the project's own checks of what `signoff` does not measure |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, plan, design review and integration notes |
| `runs/` | run table and records |
