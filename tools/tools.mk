SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis: tools/synth.tcl reads its inputs from SYNTH_* variables in the environment
# $(call synth_run,LOG)
synth_run = $(SYNTH) tools/synth.tcl > $(1) 2>&1

# layout: one OpenROAD script a stage
# $(call pnr_run,SCRIPT,LOG,THREADS)
PNR_HOOKS_FILE := tools/pnr_hooks.tcl
PNR_TIMING_HOOKS_FILE := tools/timing_hooks.tcl
pnr_run = PNR_HOOKS=$(CURDIR)/$(PNR_HOOKS_FILE) PNR_TIMING_HOOKS=$(CURDIR)/$(PNR_TIMING_HOOKS_FILE) $(PNR) -exit -no_init -no_splash -threads $(3) $(1) > $(2) 2>&1

# simulation in four states, on a pinned number of threads
# $(call sim_run,FILE_LIST,TOP,SEED,LOG)
SIM_THREADS := 4
sim_run = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# equivalence, from the folder that holds the job one level above its inputs
# $(call equiv_run,FOLDER,JOB,LOG)
equiv_run = cd $(1) && $(EQUIV) --config $(2) > $(3) 2>&1

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version

# summary lines of the tools' logs
# $(call synth_summary,LOG)
synth_summary = grep -h 'FLOW-040' $(1)
# $(call groute_summary,LOG)
groute_summary = grep -h 'GRT-9010\|GRT-9011\|^worst slack\|^tns' $(1)
# the last COUNT result lines of a layout stage: overflow, tree, router and antenna lines, wiring and timing
# $(call pnr_summary,LOG,COUNT)
pnr_summary = grep -h 'GRT-9010\|GRT-9011\|CTS-0901\|DRT-\|ANT-\|^wiring faults\|^worst slack\|^tns' $(1) | tail -$(2)

# simulation with extra files and plusargs
# $(call sim_run_with,FILE_LIST,EXTRA_FILES,TOP,SEED,PLUSARGS,LOG)
sim_run_with = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) $(2) --top $(3) --seed $(4) $(5) > $(6) 2>&1

# simulation from random register contents in every instance of MODULE and below it, drawn from SEED
# $(call sim_run_random,FILE_LIST,TOP,SEED,MODULE,PLUSARGS,LOG)
sim_run_random = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3) --two-state=random:$(3) --two-state-module $(4) $(5) > $(6) 2>&1
