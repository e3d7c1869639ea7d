# Weever-DDC

Weever-DDC is the digital front end of one station of a cosmic-ray radio array, in IHP SG13G2 at 100 MHz. Four hardened channel partitions (`ddc_channel`) each mix their 200 MS/s ADC stream by a quarter of the sample rate, decimate it by 4 through a 20-tap polyphase low-pass to 50 MS/s complex, run an envelope trigger and keep a 2,048-sample pre-trigger ring in two SRAMs. The top (`weever_ddc`) forms the station trigger, stamps it against the GPS pulse per second, Huffman-codes the frozen rings and packs the codes into a packet buffer that the readout controller drains over a valid/ready stream. Registers sit behind a 32-bit AHB-Lite slave.

![Routed top of the head, run 51 (the ECO's final layout, signed off): the L outline with the four partitions above the ADC notch and the packet buffer in the left leg](doc/images/weever_ddc_routed.png)

**State: the head's layout passes sign-off at both levels and every project check, `signoff run --release` and `make handoff` pass on it, and two clean runs build it identically; release 1.2.1 is not yet declared, because the recorded clean run exited 2 on two items that were then mended in files that build nothing.** The head carries two design mends: the decimator's products are 28 bits wide, because (-32768) x (-2048) = +2^26 wrapped to -2^26 at 27 bits (commit 2c12bec, a change of the locked partition RTL), and release 1.2's RTL patch loads the bridge's answer and acknowledge only from terms that an `smp_rst_n` assertion cannot raise (commit fabc0fc, `make check-bridge-reset`). The crossing reasons state the same-edge loads that the RTL has (commit 8f01646), and the final and hold-ECO parasitics are scaled as sign-off extracts them (commit 2c12bec). The top's global-route stage routes every clock net alone and gives a clock net the route alone where its route among the signals is much longer, and the top's timing passes were mended for the consequences (commits 9c162a9, 0075cd0, ff38964 and 93d751c; run record 47). Commit 801e1be mends the two misses of run 49 in the tree stages: a ring or packet buffer macro joins only a leaf that drives registers, not one that drives clock gates (the partition's smp_clk skew fell from 0.888 to 0.384 ns, design review row E24), and the top's tree stage moves a register that stands far from the others of its leaf to a leaf near it (run 49's 193.33 ps clock slew at `u_event_coder.tag_valid[1]`, row E25). Run 51, `make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8` from a clean clone of commit 801e1be, with the ECO's frozen exceptions of commit 7eb8c88 pulled in before the top's sign-off, exited 2 after 3 hours 50 minutes. The partition passed (SIGNOFF PASS, setup +0.251 ns, hold +0.100 ns, 11.71 mW). The ECO's top failed only `clocks`, on the two rows of `signoff/pending` that still listed run 49's slew miss, which run 51 no longer has (worst register clock pin 82.4 ps at typical), and `checks/eco_clock_wires.py` failed on one clock net whose sink the ECO had sized up in place, which the check, reading pin names only, took for a rerouted net. Commit bd64bd2 empties the pending list and makes the check count such a net as changed, as the ECO does; it changes no file that builds the layout. On run 51's layout from commit bd64bd2 the ECO's top gives SIGNOFF PASS with 31 checks (setup +0.143 ns, hold +0.0578 ns, 64.21 mW for the whole block), the clock-wire check passes, `signoff run --release` passes on both levels, and `make handoff` passes with the top's LEF pins equal to those of the base top. Run 52, a second clean run of commit 801e1be, built the same final netlists, DEF and databases at both levels. Release 1.2.1 is declared once a recorded clean run of the head exits 0 (run record 48). Until then, release 1.1 (commit 4bf55e8) is the last release whose commit rebuilds a layout that passes every check; release 1.2's run 36 layout passed, but its commit does not rebuild it, and both carry the two faults above.

Before these mends, commit 0d9d0cc held release 1.1's clock wires through the ECO's detailed routes (run record 45), after commit a4ae96a made the ECO repeat and judge every endpoint (run record 37) and commit abd19cb kept the incremental global route off untouched nets (run record 42). CI (`make ci` through `.ci/run`) passed 5 of 5 parts from a clean clone of commit 4af1bb2 (after the flow and check changes of commits 801e1be, bd64bd2 and 4af1bb2) with an empty HOME in 22 minutes; the commit after it changes documents only. Commit 23e67b9 gave each release 1.2 test an initial block of its own, which took the ECO bench's compile from about 20 minutes to 76 s.

Release 1.2, as made from run 36: Release 1.2 adds the `PPS_PERIOD` register (0x034), `STATUS` bit 3 and the `ID` value 0x5744_4302 (Weever-DDC interface, section Release 1.2 addition) as a functional ECO on release 1.1's routed top, with the partition untouched. Release 1.2 is the commit that first carries this paragraph: the design and flow of commit 998e6ac, the cell-kinds report of commit 1ff0822, and run 36's figures in `runs/signoff.csv`. Run 36, `make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8` from a clean checkout of commit 998e6ac, rebuilt release 1.1 (the top's final netlist, DEF and database identical to run 34's), applied the ECO and signed off both levels: SIGNOFF PASS for `ddc_channel` and for the ECO's top `weever_ddc_eco`, every goal met and every project check passing but the cell-kinds report, which could not classify the ECO's 471 new gates and strong drivers, so the run exited 2 after 2 hours 11 minutes. Commit 1ff0822 gave that report the ECO's names and `make report-cells` from it passes on run 36's layout. On run 36's layout `signoff run --release` passes on both levels (30 checks for the partition, 32 for the ECO's top with the record check), and `make handoff` wrote and checked the hand-off with the ECO's top, its LEF pins equal to release 1.1's. The committed RTL, testbench, vectors and release 1.1's scripts are unchanged, and release 1.2's RTL, testbench and model changes are the patches in `eco/` that `make eco-src` applies to a copy under `build/`. The ECO is described in Weever-DDC release 1.2 ECO (`doc/eco.rst`), its review in rows E1 to E13 of the design review, and the release in Weever-DDC release notes, section Release 1.2, with every figure before and after the ECO and the known weaknesses. CI (`make ci`) passed from a clean clone of commit 1ff0822 with an empty HOME in 18 minutes; the commits after it change documents and run records only.

Release 1.1 is commit 4bf55e8, the design and scripts of commit 15f7bd2 with run 34's figures: run 34, `make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8` from a clean checkout of commit 15f7bd2, exited 0 in 1 hour 16 minutes with SIGNOFF PASS for `ddc_channel` and `weever_ddc`, every goal met and every project check passing, and `signoff run --release` and `make handoff` passed on its layout. Run 35 repeated it without `--record` and built identical final netlists, DEF and parasitics. From release 1.2 on, `make signoff` signs off the ECO's top in place of release 1.1's; release 1.1's top configuration (`signoff/weever_ddc.toml`) reads the release 1.1 top that the same build makes first, and run 36 did not run it.

Release 1.1 lowers the block's power at the workload without changing its function: 11.60 mW per partition and 64.51 mW for the whole block, against release 1.0's 13.70 and 77.40 mW (15.3% and 16.7% less; the goals are 12.3 and 69.6 mW). The saving comes from smaller clock-tree buffers without dummy loads at both levels, and from clock gates on the partition's registers that hold, which were read for faults against the requirements and the plan before they were built (rows P1 to P3 of the design review), are proved equal to release 1.0's RTL output by output, and pass the locked testbench, mutants and coverage. Throughput and trigger latency stay at 8,218 and 10 cycles. The analysis, the estimates and the runs are in the run record of runs 32 to 34 (Release 1.0's power at the workload, and the fixes for release 1.1).

Release 1.0 is commit 961541b (the design and scripts of commit eaa7128 with run 29's figures), and it stays buildable from its own checkout: run 29 (`make signoff SIGNOFF_FLAGS=--record` from commit eaa7128) and run 31 (the same without `--record`) give SIGNOFF PASS at both levels, `signoff run --release` passes on both levels of run 31's layout, and `make handoff` wrote the hand-off from it. The release notes give its figures in section Release 1.0.

## Targets and results

Each figure names its run. Run 51 (`make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8` from a clean clone of commit 801e1be, run record 48) gives every figure below unless another run is named. Its partition figures come from the run's own sign-off; the top's sign-off figures and the clock-wire check come from the same layout judged again from commit bd64bd2, which changes the pending list and that check only. "Partition" and "top" name the level's sign-off (the top is the ECO's configuration, `signoff/weever_ddc_eco.toml`), a script the project's check of that name on the run's layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Event encode time, 4 x 2,048 samples | <= 8,400 smp_clk cycles; release 1.2 goal 8,218 | 8,218 | bench, run `test=workload`, run 51 |
| Station trigger latency | <= 30 smp_clk cycles; release 1.2 goal 10 | 10 | bench, run `test=workload`, run 51 |
| Testbench runs | all pass | every run passes (18 bench items at the top with the release 1.2 tests and `full_scale`, 15 in the partition), also on both levels' netlists (24 gatesim items each); the 2^32-cycle case by `checks/pps_wrap.sh` | partition, top, `checks/pps_wrap.sh`, run 51 |
| Mutants caught, all / control | >= 26 of 30 / >= 14 of 20 | top 29 / 19, partition 29 / 19 (survivors in Weever-DDC test plan) | partition, top, run 51 |
| Line and branch coverage | >= 90% | 100% and 100% at both levels | partition, top, run 51 |
| Cells | about 86,000 | 103,725 placed cells other than fill and macros: top 19,545, partition 21,045 each | `make report-cells`, run 51 |
| Partition standard-cell utilization | 52% | 53.0% as synthesized by the floorplan check's measure (its band is 51 to 53%), in the outline frozen at 226 rows; the 28-bit products added the cells (CI on commit bc5a50e, the head's partition RTL and placement flow) | floorplan check |
| Die area (goal) | partition <= 820,100 um2, top <= 6,733,000 um2 | 820,018 um2; 6,732,178 um2 | partition, top, run 51 |
| Channels between partitions | <= 40 um | 39.84 um | `checks/partition_channels.tcl`, run 51 |
| Setup, every mode and corner | >= 0 | partition +0.251 ns; top +0.143 ns | partition, top, run 51 |
| Hold, every mode and corner | >= 0 | partition +0.100 ns; top +0.0578 ns | partition, top, run 51 |
| Setup and hold, flat across levels | >= 0 | setup +0.069 ns, hold +0.013 ns | `checks/flat_timing.py`, run 51 |
| Hold buffers | < 8% of cell area per level | top 1.85%, partition 0.70% | `checks/hold_buffer_area.tcl`, run 51 |
| smp_clk insertion | top sinks <= 3.0 ns, partition sinks <= 5.0 ns | top sinks 2.26 to 2.80 ns, partition sinks 2.37 to 3.00 ns (slow) | `checks/clock_tree.py`, run 51 |
| smp_clk skew | <= 0.6 ns in a partition, <= 0.8 ns across the domain | 0.384 ns in each partition; 0.736 ns across the domain (slow) | `checks/clock_tree.py`, run 51 |
| hclk insertion and skew | <= 2.7 ns, <= 0.5 ns | 1.16 to 1.30 ns, 0.146 ns | `checks/clock_tree.py`, run 51 |
| rd_clk insertion and skew | <= 2.7 ns, <= 0.5 ns | 1.34 to 1.61 ns, 0.271 ns | `checks/clock_tree.py`, run 51 |
| Shift window | every register within 0.8 ns of the scan_clk mean | 0.39 ns late, 0.66 ns early of the mean (slow) | `checks/clock_tree.py`, run 51 |
| Clock-path slew | <= 0.5 ns at every corner and mode; 150 ps at register clock pins at typical (sign-off) | 0.450 ns at slow in both modes, at the partition's envelope clock gate (`u_chan0/u_envelope.u_order_gate.u_gate/CLK`); register clock pins at typical 82.4 ps at the top, 106.25 ps in the partition | `checks/clock_tree.py`, partition, top, run 51 |
| Slew, capacitance, fanout | within the SDC and Liberty limits | clean at both levels | partition, top, run 51 |
| Antenna, DRC, LVS | clean | clean at both levels | partition, top, run 51 |
| Scan shift | every chain | 12 chains, 7,800 flops, and the partition's 2 chains of 1,364 flops, no error | `checks/scan_shift.py`, run 51 |
| Power at the workload (goal) | partition <= 12.3 mW, whole block <= 69.6 mW | partition 11.71 mW, whole block 64.21 mW | partition, top, run 51 |
| Static IR drop | 1.5% per level | partition 0.035%, top 0.092% | partition, top, run 51 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide | `checks/topmetal2_spacing.py`, run 51 |
| Four-state reset simulation | no unknown control output | 0 unknown in 1,403,832 samples, on the release 1.2 RTL | `checks/reset_x.sh`, run 51 |
| Clock gates equal to release 1.0 | every output of each gated module | 6 proofs pass | `checks/gating_equivalence.sh`, run 51 |
| Bridge under reset skew | every read OKAY with its value or the two-cycle ERROR | passes on the patched RTL | `checks/bridge_reset_skew.sh`, run 51 |
| ECO size (goals) | at most 1,400 cells added, none moved | 825 added, 0 moved; 355 removed by the edit stage | top, ECO's edit log, run 51 |
| Start layout kept | ports, pins, pin order, outline, placement and clock tree of the top that the base flow builds | unchanged but for the 351 listed removed cells and 35 new clock sinks; of its 763 clock nets 745 keep their wires and 18 changed sinks | top's frozen check, `checks/eco_clock_wires.py`, run 51 |
| Two clean runs | the same final netlists and DEF | runs 51 and 52 (commit 801e1be): final netlists, DEF and databases identical at both levels, GDS equal by `strmcmp` | run record 48 |
| Hand-off | views within 0.025 ns of flat timing, LEF pins as release 1.1's | 135 files, 199 MB; views optimistic by at most 0.025 ns; 286 pins equal in name, order, direction, use and shapes to the base top's, whose floorplan, macro and pin scripts and RTL are release 1.1's unchanged | `make handoff`, run 51 |

### Release 1.2 against release 1.1

Run 36 against run 34 for the top figures that moved; the partition's are equal. The release notes list every other.

| Target | Limit | Run 34 (release 1.1) | Run 36 (release 1.2) | Source |
|---|---|---|---|---|
| Power at the workload, whole block (goal) | <= 69.6 mW | 64.51 mW | 64.73 mW | top |
| Setup / hold, every mode and corner | >= 0 | +0.960 / +0.063 ns | +0.665 / +0.059 ns | top |
| Setup / hold, flat across levels | >= 0 | +0.089 / +0.047 ns | +0.089 / +0.044 ns | `checks/flat_timing.py` |
| smp_clk top sinks / skew across the domain, slow | <= 3.0 ns / <= 0.8 ns | 1,723 sinks, 2.39 to 2.89 ns / 0.526 ns | 1,757 sinks, 2.41 to 2.91 ns / 0.506 ns | `checks/clock_tree.py` |
| Shift window, early / late of the mean, slow | <= 0.8 ns | 0.49 / 0.25 ns | 0.52 / 0.24 ns | `checks/clock_tree.py` |
| Placed cells / cell area, top | cells <= 36,000 | 19,231 / 311,335 um2 | 19,618 / 317,504 um2 | top |
| Scan chains 8 and 9 | | 859 and 860 flops | 879 and 874 flops | `checks/scan_shift.py` |

### Release 1.1 against release 1.0

Run 34 against release 1.0's run 29, for the figures that release 1.1 set out to change or had to keep. The release notes give the rest, and the power by kind.

| Target | Limit | Run 29 (release 1.0) | Run 34 (release 1.1) | Source |
|---|---|---|---|---|
| Power at the workload (goal) | partition <= 12.3 mW, whole block <= 69.6 mW | 13.70 mW; 77.40 mW | 11.60 mW; 64.51 mW | partition, top |
| Throughput and trigger latency (goals) | 8,218 and 10 cycles | 8,218 and 10 | 8,218 and 10 | bench, `test=workload` |
| Sign-off | SIGNOFF PASS | PASS at both levels | PASS at both levels, every goal met | partition, top |
| Setup / hold, every mode and corner | >= 0 | partition +0.139 / +0.100 ns; top +0.711 / +0.040 ns | partition +0.097 / +0.100 ns; top +0.960 / +0.063 ns | partition, top |
| Setup and hold, flat across levels | >= 0 | +0.121 / +0.027 ns | +0.089 / +0.047 ns | `checks/flat_timing.py` |
| Clock-path slew | <= 0.5 ns at every corner and mode | 0.347 ns | 0.390 ns | `checks/clock_tree.py` |
| smp_clk top sinks / skew across the domain, slow | <= 3.0 ns / <= 0.8 ns | 2.32 to 2.79 ns / 0.503 ns | 2.39 to 2.89 ns / 0.526 ns | `checks/clock_tree.py` |
| Shift window, early / late of the mean, slow | <= 0.8 ns | 0.49 / 0.28 ns | 0.49 / 0.25 ns | `checks/clock_tree.py` |
| Hold buffers | < 8% of cell area | top 1.86%, partition 0.32% | top 1.85%, partition 0.89% | `checks/hold_buffer_area.tcl` |
| Mutants caught, all / control | >= 26 of 30 / >= 14 of 20 | top 28 / 19, partition 29 / 20 | 28 / 19 at both levels | partition, top |
| Die area (goal) | partition <= 820,100 um2, top <= 6,733,000 um2 | 820,018 um2; 6,732,178 um2 | as run 29 | partition, top |
| Static IR drop | 1.5% per level | partition 0.044%, top 0.138% | partition 0.040%, top 0.131% | partition, top |

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), test plan (`doc/test_plan.rst`), design review table (`doc/design_review.rst`, rows R1 to R12, S1 to S5, C1 to C12, P1 to P6 and E1 to E25), integration notes (`doc/integration.rst`, the head's moved figures from run 51, release 1.2's from run 36, others from run 34 where it is named, and otherwise from the run that each figure names) and the ECO plan (`doc/eco.rst`).
- Full RTL of both levels at the sizes of the requirements: 8 single-port and 2 two-port SRAMs, 20 filter taps, frozen at commit 4a270f9; since then only the partition's clock gates of release 1.1 (commit d1d8f75), whose reason is the power report and which `checks/gating_equivalence.sh` proves equal to release 1.0's modules.
- Bit-exact reference model and self-checking testbench, locked since release 1.1, with every reset case of the requirements mapped to a run in the test plan, and mutants and coverage above their bars at both levels, in CI. Release 1.2's tests and model are `eco/tb.patch` and `eco/model.patch`, with runs for every case of the specification's release 1.2 addition and for release 1.1's two mutant survivors, which they catch.
- Constraints for both levels in both modes, with every timing exception and its reason listed in the plan, and clock paths held to 0.5 ns (derived in the plan, section Clock-path transition).
- Release 1.0: commit 961541b, runs 29 and 31, `signoff run --release` and `make handoff` on run 31's layout.
- Release 1.1: the power analysis of release 1.0 with each fix's estimate (`make report-power`, run record 32); power, throughput and latency goals in each level's configuration; smaller clock trees at both levels; seven more clock gates in the partition, with rows P1 to P5 of the design review (P6 for the far macro clock copies); the scan-only delay lines placed and sized once in the top's tree stage; far macro clock copies as `sg13g2_buf_16`; pin antenna areas in the partition abstract and both hand-off LEFs. Run 34 (`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit 15f7bd2) exited 0 with SIGNOFF PASS at both levels and every project check; `signoff run --release` passes on both levels of its layout (30 and 31 checks) and `make handoff` passes on it (132 files, partition views within 0.020 ns of flat timing). `signoff/pending` was empty at that release.
- Release 1.2: the specification's addition, the RTL patch, the functional ECO on release 1.1's routed top (`flow/weever_ddc_eco`, `make signoff`), its review (rows E1 to E13), its sign-off configuration with the frozen release 1.1 layout and the ECO's size as goals, run 36, `signoff run --release` on both levels and `make handoff` on its layout, and CI.
- CI (`make ci`) on the release 1.1 changes: passed from a clean clone of commit e916128 with an empty HOME in 12 minutes, beside the release checks on run 34's layout, and again of commit a660425 (documents only after 4bf55e8) in 17 minutes; before, from clean clones of commits 79ebf6f (21 minutes) and 19fac1a (15 minutes).

Open:
- The top's slow nets after routing (12 in run 29's first ECO pass, 31 in run 34's) are mostly the partition's output pins behind `sg13g2_buf_1` port buffers and the partition-edge nets with their antenna diodes. A stronger port buffer changed the top's placement for the worse (runs 24, 25 and 32) and was taken back, so the ECO still mends them (rows C2 and P5).
- The top's placement in runs 33 and 34 is 3% longer than release 1.0's, and global routing needs more extra rounds (43 in run 34 against 16 in run 31).
- The locked testbench of release 1.1 leaves two mutants alive (one per level, listed in the test plan); release 1.2's patched bench catches both, and the partition's configuration and release 1.2's top run it, while release 1.1's top still runs the locked bench.
- The top's registers that hold, about 570 flops (2.4 mW by estimate), are not gated.
- The stricter copy of the kit's antenna deck (section ihp-sg13g2 of the sign-off command's notes on closing), run by hand and not part of `make signoff`, marked one gate on release 1.0's top at a ratio of 200.16 against 200, which those notes let stand up to 220, and nothing on the tops of runs 33 and 34.
- The locked cell limits (36,000 and 28,000 per level) are twice the requirements' estimates of 18,000 and 14,000, and so looser than the requirements; they are locked and unchanged. The placed count, 103,374 over both levels in run 36, is above the requirements' "about 86,000"; the plan explains the difference by kind.
- Weaknesses within the limits in run 36: the partition's setup is +0.097 ns on the ring read path behind its clock gate (row P1); the top's setup fell to +0.665 ns on the ECO's copied period incrementer; flat hold is +0.044 ns in shift at fast; the shift window's early side is 0.52 of 0.8 ns; the widest channel between partitions is 39.84 um against 40.
- Release 1.2.1 is not declared: run 51, the recorded clean run of commit 801e1be, exited 2, on two stale pending rows and on the clock-wire check's reading of a resized sink, both mended in commit bd64bd2, which builds nothing (run record 48). Its layout passes from commit bd64bd2, and run 52 builds it identically, but no recorded clean run of the head has yet exited 0.
- Weaknesses within the limits in run 51: the top's setup is +0.143 ns, on the bridge's answer from a partition's `cfg_rdata` (`u_chan0/cfg_rdata[15]` to `u_register_bank.bridge_rdata[27]`), against +0.665 ns in run 36; flat hold is +0.013 ns; the worst clock-path slew is 0.450 ns of 0.5 at the partition's envelope clock gate, which the partition's tree hangs on one leaf with three other clock gates, 429 um from their median (run 51's final database); the shift window's early side is 0.66 of 0.8 ns; the domain's smp_clk skew is 0.736 of 0.8 ns; the hand-off views are optimistic by up to 0.025 ns, the check's tolerance, in shift at slow; the partition's utilization as synthesized is 53.0%, at the edge of the floorplan check's band around the requirements' 52%.
- `clock_adopt_outliers` measures a register against the median of its leaf's registers, so on a leaf of two groups of equal size the group that the median does not fall in moves (one register of run 49's placement went to a copy of its leaf buffer so); it runs on the top only.
- From the global-route stage on, the top's base flow is no longer release 1.1's (row E22): the clock routes taken alone leave global-routing edges over capacity, which the detailed router clears, and the overflow after the merge has not been measured.
- The bridge check gives the reset the skew of the fault (the synchronizers late). The opposite skew, with the reset reaching the register that is read before `bridge_acknowledge` in the cycle in which the request arrives, could end a read OKAY with the cleared value and is not modelled (row E19).
- Release 1.2.1 (rows E16 and E17, run records 38, 42 and 45): commit abd19cb removed the upper-leg trunk's slew miss of runs 38 and 39. The ECO's detailed routes moved release 1.1's clock nets whose pins they do not change (30 in runs 42 and 44, by a few um each), and `make check-eco-clock-wires` failed. Commit 0d9d0cc holds those wires as FIXED paths, with cells kept clear of them. Only its edit stage has been built (run 45, none rerouted). Two clean runs, `--release` and the hand-off are still to be done. The dont-touch flag, putting the wires back after each route, and special wires in a route session of its own, from the DEF or from the database, did not keep them without violations or shorts. Two clean runs of commit abd19cb, runs 42 and 44, built the same final netlist, DEF and database and fail only that check; `signoff run --release` and `make handoff` were not run on runs 38, 39, 42 and 44.
- Release 1.2's ECO reuses database nets however far their drivers stand (row E13), crowds the register bank's area (row E6) and fills 8 of the 15 smp_clk leaves it uses to 8 sinks (row E9); its passes on extracted wires gave 11 nets strong drivers in run 36. The 2^32-cycle case of `PPS_PERIOD` runs only on the RTL, as `checks/pps_wrap.sh`.

## Running

The project needs the installed `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`).

The test command, which `.ci/run` calls:

    make ci

It runs the testbench, mutants and coverage of both levels, the lock, design and testbench of release 1.2's configuration on the patched copy, the project's check self-tests and the four-state reset simulation, the partition's flow through global placement with the floorplan check, and `signoff run --early` on both levels.

Other targets:

| Target | What it does |
|---|---|
| `make place-chan`, `make place-top` | synthesis and the project's stages through global placement |
| `make gds-top`, `make views-chan` | each level to GDS, the partition with its timing views |
| `make signoff` | every level from a clean checkout to GDS, release 1.2's ECO on the top, then `signoff` on the partition and the ECO's top and the project's checks, the partition's sign-off beside the top's flow (run 51 took 3 hours 50 minutes at eight threads, run 36 2 hours 11 minutes, run 34 for release 1.1 1 hour 16 minutes); `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make eco-src`, `make gds-eco` | release 1.2's patched copy of RTL, testbench, model and vectors under `build/eco/src`, and the ECO on the top's final database to GDS (`build/flow/weever_ddc_eco`) |
| `make check-eco-timing-bad` | the ECO's closing check on constraints with 0.35 ns of hold uncertainty, which it must fail |
| `make check-eco-clock-wires` | release 1.1's clock nets whose pins the ECO does not change, wire for wire against the ECO's final DEF (part of `make signoff`) |
| `make check-pps-wrap`, `make check-pps-wrap-bad` | the 2^32-cycle `PPS_PERIOD` run on the patched RTL (part of `make signoff`), and its failing case on release 1.1's RTL |
| `make check-bridge-reset`, `make check-bridge-reset-bad` | bridge accesses cut by an `smp_rst_n` that reaches `bridge_acknowledge` 0.3 ns before the request and `hclk_ready` synchronizers, on the patched RTL (part of `make signoff` and CI), and its failing case on release 1.1's RTL |
| `make report-paths`, `make report-cells` | the worst paths of each level and mode, and each level's placed cells by kind (both part of `make signoff`) |
| `make report-power` | each level's power at the workload by kind, unit and register group, from its last sign-off (part of `make signoff`) |
| `make check-gating-equivalence` | the partition modules with clock gates against their release 1.0 copies, output by output from reset (part of `make signoff` and CI) |
| `make handoff` | the hand-off views of both levels in `build/handoff/` with release 1.2's top, timed against the partition's views, and its LEF pins compared with release 1.1's |
| `make picture` | the layout pictures in `doc/images/` |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/lib/` holds the wrappers of SRAMs, clock gates, clock muxes and synchronizers |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model and the vectors it generates (release 1.1's, locked) |
| `eco/` | release 1.2's patches to the RTL, testbench and model, and the registers that the RTL patch changes and adds |
| `flow/` | ORFS synthesis settings, SDC by level and mode, and the project's Tcl stages |
| `checks/` | the project's own checks of what `signoff` does not measure |
| `signoff/` | sign-off configurations and locked limits, with a pending list while anything is open |
| `doc/` | specification, plan, test plan, design review, integration notes and release notes |
| `runs/` | run table and records |
