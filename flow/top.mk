TOP = build/fulda_ddc
TOP_SDC = constraints/fulda_ddc.func.sdc
TOP_LANE_VIEWS ?= build/ddc_lane/views
TOP_RTL = $(sort $(wildcard rtl/*.v rtl/*.vh))
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/fulda_ddc/config.mk WORK_HOME=$(TOP)/orfs \
	NUM_CORES=$(FLOW_THREADS) TOP_SDC=$(abspath $(TOP_SDC)) LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
TOP_YOSYS = $(TOP)/orfs/results/asap7/fulda_ddc/base/1_2_yosys.v
TOP_COMMON = flow/scripts/common.tcl flow/scripts/read_design.tcl flow/scripts/top_libs.tcl \
	$(TOP)/platform.tcl $(TOP_SDC) $(wildcard constraints/fulda_ddc.interfaces.sdc)

# The lane views are hashed with each stage's inputs but are no prerequisite,
# so a top target never starts the lane's own stages.
TOP_VIEWS = $(TOP_LANE_VIEWS)/ddc_lane.lef $(TOP_LANE_VIEWS)/ddc_lane_slow.lib $(TOP_LANE_VIEWS)/ddc_lane_fast.lib

$(TOP)/%: export FLOW_DESIGN = fulda_ddc
$(TOP)/%: export FLOW_DIR = $(TOP)
$(TOP)/%: export FLOW_SDC = $(TOP_SDC)
$(TOP)/%: export FLOW_PLATFORM = $(TOP)/platform.tcl
$(TOP)/%: export FLOW_TOP_LAYER = M7
$(TOP)/%: export FLOW_THREADS := $(FLOW_THREADS)
$(TOP)/%: export FLOW_DONT_USE := $(FLOW_DONT_USE)
$(TOP)/%: export LANE_VIEWS = $(TOP_LANE_VIEWS)

.PHONY: top-synth top-floorplan top-pdn top-place
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/1_floorplan.odb $(TOP)/reports/1_floorplan.png
top-pdn: $(TOP)/2_pdn.odb
top-place: $(TOP)/3_place.odb $(TOP)/reports/3_place.png

# cell lists and platform scripts, as ORFS resolves them
$(TOP)/platform.tcl: flow/fulda_ddc/config.mk flow/top.mk flow/flow.mk
	mkdir -p $(@D)
	$(TOP_ORFS) -s print-PLATFORM_DIR print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
		print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES \
		print-PLATFORM_TCL print-SET_RC_TCL print-MAKE_TRACKS print-TAPCELL_TCL \
		print-TAP_CELL_NAME print-MACRO_ROWS_HALO_X print-MACRO_ROWS_HALO_Y print-PLACE_SITE \
		print-TIELO_CELL_AND_PORT print-TIEHI_CELL_AND_PORT print-KLAYOUT_TECH_FILE \
		| sed -E 's/^([A-Z_0-9]+): *(.*[^ ])? *$$/set ::env(\1) {\2}/' > $@.new
	mv $@.new $@

# synthesis, with the lane as a black box from its Liberty view
$(TOP)/stamps/synth: flow-force
	$(call content_stamp,$(TOP_RTL) flow/fulda_ddc/config.mk $(TOP_SDC) $(TOP_LANE_VIEWS)/ddc_lane_slow.lib,$(FLOW_DONT_USE))

$(TOP)/synth.v: $(TOP)/stamps/synth
	rm -rf $(TOP)/orfs
	$(TOP_ORFS) $(TOP_YOSYS)
	cp $(TOP_YOSYS) $@
	cp $(TOP)/orfs/reports/asap7/fulda_ddc/base/synth_stat.txt $(TOP)/synth_stat.txt

# floorplan: outline, lanes and memories, pins, scan flops, taps and the trunk corridors
$(TOP)/stamps/floorplan: flow-force $(TOP)/synth.v $(TOP_COMMON)
	$(call content_stamp,$(filter-out flow-force,$^) $(TOP_VIEWS) flow/scripts/top_floorplan.tcl flow/scripts/top_macros.tcl \
		flow/scripts/top_pins.tcl flow/scripts/top_trunk.tcl flow/scripts/top_scan_swap.tcl flow/scripts/taps.tcl \
		flow/scripts/report.tcl flow/scripts/top_report.tcl)

$(TOP)/1_floorplan.odb: $(TOP)/stamps/floorplan
	mkdir -p $(TOP)/logs
	$(OPENROAD) -log $(TOP)/logs/1_floorplan.log flow/scripts/top_floorplan.tcl

$(TOP)/reports/1_floorplan.png: $(TOP)/1_floorplan.odb flow/scripts/top_picture.tcl
	FLOW_STAGE=1_floorplan $(OPENROAD_GUI) -log $(TOP)/logs/1_floorplan_picture.log flow/scripts/top_picture.tcl

# power grid with the memory and lane grids
$(TOP)/stamps/pdn: flow-force $(TOP)/1_floorplan.odb $(TOP_COMMON)
	$(call content_stamp,$(filter-out flow-force,$^) $(TOP_VIEWS) flow/scripts/top_pdn.tcl)

$(TOP)/2_pdn.odb: $(TOP)/stamps/pdn
	$(OPENROAD) -log $(TOP)/logs/2_pdn.log flow/scripts/top_pdn.tcl

# placement and timing repair
$(TOP)/stamps/place: flow-force $(TOP)/2_pdn.odb $(TOP_COMMON)
	$(call content_stamp,$(filter-out flow-force,$^) $(TOP_VIEWS) flow/scripts/top_place.tcl flow/scripts/top_lane_cones.tcl flow/scripts/top_scan_stitch.tcl flow/scripts/top_port_buffers.tcl \
		flow/scripts/top_lane_margins.tcl flow/scripts/report.tcl \
		flow/scripts/top_report.tcl)

$(TOP)/3_place.odb: $(TOP)/stamps/place
	$(OPENROAD) -log $(TOP)/logs/3_place.log flow/scripts/top_place.tcl

$(TOP)/reports/3_place.png: $(TOP)/3_place.odb flow/scripts/top_picture.tcl
	FLOW_STAGE=3_place $(OPENROAD_GUI) -log $(TOP)/logs/3_place_picture.log flow/scripts/top_picture.tcl

# The lane's insertion from its clk_core pin to its registers, in ps, which
# the routed lane's views count into their arcs. It is the midpoint of the
# slow view's clk_core clock tree paths (170.6 to 207.4 ps). Views written
# from the placed lane with ideal clocks need 0.
TOP_LANE_CLOCK_LATENCY ?= 189
$(TOP)/%: export FLOW_LANE_CLOCK_LATENCY = $(TOP_LANE_CLOCK_LATENCY)

.PHONY: top-cts top-grt top-route top-eco top-final
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb $(TOP)/reports/5_route.png
top-eco: $(TOP)/6_eco.odb
top-final: $(TOP)/final.odb $(TOP)/final.gds $(TOP)/final_func.sdc $(TOP)/final_shift.sdc $(TOP)/reports/final.png

# clk_core trunk, register trees and repair against them
$(TOP)/stamps/cts: flow-force $(TOP)/3_place.odb $(TOP_COMMON)
	$(call content_stamp,$(filter-out flow-force,$^) $(TOP_VIEWS) flow/scripts/top_cts.tcl flow/scripts/top_lane_margins.tcl flow/scripts/report.tcl \
		flow/scripts/top_report.tcl,$(TOP_LANE_CLOCK_LATENCY))

$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	$(OPENROAD) -log $(TOP)/logs/4_cts.log flow/scripts/top_cts.tcl

# global route, repair on its parasitics and antennas
$(TOP)/stamps/grt: flow-force $(TOP)/4_cts.odb $(TOP_COMMON)
	$(call content_stamp,$(filter-out flow-force,$^) $(TOP_VIEWS) flow/scripts/top_global_route.tcl \
		flow/scripts/top_lane_margins.tcl flow/scripts/top_eco_wires.tcl flow/scripts/top_port_buffers.tcl flow/scripts/top_routed_report.tcl flow/scripts/top_report.tcl)

$(TOP)/5_1_grt.odb: $(TOP)/stamps/grt
	$(OPENROAD) -log $(TOP)/logs/5_1_grt.log flow/scripts/top_global_route.tcl

# detailed route and fill
$(TOP)/stamps/route: flow-force $(TOP)/5_1_grt.odb $(TOP_COMMON)
	$(call content_stamp,$(filter-out flow-force,$^) $(TOP_VIEWS) flow/scripts/top_route.tcl \
		flow/scripts/top_routed_report.tcl flow/scripts/top_report.tcl)

$(TOP)/5_route.odb: $(TOP)/stamps/route
	$(OPENROAD) -log $(TOP)/logs/5_route.log flow/scripts/top_route.tcl

$(TOP)/reports/5_route.png: $(TOP)/5_route.odb flow/scripts/top_route_picture.tcl
	FLOW_STAGE=5_route $(OPENROAD_GUI) -log $(TOP)/logs/5_route_picture.log flow/scripts/top_route_picture.tcl

# repair rounds on the routed database
$(TOP)/stamps/eco: flow-force $(TOP)/5_route.odb $(TOP_COMMON)
	$(call content_stamp,$(filter-out flow-force,$^) $(TOP_VIEWS) flow/scripts/top_eco.tcl flow/scripts/top_eco_route.tcl flow/scripts/top_eco_swaps.tcl flow/scripts/top_eco_hold_margin.tcl flow/scripts/top_eco_wires.tcl flow/scripts/top_eco_skew.tcl flow/scripts/top_eco_clock_nets.tcl \
		flow/scripts/top_lane_margins.tcl flow/scripts/top_port_buffers.tcl \
		flow/scripts/top_routed_report.tcl flow/scripts/top_report.tcl)

# Three passes, each a target of its own, so that a rebuild that stops
# resumes at the pass it stopped in. The earlier stages repair with the ECO's
# lane margins, hold margins, port buffers and long-wire buffers, so the
# routed top needs one pass for the misses of routing and later passes for
# the misses of the previous pass's new nets: run top-34's second pass routed
# clean but left three pins over the slew limit (463.2 ps at
# eco_hold_52/A), which a later pass buffers. A pass's mark is
# written only once its route session ended without error. Each pass reads
# the one before it, and all rerun when the stage's inputs change.
# A route session that stops on anything but status 3 (DRT-1231 or a stalled
# route, after which the session itself writes the mode to take) leaves the
# edits as the last session wrote them, and the route goes on from them in
# full mode in a new session. Run top-37's second pass, on a first pass that
# the fallback's full route had completed, stopped in its incremental route
# with signal 11 (checkConnectivity break on net sub1_data[7], after 2.9
# million violations in the router's first iteration).
TOP_ECO_CHAIN := 5_route 6_eco_1 6_eco_2 6_eco
define top_eco_pass
$(TOP)/stamps/$(2).done: $(if $(filter 5_route,$(1)),$(TOP)/stamps/eco,$(TOP)/stamps/$(1).done)
	rm -f $$@ $(TOP)/$(2)_route_mode
	FLOW_ECO_PASS="$(1) $(2)" $$(OPENROAD) -log $(TOP)/logs/$(2).log flow/scripts/top_eco.tcl
	for depth in 0 1 2 3 4 5; do \
		FLOW_ECO_PASS="$(1) $(2)" FLOW_ECO_ROUTE_DEPTH=$$$$depth $$(OPENROAD) -log $(TOP)/logs/$(2)_route_$$$$depth.log \
			flow/scripts/top_eco_route.tcl; status=$$$$?; \
		if [ $$$$status -eq 0 ]; then break; fi; \
		if [ $$$$depth -eq 5 ]; then echo "ECO route session $$$$depth failed ($$$$status)"; exit 1; fi; \
		if [ $$$$status -ne 3 ]; then \
			if [ "$$$$(cat $(TOP)/$(2)_route_mode)" = full ]; then echo "ECO route session $$$$depth failed ($$$$status) in full mode"; exit 1; fi; \
			echo "ECO route session $$$$depth ended with status $$$$status: the route goes on in full mode in a new session"; \
			echo full > $(TOP)/$(2)_route_mode; \
		fi; \
	done
	touch $$@
endef
$(foreach n,2 3 4,$(eval $(call top_eco_pass,$(word $(shell expr $(n) - 1),$(TOP_ECO_CHAIN)),$(word $(n),$(TOP_ECO_CHAIN)))))

$(TOP)/6_eco.odb: $(TOP)/stamps/6_eco.done
	test -f $@

# The route sessions of a stage after the last pass, as each pass takes them:
# $(1) is the stage's input and output, as FLOW_ECO_PASS gives them.
define top_eco_route_sessions
	for depth in 0 1 2 3 4 5; do \
		FLOW_ECO_PASS="$(1)" FLOW_ECO_ROUTE_DEPTH=$$depth $(OPENROAD) -log $(TOP)/logs/$(word 2,$(1))_route_$$depth.log \
			flow/scripts/top_eco_route.tcl; status=$$?; \
		if [ $$status -eq 0 ]; then break; fi; \
		if [ $$depth -eq 5 ]; then echo "ECO route session $$depth failed ($$status)"; exit 1; fi; \
		if [ $$status -ne 3 ]; then \
			if [ "$$(cat $(TOP)/$(word 2,$(1))_route_mode)" = full ]; then echo "ECO route session $$depth failed ($$status) in full mode"; exit 1; fi; \
			echo "ECO route session $$depth ended with status $$status: the route goes on in full mode in a new session"; \
			echo full > $(TOP)/$(word 2,$(1))_route_mode; \
		fi; \
	done
endef

# shift-mode hold at the scan inputs against the flat clock reference, after
# the last pass, with the lanes' registers measured from their views, one
# corner a session
TOP_LANE_CLOCK_INPUTS = $(TOP_LANE_VIEWS)/ddc_lane.v $(TOP_LANE_VIEWS)/ddc_lane_slow.spef \
	$(TOP_LANE_VIEWS)/ddc_lane_fast.spef $(TOP_LANE_VIEWS)/ddc_lane.func.sdc $(TOP_LANE_VIEWS)/ddc_lane.interfaces.sdc
$(TOP)/stamps/eco_scan: flow-force $(TOP)/6_eco.odb $(TOP_COMMON)
	$(call content_stamp,$(filter-out flow-force,$^) $(TOP)/6_eco.spef $(TOP_VIEWS) $(TOP_LANE_CLOCK_INPUTS) \
		flow/scripts/lane_clock_means.tcl flow/scripts/top_eco_scan_hold.tcl flow/scripts/top_lane_margins.tcl \
		flow/scripts/top_eco_hold_margin.tcl flow/scripts/top_eco_route.tcl flow/scripts/top_eco_swaps.tcl)

$(TOP)/stamps/6_eco_scan.done: $(TOP)/stamps/eco_scan
	rm -f $@ $(TOP)/6_eco_scan_route_mode
	for corner in slow fast; do \
		FLOW_CORNER=$$corner FLOW_OUTPUT=$(TOP)/lane_clock_$$corner.txt \
			sta -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/scripts/lane_clock_means.tcl \
			> $(TOP)/logs/lane_clock_$$corner.log 2>&1 || { tail -5 $(TOP)/logs/lane_clock_$$corner.log; exit 1; }; \
	done
	FLOW_ECO_PASS="6_eco 6_eco_scan" $(OPENROAD) -log $(TOP)/logs/6_eco_scan.log flow/scripts/top_eco_scan_hold.tcl
	$(call top_eco_route_sessions,6_eco 6_eco_scan)
	touch $@

$(TOP)/6_eco_scan.odb: $(TOP)/stamps/6_eco_scan.done
	test -f $@

# trunk clearance after the scan-input stage, with the passes' route sessions
$(TOP)/stamps/eco_trunk: flow-force $(TOP)/6_eco_scan.odb
	$(call content_stamp,$(filter-out flow-force,$^) flow/scripts/top_eco_trunk.tcl flow/scripts/top_trunk_neighbours.tcl)

$(TOP)/stamps/6_eco_trunk.done: $(TOP)/stamps/eco_trunk
	rm -f $@ $(TOP)/6_eco_trunk_route_mode
	FLOW_ECO_PASS="6_eco_scan 6_eco_trunk" $(OPENROAD) -log $(TOP)/logs/6_eco_trunk.log flow/scripts/top_eco_trunk.tcl
	$(call top_eco_route_sessions,6_eco_scan 6_eco_trunk)
	touch $@

$(TOP)/6_eco_trunk.odb: $(TOP)/stamps/6_eco_trunk.done
	test -f $@

$(TOP)/reports/final.png: $(TOP)/final.odb flow/scripts/top_route_picture.tcl
	FLOW_STAGE=final $(OPENROAD_GUI) -log $(TOP)/logs/final_picture.log flow/scripts/top_route_picture.tcl

# hand-off views: database, DEF, netlist, SPEF, SDC of both modes and GDS
$(TOP)/stamps/final: flow-force $(TOP)/6_eco_trunk.odb $(TOP_COMMON)
	$(call content_stamp,$(filter-out flow-force,$^) $(TOP)/6_eco_trunk.spef $(TOP_VIEWS) flow/scripts/top_final.tcl \
		flow/scripts/top_clock_points.tcl flow/scripts/top_port_clock_balance.tcl flow/scripts/top_trunk_neighbours.tcl \
		flow/scripts/top_routed_report.tcl flow/scripts/top_report.tcl)

$(TOP)/final.odb: $(TOP)/stamps/final
	$(OPENROAD) -log $(TOP)/logs/final.log flow/scripts/top_final.tcl

$(TOP)/final_%.sdc: $(TOP)/final.odb flow/scripts/top_write_sdc.tcl constraints/fulda_ddc.%.sdc
	FLOW_SDC=constraints/fulda_ddc.$*.sdc FLOW_SDC_OUT=$@ \
		$(OPENROAD) -log $(TOP)/logs/final_$*_sdc.log flow/scripts/top_write_sdc.tcl

# The memory has no layout of its own. The lane's layout is merged once the
# lane is routed; until then its cell stays empty and the log says so.
TOP_LANE_GDS = build/ddc_lane/final.gds
TOP_GDS_EMPTY = fakeram_256x128$(if $(wildcard $(TOP_LANE_GDS)),,|ddc_lane)
$(TOP)/final.gds: $(TOP)/final.odb $(TOP)/platform.tcl
	source <(sed -E 's/^set ::env\(([A-Z_0-9]+)\) \{(.*)\}$$/\1="\2"/' $(TOP)/platform.tcl) && \
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template "$$KLAYOUT_TECH_FILE" \
		--output $(TOP)/final.lyt --reference-dir $(TOP) \
		--lef-files "$$TECH_LEF" $$SC_LEF $$ADDITIONAL_LEFS $(abspath $(TOP_LANE_VIEWS)/ddc_lane.lef) && \
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=fulda_ddc -rd in_def=$(TOP)/final.def \
		-rd in_files="$$PLATFORM_DIR/gds/asap7sc7p5t_28_L_220121a.gds $$PLATFORM_DIR/gds/asap7sc7p5t_28_R_220121a.gds \
		$$PLATFORM_DIR/gds/asap7sc7p5t_28_SL_220121a.gds $(wildcard $(TOP_LANE_GDS))" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP)/final.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/final_gds.log; test $${PIPESTATUS[0]} -eq 0

# views for the chip from the routed top, each Liberty corner in a session of
# its own; the netlist, parasitics and constraints go beside them
.PHONY: top-views
.NOTPARALLEL: top-views
top-views: $(TOP)/views/fulda_ddc.lef $(TOP)/views/fulda_ddc_slow.lib \
	$(TOP)/views/fulda_ddc_typical.lib $(TOP)/views/fulda_ddc_fast.lib $(TOP)/views/stamp

$(TOP)/stamps/views: flow-force $(TOP)/final.odb $(TOP_COMMON)
	$(call content_stamp,$(filter-out flow-force,$^) $(TOP)/final.spef $(TOP_VIEWS) $(TOP_LANE_VIEWS)/ddc_lane_typical.lib \
		flow/scripts/abstract.tcl flow/scripts/timing_model.tcl)

$(TOP)/views/fulda_ddc.lef: $(TOP)/stamps/views
	mkdir -p $(@D)
	FLOW_VIEW_STAGE=final $(OPENROAD) -log $(TOP)/logs/views_lef.log flow/scripts/abstract.tcl

$(TOP)/views/fulda_ddc_%.lib: $(TOP)/stamps/views
	mkdir -p $(@D)
	FLOW_VIEW_STAGE=final FLOW_CORNER=$* $(OPENROAD) -log $(TOP)/logs/views_$*.log flow/scripts/timing_model.tcl

# The top has one extraction for all corners, so both SPEF views are copies of it.
# The constraints are the ones written from the routed top, which need no other file.
$(TOP)/views/stamp: $(TOP)/stamps/views $(TOP)/final_func.sdc $(TOP)/final_shift.sdc
	mkdir -p $(@D)
	cp $(TOP)/final.v $(@D)/fulda_ddc.v
	for corner in slow fast; do cp $(TOP)/final.spef $(@D)/fulda_ddc_$$corner.spef; done
	for mode in func shift; do cp $(TOP)/final_$$mode.sdc $(@D)/fulda_ddc.$$mode.sdc; done
	touch $@
