ASAP7_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog
CELL_MODELS ?= $(wildcard $(ASAP7_VERILOG)/stdcell/asap7sc7p5t_*.v) $(ASAP7_VERILOG)/stdcell/empty.v
MACRO_MODELS ?= $(ASAP7_VERILOG)/fakeram_256x64.v

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_X_DESIGN ?= build/reset_x/ste_rtl.v
RESET_X_ARGS = --cells $(CELL_MODELS) --macros $(MACRO_MODELS)

# Icarus does not read every construct of the RTL, so Yosys writes it out as plain Verilog first.
RESET_X_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
RESET_X_CONVERT = read_liberty -lib $(RESET_X_LIBS); read_slang --top ste --ignore-assertions $(RTL_FILES); \
                  proc; flatten; bwmuxmap; opt_clean

.PHONY: reset-x reset-x-bad

build/reset_x/ste_rtl.v: $(RTL_FILES)
	mkdir -p build/reset_x
	yosys -q -p "$(RESET_X_CONVERT); write_verilog -noattr $@"

reset-x: $(RESET_X_DESIGN)
	python3 tests/reset_x/reset_x.py $(RESET_X_DESIGN) $(RESET_X_ARGS) --work build/reset_x

# The check must reject a copy of the RTL whose bf_out_valid sits on the gated data clock.
reset-x-bad:
	rm -rf build/reset_x_bad
	mkdir -p build/reset_x_bad
	cp --parents $(RTL_FILES) build/reset_x_bad
	patch -d build/reset_x_bad -p1 < tests/cases/reset_x_valid_on_gated_clock.patch
	cd build/reset_x_bad && yosys -q -p "$(RESET_X_CONVERT); write_verilog -noattr ste_rtl.v"
	! python3 tests/reset_x/reset_x.py build/reset_x_bad/ste_rtl.v $(RESET_X_ARGS) --work build/reset_x_bad > build/reset_x_bad/log.txt 2>&1
	grep "^FAIL: a control output is unknown after reset" build/reset_x_bad/log.txt
