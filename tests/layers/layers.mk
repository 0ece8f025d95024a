LAYERS_DB ?= build/ste/6_final.odb
LAYERS_FLOORPLAN ?= build/ste/2_floorplan.odb
LAYERS_REVISION ?= base
LAYERS_WORK ?= build/layers
LAYERS_BAD := build/layers_bad
LAYERS_RUN := openroad -no_init -exit -threads 4

.PHONY: layers layers-bad layers-eco-bad

layers:
	mkdir -p $(LAYERS_WORK)
	LAYERS_DB=$(LAYERS_DB) LAYERS_FLOORPLAN=$(LAYERS_FLOORPLAN) LAYERS_REVISION=$(LAYERS_REVISION) \
		$(LAYERS_RUN) tests/layers/check_layers.tcl > $(LAYERS_WORK)/check.log 2>&1; \
	result=$$?; \
	grep -E '^(PASS|FAIL|INFO) ' $(LAYERS_WORK)/check.log; \
	if [ $$result -ne 0 ] && ! grep -q '^FAIL ' $(LAYERS_WORK)/check.log; then \
		echo "FAIL layers: openroad stopped with status $$result, see $(LAYERS_WORK)/check.log"; \
	fi; \
	exit $$result

# The check must reject a copy of the layout with a signal net on M8, a clock net on M9, a routed M8 wire on the
# ground net, one SRAM turned, one pin on the wrong edge and another on M8, beside a copy of the floorplan that
# holds 2% more cell area.
layers-bad:
	rm -rf $(LAYERS_BAD)
	mkdir -p $(LAYERS_BAD)
	LAYERS_SOURCE=$(LAYERS_DB) LAYERS_BROKEN=$(LAYERS_BAD)/$(notdir $(LAYERS_DB)) \
		LAYERS_FLOORPLAN_SOURCE=$(LAYERS_FLOORPLAN) LAYERS_FLOORPLAN_BROKEN=$(LAYERS_BAD)/$(notdir $(LAYERS_FLOORPLAN)) \
		$(LAYERS_RUN) tests/layers/break_layers.tcl > $(LAYERS_BAD)/break.log 2>&1
	! LAYERS_DB=$(LAYERS_BAD)/$(notdir $(LAYERS_DB)) LAYERS_FLOORPLAN=$(LAYERS_BAD)/$(notdir $(LAYERS_FLOORPLAN)) \
		$(LAYERS_RUN) tests/layers/check_layers.tcl > $(LAYERS_BAD)/check.log 2>&1
	grep "^FAIL utilization:" $(LAYERS_BAD)/check.log
	grep "^FAIL pin sides:" $(LAYERS_BAD)/check.log
	grep "^FAIL macro orientation:" $(LAYERS_BAD)/check.log
	grep "^FAIL signal wires:" $(LAYERS_BAD)/check.log
	grep "^FAIL clock wires:" $(LAYERS_BAD)/check.log
	grep "^FAIL signal pins:" $(LAYERS_BAD)/check.log
	grep "^FAIL supply layers:" $(LAYERS_BAD)/check.log

# The ECO's pin rule must reject the base layout, whose pass-through pins stand in the middle third.
layers-eco-bad:
	mkdir -p $(LAYERS_BAD)_eco
	! LAYERS_DB=$(LAYERS_DB) LAYERS_FLOORPLAN=$(LAYERS_FLOORPLAN) LAYERS_REVISION=eco \
		$(LAYERS_RUN) tests/layers/check_layers.tcl > $(LAYERS_BAD)_eco/check.log 2>&1
	grep "^FAIL pin sides: 514 of" $(LAYERS_BAD)_eco/check.log
