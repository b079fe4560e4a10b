ifndef equiv_included
equiv_included := 1

EQUIV_BUILD := $(BUILD)/equiv
EQUIV_THREADS := 2
EQUIV_LEVELS := $(SLICE) $(TOP)
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*
EQUIV_CLOCK_GATES := ICG

# layout databases from placement on, in flow order
# the latest one that is no older than those before it is the one proved, so a stage that is out of date is passed over
EQUIV_DATABASES_$(SLICE) = $(addprefix $(SLICE_BUILD)/,place.odb cts.odb route.odb)
# the top numbers its databases in flow order, and its global route is a side branch for congestion
EQUIV_DATABASES_$(TOP) = $(shell printf '%s\n' $(filter-out %_groute.odb,$(wildcard $(TOP_BUILD)/[6-9]_*.odb $(TOP_BUILD)/[1-9][0-9]_*.odb)) | sort -V)

# reference from the rtl, slices as black boxes at the top
EQUIV_LIBS_$(SLICE) = $(LIBS_SS) $(SRAM_LIBS)
EQUIV_LIBS_$(TOP) = $(LIBS_SS) $(TOP_SLICE_LIB)
EQUIV_REF_$(SLICE) = --top $(SLICE) $(SLICE_RTL)
EQUIV_REF_$(TOP) = --top $(TOP) --blackbox $(SLICE) $(TOP_RTL)
EQUIV_STAGES_$(SLICE) = $(SLICE_BUILD)/synth/stages
EQUIV_STAGES_$(TOP) = $(TOP_BUILD)/synth/stages

# once the slice has a timing view, the top is synthesized against it and the slice is a library cell, which
# the checker refuses beside a box of the same name; the view then takes the place of the box
EQUIV_JOB_EDIT_$(TOP) = $(if $(TOP_SLICE_LIB),-e "s|$(equiv_comma) 'in/reference.v.boxes'||g")

# the layout copies clock gates at the top; its netlist is proved against a copy with the gate copies folded
# back onto their source gates (copies job, register by register), and that copy against the rtl (main job)
EQUIV_COPIES_$(TOP) = tools/equiv/$(TOP).copies.yaml

equiv_comma := ,
equiv_space := $(subst ,, )
# $(call equiv_list,FILES): a yaml list body of real paths
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(patsubst %,'%',$(realpath $(1))))

# netlist of a layout database, without the physical-only cells and the scan outputs
define EQUIV_NETLIST_TCL
read_db $$::env(EQUIV_DATABASE)
set block [ord::get_db_block]

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$$lib getMasters] {
    foreach pattern $$::env(EQUIV_PHYSICAL_CELLS) {
      if {[string match $$pattern [$$master getName]]} {
        lappend physical [$$master getName]
      }
    }
  }
}

# the reference has no scan outputs, so their nets stay as plain wires
foreach bterm [$$block getBTerms] {
  foreach port $$::env(EQUIV_SCAN_OUTPUTS) {
    if {[string match $$port* [$$bterm getName]]} {
      odb::dbBTerm_destroy $$bterm
      break
    }
  }
}

write_verilog -remove_cells $$physical $$::env(EQUIV_NETLIST)

if {$$::env(EQUIV_FOLDED) eq ""} {
  exit
}

proc output_net {inst} {
  foreach iterm [$$inst getITerms] {
    if {[$$iterm isOutputSignal]} {
      return [$$iterm getNet]
    }
  }
  return NULL
}

# gate copies folded back onto the gate whose name they extend, shortest names first
# the layout marks the scan_en tree's nets dont_touch, which would refuse to let a copy go
foreach net [$$block getNets] {
  $$net setDoNotTouch 0
}
set gates {}
foreach inst [$$block getInsts] {
  if {[string match $$::env(EQUIV_CLOCK_GATES)* [[$$inst getMaster] getName]]} {
    lappend gates [list [string length [$$inst getName]] $$inst]
  }
}
set sources {}
set folded 0
foreach entry [lsort -integer -index 0 $$gates] {
  set gate [lindex $$entry 1]
  set source NULL
  foreach candidate $$sources {
    if {[string first [$$candidate getName] [$$gate getName]] == 0} {
      set source $$candidate
      break
    }
  }
  if {$$source eq "NULL"} {
    lappend sources $$gate
    continue
  }

  set copy_net [output_net $$gate]
  set source_net [output_net $$source]
  if {$$copy_net ne "NULL"} {
    foreach iterm [$$copy_net getITerms] {
      if {[$$iterm getInst] ne $$gate} {
        $$iterm connect $$source_net
      }
    }
  }
  odb::dbInst_destroy $$gate
  if {$$copy_net ne "NULL" && [llength [$$copy_net getITerms]] == 0 && [llength [$$copy_net getBTerms]] == 0} {
    odb::dbNet_destroy $$copy_net
  }
  incr folded
}
puts "clock gates: [llength $$sources], copies folded: $$folded"

write_verilog -remove_cells $$physical $$::env(EQUIV_FOLDED)
endef

$(EQUIV_BUILD)/:
	mkdir -p $@

$(EQUIV_BUILD)/netlist.tcl: tools/equiv.mk | $(EQUIV_BUILD)/
	$(file >$@,$(EQUIV_NETLIST_TCL))

# eqcheck takes no path through a symbolic link and no input in its own folder, so it runs in the real
# folder with the inputs in in/
.PHONY: $(addprefix equiv-,$(EQUIV_LEVELS))
$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%: $(EQUIV_BUILD)/netlist.tcl
	@rm -rf $(EQUIV_BUILD)/$* && mkdir -p $(EQUIV_BUILD)/$*/in
	@for lib in $(EQUIV_LIBS_$*); do test -f $$lib || { echo "equiv $*: no library $$lib"; exit 1; }; done
	@test -f $(EQUIV_STAGES_$*)/ladder.txt || { echo "equiv $*: no synthesis stages in $(EQUIV_STAGES_$*)"; exit 1; }

	@database=; \
	for candidate in $(EQUIV_DATABASES_$*); do \
	  if [ -f $$candidate ] && { [ -z "$$database" ] || [ ! $$candidate -ot $$database ]; }; then database=$$candidate; fi; \
	done; \
	test -n "$$database" || { echo "equiv $*: no placed database"; exit 1; }; \
	echo "equiv $*: netlist of $$database"; \
	echo $$database > $(EQUIV_BUILD)/$*/database

	@echo "equiv $*: reference"
	@$(SYNTH) ref $(EQUIV_REF_$*) $(addprefix --lib ,$(EQUIV_LIBS_$*)) --remove-port $(EQUIV_SCAN_OUTPUTS) \
	  --threads $(EQUIV_THREADS) --findings $(EQUIV_BUILD)/$*/findings.txt -o $(EQUIV_BUILD)/$*/in/reference.v \
	  > $(EQUIV_BUILD)/$*/reference.log 2>&1 || { tail -20 $(EQUIV_BUILD)/$*/reference.log; exit 1; }

	@echo "equiv $*: netlist"
	@env EQUIV_DATABASE=$$(cat $(EQUIV_BUILD)/$*/database) EQUIV_NETLIST=$(EQUIV_BUILD)/$*/in/netlist.v \
	  EQUIV_FOLDED=$(if $(EQUIV_COPIES_$*),$(EQUIV_BUILD)/$*/in/folded.v) EQUIV_CLOCK_GATES=$(EQUIV_CLOCK_GATES) \
	  EQUIV_PHYSICAL_CELLS="$(EQUIV_PHYSICAL_CELLS)" EQUIV_SCAN_OUTPUTS="$(EQUIV_SCAN_OUTPUTS)" \
	  $(call pnr_run,$(EQUIV_BUILD)/netlist.tcl,$(EQUIV_BUILD)/$*/netlist.log,$(EQUIV_THREADS)) \
	  || { tail -20 $(EQUIV_BUILD)/$*/netlist.log; exit 1; }

	@cp -r $(EQUIV_STAGES_$*) $(EQUIV_BUILD)/$*/in/stages
	@sed -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBS_$*))|" $(EQUIV_JOB_EDIT_$*) tools/equiv/$*.yaml > $(EQUIV_BUILD)/$*/job.yaml

# a gate copy whose name does not extend its source's stays in the folded netlist, where the main job would
# look for its partner until the budget ends, so the gates are counted first
	@if [ -n "$(EQUIV_COPIES_$*)" ]; then \
	  sed -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBS_$*))|" $(EQUIV_JOB_EDIT_$*) $(EQUIV_COPIES_$*) > $(EQUIV_BUILD)/$*/copies.yaml; \
	  grep -h '^clock gates' $(EQUIV_BUILD)/$*/netlist.log; \
	  layout=$$(grep -c '^ *$(EQUIV_CLOCK_GATES)' $(EQUIV_BUILD)/$*/in/folded.v); \
	  reference=$$(grep -c '^ *$(EQUIV_CLOCK_GATES)' $(EQUIV_BUILD)/$*/in/reference.v); \
	  test $$layout -eq $$reference || { echo "equiv $*: $$layout clock gates after folding, $$reference in the reference"; exit 1; }; \
	fi

	@status=0; \
	for job in $(if $(EQUIV_COPIES_$*),copies) job; do \
	  start=$$(date +%s); job_status=0; \
	  ( $(call equiv_run,$$(realpath $(EQUIV_BUILD)/$*),$$job.yaml,$$job.log) ) || job_status=$$?; \
	  echo "$$job: exit $$job_status after $$(( $$(date +%s) - start )) s" >> $(EQUIV_BUILD)/$*/result; \
	  grep -h 'Verdict' $(EQUIV_BUILD)/$*/$$job.log || tail -20 $(EQUIV_BUILD)/$*/$$job.log; \
	  [ $$job_status -eq 0 ] || [ $$status -ne 0 ] || status=$$job_status; \
	done; \
	sed "s/^/equiv $*: /" $(EQUIV_BUILD)/$*/result; \
	exit $$status

endif
