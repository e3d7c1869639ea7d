# Weever-DDC

Weever-DDC is the digital front end of one station of a cosmic-ray radio array, in IHP SG13G2 at 100 MHz. Four hardened channel partitions (`ddc_channel`) each mix their 200 MS/s ADC stream by a quarter of the sample rate, decimate it by 4 through a 20-tap polyphase low-pass to 50 MS/s complex, run an envelope trigger and keep a 2,048-sample pre-trigger ring in two SRAMs. The top (`weever_ddc`) forms the station trigger, stamps it against the GPS pulse per second, Huffman-codes the frozen rings and packs the codes into a packet buffer that the readout controller drains over a valid/ready stream. Registers sit behind a 32-bit AHB-Lite slave.

![Routed top: the L outline with the four partitions above the ADC notch and the packet buffer in the left leg](doc/images/weever_ddc_routed.png)

**State: not signed off.** The partition is routed to GDS and its second `signoff` run failed only `electrical` (one SRAM address pin 19 ps over its slew limit) and `record`. The top is placed on its L outline with its clock trees built and is being routed. RTL is not frozen yet.

## Targets and results

"Bench" is `signoff run --only bench,mutants,coverage` on the RTL at commit e503859. "Partition sign-off" is the second full `signoff run signoff/ddc_channel.toml` (run 04, commit 3c29a82, routed layout with extracted parasitics). "Top, global route" is run 05 of the flow at commit 3c29a82 with global-route parasitics, so its figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Event encode time, 4 x 2,048 samples | <= 8,400 smp_clk cycles | 8,218 | bench, run `test=workload` |
| Station trigger latency | <= 30 smp_clk cycles | 10 | bench, run `test=workload` |
| Testbench runs | all pass | 12 of 12 | bench |
| Mutants caught, all / control | >= 26 of 30 / >= 14 of 20 | top 27 / 19, partition 29 / 20 | bench |
| Line and branch coverage | >= 90% | 100% and 100% at both levels | bench |
| Partition cells | about 18,000 | 18,499 logic cells after synthesis, 20,691 placed | partition sign-off |
| Partition standard-cell utilization | 52% | 52.0% as synthesized, 53.9% placed | floorplan check, run 03 |
| Channels between partitions | <= 40 um | 40.32 um in run 02, rounding fixed since | `checks/partition_channels.tcl` |
| Partition setup, func slow | >= 0 | +0.135 ns | partition sign-off |
| Partition hold, every corner and mode | >= 0 | +0.101 ns (fast) | partition sign-off |
| Partition hold buffers | < 8% of cell area | 0.36% (61 cells, 996 um2) | `checks/hold_buffer_area.tcl` |
| smp_clk in the partition | insertion <= 5.0 ns, skew <= 0.6 ns | 1.40 to 1.81 ns, skew 0.41 ns (slow) | `checks/clock_tree.py --partition` |
| Partition scan shift | every chain | 2 chains, 1,351 flops, no error | `checks/scan_shift.py` |
| Partition IR drop | <= 1.5% | 0.038% | partition sign-off |
| Partition DRC, LVS, routing | clean | clean, 0 router violations | partition sign-off |
| Top smp_clk insertion and skew | top sinks <= 3.0 ns, domain skew <= 0.8 ns | 2.36 to 3.30 ns, skew 0.94 ns (open) | top, global route |
| hclk, rd_clk insertion and skew | <= 2.7 ns, <= 0.5 ns | hclk 0.85 to 1.05 ns; rd_clk 1.45 to 2.73 ns, skew 1.28 ns (open) | top, global route |
| Top setup and hold | >= 0 | setup +0.275 ns; hold -0.574 ns fast (open, repair next) | top, global route |
| Top hold buffers | < 8% of cell area | 1.88% | top, global route |
| Four-state reset simulation | no unknown control output | 0 unknown in 1,403,832 samples | `checks/reset_x.sh` |

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), design review table (`doc/design_review.rst`) and integration notes.
- Full RTL of both levels at the sizes of the requirements: 8 single-port and 2 two-port SRAMs, 20 filter taps.
- Bit-exact reference model and self-checking testbench with mutants and coverage above their bars at both levels.
- Constraints for both levels in both modes, passing `signoff run --early`.
- Partition to GDS with scan, clock tree, routing, views and a sign-off run that fails only the items below.

Open:
- Partition: one slew violation on an SRAM address pin, and no recorded `runs/signoff.csv` row yet.
- Top: routing, hold repair, smp_clk domain skew (0.94 ns against 0.8 ns), rd_clk skew, GDS and its first sign-off run.
- Flat timing across both levels, top scan shift through the partitions, and RTL freeze.

## Running

The project needs the installed `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`).

The test command, which `.ci/run` calls:

    make ci

It runs the testbench, mutants and coverage of both levels, the project's check self-tests and the four-state reset simulation, the partition's flow through global placement with the floorplan check, and `signoff run --early` on both levels.

Other targets:

| Target | What it does |
|---|---|
| `make place-chan`, `make place-top` | synthesis and the project's stages through global placement |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's checks (hours) |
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
