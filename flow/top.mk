# Layout stages of the top

TOP_FLOW := flow/common.tcl flow/top_settings.tcl flow/scan.tcl $(TOOL_FILES)
PLL_LEF := ip/rack_pll/rack_pll.lef

TOP_VIEWS := $(SLICE_VIEWS)/rack_slice.lef $(PLL_LEF)
TOP_VIEW_FILES := $(TOP_VIEWS) $(foreach view,$(TOP_VIEWS),$(basename $(view))_ss.lib)
TOP_ENV := FLOW_DESIGN=rack_top FLOW_BUILD=$(TOP) FLOW_SETTINGS=flow/top_settings.tcl \
  FLOW_SDC=$(TOP)/synth/rack_top.sdc FLOW_VIEWS="$(TOP_VIEWS)"

.PHONY: floorplan-top place-top picture-top picture-top-routed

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

$(TOP)/stamps/place.sha256: $(TOP)/1_floorplan.odb $(TOP_VIEW_FILES) flow/top_place.tcl flow/spares.tcl $(TOP_FLOW) FORCE
	$(stamp)

$(TOP)/2_place.odb: $(TOP)/stamps/place.sha256
	mkdir -p $(TOP)/reports
	$(call run,$(TOP)/logs/2_place.log,$(TOP_ENV) FLOW_DB=$(TOP)/1_floorplan.odb $(PNR_RUN) flow/top_place.tcl)

$(TOP)/2_place.def $(TOP)/2_place.v: $(TOP)/2_place.odb ;

$(TOP)/stamps/picture.sha256: $(TOP)/2_place.def flow/top_picture.tcl FORCE
	$(stamp)

picture-top-routed: $(TOP)/reports/5_final.png

$(TOP)/stamps/picture_routed.sha256: $(TOP)/final/rack_top.def flow/top_picture.tcl FORCE
	$(stamp)

$(TOP)/reports/5_final.png: $(TOP)/stamps/picture_routed.sha256
	$(call run,$(TOP)/logs/5_final_picture.log,FLOW_VIEWS="$(TOP_VIEWS)" PICTURE_DEF=$(TOP)/final/rack_top.def \
	  PICTURE_ROUTED=1 PICTURE_PNG=$@ $(OPENROAD_RUN) flow/top_picture.tcl)

$(TOP)/reports/2_place.png: $(TOP)/stamps/picture.sha256
	$(call run,$(TOP)/logs/2_place_picture.log,FLOW_VIEWS="$(TOP_VIEWS)" PICTURE_DEF=$(TOP)/2_place.def \
	  PICTURE_PNG=$@ $(OPENROAD_RUN) flow/top_picture.tcl)

# clock tree, routing and finish: both corners from the tree on, with the
# slice's and the PLL's views of each
TOP_BACKEND := flow/top_backend_settings.tcl flow/top_summary.tcl flow/spares.tcl flow/top_modes.tcl \
  constraints/rack_top.shift.sdc $(TOP_FLOW)
TOP_CORNER_VIEWS := $(foreach view,$(TOP_VIEWS),$(basename $(view))_ss.lib $(basename $(view))_ff.lib)
TOP_FINAL := $(TOP)/final

.PHONY: cts-top route-top eco-top finish-top

cts-top: $(TOP)/3_cts.odb
route-top: $(TOP)/4_route.odb
eco-top: $(TOP)/4_eco.odb
finish-top: $(TOP_FINAL)/rack_top.gds

$(TOP)/stamps/cts.sha256: $(TOP)/2_place.odb $(TOP_CORNER_VIEWS) flow/top_cts.tcl $(TOP_BACKEND) FORCE
	$(stamp)

$(TOP)/3_cts.odb: $(TOP)/stamps/cts.sha256
	$(call run,$(TOP)/logs/3_cts.log,$(TOP_ENV) FLOW_DB=$(TOP)/2_place.odb $(PNR_RUN) flow/top_cts.tcl)

$(TOP)/stamps/route.sha256: $(TOP)/3_cts.odb flow/top_route.tcl $(TOP_BACKEND) FORCE
	$(stamp)

$(TOP)/4_route.odb: $(TOP)/stamps/route.sha256
	$(call run,$(TOP)/logs/4_route.log,$(TOP_ENV) FLOW_DB=$(TOP)/3_cts.odb $(PNR_RUN) flow/top_route.tcl)

$(TOP)/stamps/eco.sha256: $(TOP)/4_route.odb flow/top_eco.tcl flow/eco_common.tcl $(TOP_BACKEND) FORCE
	$(stamp)

$(TOP)/4_eco.odb: $(TOP)/stamps/eco.sha256
	$(call run,$(TOP)/logs/4_eco.log,$(TOP_ENV) FLOW_DB=$(TOP)/4_route.odb $(PNR_RUN) flow/top_eco.tcl)

$(TOP)/stamps/finish.sha256: $(TOP)/4_eco.odb flow/top_finish.tcl $(TOP_BACKEND) FORCE
	$(stamp)

$(TOP)/5_final.odb: $(TOP)/stamps/finish.sha256
	$(call run,$(TOP)/logs/5_finish.log,$(TOP_ENV) FLOW_DB=$(TOP)/4_eco.odb $(PNR_RUN) flow/top_finish.tcl)

$(TOP_FINAL)/rack_top.def $(TOP_FINAL)/rack_top.v $(TOP_FINAL)/rack_top.spef: $(TOP)/5_final.odb ;

$(TOP)/stamps/stream.sha256: $(TOP_FINAL)/rack_top.def $(SLICE_VIEWS)/rack_slice.gds flow/top_stream.py \
  $(TOOL_FILES) FORCE
	$(stamp)

$(TOP_FINAL)/rack_top.gds: $(TOP)/stamps/stream.sha256
	$(call run,$(TOP)/logs/5_stream.log,STREAM_DEF=$(TOP_FINAL)/rack_top.def STREAM_GDS=$@ \
	  STREAM_VIEWS="$(TOP_VIEWS)" STREAM_SLICE_GDS=$(SLICE_VIEWS)/rack_slice.gds $(KLAYOUT_RUN) flow/top_stream.py)
