# Layout stages of the top: floorplan and placement

TOP_FLOW := flow/common.tcl flow/top_settings.tcl flow/scan.tcl $(TOOL_FILES)
PLL_LEF := ip/rack_pll/rack_pll.lef

TOP_VIEWS := $(SLICE_VIEWS)/rack_slice.lef $(PLL_LEF)
TOP_VIEW_FILES := $(TOP_VIEWS) $(foreach view,$(TOP_VIEWS),$(basename $(view))_ss.lib)
TOP_ENV := FLOW_DESIGN=rack_top FLOW_BUILD=$(TOP) FLOW_SETTINGS=flow/top_settings.tcl \
  FLOW_SDC=$(TOP)/synth/rack_top.sdc FLOW_VIEWS="$(TOP_VIEWS)"

.PHONY: floorplan-top place-top picture-top

floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/2_place.odb
picture-top: $(TOP)/reports/2_place.png

$(TOP)/stamps/floorplan.sha256: $(TOP)/synth/rack_top.v $(TOP_VIEW_FILES) flow/top_floorplan.tcl \
  flow/top_power.tcl $(TOP_FLOW) FORCE
	$(stamp)

$(TOP)/1_floorplan.odb: $(TOP)/stamps/floorplan.sha256
	mkdir -p $(TOP)/reports
	$(call run,$(TOP)/logs/1_floorplan.log,$(TOP_ENV) FLOW_NETLIST=$(TOP)/synth/rack_top.v \
	  $(PNR_RUN) flow/top_floorplan.tcl)

$(TOP)/stamps/place.sha256: $(TOP)/1_floorplan.odb $(TOP_VIEW_FILES) flow/top_place.tcl $(TOP_FLOW) FORCE
	$(stamp)

$(TOP)/2_place.odb: $(TOP)/stamps/place.sha256
	mkdir -p $(TOP)/reports
	$(call run,$(TOP)/logs/2_place.log,$(TOP_ENV) FLOW_DB=$(TOP)/1_floorplan.odb $(PNR_RUN) flow/top_place.tcl)

$(TOP)/2_place.def $(TOP)/2_place.v: $(TOP)/2_place.odb ;

$(TOP)/stamps/picture.sha256: $(TOP)/2_place.def flow/top_picture.tcl FORCE
	$(stamp)

$(TOP)/reports/2_place.png: $(TOP)/stamps/picture.sha256
	$(call run,$(TOP)/logs/2_place_picture.log,FLOW_VIEWS="$(TOP_VIEWS)" PICTURE_DEF=$(TOP)/2_place.def \
	  PICTURE_PNG=$@ $(OPENROAD_RUN) flow/top_picture.tcl)
