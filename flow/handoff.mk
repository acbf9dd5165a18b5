# hand-off to chip integration
# The folder holds the routed views of both levels as the flow built them,
# with a manifest of their checksums, run and commit. A build folder other
# than the flow's own (HANDOFF_BUILD) is taken as it stands, and nothing in
# it is built.
HANDOFF_DIR ?= build/handoff
HANDOFF_BUILD ?= build
HANDOFF_TOP = $(HANDOFF_BUILD)/fulda_ddc
HANDOFF_LANE = $(HANDOFF_BUILD)/ddc_lane
HANDOFF_CORNERS = slow typical fast

# hand-off name and source
# The top's GDS holds the lane's layout, so the lane's own GDS is not handed
# off. The top has one extraction for all corners, copied once per corner.
HANDOFF_FILES = \
	fulda_ddc.gds=$(HANDOFF_TOP)/final.gds \
	fulda_ddc.lef=$(HANDOFF_TOP)/views/fulda_ddc.lef \
	$(foreach corner,$(HANDOFF_CORNERS),fulda_ddc_$(corner).lib=$(HANDOFF_TOP)/views/fulda_ddc_$(corner).lib) \
	fulda_ddc.v=$(HANDOFF_TOP)/final.v \
	$(foreach corner,$(HANDOFF_CORNERS),fulda_ddc_$(corner).spef=$(HANDOFF_TOP)/final.spef) \
	fulda_ddc.func.sdc=$(HANDOFF_TOP)/final_func.sdc \
	fulda_ddc.shift.sdc=$(HANDOFF_TOP)/final_shift.sdc \
	ddc_lane.lef=$(HANDOFF_LANE)/views/ddc_lane.lef \
	$(foreach corner,$(HANDOFF_CORNERS),ddc_lane_$(corner).lib=$(HANDOFF_LANE)/views/ddc_lane_$(corner).lib) \
	ddc_lane.v=$(HANDOFF_LANE)/final.v \
	$(foreach corner,$(HANDOFF_CORNERS),ddc_lane_$(corner).spef=$(HANDOFF_LANE)/final_$(corner).spef)
HANDOFF_SOURCES = $(foreach pair,$(HANDOFF_FILES),$(lastword $(subst =, ,$(pair)))) $(HANDOFF_TOP)/1_floorplan.odb

# The lane's stages come first, since the top's targets read the lane's
# views without depending on them.
ifeq ($(HANDOFF_BUILD),build)
HANDOFF_FLOW = lane-final lane-views top-final top-views
endif

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(strip $(HANDOFF_RUN)),)
$(error HANDOFF_RUN must name the run that built the views, as in make handoff HANDOFF_RUN=top-21)
endif
endif

.PHONY: handoff floorplan-picture
.NOTPARALLEL: handoff
handoff: $(HANDOFF_FLOW)
	@missing=0; \
	for file in $(HANDOFF_SOURCES); do \
		test -f $$file || { echo "handoff: FAIL no $$file"; missing=1; }; \
	done; \
	exit $$missing
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	for pair in $(HANDOFF_FILES); do cp $${pair#*=} $(HANDOFF_DIR)/$${pair%%=*} || exit 1; done
	FLOW_DIR=$(HANDOFF_TOP) PICTURE_FILE=$(HANDOFF_DIR)/fulda_ddc_floorplan.png \
		$(OPENROAD_GUI) flow/scripts/top_floorplan_picture.tcl
	scripts/handoff_manifest.sh $(HANDOFF_DIR) $(HANDOFF_BUILD) '$(HANDOFF_RUN)' $(HANDOFF_FILES)

# the committed floorplan picture, at 0.32 um a pixel
FLOORPLAN_PICTURE_FROM ?= build/fulda_ddc
floorplan-picture: $(FLOORPLAN_PICTURE_FROM)/1_floorplan.odb
	mkdir -p $(FLOORPLAN_PICTURE_FROM)/logs
	FLOW_DIR=$(FLOORPLAN_PICTURE_FROM) PICTURE_FILE=doc/images/fulda_ddc_floorplan.png \
		$(OPENROAD_GUI) -log $(FLOORPLAN_PICTURE_FROM)/logs/floorplan_picture.log flow/scripts/top_floorplan_picture.tcl
