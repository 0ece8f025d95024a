DISTURB_BASE ?= build/ste/6_final.odb
DISTURB_ECO ?= build/ste_eco/6_final.odb
DISTURB_WORK := build/disturb
DISTURB_BAD := build/disturb_bad
DISTURB_RUN := openroad -no_init -exit -threads 4

.PHONY: disturb disturb-bad

disturb:
	mkdir -p $(DISTURB_WORK)
	DISTURB_BASE=$(DISTURB_BASE) DISTURB_ECO=$(DISTURB_ECO) \
		$(DISTURB_RUN) tests/disturb/check_disturb.tcl > $(DISTURB_WORK)/check.log 2>&1; \
	result=$$?; \
	grep -E '^(PASS|FAIL|INFO) ' $(DISTURB_WORK)/check.log; \
	if [ $$result -ne 0 ] && ! grep -q '^FAIL ' $(DISTURB_WORK)/check.log; then \
		echo "FAIL disturb: openroad stopped with status $$result, see $(DISTURB_WORK)/check.log"; \
	fi; \
	exit $$result

# The check must reject a copy of the ECO layout with one clock buffer, one SRAM, one register onto another leaf,
# the tile_tvalid pin and 3% of the other cells moved, and must stop on a database that is missing.
disturb-bad:
	rm -rf $(DISTURB_BAD)
	mkdir -p $(DISTURB_BAD)
	DISTURB_SOURCE=$(DISTURB_ECO) DISTURB_BROKEN=$(DISTURB_BAD)/6_final.odb \
		$(DISTURB_RUN) tests/disturb/break_disturb.tcl > $(DISTURB_BAD)/break.log 2>&1
	grep "^broken:" $(DISTURB_BAD)/break.log
	! DISTURB_BASE=$(DISTURB_BASE) DISTURB_ECO=$(DISTURB_BAD)/6_final.odb \
		$(DISTURB_RUN) tests/disturb/check_disturb.tcl > $(DISTURB_BAD)/check.log 2>&1
	grep "^FAIL standard cells touched:" $(DISTURB_BAD)/check.log
	grep "^FAIL clock cells:" $(DISTURB_BAD)/check.log
	grep "^FAIL moved registers:" $(DISTURB_BAD)/check.log
	grep "^FAIL macros:" $(DISTURB_BAD)/check.log
	grep "^FAIL pins:" $(DISTURB_BAD)/check.log
	! DISTURB_BASE=$(DISTURB_BASE) DISTURB_ECO=$(DISTURB_BAD)/missing.odb \
		$(DISTURB_RUN) tests/disturb/check_disturb.tcl > $(DISTURB_BAD)/missing.log 2>&1
	grep "^FAIL input DISTURB_ECO:" $(DISTURB_BAD)/missing.log
