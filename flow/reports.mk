.PHONY: report-paths report-cells report-power

# Each level is timed alone, as sign-off times it: the partition on its own
# routed database and SPEF, the top with the partitions as their Liberty views.
# Setup is read at slow and hold at fast, two sessions at a time.
REPORT_THREADS ?= 2
REPORT_SDC ?= flow/sdc

report-paths:
	python3 checks/worst_paths.py --level ddc_channel=$(CHAN) --level weever_ddc=$(FINAL) \
	    --lib weever_ddc=$(CHANNEL_VIEWS)/ddc_channel_CORNER.lib \
	    --sdc ddc_channel:func=$(REPORT_SDC)/ddc_channel_func.sdc --sdc ddc_channel:shift=$(REPORT_SDC)/ddc_channel_shift.sdc \
	    --sdc weever_ddc:func=$(REPORT_SDC)/weever_ddc_func.sdc --sdc weever_ddc:shift=$(REPORT_SDC)/weever_ddc_shift.sdc \
	    --threads $(REPORT_THREADS) --out $(CHECKS_OUT)/worst_paths

# The whole design counts the partition once for each copy in the top.
report-cells:
	CELLS_LEVELS="weever_ddc=$(FINAL)/6_final.odb ddc_channel=$(CHAN)/6_final.odb" CELLS_PARTITION=ddc_channel \
	    CELLS_OUT=$(CHECKS_OUT)/cell_kinds $(OPENROAD) -exit -no_init -no_splash checks/cell_kinds.tcl

# Power at the workload by kind, unit and register group, from the power
# tables and activity of each level's last sign-off run.
report-power:
	mkdir -p $(CHECKS_OUT)
	python3 checks/power_breakdown.py --level ddc_channel=build/signoff/ddc_channel \
	    --level weever_ddc=build/signoff/weever_ddc_eco | tee $(CHECKS_OUT)/power_breakdown.txt; \
	    test $${PIPESTATUS[0]} -eq 0
