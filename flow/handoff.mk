.PHONY: handoff

handoff:
	@echo "handoff: not written yet"; exit 1
