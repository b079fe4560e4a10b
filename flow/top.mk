TOP := koeiachain_nhr
TOP_BUILD := $(BUILD)/$(TOP)
TOP_THREADS := 4
TOP_RTL ?= rtl/nhr_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
TOP_FUNC_SDC := constraints/$(TOP).func.sdc
TOP_SHIFT_SDC := constraints/$(TOP).shift.sdc
TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP).v

# the slices' abstract and slow timing view, which the top's stages wait for
TOP_SLICE_LEF ?= $(SLICE_BUILD)/views/$(SLICE).lef
TOP_SLICE_LIB ?= $(SLICE_BUILD)/views/$(SLICE)_SS.lib
TOP_SLICE_LIB_FAST ?= $(SLICE_BUILD)/views/$(SLICE)_FF.lib
TOP_SLICE_LIB_TYPICAL ?= $(SLICE_BUILD)/views/$(SLICE)_TT.lib

TOP_ALL := place-$(TOP)

# synthesis, slices as black boxes timed by their view
TOP_SYNTH_SETTINGS = 'top=$(TOP)' 'box=$(SLICE)' 'libs=$(LIBS_SS)' 'slice_lib=$(TOP_SLICE_LIB)' 'dont_use=$(DONT_USE)'
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(TOP_SLICE_LIB)

$(TOP_BUILD)/synth.stamp: FORCE $(TOP_SYNTH_INPUTS)
	$(call stamp,$@,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_SETTINGS))

$(TOP_NETLIST): $(TOP_BUILD)/synth.stamp
	@mkdir -p $(dir $@) $(TOP_BUILD)/logs
	env SYNTH_TOP=$(TOP) SYNTH_BLACKBOX=$(SLICE) SYNTH_OUT=$(dir $@) SYNTH_RTL="$(TOP_RTL)" \
	  SYNTH_LIBERTY="$(LIBS_SS)" SYNTH_MACRO_LIBERTY="$(TOP_SLICE_LIB)" SYNTH_DONT_USE="$(DONT_USE)" \
	  SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_THREADS=$(TOP_THREADS) \
	  $(call synth_run,$(TOP_BUILD)/logs/synth.log) || { tail -20 $(TOP_BUILD)/logs/synth.log; exit 1; }
	@$(call synth_summary,$(TOP_BUILD)/logs/synth.log); cat $(dir $@)vt.rpt

# layout stages, one script and one database each
TOP_PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(TOP_THREADS) OUT_DIR=$(TOP_BUILD) \
  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB="$(TOP_SLICE_LIB)" TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_FUNC_SDC)
TOP_PNR_COMMON = flow/top/libs.tcl flow/checks.tcl flow/top/fences.tcl $(TOP_FUNC_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)

# settings of single stages
TOP_BUMP_PITCH := 50
TOP_BUMP_PAD := 16
TOP_GRID_UPPER_PITCH := 6.0
TOP_GRID_M7_PITCH := 3.6
TOP_GRID_M7_GAP := 0.072
TOP_GRID_M5_PITCH := 5.4
TOP_GRID_SETTINGS = BUMP_PITCH=$(TOP_BUMP_PITCH) BUMP_PAD=$(TOP_BUMP_PAD) GRID_UPPER_PITCH=$(TOP_GRID_UPPER_PITCH) \
  GRID_M7_PITCH=$(TOP_GRID_M7_PITCH) GRID_M7_GAP=$(TOP_GRID_M7_GAP) GRID_M5_PITCH=$(TOP_GRID_M5_PITCH)
TOP_GATE_LIMIT := 24
TOP_ROUTE_ITERATIONS := 20
TOP_ECO_ROUNDS := 4
TOP_ECO_HOLD_ROUNDS := 0
TOP_ECO_HOLD_SETUP_FLOOR := -1000
TOP_SKEW_LIMIT := 24
TOP_FIX_HOLD_TARGET := 0
TOP_FIX_ROUNDS := 3

# $(call top_stage,NAME,DATABASE_IN,STAGE_SETTINGS)
define top_stage
$(TOP_BUILD)/$(1).stamp: FORCE $(2) flow/top/$(1).tcl $(TOP_PNR_COMMON)
	$$(call stamp,$$@,$(2) flow/top/$(1).tcl $(TOP_PNR_COMMON),'$(TOP_PNR_ENV) $(3)')
endef

$(eval $(call top_stage,floorplan,$(TOP_NETLIST)))
$(eval $(call top_stage,scan_swap,$(TOP_BUILD)/1_floorplan.odb))
$(eval $(call top_stage,pdn,$(TOP_BUILD)/2_scan.odb,$(TOP_GRID_SETTINGS)))
$(eval $(call top_stage,global,$(TOP_BUILD)/3_pdn.odb))
$(eval $(call top_stage,stitch,$(TOP_BUILD)/4_global.odb,GATE_LIMIT=$(TOP_GATE_LIMIT)))
$(eval $(call top_stage,detail,$(TOP_BUILD)/5_stitched.odb))
$(eval $(call top_stage,groute,$(TOP_BUILD)/6_placed.odb))
$(eval $(call top_stage,cts,$(TOP_BUILD)/6_placed.odb))
$(eval $(call top_stage,balance,$(TOP_BUILD)/8_tree.odb flow/top/scan_tree.tcl flow/top/clock_arrivals.tcl))
$(eval $(call top_stage,route,$(TOP_BUILD)/8_cts.odb $(PNR_HOOKS_FILE),ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS)))
$(eval $(call top_stage,eco,$(TOP_BUILD)/9_skew.odb $(TOP_SLICE_LIB_FAST) $(PNR_HOOKS_FILE),ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_HOLD_ROUNDS=$(TOP_ECO_HOLD_ROUNDS) ECO_HOLD_SETUP_FLOOR=$(TOP_ECO_HOLD_SETUP_FLOOR) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST)))
$(eval $(call top_stage,skew,$(TOP_BUILD)/9_route.odb $(TOP_SLICE_LIB_FAST) flow/top/skew_fast.tcl flow/top/clock_arrivals.tcl flow/top/parasitics.tcl flow/top/extract.tcl $(PNR_HOOKS_FILE),SKEW_LIMIT=$(TOP_SKEW_LIMIT) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST) LIBS_FF="$(LIBS_FF)"))
TOP_FIX_SETTINGS = FIX_INPUT=10_eco.odb FIX_HOLD_TARGET=$(TOP_FIX_HOLD_TARGET) FIX_ROUNDS=$(TOP_FIX_ROUNDS) \
  ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) SLICE_LIB_TYPICAL=$(TOP_SLICE_LIB_TYPICAL) SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST) \
  LIBS_SS="$(LIBS_SS)" LIBS_TT="$(LIBS_TT)" LIBS_FF="$(LIBS_FF)" SHIFT_SDC=$(TOP_SHIFT_SDC)
$(eval $(call top_stage,fix,$(TOP_BUILD)/10_eco.odb $(TOP_SLICE_LIB_TYPICAL) $(TOP_SLICE_LIB_FAST) flow/top/parasitics.tcl flow/top/extract.tcl flow/top/exact_timing.tcl flow/top/corner_timing.tcl flow/top/register_trims.tcl $(TOP_SHIFT_SDC) $(PNR_HOOKS_FILE) $(PNR_TIMING_HOOKS_FILE),$(TOP_FIX_SETTINGS)))
$(eval $(call top_stage,final,$(TOP_BUILD)/10_fix.odb flow/top/parasitics.tcl flow/top/extract.tcl $(PNR_HOOKS_FILE)))

# $(call top_run,NAME,EXTRA_ENV)
define top_run
@mkdir -p $(TOP_BUILD)/logs
env $(TOP_PNR_ENV) $(2) $(call pnr_run,flow/top/$(1).tcl,$(TOP_BUILD)/logs/$(1).log,$(TOP_THREADS)) \
  || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
endef

# floorplan: outline, slices, fences and pins, then scan flops, then taps and grid
$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call top_run,floorplan)

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/scan_swap.stamp
	$(call top_run,scan_swap)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/pdn.stamp
	$(call top_run,pdn,$(TOP_GRID_SETTINGS))
	@grep -h '^bumps' $(TOP_BUILD)/logs/pdn.log

# placement: global, chains by location, repair and legal placement
$(TOP_BUILD)/4_global.odb: $(TOP_BUILD)/global.stamp
	$(call top_run,global)

$(TOP_BUILD)/5_stitched.odb: $(TOP_BUILD)/stitch.stamp
	$(call top_run,stitch,GATE_LIMIT=$(TOP_GATE_LIMIT))
	@grep -h '^chain ' $(TOP_BUILD)/logs/stitch.log

$(TOP_BUILD)/6_placed.odb: $(TOP_BUILD)/detail.stamp
	$(call top_run,detail)
	@grep -h '^worst slack\|^tns' $(TOP_BUILD)/logs/detail.log

$(TOP_BUILD)/6_placed.def: $(TOP_BUILD)/6_placed.odb
$(TOP_BUILD)/9_route.def: $(TOP_BUILD)/9_route.odb

# global route, for congestion and wire timing
$(TOP_BUILD)/7_groute.odb: $(TOP_BUILD)/groute.stamp
	$(call top_run,groute)
	@$(call groute_summary,$(TOP_BUILD)/logs/groute.log)

# clock tree, with the constraints read again behind it
$(TOP_BUILD)/8_tree.odb: $(TOP_BUILD)/cts.stamp
	$(call top_run,cts)
	@$(call pnr_summary,$(TOP_BUILD)/logs/cts.log,2)

# arrivals balanced and timing repaired in a session of their own, which prices the new tree's wires as the
# stages after it do
$(TOP_BUILD)/8_cts.odb: $(TOP_BUILD)/balance.stamp
	$(call top_run,balance)
	@$(call pnr_summary,$(TOP_BUILD)/logs/balance.log,6)

# global and detailed routing
$(TOP_BUILD)/9_route.odb: $(TOP_BUILD)/route.stamp
	$(call top_run,route,ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS))
	@$(call pnr_summary,$(TOP_BUILD)/logs/route.log,5)

# repair on the routed database, hold at the fast corner too
$(TOP_BUILD)/10_eco.odb: $(TOP_BUILD)/eco.stamp
	$(call top_run,eco,ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_HOLD_ROUNDS=$(TOP_ECO_HOLD_ROUNDS) ECO_HOLD_SETUP_FLOOR=$(TOP_ECO_HOLD_SETUP_FLOOR) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST))
	@$(call pnr_summary,$(TOP_BUILD)/logs/eco.log,4)

# the ports' registers brought within the skew limit on extracted wires, the fast corner's arrivals first
$(TOP_BUILD)/9_skew.odb: $(TOP_BUILD)/skew.stamp
	$(call top_run,skew_fast,SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST) LIBS_FF="$(LIBS_FF)")
	$(call top_run,skew,SKEW_LIMIT=$(TOP_SKEW_LIMIT) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS))
	@grep -h '^routed\|^after\|^as planned\|^beyond\|^skew:\|^a delay' $(TOP_BUILD)/logs/skew.log

# last repairs aimed at named pins: delay cells before hold misses, repeaters on wires over the slew limit
$(TOP_BUILD)/10_fix.odb: $(TOP_BUILD)/fix.stamp
	$(call top_run,fix,$(TOP_FIX_SETTINGS))
	@grep -h '^before\|^after\|^round\|^hold round\|^slew\|^trim\|^register trim\|^fix stage\|^wiring' $(TOP_BUILD)/logs/fix.log

# final layout: fill, checks, netlist
TOP_FINAL := $(TOP_BUILD)/final/$(TOP)
$(TOP_FINAL).odb: $(TOP_BUILD)/final.stamp
	$(call top_run,final)
	@$(call pnr_summary,$(TOP_BUILD)/logs/final.log,6)

$(TOP_FINAL).def $(TOP_FINAL).v $(TOP_FINAL).spef: $(TOP_FINAL).odb

# GDS, merged by KLayout from the DEF, the kit's cell layouts and the slice's own GDS
# the reader looks for relative LEF and layout paths beside the DEF, so all paths are absolute
TOP_SLICE_GDS ?= $(SLICE_FINAL).gds
TOP_CELL_GDS = $(SLICE_CELL_GDS) $(TOP_SLICE_GDS)

$(TOP_BUILD)/gds.stamp: FORCE $(TOP_FINAL).def $(TOP_SLICE_GDS) flow/gds.py
	$(call stamp,$@,$(TOP_FINAL).def $(TOP_SLICE_GDS) flow/gds.py,'$(TOP_CELL_GDS)')

$(TOP_FINAL).gds: $(TOP_BUILD)/gds.stamp
	env KIT_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(abspath $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TOP_SLICE_LEF))" \
	  CELL_GDS="$(abspath $(TOP_CELL_GDS))" GDS_DEF=$(TOP_FINAL).def GDS_OUT=$@ \
	  $(PYTHON_EXE) flow/gds.py > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail $(TOP_BUILD)/logs/gds.log; exit 1; }

# hand-off views: LEF, Liberty a corner, netlist, SPEF, the constraints of each mode, and the merged GDS
# the timing views are written from constraints without the driving cell, which a timing model would count into
# every arc, and each reads the slices' view of its own corner
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_SDC := $(TOP_VIEWS)/$(TOP).view.sdc
TOP_VIEW_LIBS := $(foreach corner,SS TT FF,$(TOP_VIEWS)/$(TOP)_$(corner).lib)
TOP_MODE_SDCS := $(foreach mode,func shift,$(TOP_VIEWS)/$(TOP).$(mode).sdc)
TOP_VIEWS_INPUTS = $(TOP_FINAL).odb $(TOP_VIEW_SDC) flow/top/views.tcl flow/top/parasitics.tcl flow/top/extract.tcl \
  $(PNR_TIMING_HOOKS_FILE) $(TOP_SLICE_LEF) $(SLICE_VIEWS)

$(TOP_VIEW_SDC): $(TOP_FUNC_SDC)
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(TOP_MODE_SDCS): $(TOP_VIEWS)/%: constraints/%
	@mkdir -p $(dir $@)
	cp $< $@

$(TOP_BUILD)/views.stamp: FORCE $(TOP_VIEWS_INPUTS)
	$(call stamp,$@,$(TOP_VIEWS_INPUTS),'$(TOP_PNR_ENV)')

$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_BUILD)/views.stamp
	@mkdir -p $(TOP_BUILD)/logs
	env $(TOP_PNR_ENV) VIEW_CORNER=$* VIEW_DATABASE=$(TOP_FINAL).odb VIEW_SDC=$(TOP_VIEW_SDC) VIEW_DIR=$(TOP_VIEWS) \
	  VIEW_SLICE_LIB=$(SLICE_BUILD)/views/$(SLICE)_$*.lib VIEW_LIBS="$(LIBS_$*)" \
	  $(call pnr_run,flow/top/views.tcl,$(TOP_BUILD)/logs/views_$*.log,$(TOP_THREADS)) \
	  || { tail -30 $(TOP_BUILD)/logs/views_$*.log; exit 1; }

$(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP).spef $(TOP_VIEWS)/$(TOP).v: $(TOP_VIEWS)/$(TOP)_SS.lib

.PHONY: views-$(TOP)
views-$(TOP): $(TOP_VIEW_LIBS) $(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP).spef $(TOP_VIEWS)/$(TOP).v \
  $(TOP_MODE_SDCS) $(TOP_FINAL).gds

# the placed top in the shift mode, outside the main chain
.PHONY: shift-timing-$(TOP)
shift-timing-$(TOP): $(TOP_BUILD)/6_placed.odb
	$(call top_run,report,REPORT_DB=6_placed.odb REPORT_SDC=$(TOP_SHIFT_SDC) REPORT_NAME=placed_shift)
	@grep -h '^worst slack\|^tns' $(TOP_BUILD)/logs/report.log

# picture of the routed top, redrawn when the final DEF, the slice abstract or the script changes
TOP_IMAGE := doc/images/$(TOP).png
TOP_IMAGE_WIDTH := 700
$(TOP_BUILD)/image.stamp: FORCE $(TOP_FINAL).def $(TOP_SLICE_LEF) flow/top/image.tcl
	$(call stamp,$@,$(TOP_FINAL).def $(TOP_SLICE_LEF) flow/top/image.tcl,'width=$(TOP_IMAGE_WIDTH)')

$(TOP_IMAGE): $(TOP_BUILD)/image.stamp
	@mkdir -p $(dir $@) $(TOP_BUILD)/logs
	env PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(TOP_SLICE_LEF) IMAGE_DEF=$(TOP_FINAL).def \
	  IMAGE_WIDTH=$(TOP_IMAGE_WIDTH) IMAGE_PNG=$(TOP_BUILD)/routed_full.png QT_QPA_PLATFORM=offscreen \
	  timeout 900 $(IMAGE_TOOL) -exit -no_init -no_splash flow/top/image.tcl > $(TOP_BUILD)/logs/image.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/image.log; exit 1; }
	$(IMAGE_SHRINK) $(TOP_BUILD)/routed_full.png -resize 460x -colors 64 -strip $@

.PHONY: synth-$(TOP) floorplan-$(TOP) place-$(TOP) groute-$(TOP) cts-$(TOP) route-$(TOP) eco-$(TOP) skew-$(TOP) fix-$(TOP) final-$(TOP) image-$(TOP) clean-$(TOP)
synth-$(TOP): $(TOP_NETLIST)
floorplan-$(TOP): $(TOP_BUILD)/3_pdn.odb
place-$(TOP): $(TOP_BUILD)/6_placed.odb
groute-$(TOP): $(TOP_BUILD)/7_groute.odb
cts-$(TOP): $(TOP_BUILD)/8_cts.odb
route-$(TOP): $(TOP_BUILD)/9_route.odb
eco-$(TOP): $(TOP_BUILD)/10_eco.odb
skew-$(TOP): $(TOP_BUILD)/9_skew.odb
fix-$(TOP): $(TOP_BUILD)/10_fix.odb
final-$(TOP): $(TOP_FINAL).gds
image-$(TOP): $(TOP_IMAGE)

clean-$(TOP):
	rm -rf $(addprefix $(TOP_BUILD)/,synth final logs reports *.stamp *.odb *.def *.png)
