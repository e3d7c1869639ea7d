.PHONY: report-paths report-cells

report-paths:
	@echo "report-paths: not written yet"; exit 1

report-cells:
	@echo "report-cells: not written yet"; exit 1
