SLICE := nhr_slice
SLICE_BUILD := $(BUILD)/$(SLICE)
SLICE_THREADS := 6
SLICE_RTL ?= rtl/nhr_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_FUNC_SDC := constraints/$(SLICE).func.sdc
SLICE_NETLIST := $(SLICE_BUILD)/synth/$(SLICE).v

# synthesis
SLICE_SYNTH_SETTINGS = 'top=$(SLICE)' 'libs=$(LIBS_SS) $(SRAM_LIBS)' 'dont_use=$(DONT_USE)'
SLICE_SYNTH_INPUTS = $(SLICE_RTL) $(SLICE_FUNC_SDC) tools/synth.tcl

$(SLICE_BUILD)/synth.stamp: FORCE $(SLICE_SYNTH_INPUTS)
	$(call stamp,$@,$(SLICE_SYNTH_INPUTS),$(SLICE_SYNTH_SETTINGS))

$(SLICE_NETLIST): $(SLICE_BUILD)/synth.stamp
	@mkdir -p $(dir $@) $(SLICE_BUILD)/logs
	env SYNTH_TOP=$(SLICE) SYNTH_OUT=$(dir $@) SYNTH_RTL="$(SLICE_RTL)" \
	  SYNTH_LIBERTY="$(LIBS_SS)" SYNTH_MACRO_LIBERTY="$(SRAM_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	  SYNTH_SDC=$(SLICE_FUNC_SDC) SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_THREADS=$(SLICE_THREADS) \
	  $(call synth_run,$(SLICE_BUILD)/logs/synth.log) || { tail -20 $(SLICE_BUILD)/logs/synth.log; exit 1; }
	@$(call synth_summary,$(SLICE_BUILD)/logs/synth.log); cat $(dir $@)vt.rpt

# layout, every stage
SLICE_SIGNAL_LAYERS := M2-M5
SLICE_CLOCK_LAYERS := M2-M5
SLICE_MACRO_HALO := 0.5

SLICE_PNR_ENV = DESIGN=$(SLICE) BUILD_DIR=$(SLICE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEFS="$(SRAM_LEFS)" \
  LIBERTY="$(LIBS_SS) $(SRAM_LIBS)" LIBERTY_FAST="$(LIBS_FF) $(SRAM_LIBS)" SDC=$(SLICE_FUNC_SDC) DONT_USE="$(DONT_USE)" \
  SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS) CLOCK_LAYERS=$(SLICE_CLOCK_LAYERS) MACRO_HALO=$(SLICE_MACRO_HALO)
SLICE_PNR_COMMON = $(SLICE_FUNC_SDC) flow/slice/open.tcl flow/slice/report.tcl
SLICE_PNR_SETTINGS = '$(SLICE_PNR_ENV)'

# $(call slice_stage,STAGE,SCRIPT,STAGE_ENV)
define slice_stage
@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
env $(SLICE_PNR_ENV) $(3) $(call pnr_run,$(2),$(SLICE_BUILD)/logs/$(1).log,$(SLICE_THREADS)) \
  || { tail -30 $(SLICE_BUILD)/logs/$(1).log; exit 1; }
@grep -h '^stage ' $(SLICE_BUILD)/logs/$(1).log || true
endef

# floorplan
SLICE_CORE_UTIL := 66
SLICE_TAP_SHARE := 0.02
SLICE_PLACE_GROWTH := 1.07
SLICE_CORE_MARGIN := 0.54
SLICE_CHANNEL_WIDTHS := 7 8 10 10
SLICE_BAND_HEIGHT := 27.0
SLICE_WRITE_BAND_HEIGHT := 15.0
SLICE_MIDDLE_BAND_HEIGHT := 0
SLICE_CHANNEL_DENSITY := 35
SLICE_GRID_STRAP_PITCH := 2.7
SLICE_GRID_PIN_WIDTH := 0.288
SLICE_FLOORPLAN_SETTINGS = $(SLICE_PNR_SETTINGS) 'util=$(SLICE_CORE_UTIL) taps=$(SLICE_TAP_SHARE) growth=$(SLICE_PLACE_GROWTH) margin=$(SLICE_CORE_MARGIN) band=$(SLICE_BAND_HEIGHT) channels=$(SLICE_CHANNEL_WIDTHS) write_band=$(SLICE_WRITE_BAND_HEIGHT) middle_band=$(SLICE_MIDDLE_BAND_HEIGHT) channel_density=$(SLICE_CHANNEL_DENSITY) strap_pitch=$(SLICE_GRID_STRAP_PITCH) pin_width=$(SLICE_GRID_PIN_WIDTH)'
SLICE_FLOORPLAN_INPUTS = $(SLICE_NETLIST) $(SLICE_PNR_COMMON) $(addprefix flow/slice/,floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl)

$(SLICE_BUILD)/floorplan.stamp: FORCE $(SLICE_FLOORPLAN_INPUTS)
	$(call stamp,$@,$(SLICE_FLOORPLAN_INPUTS),$(SLICE_FLOORPLAN_SETTINGS))

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/floorplan.stamp
	$(call slice_stage,floorplan,flow/slice/floorplan.tcl,NETLIST=$(SLICE_NETLIST) CORE_UTIL=$(SLICE_CORE_UTIL) \
	  TAP_SHARE=$(SLICE_TAP_SHARE) PLACE_GROWTH=$(SLICE_PLACE_GROWTH) CORE_MARGIN=$(SLICE_CORE_MARGIN) \
	  BAND_HEIGHT=$(SLICE_BAND_HEIGHT) CHANNEL_WIDTHS="$(SLICE_CHANNEL_WIDTHS)" \
	  WRITE_BAND_HEIGHT=$(SLICE_WRITE_BAND_HEIGHT) MIDDLE_BAND_HEIGHT=$(SLICE_MIDDLE_BAND_HEIGHT) \
	  CHANNEL_DENSITY=$(SLICE_CHANNEL_DENSITY) GRID_STRAP_PITCH=$(SLICE_GRID_STRAP_PITCH) GRID_PIN_WIDTH=$(SLICE_GRID_PIN_WIDTH))

# placement
SLICE_PLACE_DENSITY := 0.72
SLICE_SCAN_STRIP := 10
SLICE_CHANNEL_NET_PINS := 8
SLICE_PLACE_SETTINGS = $(SLICE_PNR_SETTINGS) 'density=$(SLICE_PLACE_DENSITY) strip=$(SLICE_SCAN_STRIP) channel_net_pins=$(SLICE_CHANNEL_NET_PINS)'
SLICE_PLACE_INPUTS = $(SLICE_BUILD)/floorplan.odb $(SLICE_PNR_COMMON) flow/slice/place.tcl flow/slice/channel_regions.tcl \
  flow/slice/tunnel_stages.tcl flow/slice/scan_stitch.tcl

$(SLICE_BUILD)/place.stamp: FORCE $(SLICE_PLACE_INPUTS)
	$(call stamp,$@,$(SLICE_PLACE_INPUTS),$(SLICE_PLACE_SETTINGS))

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/place.stamp
	$(call slice_stage,place,flow/slice/place.tcl,STAGE_INPUT=$(SLICE_BUILD)/floorplan.odb \
	  PLACE_DENSITY=$(SLICE_PLACE_DENSITY) SCAN_STRIP=$(SLICE_SCAN_STRIP) CHANNEL_NET_PINS=$(SLICE_CHANNEL_NET_PINS))

.PHONY: synth-$(SLICE) floorplan-$(SLICE) place-$(SLICE)
synth-$(SLICE): $(SLICE_NETLIST)
floorplan-$(SLICE): $(SLICE_BUILD)/floorplan.odb
place-$(SLICE): $(SLICE_BUILD)/place.odb

# congestion and wire timing of the placement, outside the main chain
.PHONY: congestion-$(SLICE)
congestion-$(SLICE): $(SLICE_BUILD)/place.odb
	$(call slice_stage,congestion,flow/slice/congestion.tcl,STAGE_INPUT=$(SLICE_BUILD)/place.odb)

# clock tree
SLICE_HOLD_MARGIN := 10
SLICE_CTS_SETTINGS = $(SLICE_PNR_SETTINGS) 'hold=$(SLICE_HOLD_MARGIN)'
SLICE_CTS_INPUTS = $(SLICE_BUILD)/place.odb $(SLICE_PNR_COMMON) flow/slice/cts.tcl

$(SLICE_BUILD)/cts.stamp: FORCE $(SLICE_CTS_INPUTS)
	$(call stamp,$@,$(SLICE_CTS_INPUTS),$(SLICE_CTS_SETTINGS))

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/cts.stamp
	$(call slice_stage,cts,flow/slice/cts.tcl,STAGE_INPUT=$(SLICE_BUILD)/place.odb \
	  HOLD_MARGIN=$(SLICE_HOLD_MARGIN))

.PHONY: cts-$(SLICE)
cts-$(SLICE): $(SLICE_BUILD)/cts.odb

# routing
SLICE_ROUTE_TIME_LIMIT := 2400
SLICE_ROUTE_SETTINGS = $(SLICE_PNR_SETTINGS) 'hold=$(SLICE_HOLD_MARGIN) limit=$(SLICE_ROUTE_TIME_LIMIT)'
SLICE_ROUTE_INPUTS = $(SLICE_BUILD)/cts.odb $(SLICE_PNR_COMMON) flow/slice/route.tcl

$(SLICE_BUILD)/route.stamp: FORCE $(SLICE_ROUTE_INPUTS)
	$(call stamp,$@,$(SLICE_ROUTE_INPUTS),$(SLICE_ROUTE_SETTINGS))

$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/route.stamp
	$(call slice_stage,route,flow/slice/route.tcl,STAGE_INPUT=$(SLICE_BUILD)/cts.odb CLOCK_TREE_BUILT=1 \
	  HOLD_MARGIN=$(SLICE_HOLD_MARGIN) ROUTE_TIME_LIMIT=$(SLICE_ROUTE_TIME_LIMIT))

.PHONY: route-$(SLICE)
route-$(SLICE): $(SLICE_BUILD)/route.odb

# repair on the routed database, on extracted wires, each round routed again
SLICE_ECO_SETUP_MARGIN := 15
SLICE_ECO_ROUNDS := 3
SLICE_ECO_SETTINGS = $(SLICE_PNR_SETTINGS) 'hold=$(SLICE_HOLD_MARGIN) setup=$(SLICE_ECO_SETUP_MARGIN) rounds=$(SLICE_ECO_ROUNDS) limit=$(SLICE_ROUTE_TIME_LIMIT)'
SLICE_ECO_INPUTS = $(SLICE_BUILD)/route.odb $(SLICE_PNR_COMMON) flow/slice/eco.tcl $(PNR_HOOKS_FILE)

$(SLICE_BUILD)/eco.stamp: FORCE $(SLICE_ECO_INPUTS)
	$(call stamp,$@,$(SLICE_ECO_INPUTS),$(SLICE_ECO_SETTINGS))

$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/eco.stamp
	$(call slice_stage,eco,flow/slice/eco.tcl,STAGE_INPUT=$(SLICE_BUILD)/route.odb CLOCK_TREE_BUILT=1 \
	  HOLD_MARGIN=$(SLICE_HOLD_MARGIN) ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) ECO_ROUNDS=$(SLICE_ECO_ROUNDS) \
	  ROUTE_TIME_LIMIT=$(SLICE_ROUTE_TIME_LIMIT))

.PHONY: eco-$(SLICE)
eco-$(SLICE): $(SLICE_BUILD)/eco.odb

# final layout: fill, checks, netlist
SLICE_FINAL := $(SLICE_BUILD)/final/$(SLICE)
SLICE_FINAL_INPUTS = $(SLICE_BUILD)/eco.odb $(SLICE_PNR_COMMON) flow/slice/final.tcl flow/checks.tcl

$(SLICE_BUILD)/final.stamp: FORCE $(SLICE_FINAL_INPUTS)
	$(call stamp,$@,$(SLICE_FINAL_INPUTS),$(SLICE_PNR_SETTINGS))

$(SLICE_FINAL).odb: $(SLICE_BUILD)/final.stamp
	$(call slice_stage,final,flow/slice/final.tcl,STAGE_INPUT=$(SLICE_BUILD)/eco.odb CLOCK_TREE_BUILT=1)

$(SLICE_FINAL).def $(SLICE_FINAL).v: $(SLICE_FINAL).odb

# GDS, merged by KLayout from the DEF and the kit's cell layouts; the macros stay abstracts
SLICE_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_BUILD)/gds.stamp: FORCE $(SLICE_FINAL).def flow/gds.py
	$(call stamp,$@,$(SLICE_FINAL).def flow/gds.py,'$(SLICE_CELL_GDS)')

$(SLICE_FINAL).gds: $(SLICE_BUILD)/gds.stamp
	env KIT_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" \
	  CELL_GDS="$(SLICE_CELL_GDS)" GDS_DEF=$(SLICE_FINAL).def GDS_OUT=$@ \
	  $(PYTHON_EXE) flow/gds.py > $(SLICE_BUILD)/logs/gds.log 2>&1 || { tail $(SLICE_BUILD)/logs/gds.log; exit 1; }

# hand-off views: LEF, Liberty a corner, netlist, SPEF, SDC, and the GDS of the same layout
# the views' constraints leave out the driving cell, which a timing model would count into every arc
SLICE_VIEW_SDC := $(SLICE_BUILD)/views/$(SLICE).view.sdc
SLICE_VIEWS := $(foreach corner,SS TT FF,$(SLICE_BUILD)/views/$(SLICE)_$(corner).lib)

$(SLICE_VIEW_SDC): $(SLICE_FUNC_SDC)
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

SLICE_VIEW_INPUTS = $(SLICE_FINAL).odb $(SLICE_FINAL).def $(SLICE_VIEW_SDC) flow/slice/views.tcl flow/slice/abstract.py

$(SLICE_BUILD)/views.stamp: FORCE $(SLICE_VIEW_INPUTS)
	$(call stamp,$@,$(SLICE_VIEW_INPUTS),$(SLICE_PNR_SETTINGS))

$(SLICE_BUILD)/views/$(SLICE)_%.lib: $(SLICE_BUILD)/views.stamp
	$(call slice_stage,views_$*,flow/slice/views.tcl,STAGE_INPUT=$(SLICE_FINAL).odb CLOCK_TREE_BUILT=1 VIEW_CORNER=$* \
	  SDC=$(SLICE_VIEW_SDC) LIBERTY="$(call cell_libs,$*) $(SRAM_LIBS)" LIBERTY_FAST=)

$(SLICE_BUILD)/views/$(SLICE).lef $(SLICE_BUILD)/views/$(SLICE).spef $(SLICE_BUILD)/views/$(SLICE).v: \
  $(SLICE_BUILD)/views/$(SLICE)_SS.lib

# the constraints of each mode as sign-off reads them
SLICE_MODE_SDCS := $(foreach mode,func shift,$(SLICE_BUILD)/views/$(SLICE).$(mode).sdc)

$(SLICE_MODE_SDCS): $(SLICE_BUILD)/views/%: constraints/%
	@mkdir -p $(dir $@)
	cp $< $@

# layout picture for the documents
SLICE_IMAGE := doc/images/$(SLICE).png
SLICE_IMAGE_DEF ?= $(SLICE_FINAL).def
SLICE_IMAGE_WIDTH := 900

$(SLICE_BUILD)/image.stamp: FORCE $(SLICE_IMAGE_DEF) flow/slice/image.tcl
	$(call stamp,$@,$(SLICE_IMAGE_DEF) flow/slice/image.tcl,'width=$(SLICE_IMAGE_WIDTH)')

$(SLICE_IMAGE): $(SLICE_BUILD)/image.stamp
	env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEFS="$(SRAM_LEFS)" IMAGE_DEF=$(SLICE_IMAGE_DEF) \
	  IMAGE_WIDTH=$(SLICE_IMAGE_WIDTH) IMAGE_PATH=$(SLICE_BUILD)/$(SLICE).png QT_QPA_PLATFORM=offscreen \
	  timeout 600 $(IMAGE_TOOL) -exit -no_init flow/slice/image.tcl > $(SLICE_BUILD)/logs/image.log 2>&1 \
	  || { tail $(SLICE_BUILD)/logs/image.log; exit 1; }
	$(IMAGE_SHRINK) $(SLICE_BUILD)/$(SLICE).png -resize 520x -colors 64 -strip $@

.PHONY: final-$(SLICE) views-$(SLICE) image-$(SLICE)
final-$(SLICE): $(SLICE_FINAL).gds
views-$(SLICE): $(SLICE_VIEWS) $(SLICE_BUILD)/views/$(SLICE).lef $(SLICE_BUILD)/views/$(SLICE).spef \
  $(SLICE_BUILD)/views/$(SLICE).v $(SLICE_MODE_SDCS) $(SLICE_FINAL).gds
image-$(SLICE): $(SLICE_IMAGE)
