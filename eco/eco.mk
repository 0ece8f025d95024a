BASE ?= $(BUILD)
ECO_BUILD ?= $(BUILD)_eco
ECO_LOGS := $(ECO_BUILD)/logs
ECO_SDC := constraints/ste_eco_func.sdc constraints/ste_func.sdc
ECO_RUN := openroad -no_init -exit -threads 4

.PHONY: eco eco-route

# The base is built first when it is this checkout's own build.
eco-route: $(if $(filter $(BUILD),$(BASE)),views)
	$(STAGE) $(ECO_BUILD)/5_route.odb $(ECO_LOGS)/eco.log "$(TOOLS)" \
		$(BASE)/6_final.odb $(BASE)/views/$(BLOCK)_SS.spef $(BASE)/views/$(BLOCK)_FF.spef \
		eco/eco.tcl eco/path_fix.tcl eco/beam.tcl eco/endpoints.tcl eco/drop_nets.py $(SETUP) $(ECO_SDC) /opt/signoff/sdc.tcl -- \
		env BASE_DIR=$(BASE) ECO_DIR=$(ECO_BUILD) $(ECO_RUN) eco/eco.tcl

# Threshold swaps chosen on extracted parasitics, then final views and GDS
eco: eco-route
	$(STAGE) $(ECO_BUILD)/6_final.odb $(ECO_LOGS)/eco_finish.log "$(TOOLS)" \
		$(ECO_BUILD)/5_route.odb eco/eco_finish.tcl eco/eco_write.tcl eco/write_retry.sh eco/path_fix.tcl eco/route_fix.tcl eco/beam.tcl eco/endpoints.tcl eco/route_lengths.py \
		$(SETUP) $(ECO_SDC) /opt/signoff/sdc.tcl -- \
		sh -c "ECO_DIR=$(ECO_BUILD) $(ECO_RUN) eco/eco_finish.tcl && eco/write_retry.sh $(ECO_BUILD) $(ECO_RUN)"
	$(STAGE) $(ECO_BUILD)/6_final.gds $(ECO_LOGS)/6_final_gds.log "$(KLAYOUT_VERSION)" \
		$(ECO_BUILD)/6_final.def flow/stream.py $(STREAM_LEFS) $(STREAM_GDS) -- \
		klayout -zz -r flow/stream.py -rd def_file=$(ECO_BUILD)/6_final.def -rd gds_file=$(ECO_BUILD)/6_final.gds \
		-rd top=$(BLOCK) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(STREAM_LEFS)" \
		-rd cell_gds="$(STREAM_GDS)" -rd black_boxes=fakeram_256x64
