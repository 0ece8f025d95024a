SKEW_DB ?= build/ste/6_final.odb
SKEW_PARASITICS ?= extract
SKEW_CORNERS ?= SS FF
SKEW_WORK ?= build/skew
SKEW_BAD := build/skew_bad
SKEW_RUN := openroad -no_init -exit -threads 4

.PHONY: skew skew-bad

# Each corner is read in its own session. Its log is kept, and only the result lines are shown.
skew:
	mkdir -p $(SKEW_WORK)
	status=0; \
	for corner in $(SKEW_CORNERS); do \
		log=$(SKEW_WORK)/$$corner.log; \
		SKEW_CORNER=$$corner SKEW_DB=$(SKEW_DB) SKEW_PARASITICS=$(SKEW_PARASITICS) SKEW_WORK=$(SKEW_WORK) \
			$(SKEW_RUN) tests/skew/check_skew.tcl > $$log 2>&1; \
		result=$$?; \
		grep -E '^(PASS|FAIL|INFO) ' $$log; \
		if [ $$result -ne 0 ]; then \
			status=1; \
			grep -q '^FAIL ' $$log || echo "FAIL skew $$corner: openroad stopped with status $$result, see $$log"; \
		fi; \
	done; \
	exit $$status

# The check must reject a copy of the layout in which one SRAM clock buffer was swapped for a delay cell. When
# the check extracts, the copy is read with the parasitics of the intact layout.
SKEW_BAD_PARASITICS := $(if $(filter extract,$(SKEW_PARASITICS)),$(SKEW_BAD)/source.spef,$(SKEW_PARASITICS))

skew-bad:
	rm -rf $(SKEW_BAD)
	mkdir -p $(SKEW_BAD)
	SKEW_SOURCE=$(SKEW_DB) SKEW_BROKEN=$(SKEW_BAD)/$(notdir $(SKEW_DB)) \
		$(if $(filter extract,$(SKEW_PARASITICS)),SKEW_SOURCE_SPEF=$(SKEW_BAD_PARASITICS)) \
		$(SKEW_RUN) tests/skew/break_skew.tcl > $(SKEW_BAD)/break.log 2>&1
	grep "changed from" $(SKEW_BAD)/break.log
	! SKEW_CORNER=SS SKEW_DB=$(SKEW_BAD)/$(notdir $(SKEW_DB)) SKEW_PARASITICS=$(SKEW_BAD_PARASITICS) SKEW_WORK=$(SKEW_BAD) \
		$(SKEW_RUN) tests/skew/check_skew.tcl > $(SKEW_BAD)/check.log 2>&1
	grep "^FAIL core_clk skew SS:" $(SKEW_BAD)/check.log
