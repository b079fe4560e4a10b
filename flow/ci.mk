# continuous integration: the sign-off command's function checks, the layout flow of every level as
# far as it goes, the early sign-off on each placed layout, the project's own checks and equivalence
CI_OUT := $(BUILD)/ci
GATE := python3 scripts/pending_gate.py
SLICE_ABSTRACT := $(SLICE_BUILD)/views/$(SLICE).lef
TOP_CI_STAGE := route
TOP_CI_TARGET := route-$(TOP)
TOP_CI_LOG := $(TOP_BUILD)/logs/route.log
TOP_CI_DRC := $(TOP_BUILD)/reports/route_drc.rpt
TOP_CI_DEF := $(TOP_BUILD)/9_route.def
TOP_PLACED_DEF := $(TOP_BUILD)/6_placed.def

.PHONY: ci ci-function ci-flow ci-early ci-checks ci-equiv

ci: ci-function ce-check gate-check ci-flow ci-early ci-checks ci-equiv
	@echo "ci: every step passed"

ci-function:
	@mkdir -p $(CI_OUT)
	signoff run signoff/$(SLICE).toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/$(SLICE)-function
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/$(TOP)-function

ci-flow: route-$(SLICE) final-$(SLICE) views-$(SLICE) $(TOP_CI_TARGET) $(TOP_CI_DEF) $(TOP_PLACED_DEF)

ci-early: ci-flow
	signoff run signoff/$(SLICE).toml --early $(SLICE_BUILD)/place.def --out $(CI_OUT)/$(SLICE)-early
	signoff run signoff/$(TOP).toml --early $(TOP_PLACED_DEF) --out $(CI_OUT)/$(TOP)-early

ci-checks: ci-flow
	$(GATE) database -- python3 scripts/check_database.py $(SLICE) $(SLICE_BUILD)/route.def $(SLICE_FUNC_SDC) --routed --built
	$(GATE) database -- python3 scripts/check_database.py $(TOP) $(TOP_CI_DEF) $(TOP_FUNC_SDC) --routed --built --lef $(SLICE_ABSTRACT) --lib $(TOP_SLICE_LIB)
	$(GATE) stage -- python3 scripts/check_stage.py $(SLICE) route $(SLICE_BUILD)/logs/route.log $(SLICE_BUILD)/reports/route_drc.rpt
	$(GATE) stage -- python3 scripts/check_stage.py $(TOP) $(TOP_CI_STAGE) $(TOP_CI_LOG) $(TOP_CI_DRC)
	$(GATE) floorplan.$(SLICE) -- python3 scripts/check_floorplan.py $(SLICE) $(SLICE_BUILD)/place.def flow/slice.mk
	$(GATE) bands -- python3 scripts/check_edge_bands.py $(SLICE_ABSTRACT) $(SLICE_FINAL).def
	$(GATE) floorplan.$(TOP) -- python3 scripts/check_floorplan.py --lef $(SLICE_ABSTRACT) $(TOP) $(TOP_PLACED_DEF) flow/top.mk flow/top/global.tcl flow/top/detail.tcl
	$(GATE) vt.$(SLICE) -- python3 scripts/check_vt.py $(SLICE_BUILD)/route.def
	$(GATE) vt.$(TOP) -- python3 scripts/check_vt.py $(TOP_PLACED_DEF)
	$(GATE) gating.$(SLICE) -- python3 scripts/check_gating.py $(SLICE_NETLIST)
	$(GATE) gating.$(TOP) -- python3 scripts/check_gating.py $(TOP_NETLIST)
	$(GATE) deselect -- python3 scripts/check_scan_deselect.py $(TOP_PLACED_DEF) $(TOP_FUNC_SDC) --lef $(SLICE_ABSTRACT) --lib $(TOP_SLICE_LIB)
	bash tests/run_cases.sh

ci-equiv: ci-flow
	$(GATE) equiv -- bash scripts/equiv_levels.sh $(SLICE) $(TOP)

# macro enables against the model's count, in every bench run that carries traffic
CE_RUNS := workload load25 writes resolve random
CE_FILES := tb/files.f
.PHONY: ce-check
ce-check:
	@mkdir -p $(BUILD)/ce
	@for run in $(CE_RUNS); do \
	  $(call sim_run_with,$(CE_FILES),tests/ce_monitor_tb.sv,nhr_ce_tb,1,+test=$$run +period_ns=0.6667,$(BUILD)/ce/$$run.log); \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^CE PASS' $(BUILD)/ce/$$run.log; then \
	    echo "FAIL ce.$$run exit $$status"; tail -5 $(BUILD)/ce/$$run.log; exit 1; \
	  fi; \
	  echo "PASS ce.$$run"; \
	done

# root clock gates against idle cycles in functional mode, in runs with idle slices, resets and a power-up
GATE_RUNS := idle load25 writes resolve reset start
GATE_FILES := tb/files.f
.PHONY: gate-check
gate-check:
	@mkdir -p $(BUILD)/gate
	@for run in $(GATE_RUNS); do \
	  $(call sim_run_with,$(GATE_FILES),tests/gate_monitor_tb.sv,nhr_gate_tb,1,+test=$$run +period_ns=0.6667,$(BUILD)/gate/$$run.log); \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^GATE PASS' $(BUILD)/gate/$$run.log; then \
	    echo "FAIL gate.$$run exit $$status"; grep '^GATE' $(BUILD)/gate/$$run.log | tail -3; exit 1; \
	  fi; \
	  echo "PASS gate.$$run"; \
	done

# the whole sign-off of every level, slice first, and the project's own target scripts. The IR script runs
# three times: its own analysis with one feed at the centre of each bump's pin shape on a strap, judged (a miss
# passes only if signoff/pending lists it); the same with the feeds along each pad's whole length, judged; and
# the maps in doc/images, drawn from the node voltages of the two sign-off runs
.PHONY: signoff
signoff: final-$(SLICE) views-$(SLICE) final-$(TOP)
	signoff run signoff/$(SLICE).toml --out $(BUILD)/signoff/$(SLICE)
	signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/$(TOP)
	python3 scripts/power_workloads.py --top-spef $(TOP_FINAL).spef
	$(GATE) ir_map -- python3 scripts/ir_map.py --images $(BUILD)/ir/own_maps
	python3 scripts/ir_map.py --feed-step 1 --work $(BUILD)/ir_pad --images $(BUILD)/ir_pad/maps
	python3 scripts/ir_map.py --signoff-top $(BUILD)/signoff/$(TOP) --signoff-slice $(BUILD)/signoff/$(SLICE)
	python3 scripts/four_state_sim.py
	python3 scripts/flat_timing.py --top-spef $(TOP_FINAL).spef
	python3 scripts/check_scan_deselect.py $(TOP_FINAL).def $(TOP_FUNC_SDC) --lef $(SLICE_ABSTRACT) --lib $(TOP_SLICE_LIB)
	python3 scripts/check_scan_sim.py --work $(BUILD)/scan_sim/$(SLICE) $(SLICE) $(SLICE_FINAL).v
	python3 scripts/check_scan_sim.py --work $(BUILD)/scan_sim/$(TOP) $(TOP) $(TOP_FINAL).v $(SLICE_FINAL).v
