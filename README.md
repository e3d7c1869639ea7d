# Weever-DDC

Weever-DDC is the digital front end of one station of a cosmic-ray radio array, in IHP SG13G2 at 100 MHz. Four hardened channel partitions (`ddc_channel`) each mix their 200 MS/s ADC stream by a quarter of the sample rate, decimate it by 4 through a 20-tap polyphase low-pass to 50 MS/s complex, run an envelope trigger and keep a 2,048-sample pre-trigger ring in two SRAMs. The top (`weever_ddc`) forms the station trigger, stamps it against the GPS pulse per second, Huffman-codes the frozen rings and packs the codes into a packet buffer that the readout controller drains over a valid/ready stream. Registers sit behind a 32-bit AHB-Lite slave.

![Routed top: the L outline with the four partitions above the ADC notch and the packet buffer in the left leg](doc/images/weever_ddc_routed.png)

**State: not signed off.** The partition `ddc_channel` gives SIGNOFF PASS (run 05, commit 4e1a358). The top `weever_ddc` is routed to GDS on its L outline, with DRC and LVS clean, but its first whole sign-off run (run 07) failed on hold, slew, clock slew, antennas and the domain's clock skew. Everything open stands in `signoff/pending` with its figure. The RTL is not frozen.

## Targets and results

"Bench" is `signoff run --only bench,mutants,coverage` on the RTL. "Partition" is run 05, the partition's passing `signoff` run. "Top" is run 07: the top rebuilt at commit 4a270f9, its `signoff` run and the project's checks on the same layout, flat across both levels where the check says so.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Event encode time, 4 x 2,048 samples | <= 8,400 smp_clk cycles | 8,218 | bench, run `test=workload` |
| Station trigger latency | <= 30 smp_clk cycles | 10 | bench, run `test=workload` |
| Testbench runs | all pass | 12 of 12, also on both netlists (gatesim) | bench, partition, top |
| Mutants caught, all / control | >= 26 of 30 / >= 14 of 20 | top 27 / 19, partition 29 / 20 | bench |
| Line and branch coverage | >= 90% | 100% and 100% at both levels | bench |
| Cells | about 86,000 | 86,867 (partition 18,499 logic cells, 20,691 placed) | top, partition |
| Partition standard-cell utilization | 52% | 52.0% as synthesized, 53.9% placed | floorplan check, run 03 |
| Channels between partitions | <= 40 um | 39.84 um | `checks/partition_channels.tcl`, top |
| Setup, every mode and corner | >= 0 | partition +0.070 ns, top +0.279 ns | partition, top |
| Setup, flat across levels | >= 0 | -1.335 ns (open: scan_in into the capture flops) | `checks/flat_timing.py`, top |
| Hold, every corner and mode | >= 0 | partition +0.006 ns; top -0.334 ns func, -0.872 ns shift (open) | partition, top |
| Hold buffers | < 8% of cell area per level | partition 0.36%, top 1.49% | `checks/hold_buffer_area.tcl`, top |
| smp_clk insertion | top sinks <= 3.0 ns, partition sinks <= 5.0 ns | 1.97 to 2.97 ns, 2.62 to 3.15 ns | `checks/clock_tree.py`, top |
| smp_clk skew | <= 0.6 ns in a partition, <= 0.8 ns across the domain | at most 0.45 ns; 1.185 ns (open) | `checks/clock_tree.py`, top |
| hclk insertion and skew | <= 2.7 ns, <= 0.5 ns | 0.89 to 0.92 ns, 0.03 ns | `checks/clock_tree.py`, top |
| rd_clk insertion and skew | <= 2.7 ns, <= 0.5 ns | 1.37 to 1.97 ns, 0.597 ns (open) | `checks/clock_tree.py`, top |
| Shift window | every register within 0.8 ns of the scan_clk mean | 0.889 ns (open) | `checks/clock_tree.py`, top |
| Scan shift | every chain | 12 chains, 7,713 flops, no error | `checks/scan_shift.py`, top |
| Static IR drop | 1.5% per level | partition 0.038%, top 0.154% | partition, top |
| DRC, LVS, routing | clean | clean at both levels | partition, top |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide | `checks/topmetal2_spacing.py`, top |
| Four-state reset simulation | no unknown control output | 0 unknown in 1,403,832 samples | `checks/reset_x.sh` |

The routed partition, with its two ring SRAMs along the top edge and the channel between them for the `cfg_*` and `ring_*` pins:

![Routed partition](doc/images/ddc_channel_routed.png)

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), design review table (`doc/design_review.rst`) and integration notes.
- Full RTL of both levels at the sizes of the requirements: 8 single-port and 2 two-port SRAMs, 20 filter taps.
- Bit-exact reference model and self-checking testbench, with mutants and coverage above their bars at both levels, in CI.
- Constraints for both levels in both modes.
- The partition, signed off.
- The top routed to GDS with DRC, LVS, equivalence, crossings, power and IR drop passing.

Open (see `signoff/pending` and runs 06 and 07):
- Top hold after routing, in both modes: a scripted hold ECO on the routed database is the next step.
- Top slew at the packet buffer's pins, clock-pin slew at three coder registers, and two antenna nets.
- smp_clk skew across the domain (1.185 ns against 0.8 ns), rd_clk skew (0.597 ns against 0.5 ns) and the shift window (0.889 ns against 0.8 ns).
- Flat timing: the scan_in paths into the partitions' capture flops need the partition's exception at the top, and flat hold misses as above.
- RTL freeze, declared once the top's layout calls for no more RTL change.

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
