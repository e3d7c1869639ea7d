# Weever-DDC

Weever-DDC is the digital front end of one station of a cosmic-ray radio array, in IHP SG13G2 at 100 MHz. Four hardened channel partitions (`ddc_channel`) each mix their 200 MS/s ADC stream by a quarter of the sample rate, decimate it by 4 through a 20-tap polyphase low-pass to 50 MS/s complex, run an envelope trigger and keep a 2,048-sample pre-trigger ring in two SRAMs. The top (`weever_ddc`) forms the station trigger, stamps it against the GPS pulse per second, Huffman-codes the frozen rings and packs the codes into a packet buffer that the readout controller drains over a valid/ready stream. Registers sit behind a 32-bit AHB-Lite slave.

![Placed top: the L outline with the four partitions above the ADC notch and the packet buffer in the left leg](doc/images/weever_ddc_placed.png)

**State: not signed off.** Both levels are placed on their designed floorplans at full size. Routing, GDS and the first full sign-off run are in progress and not yet recorded here.

## Targets and results

Figures from commit 5e5eb6f unless noted. "Bench" is `signoff run --only bench` on the RTL; "placed" is the slow corner with ideal clocks and placement parasitics, so it is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Event encode time, 4 x 2,048 samples | <= 8,400 smp_clk cycles | 8,218 | bench, run `test=workload` |
| Station trigger latency | <= 30 smp_clk cycles | 10 | bench, run `test=workload` |
| Testbench runs | all pass | 12 of 12 | bench, commit ee7b952 |
| Mutants caught, all modules | >= 26 of 30 | 21 of 30 (open) | `signoff --only mutants`, commit ee7b952 |
| Mutants caught, control logic | >= 14 of 20 | passed | same run |
| Partition cells | about 18,000 | about 18,700 at 20 taps (estimate), 22,140 at 24 taps | runs 01 and 03 |
| Partition standard-cell utilization | 52% | 51.9% as synthesized, 53.8% placed (24 taps) | run 02 |
| Channels between partitions | <= 40 um | 40.32 um (run 02), fixed to 39.84 um by commit 5e5eb6f | `checks/partition_channels.tcl` |
| Setup at placement, smp_clk | WNS >= -0.5 ns | partition +0.65 ns, top +0.32 ns | run 02, scan run |
| Hold, every corner and mode | met | not yet measured | |
| Hold buffers | < 8% of cell area per level | not yet measured | `checks/hold_buffer_area.tcl` |
| smp_clk insertion and skew | top <= 3.0 ns, partition <= 5.0 ns, skew 0.6 / 0.8 ns | not yet measured | `checks/clock_tree.py` |
| hclk, rd_clk insertion and skew | <= 2.7 ns, <= 0.5 ns | not yet measured | `checks/clock_tree.py` |
| Static IR drop | 1.5% per level | not yet measured | `signoff` check `ir` |
| Four-state reset simulation | no unknown control output | pass, 0 unknown in 1,403,832 samples | `checks/reset_x.sh` |

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), design review table (`doc/design_review.rst`) and integration notes.
- Full RTL of both levels at the sizes of the requirements: 8 single-port and 2 two-port SRAMs.
- Bit-exact reference model and self-checking testbench: all 12 runs pass against the model.
- Constraints for both levels in both modes, passing `signoff run --early`.
- Flow through global placement at both levels, on the rectilinear L outline at the top.

Open:
- Mutants: 21 of 30 caught over all modules, under the bar of 26. The survivors are listed in `signoff/pending`.
- Clock trees, routing, GDS, views and the first full `signoff` run at both levels.
- Coverage in CI, and RTL freeze.

## Running

The project needs the installed `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`).

The test command, which `.ci/run` calls:

    make ci

It runs the testbench and mutants of both levels, the project's check self-tests and the four-state reset simulation, the partition's flow through global placement with the floorplan check, and `signoff run --early` on both levels.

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
