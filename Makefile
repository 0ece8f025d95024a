BLOCK ?= ste
LANES ?= 16
THREADS ?= 8
# The clock and hold flow from the tree stage on: trim (release 1.2), ordered or balanced (under trial),
# see flow/lib/variant.tcl
CLOCK_FLOW ?= trim
export CLOCK_FLOW

BUILD := build/$(BLOCK)
LOGS := $(BUILD)/logs
export BUILD_DIR := $(BUILD)
export BLOCK

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/ste_func.sdc
SETUP := flow/$(BLOCK)/setup.tcl $(wildcard flow/lib/*.tcl)
# What the floorplan and placement scripts source, so that a change to a later stage's procedures keeps them
PLACE_SETUP := flow/$(BLOCK)/setup.tcl flow/lib/design.tcl flow/lib/corners.tcl flow/lib/routing.tcl flow/lib/reports.tcl
TOOLS := $(shell yosys -V) $(shell openroad -version)
# Stage settings from the tree stage on; the default flow keeps the settings it had before the variable
BACK_END_SETTINGS := $(TOOLS)$(if $(filter-out trim,$(CLOCK_FLOW)), CLOCK_FLOW=$(CLOCK_FLOW))

# Each stage runs only when the hash of its inputs differs from the one kept beside its output.
STAGE := flow/stage.sh
OPENROAD := openroad -no_init -exit -threads $(THREADS)

.PHONY: all synth floorplan place groute images ci-flow check-floorplan check-floorplan-bad clean

all: place

# FLOW
synth:
	$(STAGE) $(BUILD)/1_synth.v $(LOGS)/1_synth.log "$(TOOLS) LANES=$(LANES)" \
		design.json flow/synth.tcl $(RTL_FILES) -- \
		env OUT_DIR=$(BUILD) TOP=$(BLOCK) LANES=$(LANES) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl

floorplan: synth
	$(STAGE) $(BUILD)/2_floorplan.odb $(LOGS)/2_floorplan.log "$(TOOLS)" \
		$(BUILD)/1_synth.v flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl flow/scan.tcl $(PLACE_SETUP) $(SDC) /opt/signoff/sdc.tcl -- \
		$(OPENROAD) flow/$(BLOCK)/floorplan.tcl

place: floorplan
	$(STAGE) $(BUILD)/3_place.odb $(LOGS)/3_place.log "$(TOOLS)" \
		$(BUILD)/2_floorplan.odb flow/place.tcl flow/scan.tcl $(PLACE_SETUP) $(SDC) /opt/signoff/sdc.tcl -- \
		$(OPENROAD) flow/place.tcl

groute: place
	$(STAGE) $(BUILD)/4_groute.odb $(LOGS)/4_groute.log "$(TOOLS)" \
		$(BUILD)/3_place.odb flow/groute.tcl $(SETUP) $(SDC) /opt/signoff/sdc.tcl -- \
		$(OPENROAD) flow/groute.tcl

# Pictures of the placed layout, and of the final one where it exists
images: place
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/images.tcl
	if [ -e $(BUILD)/6_final.odb ]; then \
		IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/images.tcl; \
	fi

# CI
ci-flow: place check-floorplan

check-floorplan: place
	FLOORPLAN_DIR=$(BUILD) openroad -no_init -exit tests/floorplan/check_floorplan.tcl

check-floorplan-bad: place
	tests/floorplan/check_bad.sh $(BUILD)

clean:
	rm -rf $(BUILD)

# MODEL AND BENCH VECTORS
.PHONY: vectors vectors-check model-cycles bench ci
vectors:
	python3 model/gen_cases.py

vectors-check:
	python3 model/gen_cases.py --check

model-cycles:
	python3 model/ste_model.py cycles

# FUNCTION CHECKS
bench:
	signoff run signoff/ste.toml --only lock,design,bench,coverage,mutants

# LANDING CHECKS
ci:
	THREADS=$(THREADS) flow/ci.sh

include flow/backend.mk
include eco/eco.mk tests/disturb/disturb.mk
include tests/scan/scan.mk
include tests/reset_x/reset_x.mk
