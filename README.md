# Weever-DDC

Weever-DDC is the digital front end of one station of a cosmic-ray radio array, in IHP SG13G2 at 100 MHz. Four hardened channel partitions (`ddc_channel`) each mix their 200 MS/s ADC stream by a quarter of the sample rate, decimate it by 4 through a 20-tap polyphase low-pass to 50 MS/s complex, run an envelope trigger and keep a 2,048-sample pre-trigger ring in two SRAMs. The top (`weever_ddc`) forms the station trigger, stamps it against the GPS pulse per second, Huffman-codes the frozen rings and packs the codes into a packet buffer that the readout controller drains over a valid/ready stream. Registers sit behind a 32-bit AHB-Lite slave.

![Routed top: the L outline with the four partitions above the ADC notch and the packet buffer in the left leg](doc/images/weever_ddc_routed.png)

**State: signed off.** Run 14 is `make signoff` from a clean checkout of commit 409b780: both levels from synthesis to GDS, then `signoff run --record` on each level and the project's checks. The partition `ddc_channel` and the top `weever_ddc` both give SIGNOFF PASS, and every project check passes on the same layout, flat across both levels. `signoff/pending` is empty (removed). The RTL is frozen at commit 4a270f9.

## Targets and results

"Bench" is `signoff run --only bench,mutants,coverage` on the RTL. "Partition" and "top" are run 14 (commit 409b780): `make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8` in a fresh clone, which builds both levels from synthesis to GDS, runs `signoff run --record` on each level and then the project's checks on the same layout, flat across both levels where the check says so. The figures are in `runs/signoff.csv`, and the records of runs 08 to 14 in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Event encode time, 4 x 2,048 samples | <= 8,400 smp_clk cycles | 8,218 | bench, run `test=workload` |
| Station trigger latency | <= 30 smp_clk cycles | 10 | bench, run `test=workload` |
| Testbench runs | all pass | 12 of 12, also on both netlists (gatesim) | bench, partition, top |
| Mutants caught, all / control | >= 26 of 30 / >= 14 of 20 | top 27 / 19, partition 29 / 20 | bench |
| Line and branch coverage | >= 90% | 100% and 100% at both levels | bench |
| Cells | about 86,000 | 102,836 placed cells other than fill and macros: top 19,632, partition 20,801 each | instance count of run 14's final databases, read by hand with OpenROAD (no project script) |
| Partition standard-cell utilization | 52% | 52.0% as synthesized, 53.9% placed | floorplan check, run 03 |
| Channels between partitions | <= 40 um | 39.84 um | `checks/partition_channels.tcl`, top |
| Setup, every mode and corner | >= 0 | partition +0.070 ns, top +0.374 ns | partition, top |
| Hold, every mode and corner | >= 0 | partition +0.101 ns, top +0.083 ns | partition, top |
| Setup and hold, flat across levels | >= 0 | setup +0.055 ns, hold +0.058 ns | `checks/flat_timing.py`, top |
| Hold buffers | < 8% of cell area per level | top 1.85%, partition 0.39% | `checks/hold_buffer_area.tcl`, top |
| smp_clk insertion | top sinks <= 3.0 ns, partition sinks <= 5.0 ns | top sinks 2.34 to 2.88 ns, partition sinks 2.33 to 2.93 ns | `checks/clock_tree.py`, top |
| smp_clk skew | <= 0.6 ns in a partition, <= 0.8 ns across the domain | at most 0.505 ns; 0.602 ns | `checks/clock_tree.py`, top |
| hclk insertion and skew | <= 2.7 ns, <= 0.5 ns | 0.91 to 0.94 ns, 0.027 ns | `checks/clock_tree.py`, top |
| rd_clk insertion and skew | <= 2.7 ns, <= 0.5 ns | 1.66 to 2.07 ns, 0.403 ns | `checks/clock_tree.py`, top |
| Shift window | every register within 0.8 ns of the scan_clk mean | 0.40 ns late, 0.23 ns early of the mean (slow) | `checks/clock_tree.py`, top |
| Slew, capacitance, fanout | within the SDC and Liberty limits | clean at both levels (top: worst slew 0.852 ns at slow) | partition, top |
| Clock-path slew | within the SDC's 1 ns at every corner and mode | worst 0.812 ns at slow over 14,022 clock pins, flat across both levels | `checks/clock_tree.py`, top |
| Antenna, DRC, LVS | clean | clean at both levels (top: 0 antenna nets, 862 KLayout rules without a marker, LVS clean) | partition, top |
| Scan shift | every chain | 12 chains, 7,713 flops, and the partition's 2 chains of 1,351 flops, no error | `checks/scan_shift.py`, partition and top |
| Power (workload activity) | | partition 13.80 mW, top 78.61 mW | partition, top |
| Static IR drop | 1.5% per level | partition 0.038%, top 0.180% | partition, top |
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
- `make signoff` from a clean checkout (run 14, 2 hours 23 minutes at eight threads): both levels signed off, with hold in both modes at every corner, slew, antennas, DRC, LVS, equivalence, power and IR drop, and every project check passing on the same layout.

Open:
- Nothing that sign-off or the project's checks measure.
- Weaknesses within the limits: the partition's setup margin is 0.070 ns at slow; the rd_clk leaf buffer `clkbuf_leaf_31_rd_clk_root` sees a 0.812 ns input edge at slow, within the SDC's 1 ns but slow for a clock; the widest channel between partitions is 39.84 um against 40.
- Antennas behind the partitions' edges, which the abstract does not show, are checked by sign-off only as far as its deck sees them. A stricter copy of the kit's antenna deck (section ihp-sg13g2 of the sign-off command's notes on closing) gave no marker on the top's GDS of runs 12 and 14, run by hand; it is not part of `make signoff`.
- The locked cell limits (36,000 and 28,000 per level) are twice the requirements' estimates of 18,000 and 14,000, and so looser than the requirements; they are locked and unchanged. The placed count, 102,836 over both levels, is above the requirements' "about 86,000".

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
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's checks (about 2 hours 23 minutes at eight threads, run 14); `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make picture` | the layout pictures in `doc/images/` |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/lib/` holds the wrappers of SRAMs, clock gates, clock muxes and synchronizers |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model and the vectors it generates |
| `flow/` | ORFS synthesis settings, SDC by level and mode, and the project's Tcl stages |
| `checks/` | the project's own checks of what `signoff` does not measure |
| `signoff/` | sign-off configurations and locked limits, with a pending list while anything is open |
| `doc/` | specification, plan, design review and integration notes |
| `runs/` | run table and records |
