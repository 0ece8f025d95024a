ASAP7_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog
CELL_MODELS ?= $(wildcard $(ASAP7_VERILOG)/stdcell/asap7sc7p5t_*.v) $(ASAP7_VERILOG)/stdcell/empty.v
MACRO_MODELS ?= $(ASAP7_VERILOG)/fakeram_256x64.v

SCAN_DB ?= build/ste/3_place.odb
SCAN_NETLIST ?= build/scan/ste.v
SCAN_TOP ?= ste
SCAN_WORK ?= build/scan
SCAN_ARGS = --top $(SCAN_TOP) --cells $(CELL_MODELS) --macros $(MACRO_MODELS)

.PHONY: scan scan-bad

$(SCAN_NETLIST): $(SCAN_DB)
	mkdir -p $(dir $@)
	printf 'read_db %s\nwrite_verilog %s\n' $(SCAN_DB) $@ > $(dir $@)write_netlist.tcl
	openroad -no_init -exit $(dir $@)write_netlist.tcl

scan: $(SCAN_NETLIST)
	python3 tests/scan/scan_shift.py $(SCAN_NETLIST) $(SCAN_ARGS) --work $(SCAN_WORK)

# The check must reject a copy of the netlist with one scan input tied low.
scan-bad: $(SCAN_NETLIST)
	mkdir -p build/scan_bad
	sed -f tests/cases/scan_broken_chain.sed $(SCAN_NETLIST) > build/scan_bad/broken.v
	! cmp -s $(SCAN_NETLIST) build/scan_bad/broken.v
	! python3 tests/scan/scan_shift.py build/scan_bad/broken.v $(SCAN_ARGS) --work build/scan_bad > build/scan_bad/log.txt 2>&1
	grep "^FAIL: chains" build/scan_bad/log.txt
