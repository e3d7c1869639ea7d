.PHONY: handoff check-views

HANDOFF     = build/handoff
HOLD_REPORT = $(CHECKS_OUT)/hold_report

# Both levels' views from their final databases, then the top timed
# against the partition's views, then the file listing. The script runs on
# any finished build folder, for example
#   python3 flow/handoff/handoff.py --build OTHER/flow --hold OTHER/checks/hold_report --out OUT
handoff: gds-chan views-chan gds-top $(HOLD_REPORT)/hold_summary.txt
	python3 flow/handoff/handoff.py --build $(BUILD) --hold $(HOLD_REPORT) --out $(HANDOFF)
	$(MAKE) --no-print-directory check-views 2>&1 | tee $(HANDOFF)/checks/view_timing.txt; test $${PIPESTATUS[0]} -eq 0
	python3 flow/handoff/handoff.py --out $(HANDOFF) --manifest

$(HOLD_REPORT)/hold_summary.txt: $(TOP)/6_final.odb $(CHAN)/6_final.odb
	$(MAKE) --no-print-directory check-hold-report

# The top with its own parasitics, once against the partition's views and
# once flat with the partition's netlist and parasitics, both under the
# hand-off's resolved constraints.
VIEW_LIBS = $(foreach mode,func shift,$(foreach corner,slow fast,\
            --view $(mode):$(corner)=$(HANDOFF)/ddc_channel/ddc_channel_$(mode)_$(corner).lib))

check-views:
	python3 checks/view_timing.py --top weever_ddc --netlist $(TOP)/6_final.v $(LEVEL_SPEF) $(BLOCK_SPEF) $(VIEW_LIBS) \
	    --sdc 'func=$(HANDOFF)/weever_ddc/weever_ddc_func_{corner}.sdc' \
	    --sdc 'shift=$(HANDOFF)/weever_ddc/weever_ddc_shift_{corner}.sdc' \
	    --flat-sdc func=flow/sdc/weever_ddc_flat.sdc --corners slow,fast --out $(HANDOFF)/checks/view_timing
