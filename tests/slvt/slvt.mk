SLVT_DB ?= build/ste/6_final.odb
SLVT_WORK ?= build/slvt
SLVT_BAD := build/slvt_bad
SLVT_RUN := openroad -no_init -exit -threads 4

.PHONY: slvt slvt-bad

slvt:
	mkdir -p $(SLVT_WORK)
	SLVT_DB=$(SLVT_DB) $(SLVT_RUN) tests/slvt/check_slvt.tcl > $(SLVT_WORK)/check.log 2>&1; \
	result=$$?; \
	grep -E '^(PASS|FAIL|INFO) ' $(SLVT_WORK)/check.log; \
	if [ $$result -ne 0 ] && ! grep -q '^FAIL ' $(SLVT_WORK)/check.log; then \
		echo "FAIL slvt: openroad stopped with status $$result, see $(SLVT_WORK)/check.log"; \
	fi; \
	exit $$result

# The check must reject a copy of the layout in which a third of the other cells were swapped to SLVT.
slvt-bad:
	rm -rf $(SLVT_BAD)
	mkdir -p $(SLVT_BAD)
	SLVT_SOURCE=$(SLVT_DB) SLVT_BROKEN=$(SLVT_BAD)/$(notdir $(SLVT_DB)) \
		$(SLVT_RUN) tests/slvt/break_slvt.tcl > $(SLVT_BAD)/break.log 2>&1
	grep "^swapped" $(SLVT_BAD)/break.log
	! SLVT_DB=$(SLVT_BAD)/$(notdir $(SLVT_DB)) $(SLVT_RUN) tests/slvt/check_slvt.tcl > $(SLVT_BAD)/check.log 2>&1
	grep "^FAIL slvt:" $(SLVT_BAD)/check.log
