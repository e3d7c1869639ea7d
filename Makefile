FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
SIGNOFF   ?= signoff
THREADS   ?= 4
PNR_THREADS ?= 8
KLAYOUT   ?= klayout

BUILD = build/flow
ORFS  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
        WORK_HOME=$(BUILD)/orfs NUM_CORES=$(THREADS)
SYNTH = $(BUILD)/orfs/results/ihp-sg13g2

# Each stage runs in its own openroad session and leaves its database in
# build/flow/LEVEL, with its log beside it (named by the fourth argument
# where a stage runs more than once). A stage fails on any Tcl error, and
# on a constraint that matched nothing, which openroad reports only as a
# warning.
define stage
	@mkdir -p $(BUILD)/$(1)
	$(3) LEVEL=$(1) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/$(1)/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/$(or $(4),$(2)).log; \
	    test $${PIPESTATUS[0]} -eq 0
	@! grep -E "STA-[0-9]+\].*(not found|no valid objects)" $(BUILD)/$(1)/$(or $(4),$(2)).log
	@! grep -E "^Error" $(BUILD)/$(1)/$(or $(4),$(2)).log
endef

SHELL = /bin/bash

# Scripts that every stage with wire estimates sources.
COMMON = flow/scripts/open.tcl flow/scripts/parasitics.tcl

.PHONY: synth-chan floorplan-chan pins-chan macros-chan pdn-chan place-chan abstract-chan \
        cts-chan grt-chan route-chan eco-chan final-chan gds-chan views-chan \
        synth-top floorplan-top pins-top macros-top pdn-top place-top \
        cts-top grt-top route-top eco-top final-top gds-top \
        check-floorplan check-floorplan-bad early-chan early-top ci-flow scan cts route eco signoff clean-flow

# PARTITION
CHAN = $(BUILD)/ddc_channel

synth-chan: $(SYNTH)/ddc_channel/base/1_2_yosys.v
floorplan-chan: $(CHAN)/2_1_floorplan.odb
pins-chan: $(CHAN)/2_2_pins.odb
macros-chan: $(CHAN)/2_3_macros.odb
pdn-chan: $(CHAN)/2_4_pdn.odb
place-chan: $(CHAN)/3_place.odb
abstract-chan: $(CHAN)/abstract/ddc_channel.lef

# The partition reads only its own sources and the two wrappers it uses.
CHAN_RTL = rtl/ddc_channel.sv $(wildcard rtl/channel/*.sv) rtl/lib/clock_gate.sv rtl/lib/sram_ring.sv

$(SYNTH)/ddc_channel/base/1_2_yosys.v: flow/ddc_channel.mk flow/sdc/ddc_channel_func.sdc $(CHAN_RTL)
	$(ORFS) DESIGN_CONFIG=flow/ddc_channel.mk synth
	touch $@

$(CHAN)/2_1_floorplan.odb: $(SYNTH)/ddc_channel/base/1_2_yosys.v flow/ddc_channel/floorplan.tcl
	$(call stage,ddc_channel,floorplan)

$(CHAN)/2_2_pins.odb: $(CHAN)/2_1_floorplan.odb flow/ddc_channel/pins.tcl
	$(call stage,ddc_channel,pins)

$(CHAN)/2_3_macros.odb: $(CHAN)/2_2_pins.odb flow/ddc_channel/macros.tcl
	$(call stage,ddc_channel,macros)

$(CHAN)/2_4_pdn.odb: $(CHAN)/2_3_macros.odb flow/ddc_channel/pdn.tcl
	$(call stage,ddc_channel,pdn)

$(CHAN)/3_place.odb: $(CHAN)/2_4_pdn.odb flow/ddc_channel/place.tcl $(COMMON) flow/scripts/checks.tcl flow/sdc/ddc_channel_func.sdc flow/sdc/ddc_channel_shift.sdc
	$(call stage,ddc_channel,place)

$(CHAN)/abstract/ddc_channel.lef: $(CHAN)/3_place.odb flow/ddc_channel/abstract.tcl $(COMMON) flow/scripts/pin_antenna.tcl
	$(call stage,ddc_channel,abstract,CORNER=fast)
	$(call stage,ddc_channel,abstract,CORNER=typ)
	$(call stage,ddc_channel,abstract,CORNER=slow)

# PARTITION TO GDS
# The later stages run with a pinned count of 8 threads.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHAN_SDC     = flow/sdc/ddc_channel_func.sdc flow/sdc/ddc_channel_shift.sdc

cts-chan: $(CHAN)/4_cts.odb
grt-chan: $(CHAN)/5_1_grt.odb
route-chan: $(CHAN)/5_2_route.odb
eco-chan: $(CHAN)/5_3_eco.odb
final-chan: $(CHAN)/6_final.odb
gds-chan: $(CHAN)/6_final.gds
views-chan: $(CHAN)/views/ddc_channel.lef

$(CHAN)/4_cts.odb: $(CHAN)/3_place.odb flow/ddc_channel/cts.tcl $(COMMON) flow/scripts/clock_macros.tcl flow/scripts/reports.tcl $(CHAN_SDC)
	$(call stage,ddc_channel,cts,THREADS=$(PNR_THREADS))

$(CHAN)/5_1_grt.odb: $(CHAN)/4_cts.odb flow/ddc_channel/grt.tcl $(COMMON)
	$(call stage,ddc_channel,grt,THREADS=$(PNR_THREADS))

$(CHAN)/5_2_route.odb: $(CHAN)/5_1_grt.odb flow/ddc_channel/route.tcl flow/scripts/route.tcl
	$(call stage,ddc_channel,route,THREADS=$(PNR_THREADS))

# The hold ECO runs once a mode, since OpenSTA holds one mode a session,
# and func is judged again after shift's changes.
ECO_STAGE = flow/scripts/eco.tcl flow/scripts/reports.tcl

$(CHAN)/5_3_eco.odb: $(CHAN)/5_2_route.odb flow/ddc_channel/eco.tcl $(COMMON) $(ECO_STAGE) $(CHAN_SDC)
	$(call stage,ddc_channel,eco,THREADS=$(PNR_THREADS) ECO_MODE=func ECO_OUT=$(CHAN)/5_3_eco_func.odb,eco_func)
	$(call stage,ddc_channel,eco,THREADS=$(PNR_THREADS) ECO_MODE=shift ECO_IN=$(CHAN)/5_3_eco_func.odb ECO_OUT=$(CHAN)/5_3_eco_shift.odb,eco_shift)
	$(call stage,ddc_channel,eco,THREADS=$(PNR_THREADS) ECO_MODE=func ECO_IN=$(CHAN)/5_3_eco_shift.odb,eco)

$(CHAN)/6_final.odb: $(CHAN)/5_3_eco.odb flow/ddc_channel/finish.tcl flow/scripts/finish.tcl
	$(call stage,ddc_channel,finish,THREADS=$(PNR_THREADS))

$(CHAN)/6_final.gds: $(CHAN)/6_final.odb flow/scripts/stream.py
	$(KLAYOUT) -b -r flow/scripts/stream.py -rd design=ddc_channel -rd def_file=$(CHAN)/6_final.def \
	    -rd out_file=$@ \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef" \
	    -rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_1024x32_c2_bm_bist.gds" \
	    2>&1 | tee $(CHAN)/stream.log; test $${PIPESTATUS[0]} -eq 0

# One corner a session, so that no view takes another corner's figures.
$(CHAN)/views/ddc_channel.lef: $(CHAN)/6_final.odb flow/ddc_channel/views.tcl flow/scripts/view_checks.tcl flow/scripts/pin_antenna.tcl
	$(call stage,ddc_channel,views,CORNER=fast)
	$(call stage,ddc_channel,views,CORNER=typ)
	$(call stage,ddc_channel,views,CORNER=slow)

# TOP
# The top reads the partition through its routed views. CI, which stops at
# placement, gives it the placed abstract instead.
TOP = $(BUILD)/weever_ddc
CHANNEL_VIEWS ?= $(CHAN)/views
export CHANNEL_VIEWS

synth-top: $(SYNTH)/weever_ddc/base/1_2_yosys.v
floorplan-top: $(TOP)/2_1_floorplan.odb
macros-top: $(TOP)/2_2_macros.odb
pins-top: $(TOP)/2_3_pins.odb
pdn-top: $(TOP)/2_4_pdn.odb
place-top: $(TOP)/3_place.odb

$(SYNTH)/weever_ddc/base/1_2_yosys.v: $(CHANNEL_VIEWS)/ddc_channel.lef flow/weever_ddc.mk flow/sdc/weever_ddc_func.sdc $(wildcard rtl/*.sv rtl/*/*.sv)
	$(ORFS) DESIGN_CONFIG=flow/weever_ddc.mk synth
	touch $@

$(TOP)/2_1_floorplan.odb: $(SYNTH)/weever_ddc/base/1_2_yosys.v $(CHANNEL_VIEWS)/ddc_channel.lef flow/weever_ddc/floorplan.tcl
	$(call stage,weever_ddc,floorplan)

$(TOP)/2_2_macros.odb: $(TOP)/2_1_floorplan.odb flow/weever_ddc/macros.tcl
	$(call stage,weever_ddc,macros)

$(TOP)/2_3_pins.odb: $(TOP)/2_2_macros.odb flow/weever_ddc/pins.tcl
	$(call stage,weever_ddc,pins)

$(TOP)/2_4_pdn.odb: $(TOP)/2_3_pins.odb flow/weever_ddc/pdn.tcl
	$(call stage,weever_ddc,pdn)

$(TOP)/3_place.odb: $(TOP)/2_4_pdn.odb flow/weever_ddc/place.tcl $(COMMON) flow/scripts/checks.tcl flow/sdc/weever_ddc_func.sdc flow/sdc/weever_ddc_shift.sdc
	$(call stage,weever_ddc,place)

# TOP TO GDS
TOP_SDC = flow/sdc/weever_ddc_func.sdc flow/sdc/weever_ddc_shift.sdc

cts-top: $(TOP)/4_cts.odb
grt-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_2_route.odb
eco-top: $(TOP)/5_3_eco.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds

$(TOP)/4_cts.odb: $(TOP)/3_place.odb flow/weever_ddc/cts.tcl $(COMMON) flow/scripts/clock_macros.tcl flow/scripts/clock_balance.tcl flow/scripts/reports.tcl $(TOP_SDC)
	$(call stage,weever_ddc,cts,THREADS=$(PNR_THREADS))

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb flow/weever_ddc/grt.tcl flow/weever_ddc/grt_layers.tcl flow/weever_ddc/clock_route.tcl $(COMMON)
	$(call stage,weever_ddc,grt,THREADS=$(PNR_THREADS))

$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb flow/weever_ddc/route.tcl flow/scripts/route.tcl
	$(call stage,weever_ddc,route,THREADS=$(PNR_THREADS))

$(TOP)/5_3_eco.odb: $(TOP)/5_2_route.odb flow/weever_ddc/eco.tcl $(COMMON) $(ECO_STAGE) flow/scripts/clock_balance.tcl $(TOP_SDC)
	$(call stage,weever_ddc,eco,THREADS=$(PNR_THREADS) ECO_MODE=func ECO_CLOCKS=1 ECO_OUT=$(TOP)/5_3_eco_func.odb,eco_func)
	$(call stage,weever_ddc,eco,THREADS=$(PNR_THREADS) ECO_MODE=shift ECO_IN=$(TOP)/5_3_eco_func.odb ECO_OUT=$(TOP)/5_3_eco_shift.odb,eco_shift)
	$(call stage,weever_ddc,eco,THREADS=$(PNR_THREADS) ECO_MODE=func ECO_IN=$(TOP)/5_3_eco_shift.odb,eco)

$(TOP)/6_final.odb: $(TOP)/5_3_eco.odb flow/weever_ddc/finish.tcl flow/scripts/finish.tcl
	$(call stage,weever_ddc,finish,THREADS=$(PNR_THREADS))

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(CHAN)/6_final.gds flow/scripts/stream.py
	$(KLAYOUT) -b -r flow/scripts/stream.py -rd design=weever_ddc -rd def_file=$(TOP)/6_final.def \
	    -rd out_file=$@ \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef $(CHAN)/views/ddc_channel.lef" \
	    -rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds $(CHAN)/6_final.gds" \
	    2>&1 | tee $(TOP)/stream.log; test $${PIPESTATUS[0]} -eq 0

# RELEASE 1.2 SOURCES
# Release 1.2's changes to the RTL, the testbench, the reference model and
# the vectors are patches in eco/, applied here to a copy of the committed
# release 1.1 files. The committed files stay as release 1.1 builds them.
# Release 1.2's own cases are then written into the copy by its generator.
ECO_SRC = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CASES = full_scale

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/*/*.sv tb/* model/*.py tests/cases/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --batch --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(ECO_SRC)/model/gen_cases.py $(ECO_CASES)
	echo "$(ECO_PATCHES)" > $@

.PHONY: eco-src

# RELEASE 1.2 FUNCTIONAL ECO
# The patched RTL is synthesized with release 1.1's settings, its changed
# and new registers' cones are copied into the top's final routed database,
# and the ECO's passes repair and route only what the patch touched. The
# partition stays release 1.1's.
ECO = $(BUILD)/weever_ddc_eco
ECO_SYNTH = $(SYNTH)/weever_ddc/eco/1_2_yosys.v
ECO_SCRIPTS = flow/weever_ddc_eco/common.tcl $(COMMON) flow/scripts/clock_macros.tcl flow/scripts/reports.tcl $(TOP_SDC)

define eco_stage
	@mkdir -p $(ECO)
	$(2) LEVEL=weever_ddc THREADS=$(PNR_THREADS) $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) flow/weever_ddc_eco/$(1).tcl 2>&1 | \
	    tee $(ECO)/$(3).log; test $${PIPESTATUS[0]} -eq 0
	@! grep -E "STA-[0-9]+\].*(not found|no valid objects)" $(ECO)/$(3).log
	@! grep -E "^Error" $(ECO)/$(3).log
endef

synth-eco: $(ECO_SYNTH)
edit-eco: $(ECO)/7_1_edit.odb
repair-eco: $(ECO)/7_4_func.odb
final-eco: $(ECO)/6_final.odb
gds-eco: $(ECO)/6_final.gds

# Only the RTL patch and the RTL call for a new netlist; the other patches
# change the copy but not what synthesis reads.
$(ECO_SYNTH): eco/rtl.patch $(wildcard rtl/*.sv rtl/*/*.sv) $(CHANNEL_VIEWS)/ddc_channel.lef flow/weever_ddc.mk flow/weever_ddc_eco.mk \
              flow/sdc/weever_ddc_func.sdc | $(ECO_SRC)/applied
	$(ORFS) DESIGN_CONFIG=flow/weever_ddc_eco.mk synth
	touch $@

# The start database's netlist and DEF checksums go in the run record.
$(ECO)/cones.tcl: $(ECO_SYNTH) $(SYNTH)/weever_ddc/base/1_2_yosys.v $(TOP)/6_final.odb flow/weever_ddc_eco/cones.py eco/registers.txt
	@mkdir -p $(ECO)
	md5sum $(TOP)/6_final.v $(TOP)/6_final.def $(TOP)/6_final.odb | tee $(ECO)/start_checksums.txt
	python3 flow/weever_ddc_eco/cones.py --old $(SYNTH)/weever_ddc/base/1_2_yosys.v --new $(ECO_SYNTH) --database $(TOP)/6_final.v \
	    --expected eco/registers.txt \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    --macro-liberty $(CHANNEL_VIEWS)/ddc_channel_typ.lib \
	    --macro-liberty $(SRAM_DIR)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
	    --out $@ --report $(ECO)/cones.txt

$(ECO)/7_1_edit.odb: $(ECO)/cones.tcl flow/weever_ddc_eco/edit.tcl $(ECO_SCRIPTS)
	$(call eco_stage,edit,,edit)

# Setup and hold at every endpoint on parasitics extracted as sign-off
# extracts them, and slew on the touched nets, once a mode, and func again
# after shift's changes.
$(ECO)/7_4_func.odb: $(ECO)/7_1_edit.odb flow/weever_ddc_eco/repair.tcl $(ECO_SCRIPTS)
	$(call eco_stage,repair,ECO_MODE=func ECO_IN=$(ECO)/7_1_edit.odb ECO_OUT=$(ECO)/7_2_func.odb,repair_func)
	$(call eco_stage,repair,ECO_MODE=shift ECO_IN=$(ECO)/7_2_func.odb ECO_OUT=$(ECO)/7_3_shift.odb,repair_shift)
	$(call eco_stage,repair,ECO_MODE=func ECO_LAST=1 ECO_IN=$(ECO)/7_3_shift.odb ECO_OUT=$(ECO)/7_4_func.odb,repair_final)

# Every endpoint in both modes at every corner, after the last pass.
$(ECO)/check.txt: $(ECO)/7_4_func.odb flow/weever_ddc_eco/check.tcl $(ECO_SCRIPTS)
	$(call eco_stage,check,ECO_MODE=func,check_func)
	$(call eco_stage,check,ECO_MODE=shift,check_shift)
	cat $(ECO)/check_func.txt $(ECO)/check_shift.txt > $@

# The check must stop on constraints that the design does not meet.
check-eco-timing-bad: $(ECO)/7_4_func.odb
	! ECO_MODE=func ECO_CHECK_SDC=checks/eco_timing_bad.sdc LEVEL=weever_ddc THREADS=$(PNR_THREADS) \
	    $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) flow/weever_ddc_eco/check.tcl > $(ECO)/check_bad_func.log 2>&1
	grep "misses timing in func" $(ECO)/check_bad_func.log

$(ECO)/6_final.odb: $(ECO)/7_4_func.odb $(ECO)/check.txt flow/weever_ddc_eco/finish.tcl flow/scripts/finish.tcl
	$(call eco_stage,finish,,finish)

$(ECO)/6_final.gds: $(ECO)/6_final.odb $(CHAN)/6_final.gds flow/scripts/stream.py
	$(KLAYOUT) -b -r flow/scripts/stream.py -rd design=weever_ddc -rd def_file=$(ECO)/6_final.def \
	    -rd out_file=$@ \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef $(CHAN)/views/ddc_channel.lef" \
	    -rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds $(CHAN)/6_final.gds" \
	    2>&1 | tee $(ECO)/stream.log; test $${PIPESTATUS[0]} -eq 0

.PHONY: synth-eco edit-eco repair-eco final-eco gds-eco check-eco-timing-bad

# CHECKS
check-floorplan: $(CHAN)/3_place.odb
	$(call stage,ddc_channel,check)

# The check must fail on the deliberately wrong floorplan of the test case.
check-floorplan-bad: $(CHAN)/3_place.odb
	LEVEL=ddc_channel $(OPENROAD) -exit -no_init tests/cases/floorplan_bad.tcl
	! LEVEL=ddc_channel CHECK_DB=$(CHAN)/floorplan_bad.odb $(OPENROAD) -exit -no_init flow/ddc_channel/check.tcl

early-chan: $(CHAN)/3_place.odb
	$(SIGNOFF) run signoff/ddc_channel.toml --early $(BUILD)/ddc_channel/3_place.odb

early-top: $(SYNTH)/weever_ddc/base/1_2_yosys.v
	$(SIGNOFF) run signoff/weever_ddc.toml --early $(SYNTH)/weever_ddc/base/1_2_yosys.v

ci-flow: place-chan check-floorplan check-floorplan-bad early-chan
	$(MAKE) synth-top early-top CHANNEL_VIEWS=$(CHAN)/abstract

# STAGE GROUPS
# Scan flops go in before each level's outline and the chains are stitched
# in placement, so scan is reached with placement.
scan: place-chan place-top
cts: cts-chan cts-top
route: route-chan route-top

eco: eco-chan eco-top

# SIGN-OFF
# Both levels to GDS, then the command on each level and the project's own
# checks. The partition's run starts as soon as its views are written and
# goes on beside the top's flow, and the top's run reads its report, so it
# follows. The project's checks run beside the top's run. Every step runs
# even when another one fails, each leaves its exit status in a file, and
# the target fails if any did. It takes hours and stays out of CI.
SIGNOFF_CHECKS ?= check-hold-area check-clock-tree check-flat-timing check-scan-chan check-scan-top \
                  check-channels check-topmetal2 check-eco-clock-wires check-reset-x check-gating-equivalence check-pps-wrap check-hold-report \
                  check-bridge-reset report-paths report-cells

# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
STATUS = build/signoff/status

signoff:
	rm -rf $(STATUS)
	mkdir -p $(STATUS)
	-$(MAKE) --no-print-directory -k -j 3 signoff-chan signoff-top signoff-checks
	-$(MAKE) --no-print-directory report-power; echo $$? > $(STATUS)/power
	@for part in ddc_channel weever_ddc checks power; do \
	    echo "$$part: exit $$(cat $(STATUS)/$$part 2>/dev/null || echo missing)"; done
	@test "$$(cat $(STATUS)/ddc_channel $(STATUS)/weever_ddc $(STATUS)/checks $(STATUS)/power 2>/dev/null)" = "$$(printf '0\n0\n0\n0')"

signoff-chan: gds-chan views-chan eco-src
	$(SIGNOFF) run signoff/ddc_channel.toml --out build/signoff/ddc_channel -j $(PNR_THREADS) $(SIGNOFF_FLAGS); \
	    echo $$? > $(STATUS)/ddc_channel

# Release 1.2's top is the functional ECO on release 1.1's routed top.
signoff-top: gds-eco signoff-chan
	$(SIGNOFF) run signoff/weever_ddc_eco.toml --out build/signoff/weever_ddc_eco -j $(PNR_THREADS) $(SIGNOFF_FLAGS); \
	    echo $$? > $(STATUS)/weever_ddc

signoff-checks: gds-chan views-chan gds-eco
	status=0; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	echo $$status > $(STATUS)/checks

.PHONY: signoff-chan signoff-top signoff-checks

# PROJECT CHECKS ON THE FINAL LAYOUT
# They judge release 1.2's top, the ECO's final layout, unless FINAL names
# another folder (FINAL=$(TOP) for release 1.1's), and release 1.2's RTL.
CHECKS_OUT = build/checks
FINAL ?= $(ECO)
CHECKS_RTL ?= $(ECO_SRC)
LEVEL_SPEF = --spef slow=$(FINAL)/6_final_slow.spef --spef typ=$(FINAL)/6_final_typ.spef --spef fast=$(FINAL)/6_final_fast.spef
BLOCK_SPEF = --block ddc_channel=$(CHAN)/6_final.v --block-spef ddc_channel:slow=$(CHAN)/6_final_slow.spef \
             --block-spef ddc_channel:typ=$(CHAN)/6_final_typ.spef --block-spef ddc_channel:fast=$(CHAN)/6_final_fast.spef
# Flat, the partitions' own constraints are not loaded, so their internal
# exceptions come from a file of their own.
FLAT_SDC   = --sdc func=flow/sdc/weever_ddc_func.sdc,flow/sdc/weever_ddc_flat.sdc --sdc shift=flow/sdc/weever_ddc_shift.sdc

# The ECO names the delay cells that it puts at short endpoints hold_mend.
check-hold-area:
	HOLD_PATTERN="hold_mend*" HOLD_LEVELS="ddc_channel=$(CHAN)/6_final.odb weever_ddc=$(FINAL)/6_final.odb" \
	    $(OPENROAD) -exit -no_init checks/hold_buffer_area.tcl

check-clock-tree:
	python3 checks/clock_tree.py --top weever_ddc --netlist $(FINAL)/6_final.v $(LEVEL_SPEF) $(BLOCK_SPEF) $(FLAT_SDC) \
	    --out $(CHECKS_OUT)/clock_tree

check-flat-timing:
	python3 checks/flat_timing.py --top weever_ddc --netlist $(FINAL)/6_final.v $(LEVEL_SPEF) $(BLOCK_SPEF) $(FLAT_SDC) \
	    --out $(CHECKS_OUT)/flat_timing

# Release 1.1's clock nets whose pins the ECO left as they were keep their
# wires exactly. The check's self-test has a case with a rerouted trunk.
check-eco-clock-wires:
	python3 checks/eco_clock_wires.py --start $(TOP)/6_final.def --final $(ECO)/6_final.def

check-hold-report:
	python3 checks/hold_report.py --top weever_ddc --netlist $(FINAL)/6_final.v $(LEVEL_SPEF) $(BLOCK_SPEF) $(FLAT_SDC) \
	    --odb weever_ddc=$(FINAL)/6_final.odb --odb ddc_channel=$(CHAN)/6_final.odb --pattern "hold_mend*" --out $(CHECKS_OUT)/hold_report

check-scan-chan:
	python3 checks/scan_shift.py --netlist $(CHAN)/6_final.v --top ddc_channel --chains 2 --clock smp_clk \
	    --hold "scan_en=1'b1" --hold "smp_rst_n=1'b1" --out $(CHECKS_OUT)/scan_chan

check-scan-top:
	python3 checks/scan_shift.py --netlist $(FINAL)/6_final.v --top weever_ddc --chains 12 --clock scan_clk \
	    --block ddc_channel=$(CHAN)/6_final.v --hold "scan_mode=1'b1" --hold "scan_en=1'b1" \
	    --hold "smp_rst_n=1'b1" --hold "rd_rst_n=1'b1" --hold "hresetn=1'b1" --out $(CHECKS_OUT)/scan_top

check-channels:
	CHANNELS_DB=$(FINAL)/6_final.odb $(OPENROAD) -exit -no_init checks/partition_channels.tcl

check-topmetal2:
	$(PYTHON_EXE) checks/topmetal2_spacing.py $(FINAL)/6_final.gds

check-reset-x: eco-src
	bash checks/reset_x.sh $(CHECKS_RTL)

# PPS_PERIOD across 2^32 cycles, which the bench reaches by a deposit into
# the RTL's counter and so runs outside the sign-off's bench. The second
# target is its failing case: the same run on release 1.1's RTL.
check-pps-wrap: eco-src
	bash checks/pps_wrap.sh $(ECO_SRC)

check-pps-wrap-bad: eco-src
	rm -rf build/checks/pps_wrap_bad
	mkdir -p build/checks/pps_wrap_bad
	cp -r rtl build/checks/pps_wrap_bad/
	cp -r $(ECO_SRC)/tb $(ECO_SRC)/tests build/checks/pps_wrap_bad/
	PPS_WRAP_WORK=build/checks/pps_wrap_bad/work bash checks/pps_wrap.sh build/checks/pps_wrap_bad \
	    > build/checks/pps_wrap_bad/result.txt; test $$? -ne 0
	cat build/checks/pps_wrap_bad/result.txt
	grep -q "^FAIL pps_wrap: last line 'BENCH FAIL" build/checks/pps_wrap_bad/result.txt

# Bridge accesses cut by smp_rst_n that reaches bridge_acknowledge 0.3 ns
# before the request and hclk_ready synchronizers, which a zero-delay run
# cannot show. The second target is its failing case: release 1.1's RTL,
# whose answer reloads as the reset clears the acknowledge.
check-bridge-reset: eco-src
	bash checks/bridge_reset_skew.sh $(ECO_SRC)

check-bridge-reset-bad:
	rm -rf build/checks/bridge_reset_bad
	mkdir -p build/checks/bridge_reset_bad
	BRIDGE_RESET_WORK=build/checks/bridge_reset_bad/work bash checks/bridge_reset_skew.sh . \
	    > build/checks/bridge_reset_bad/result.txt; test $$? -ne 0
	cat build/checks/bridge_reset_bad/result.txt
	grep -q "^FAIL bridge_reset_skew acknowledged_read: OKAY with 00000000 " build/checks/bridge_reset_bad/result.txt
	grep -q "^FAIL bridge_reset_skew acknowledged_write: OKAY " build/checks/bridge_reset_bad/result.txt

# Each partition module with clock gates added in release 1.1 against its
# release 1.0 copy, output by output from reset.
check-gating-equivalence: eco-src
	bash checks/gating_equivalence.sh $(CHECKS_RTL)

.PHONY: check-hold-area check-clock-tree check-flat-timing check-hold-report check-eco-clock-wires check-scan-chan check-scan-top \
        check-channels check-topmetal2 check-reset-x check-gating-equivalence check-pps-wrap check-pps-wrap-bad \
        check-bridge-reset check-bridge-reset-bad

# Path and cell reports on the final layout, and the hand-off folder.
include flow/reports.mk flow/handoff.mk

clean-flow:
	rm -rf $(BUILD)

# CI
# The benches with their mutants, the project's own check self-tests and the
# partition flow run side by side, each at four threads.
CI_OUT = build/signoff/ci

ci-bench-top:
	$(SIGNOFF) run signoff/weever_ddc.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/weever_ddc -j $(THREADS)

# The partition is tested inside release 1.2's top, with the patched bench.
ci-bench-chan: eco-src
	$(SIGNOFF) run signoff/ddc_channel.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/ddc_channel -j $(THREADS)

# Release 1.2's patched copy: lock, design and bench of its configuration.
ci-bench-eco: eco-src
	$(SIGNOFF) run signoff/weever_ddc_eco.toml --only lock,design,bench --out $(CI_OUT)/weever_ddc_eco -j $(THREADS)

ci-checks: eco-src
	bash checks/selftest.sh
	bash checks/reset_x.sh
	bash checks/gating_equivalence.sh
	bash checks/bridge_reset_skew.sh $(ECO_SRC)

ci:
	$(MAKE) --no-print-directory -j 5 ci-bench-top ci-bench-chan ci-bench-eco ci-checks ci-flow

.PHONY: ci ci-bench-top ci-bench-chan ci-bench-eco ci-checks

# PICTURES
# Layout pictures, drawn by the OpenROAD GUI without a display: the top for
# the README and the partition for the plan. At 800 pixels across the GUI
# left the top's cells out and drew only the outlines, so the top is drawn
# at 1,400.
picture:
	mkdir -p doc/images
	PICTURE_DB=$(FINAL)/6_final.odb PICTURE_PNG=doc/images/weever_ddc_routed.png PICTURE_WIDTH=1400 \
	    PICTURE_WIRES=false QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/scripts/picture.tcl
	PICTURE_DB=$(CHAN)/6_final.odb PICTURE_PNG=doc/images/ddc_channel_routed.png PICTURE_WIDTH=500 \
	    PICTURE_WIRES=true QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/scripts/picture.tcl

.PHONY: picture
