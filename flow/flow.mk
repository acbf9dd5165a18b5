FLOW_THREADS = 4
OPENROAD = openroad -no_init -exit
OPENROAD_GUI = QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit

# The platform sets its own list, so ours is given on make's command line.
# DFFHQx4 and DFFLQx4 have Q and no scan twin, and every plain flop must
# later become an SDFH.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# ABC takes SLVT for any cell it can, which gave 61% of the lane, so synthesis
# maps to LVT and RVT alone and timing repair brings SLVT in where paths need it.
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

# A stage reruns when the content of its inputs changes. The stamp is rewritten
# only then, and each stage depends on its stamp rather than on the inputs' dates.
define content_stamp
mkdir -p $(@D)
{ sha256sum $(1); echo '$(2)'; } > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: flow-force
flow-force:

LANE = build/ddc_lane
LANE_SDC = $(firstword $(wildcard constraints/ddc_lane.func.sdc) $(LANE)/clock_only.sdc)
# Only the lane's own modules are read, so that the top's files, which change
# more often, neither resynthesise the lane nor stop it.
LANE_VERILOG := $(shell tclsh flow/scripts/rtl_files.tcl ddc_lane)
LANE_RTL = $(LANE_VERILOG) $(wildcard rtl/*.vh) flow/scripts/rtl_files.tcl
LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/ddc_lane/config.mk WORK_HOME=$(LANE)/orfs VERILOG_FILES='$(LANE_VERILOG)' \
	NUM_CORES=$(FLOW_THREADS) SDC_FILE=$(LANE_SDC) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)'
LANE_YOSYS = $(LANE)/orfs/results/asap7/ddc_lane/base/1_2_yosys.v
LANE_COMMON = flow/scripts/common.tcl flow/scripts/read_design.tcl $(LANE)/platform.tcl \
	$(LANE_SDC) $(wildcard constraints/ddc_lane.interfaces.sdc)

$(LANE)/%: export FLOW_DESIGN = ddc_lane
$(LANE)/%: export FLOW_DIR = $(LANE)
$(LANE)/%: export FLOW_SDC = $(LANE_SDC)
$(LANE)/%: export FLOW_PLATFORM = $(LANE)/platform.tcl
$(LANE)/%: export FLOW_TOP_LAYER = M5
$(LANE)/%: export FLOW_THREADS := $(FLOW_THREADS)
$(LANE)/%: export FLOW_DONT_USE := $(FLOW_DONT_USE)

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-views
lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/1_floorplan.odb
lane-pdn: $(LANE)/2_pdn.odb
lane-place: $(LANE)/3_place.odb $(LANE)/reports/3_place.png $(LANE)/reports/3_place_ir_VDD.csv
lane-views: $(LANE)/views/ddc_lane.lef $(LANE)/views/ddc_lane_slow.lib \
	$(LANE)/views/ddc_lane_typical.lib $(LANE)/views/ddc_lane_fast.lib

# clocks alone, until the constraints exist
$(LANE)/clock_only.sdc:
	mkdir -p $(@D)
	echo 'create_clock -name clk_core -period 888.89 [get_ports clk_core]' > $@
	echo 'create_clock -name clk_sub -period 888.89 [get_ports clk_sub]' >> $@
	echo 'set_clock_uncertainty -setup 25 [all_clocks]' >> $@
	echo 'set_clock_uncertainty -hold 8 [all_clocks]' >> $@
	echo 'set_timing_derate -early 0.95' >> $@
	echo 'set_timing_derate -late 1.05' >> $@

# cell lists and platform scripts, as ORFS resolves them
$(LANE)/platform.tcl: flow/ddc_lane/config.mk flow/flow.mk
	mkdir -p $(@D)
	$(LANE_ORFS) -s print-PLATFORM_DIR print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
		print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES \
		print-PLATFORM_TCL print-SET_RC_TCL print-MAKE_TRACKS print-TAPCELL_TCL \
		print-TAP_CELL_NAME print-MACRO_ROWS_HALO_X print-MACRO_ROWS_HALO_Y print-PLACE_SITE \
		print-TIELO_CELL_AND_PORT print-TIEHI_CELL_AND_PORT print-KLAYOUT_TECH_FILE \
		| sed -E 's/^([A-Z_0-9]+): *(.*[^ ])? *$$/set ::env(\1) {\2}/' > $@.new
	mv $@.new $@

# synthesis
$(LANE)/stamps/synth: flow-force
	$(call content_stamp,$(LANE_RTL) flow/ddc_lane/config.mk,$(FLOW_SYNTH_DONT_USE))

$(LANE)/synth.v: $(LANE)/stamps/synth | $(LANE_SDC)
	rm -rf $(LANE)/orfs
	$(LANE_ORFS) $(LANE_YOSYS)
	cp $(LANE_YOSYS) $@
	cp $(LANE)/orfs/reports/asap7/ddc_lane/base/synth_stat.txt $(LANE)/synth_stat.txt

# floorplan, pins, scan flops and taps
$(LANE)/stamps/floorplan: flow-force $(LANE)/synth.v $(LANE_COMMON)
	$(call content_stamp,$(filter-out flow-force,$^) flow/scripts/lane_floorplan.tcl flow/scripts/lane_pins.tcl flow/scripts/scan_swap.tcl flow/scripts/taps.tcl flow/scripts/report.tcl)

$(LANE)/1_floorplan.odb: $(LANE)/stamps/floorplan
	mkdir -p $(LANE)/logs
	$(OPENROAD) -log $(LANE)/logs/1_floorplan.log flow/scripts/lane_floorplan.tcl

# power grid
$(LANE)/stamps/pdn: flow-force $(LANE)/1_floorplan.odb $(LANE_COMMON)
	$(call content_stamp,$(filter-out flow-force,$^) flow/scripts/lane_pdn.tcl)

$(LANE)/2_pdn.odb: $(LANE)/stamps/pdn
	$(OPENROAD) -log $(LANE)/logs/2_pdn.log flow/scripts/lane_pdn.tcl

# placement, timing repair and the placed picture
$(LANE)/stamps/place: flow-force $(LANE)/2_pdn.odb $(LANE_COMMON)
	$(call content_stamp,$(filter-out flow-force,$^) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/report.tcl)

$(LANE)/3_place.odb: $(LANE)/stamps/place
	$(OPENROAD) -log $(LANE)/logs/3_place.log flow/scripts/place.tcl

$(LANE)/reports/3_place.png: $(LANE)/3_place.odb flow/scripts/picture.tcl
	$(OPENROAD_GUI) -log $(LANE)/logs/3_place_picture.log flow/scripts/picture.tcl

# static drop at the typical corner
$(LANE)/reports/3_place_ir_VDD.csv: $(LANE)/3_place.odb flow/scripts/ir_drop.tcl
	FLOW_CORNER=typical $(OPENROAD) -log $(LANE)/logs/3_place_ir.log flow/scripts/ir_drop.tcl

# views for the top, each Liberty corner in a session of its own
.NOTPARALLEL: lane-views
$(LANE)/stamps/views: flow-force $(LANE)/3_place.odb $(LANE_COMMON)
	$(call content_stamp,$(filter-out flow-force,$^) flow/scripts/abstract.tcl flow/scripts/timing_model.tcl)

$(LANE)/views/ddc_lane.lef: $(LANE)/stamps/views
	mkdir -p $(@D)
	$(OPENROAD) -log $(LANE)/logs/views_lef.log flow/scripts/abstract.tcl

$(LANE)/views/ddc_lane_%.lib: $(LANE)/stamps/views
	mkdir -p $(@D)
	FLOW_CORNER=$* $(OPENROAD) -log $(LANE)/logs/views_$*.log flow/scripts/timing_model.tcl

-include flow/top.mk
