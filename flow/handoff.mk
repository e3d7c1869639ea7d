.PHONY: handoff check-views

HANDOFF     = build/handoff
HOLD_REPORT = $(CHECKS_OUT)/hold_report

# Both levels' views from their final databases, then the top timed
# against the partition's views, then the file listing. The script runs on
# any finished build folder, for example
#   python3 flow/handoff/handoff.py --build OTHER/flow --hold OTHER/checks/hold_report --out OUT
#
# Release 1.2 hands off the ECO's top: its folder stands under the top's
# name beside the partition's. Its abstract's pins are then compared with
# release 1.1's, written the same way from release 1.1's final database.
HANDOFF_LEVELS = $(BUILD)/handoff_levels

handoff: gds-chan views-chan gds-eco $(HOLD_REPORT)/hold_summary.txt
	rm -rf $(HANDOFF_LEVELS)
	mkdir -p $(HANDOFF_LEVELS)
	ln -s ../ddc_channel $(HANDOFF_LEVELS)/ddc_channel
	ln -s ../$(notdir $(FINAL)) $(HANDOFF_LEVELS)/weever_ddc
	python3 flow/handoff/handoff.py --build $(HANDOFF_LEVELS) --hold $(HOLD_REPORT) --out $(HANDOFF)
	$(MAKE) --no-print-directory check-views 2>&1 | tee $(HANDOFF)/checks/view_timing.txt; test $${PIPESTATUS[0]} -eq 0
	ABSTRACT_DB=$(TOP)/6_final.odb ABSTRACT_LEF=$(HANDOFF)/checks/release_1_1/weever_ddc.lef \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) checks/abstract_lef.tcl > $(HANDOFF)/checks/release_1_1.log 2>&1
	python3 checks/lef_pins.py $(HANDOFF)/checks/release_1_1/weever_ddc.lef $(HANDOFF)/weever_ddc/weever_ddc.lef \
	    | tee $(HANDOFF)/checks/lef_pins.txt; test $${PIPESTATUS[0]} -eq 0
	python3 flow/handoff/handoff.py --out $(HANDOFF) --manifest

$(HOLD_REPORT)/hold_summary.txt: $(FINAL)/6_final.odb $(CHAN)/6_final.odb
	$(MAKE) --no-print-directory check-hold-report

# The top with its own parasitics, once against the partition's views and
# once flat with the partition's netlist and parasitics, both under the
# hand-off's resolved constraints.
VIEW_LIBS = $(foreach mode,func shift,$(foreach corner,slow fast,\
            --view $(mode):$(corner)=$(HANDOFF)/ddc_channel/ddc_channel_$(mode)_$(corner).lib))

check-views:
	python3 checks/view_timing.py --top weever_ddc --netlist $(FINAL)/6_final.v $(LEVEL_SPEF) $(BLOCK_SPEF) $(VIEW_LIBS) \
	    --sdc 'func=$(HANDOFF)/weever_ddc/weever_ddc_func_{corner}.sdc' \
	    --sdc 'shift=$(HANDOFF)/weever_ddc/weever_ddc_shift_{corner}.sdc' \
	    --flat-sdc func=flow/sdc/weever_ddc_flat.sdc --corners slow,fast --out $(HANDOFF)/checks/view_timing
