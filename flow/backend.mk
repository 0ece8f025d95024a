PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VIEW_CORNERS := SS FF
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef
STREAM_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_VERSION := $(shell klayout -v)

.PHONY: cts route finish views signoff

# BACK END
ifneq ($(CLOCK_FLOW),trim)
cts: place
	$(STAGE) $(BUILD)/4_0_tree.odb $(LOGS)/4_0_tree.log "$(BACK_END_SETTINGS)" \
		$(BUILD)/3_place.odb flow/cts.tcl flow/$(BLOCK)/clock.tcl $(SETUP) $(SDC) /opt/signoff/sdc.tcl -- \
		env CTS_PART=tree $(OPENROAD) flow/cts.tcl
	$(STAGE) $(BUILD)/4_cts.odb $(LOGS)/4_cts.log "$(BACK_END_SETTINGS)" \
		$(BUILD)/4_0_tree.odb flow/cts.tcl flow/scan.tcl flow/scan_order.tcl $(SETUP) $(SDC) /opt/signoff/sdc.tcl -- \
		env CTS_PART=repair $(OPENROAD) flow/cts.tcl
else
cts: place
	$(STAGE) $(BUILD)/4_cts.odb $(LOGS)/4_cts.log "$(BACK_END_SETTINGS)" \
		$(BUILD)/3_place.odb flow/cts.tcl flow/$(BLOCK)/clock.tcl $(SETUP) $(SDC) /opt/signoff/sdc.tcl -- \
		$(OPENROAD) flow/cts.tcl
endif

# Global route with repair rounds, antennas and fill, then detailed route, then repair on extracted parasitics,
# and a new detailed route of every net in a session of its own, then a patch of the last hold and slew misses
# with a route of its own and threshold swaps after it, then a trim of the core clock's skew by threshold swaps
# of its tree cells, each with its own database.
route: cts
	$(STAGE) $(BUILD)/5_1_grt.odb $(LOGS)/5_1_grt.log "$(BACK_END_SETTINGS)" \
		$(BUILD)/4_cts.odb flow/route.tcl $(SETUP) $(SDC) /opt/signoff/sdc.tcl -- \
		$(OPENROAD) flow/route.tcl
	$(STAGE) $(BUILD)/5_2_droute.odb $(LOGS)/5_2_droute.log "$(BACK_END_SETTINGS)" \
		$(BUILD)/5_1_grt.odb flow/droute.tcl $(SETUP) $(SDC) /opt/signoff/sdc.tcl -- \
		$(OPENROAD) flow/droute.tcl
	$(STAGE) $(BUILD)/5_3_repaired.odb $(LOGS)/5_3_route_repair.log "$(BACK_END_SETTINGS)" \
		$(BUILD)/5_2_droute.odb flow/route_repair.tcl $(SETUP) $(SDC) /opt/signoff/sdc.tcl -- \
		$(OPENROAD) flow/route_repair.tcl
	$(STAGE) $(BUILD)/5_4_swaps.txt $(LOGS)/5_4_reroute.log "$(BACK_END_SETTINGS)" \
		$(BUILD)/5_3_repaired.odb flow/reroute.tcl $(SETUP) $(SDC) /opt/signoff/sdc.tcl -- \
		$(OPENROAD) flow/reroute.tcl
	$(STAGE) $(BUILD)/5_5_swapped.odb $(LOGS)/5_5_swap.log "$(BACK_END_SETTINGS)" \
		$(BUILD)/5_4_routed.odb $(BUILD)/5_4_swaps.txt flow/swap.tcl flow/$(BLOCK)/setup.tcl -- \
		$(OPENROAD) flow/swap.tcl
	$(STAGE) $(BUILD)/5_6_patch.txt $(LOGS)/5_6_patch.log "$(BACK_END_SETTINGS)" \
		$(BUILD)/5_5_swapped.odb flow/patch.tcl $(SETUP) $(SDC) /opt/signoff/sdc.tcl -- \
		$(OPENROAD) flow/patch.tcl
	$(STAGE) $(BUILD)/5_7_patched.odb $(LOGS)/5_7_patch_route.log "$(BACK_END_SETTINGS)" \
		$(BUILD)/5_5_swapped.odb $(BUILD)/5_6_patch.txt flow/patch_route.tcl flow/$(BLOCK)/setup.tcl \
		flow/lib/routing.tcl -- \
		$(OPENROAD) flow/patch_route.tcl
	$(STAGE) $(BUILD)/5_8_swaps.txt $(LOGS)/5_8_patch_swaps.log "$(BACK_END_SETTINGS)" \
		$(BUILD)/5_7_patched.odb flow/patch_swaps.tcl $(SETUP) $(SDC) /opt/signoff/sdc.tcl -- \
		$(OPENROAD) flow/patch_swaps.tcl
	$(STAGE) $(BUILD)/5_9_patch_swapped.odb $(LOGS)/5_9_patch_swap.log "$(BACK_END_SETTINGS)" \
		$(BUILD)/5_7_patched.odb $(BUILD)/5_8_swaps.txt flow/patch_swap.tcl flow/$(BLOCK)/setup.tcl -- \
		env SWAP_DB=$(BUILD)/5_7_patched.odb SWAP_LIST=$(BUILD)/5_8_swaps.txt SWAP_OUT=$(BUILD)/5_9_patch_swapped.odb \
		$(OPENROAD) flow/patch_swap.tcl
	$(STAGE) $(BUILD)/5_10_clock_swaps.txt $(LOGS)/5_10_clock_trim.log "$(BACK_END_SETTINGS)" \
		$(BUILD)/5_9_patch_swapped.odb flow/clock_trim.tcl $(SETUP) $(SDC) /opt/signoff/sdc.tcl -- \
		$(OPENROAD) flow/clock_trim.tcl
	$(STAGE) $(BUILD)/5_route.odb $(LOGS)/5_11_clock_swap.log "$(BACK_END_SETTINGS)" \
		$(BUILD)/5_9_patch_swapped.odb $(BUILD)/5_10_clock_swaps.txt flow/patch_swap.tcl flow/$(BLOCK)/setup.tcl -- \
		env SWAP_DB=$(BUILD)/5_9_patch_swapped.odb SWAP_LIST=$(BUILD)/5_10_clock_swaps.txt SWAP_OUT=$(BUILD)/5_route.odb \
		$(OPENROAD) flow/patch_swap.tcl

# The SRAM has no layout in the platform, so it stays an empty cell in the GDS.
finish: route
	$(STAGE) $(BUILD)/6_final.odb $(LOGS)/6_final.log "$(TOOLS)" \
		$(BUILD)/5_route.odb flow/finish.tcl $(SETUP) -- \
		$(OPENROAD) flow/finish.tcl
	$(STAGE) $(BUILD)/6_final.gds $(LOGS)/6_final_gds.log "$(KLAYOUT_VERSION)" \
		$(BUILD)/6_final.def flow/stream.py $(STREAM_LEFS) $(STREAM_GDS) -- \
		klayout -zz -r flow/stream.py -rd def_file=$(BUILD)/6_final.def -rd gds_file=$(BUILD)/6_final.gds \
		-rd top=$(BLOCK) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(STREAM_LEFS)" \
		-rd cell_gds="$(STREAM_GDS)" -rd black_boxes=fakeram_256x64

views: finish
	for corner in $(VIEW_CORNERS); do \
		$(STAGE) $(BUILD)/views/$(BLOCK)_$$corner.lib $(LOGS)/views_$$corner.log "$(TOOLS)" \
			$(BUILD)/6_final.odb $(BUILD)/6_final.gds flow/views.tcl $(SETUP) $(SDC) constraints/ste_shift.sdc \
			/opt/signoff/sdc.tcl -- \
			env VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; \
	done
	VIEW_CHECK=abstract $(OPENROAD) flow/views_check.tcl
	VIEW_CHECK=parasitics $(OPENROAD) flow/views_check.tcl

# The check must reject a views folder with a cut SS model and without the FF SPEF.
VIEWS_BAD := $(BUILD)/views_bad
.PHONY: views-check-bad
views-check-bad: views
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	for view in $(BLOCK).lef $(BLOCK).v $(BLOCK)_FF.lib $(BLOCK)_SS.spef; do \
		ln -s $(abspath $(BUILD)/views)/$$view $(VIEWS_BAD)/$$view || exit 1; \
	done
	head -c 100000 $(BUILD)/views/$(BLOCK)_SS.lib > $(VIEWS_BAD)/$(BLOCK)_SS.lib
	! VIEW_DIR=$(VIEWS_BAD) VIEW_CHECK=abstract $(OPENROAD) flow/views_check.tcl > $(VIEWS_BAD)/abstract.log 2>&1
	grep "^FAIL model $(BLOCK)_SS.lib: 1 errors" $(VIEWS_BAD)/abstract.log
	! VIEW_DIR=$(VIEWS_BAD) VIEW_CHECK=parasitics $(OPENROAD) flow/views_check.tcl > $(VIEWS_BAD)/parasitics.log 2>&1
	grep "^FAIL parasitics $(BLOCK)_FF.spef: .* cannot be read" $(VIEWS_BAD)/parasitics.log

# ECO VIEWS
ECO_VIEW_SDC := constraints/ste_eco_func.sdc constraints/ste_eco_shift.sdc
.PHONY: eco-views
eco-views: eco
	for corner in $(VIEW_CORNERS); do \
		$(STAGE) $(ECO_BUILD)/views/$(BLOCK)_$$corner.lib $(ECO_LOGS)/views_$$corner.log "$(TOOLS)" \
			$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds flow/views.tcl $(SETUP) $(ECO_VIEW_SDC) $(SDC) \
			constraints/ste_shift.sdc /opt/signoff/sdc.tcl -- \
			env BUILD_DIR=$(ECO_BUILD) VIEW_CORNER=$$corner VIEW_SDC_FUNC=constraints/ste_eco_func.sdc \
			VIEW_SDC_SHIFT=constraints/ste_eco_shift.sdc $(OPENROAD) flow/views.tcl || exit 1; \
	done
	BUILD_DIR=$(ECO_BUILD) VIEW_CHECK=abstract $(OPENROAD) flow/views_check.tcl
	BUILD_DIR=$(ECO_BUILD) VIEW_CHECK=parasitics $(OPENROAD) flow/views_check.tcl

# OWN CHECKS
include tests/skew/skew.mk tests/slvt/slvt.mk tests/layers/layers.mk

# SIGN-OFF
# Every check runs even after one has failed, and the target fails if any did. A release run passes
# SIGNOFF_ARGS=--record, which writes both revisions' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: views
	status=0; \
	signoff run signoff/$(BLOCK).toml $(SIGNOFF_ARGS) -D build=$(BUILD) || status=1; \
	$(MAKE) skew SKEW_DB=$(BUILD)/6_final.odb || status=1; \
	$(MAKE) slvt SLVT_DB=$(BUILD)/6_final.odb || status=1; \
	$(MAKE) layers LAYERS_DB=$(BUILD)/6_final.odb LAYERS_FLOORPLAN=$(BUILD)/2_floorplan.odb || status=1; \
	$(MAKE) scan SCAN_DB=$(BUILD)/6_final.odb SCAN_NETLIST=$(BUILD)/scan/ste.v || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) eco-views BASE=$(BUILD) || status=1; \
	signoff run signoff/ste_eco.toml $(SIGNOFF_ARGS) -D build=$(BUILD) -D eco=$(ECO_BUILD) || status=1; \
	$(MAKE) skew SKEW_DB=$(ECO_BUILD)/6_final.odb SKEW_WORK=build/skew_eco || status=1; \
	$(MAKE) slvt SLVT_DB=$(ECO_BUILD)/6_final.odb SLVT_WORK=build/slvt_eco || status=1; \
	$(MAKE) layers LAYERS_DB=$(ECO_BUILD)/6_final.odb LAYERS_FLOORPLAN=$(BUILD)/2_floorplan.odb LAYERS_REVISION=eco \
		LAYERS_WORK=build/layers_eco || status=1; \
	$(MAKE) scan SCAN_DB=$(ECO_BUILD)/6_final.odb SCAN_NETLIST=$(ECO_BUILD)/scan/ste.v SCAN_WORK=build/scan_eco || status=1; \
	$(MAKE) disturb DISTURB_BASE=$(BUILD)/6_final.odb DISTURB_ECO=$(ECO_BUILD)/6_final.odb || status=1; \
	exit $$status
