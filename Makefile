# ============================================================================
# Makefile  Flow, views and sign-off targets of the beamformer
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   := 8
BUILD       := $(CURDIR)/build
KIT         := $(FLOW_HOME)/platforms/ihp-sg13g2
# The platform's own list of cells that the flow never uses
KIT_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
OPENROAD    := openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.DEFAULT_GOAL := all
.PHONY: all signoff

all: das_group

# ----------------------------------------------------------------------------
# Benches, vectors and models
# ----------------------------------------------------------------------------

CI := $(BUILD)/ci

.PHONY: cases bench

# Bench vectors, written by the reference model
cases:
	python3 model/make_cases.py --out tests/cases

# Every bench run on the RTL of both levels
bench:
	signoff run signoff/das_top.toml --only lock,design,bench --out $(BUILD)/bench/das_top

include murphi/model.mk

# ----------------------------------------------------------------------------
# Kit copy
# ----------------------------------------------------------------------------
# The macro's Liberty gives its output load limit in farads under a pF unit
# (6.4e-14), which stops repair. The run-time copy gives 0.064 pF, the end of
# its own load table.

PLATFORM_COPY  := $(BUILD)/platform
MEMORY         := RM_IHPSG13_1P_512x64_c2_bm_bist
MEMORY_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
MEMORY_KIT     := $(foreach corner,$(MEMORY_CORNERS),$(KIT)/lib/$(MEMORY)_$(corner).lib)
MEMORY_LIBS    := $(foreach corner,$(MEMORY_CORNERS),$(PLATFORM_COPY)/lib/$(MEMORY)_$(corner).lib)

$(PLATFORM_COPY)/lib/%.lib: $(KIT)/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

include flow/eco/kit_update.mk
include flow/eco/swap.mk

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------
# A stage's stamp is named after a hash of the key of the stage before it and
# of its own input files. A stage runs when no stamp of that name exists, so
# a new date alone reruns nothing, and a changed input reruns its stage and
# every later one.

key = $(shell { echo '$(1)'; cat /dev/null $(2); } | sha1sum | cut -c1-12)

# Remove the stage's older stamps and stamp this run
stamp = rm -f $(dir $@)$(firstword $(subst ., ,$(notdir $@))).* && touch $@

# ----------------------------------------------------------------------------
# Flow version
# ----------------------------------------------------------------------------
# 1.1, the default, is the flow of release 1.1 (runs/signoff_run_1_1.rst): at
# the top it adds the side-strip repeaters, the band buffers of advance,
# setup-only repair at placement and the delay at the clock spine's root
# sized from the partition's clock report, and it estimates Metal5 with its
# extracted capacitance (flow/lib/layer_rc.tcl); in both levels' ECO rounds
# it reads the parasitics before the constraints and routes the rerouted
# nets in a plain global route (flow/lib/eco.tcl). 1.0 is the flow of
# release 1.0 (commit af47011).
TOP_FLOW     ?= 1.1
export TOP_FLOW
ifeq ($(filter 1.0 1.1,$(TOP_FLOW)),)
$(error TOP_FLOW is 1.0 or 1.1, not '$(TOP_FLOW)')
endif
# Stage keys of the ECO rounds name flow 1.1
ECO_FLOW_KEY := $(if $(filter 1.1,$(TOP_FLOW)), flow 1.1)

# A top's ECO round that ends with a negative slack or a pin over a limit
# gets a closing round
ECO_CLOSE_PATTERN := ^eco: after .*WNS +-[0-9]|^eco: after +slew .*[1-9]

# TOP_CLOCK_TRIM=1, the default on flow 1.1 since release 1.2
# (runs/signoff_run_1_2.rst, runs/clock_trim_trial.rst), sizes the clock
# spine's root delay with each partition's insertion delay at its pin's slew
# (flow/das_top/clock_offset.tcl), spaces the top's clock trunk nets
# (flow/das_top/clock_trunk.tcl), and trims the spine in an edit phase of the
# top's ECO rounds on the routed database (flow/das_top/clock_trim.tcl).
# TOP_CLOCK_TRIM=0 builds release 1.1's flow (release 1.1 is commit 7d7b182).
TOP_CLOCK_TRIM ?= $(if $(filter 1.1,$(TOP_FLOW)),1,0)
export TOP_CLOCK_TRIM
ifeq ($(filter 0 1,$(TOP_CLOCK_TRIM)),)
$(error TOP_CLOCK_TRIM is 0 or 1, not '$(TOP_CLOCK_TRIM)')
endif
ifeq ($(TOP_CLOCK_TRIM)$(TOP_FLOW),11.0)
$(error TOP_CLOCK_TRIM=1 needs TOP_FLOW=1.1)
endif

# ----------------------------------------------------------------------------
# Channel group
# ----------------------------------------------------------------------------

include flow/das_group/sources.mk

GROUP         := $(BUILD)/das_group
GROUP_STAMPS  := $(GROUP)/stamps
GROUP_RESULTS := $(GROUP)/results/ihp-sg13g2/das_group/base
GROUP_REPORTS := $(GROUP)/reports
GROUP_VIEWS   ?= $(GROUP)/views
GROUP_VIEW_STAMPS := $(GROUP_VIEWS)/stamps
GROUP_TIMES   := $(GROUP)/stage_times.txt
GROUP_CONFIG  := flow/das_group/config.mk
# The flow's steps are separate goals of one call, which a parallel make would
# start together, so the call runs them one at a time.
GROUP_ORFS    := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(CURDIR)/$(GROUP_CONFIG) WORK_HOME=$(GROUP) NUM_CORES=$(NUM_CORES)
# From the clock tree on, the flow reads layout.mk, which adds to config.mk.
GROUP_LAYOUT  := flow/das_group/layout.mk
GROUP_ORFS_LAYOUT := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(CURDIR)/$(GROUP_LAYOUT) WORK_HOME=$(GROUP) NUM_CORES=$(NUM_CORES)

GROUP_SYNTH_INPUTS     := $(GROUP_SOURCES) flow/das_group/sources.mk $(GROUP_CONFIG) \
                          flow/das_group/flow.sdc constraints/das_group_func.sdc \
                          constraints/das_group_scan.sdc $(MEMORY_KIT)
GROUP_FLOORPLAN_INPUTS := flow/lib/floorplan.tcl flow/lib/tracks.tcl flow/lib/fastroute.tcl \
                          flow/lib/rows.tcl flow/das_group/floorplan.tcl flow/das_group/pdn.tcl \
                          flow/das_group/scan_replace.tcl scripts/scan_stitch.tcl
GROUP_GLOBAL_INPUTS    := flow/das_group/place.tcl
GROUP_DETAIL_INPUTS    := flow/das_group/resize.tcl
GROUP_VIEW_INPUTS      := flow/lib/abstract.tcl
GROUP_CLOCK_INPUTS     := $(GROUP_LAYOUT) flow/das_group/clock_taps.tcl flow/das_group/clock.tcl
GROUP_ROUTE_INPUTS     := flow/das_group/route.tcl flow/das_group/antenna.tcl flow/lib/antenna.tcl
GROUP_DRT_INPUTS       := flow/lib/antenna_margin.tcl flow/lib/antenna.tcl
GROUP_ECO_INPUTS       := flow/lib/eco.tcl flow/lib/layer_rc.tcl flow/lib/antenna.tcl
GROUP_FINAL_INPUTS     :=

GROUP_SYNTH_KEY     := $(call key,,$(GROUP_SYNTH_INPUTS))
GROUP_FLOORPLAN_KEY := $(call key,$(GROUP_SYNTH_KEY),$(GROUP_FLOORPLAN_INPUTS))
GROUP_GLOBAL_KEY    := $(call key,$(GROUP_FLOORPLAN_KEY),$(GROUP_GLOBAL_INPUTS))
GROUP_DETAIL_KEY    := $(call key,$(GROUP_GLOBAL_KEY),$(GROUP_DETAIL_INPUTS))
GROUP_CLOCK_KEY     := $(call key,$(GROUP_DETAIL_KEY),$(GROUP_CLOCK_INPUTS))
GROUP_ROUTE_KEY     := $(call key,$(GROUP_CLOCK_KEY),$(GROUP_ROUTE_INPUTS))
GROUP_DRT_KEY       := $(call key,$(GROUP_ROUTE_KEY),$(GROUP_DRT_INPUTS))
GROUP_ECO_KEY       := $(call key,$(GROUP_DRT_KEY)$(ECO_FLOW_KEY),$(GROUP_ECO_INPUTS))
GROUP_FINAL_KEY     := $(call key,$(GROUP_ECO_KEY),$(GROUP_FINAL_INPUTS))

# The views come from the final database and its extracted parasitics, the
# slow and fast views from the ECO round's extraction at those corners (as
# sign-off extracts) and the typical view from the flow's nominal one. CI
# takes them from the placed database (GROUP_VIEW_STAGE=place), where they
# serve the top's synthesis only, and a trial of the top can take them from
# the clock tree (GROUP_VIEW_STAGE=clock, with its own GROUP_VIEWS folder).
GROUP_VIEW_STAGE ?= final
ifeq ($(GROUP_VIEW_STAGE),place)
GROUP_VIEW_FROM     := $(GROUP_DETAIL_KEY)
GROUP_VIEW_SOURCE   := $(GROUP_STAMPS)/detail.$(GROUP_DETAIL_KEY)
GROUP_VIEW_DATABASE := 3_place.odb
GROUP_VIEW_SPEF_slow :=
GROUP_VIEW_SPEF_typ  :=
GROUP_VIEW_SPEF_fast :=
GROUP_VIEW_TREE     := 0
else ifeq ($(GROUP_VIEW_STAGE),clock)
GROUP_VIEW_FROM     := $(GROUP_CLOCK_KEY)
GROUP_VIEW_SOURCE   := $(GROUP_STAMPS)/clock.$(GROUP_CLOCK_KEY)
GROUP_VIEW_DATABASE := 4_cts.odb
GROUP_VIEW_SPEF_slow :=
GROUP_VIEW_SPEF_typ  :=
GROUP_VIEW_SPEF_fast :=
GROUP_VIEW_TREE     := 1
else
GROUP_VIEW_FROM     := $(GROUP_FINAL_KEY)
GROUP_VIEW_SOURCE   := $(GROUP_STAMPS)/final.$(GROUP_FINAL_KEY)
GROUP_VIEW_DATABASE := 6_final.odb
GROUP_VIEW_SPEF_slow := $(GROUP_REPORTS)/eco/after_slow.spef
GROUP_VIEW_SPEF_typ  := $(GROUP_RESULTS)/6_final.spef
GROUP_VIEW_SPEF_fast := $(GROUP_REPORTS)/eco/after_fast.spef
GROUP_VIEW_TREE     := 1
endif
GROUP_VIEW_KEY      := $(call key,$(GROUP_VIEW_FROM) $(GROUP_VIEW_STAGE),$(GROUP_VIEW_INPUTS))

GROUP_SYNTH     := $(GROUP_STAMPS)/synth.$(GROUP_SYNTH_KEY)
GROUP_FLOORPLAN := $(GROUP_STAMPS)/floorplan.$(GROUP_FLOORPLAN_KEY)
GROUP_GLOBAL    := $(GROUP_STAMPS)/global.$(GROUP_GLOBAL_KEY)
GROUP_DETAIL    := $(GROUP_STAMPS)/detail.$(GROUP_DETAIL_KEY)
GROUP_VIEW      := $(GROUP_VIEW_STAMPS)/views.$(GROUP_VIEW_KEY)
GROUP_CLOCK     := $(GROUP_STAMPS)/clock.$(GROUP_CLOCK_KEY)
GROUP_ROUTE     := $(GROUP_STAMPS)/route.$(GROUP_ROUTE_KEY)
GROUP_DRT       := $(GROUP_STAMPS)/drt.$(GROUP_DRT_KEY)
GROUP_ECO       := $(GROUP_STAMPS)/eco.$(GROUP_ECO_KEY)
GROUP_FINAL     := $(GROUP_STAMPS)/final.$(GROUP_FINAL_KEY)

# Liberty of each corner, standard cells and macro
GROUP_LIBERTY_slow := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $(PLATFORM_COPY)/lib/$(MEMORY)_slow_1p08V_125C.lib
GROUP_LIBERTY_typ  := $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                      $(PLATFORM_COPY)/lib/$(MEMORY)_typ_1p20V_25C.lib
GROUP_LIBERTY_fast := $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                      $(PLATFORM_COPY)/lib/$(MEMORY)_fast_1p32V_m55C.lib

# Stage report: slack, hold and area with propagated clocks
group_report = REPORT_DATABASE=$(GROUP_RESULTS)/$(1) REPORT_PARASITICS="$(2)" PLATFORM_DIR=$(KIT) \
                 PROJECT_ROOT=$(CURDIR) REPORT_LIBERTY_SLOW="$(GROUP_LIBERTY_slow)" \
                 REPORT_LIBERTY_FAST="$(GROUP_LIBERTY_fast)" \
                 REPORT_SDC="constraints/das_group_func.sdc constraints/das_group_scan.sdc" \
                 $(OPENROAD) flow/lib/report.tcl > $(GROUP_REPORTS)/$(3) 2>&1 \
                 || { tail -20 $(GROUP_REPORTS)/$(3); exit 1; }; head -8 $(GROUP_REPORTS)/$(3)

.PHONY: das_group das_group_ci das_group_synth das_group_floorplan das_group_place \
        das_group_views das_group_check das_group_check_global das_group_clean \
        das_group_clock das_group_route das_group_detail_route das_group_final

das_group: das_group_views das_group_check
das_group_ci: das_group_check_global
das_group_synth: $(GROUP_SYNTH)
das_group_floorplan: $(GROUP_FLOORPLAN)
das_group_place: $(GROUP_DETAIL)
das_group_views: $(GROUP_VIEW)
das_group_clock: $(GROUP_CLOCK)
das_group_route: $(GROUP_ROUTE)
das_group_detail_route: $(GROUP_DRT)
das_group_final: $(GROUP_FINAL)

# Synthesis, with the cell count by unit
$(GROUP_SYNTH): | $(MEMORY_LIBS)
	@mkdir -p $(@D) $(GROUP_REPORTS)
	SECONDS=0; $(GROUP_ORFS) do-yosys-canonicalize do-yosys do-1_synth \
	  > $(GROUP)/synth.log 2>&1 || { tail -30 $(GROUP)/synth.log; exit 1; }; echo "synth $$SECONDS s" >> $(GROUP_TIMES)
	COUNT_DATABASE=$(GROUP_RESULTS)/1_synth.odb COUNT_OUTPUT=$(GROUP_REPORTS)/cells.txt \
	  $(OPENROAD) flow/lib/cells.tcl > /dev/null
	@cat $(GROUP_REPORTS)/cells.txt
	@$(stamp)

# Floorplan, scan flip-flops, macros, rows and power grid
$(GROUP_FLOORPLAN): | $(GROUP_SYNTH)
	SECONDS=0; $(GROUP_ORFS) do-floorplan \
	  > $(GROUP)/floorplan.log 2>&1 || { tail -30 $(GROUP)/floorplan.log; exit 1; }; echo "floorplan $$SECONDS s" >> $(GROUP_TIMES)
	@$(stamp)

# Global placement and scan chains
$(GROUP_GLOBAL): | $(GROUP_FLOORPLAN)
	SECONDS=0; $(GROUP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  > $(GROUP)/global.log 2>&1 || { tail -30 $(GROUP)/global.log; exit 1; }; echo "global placement $$SECONDS s" >> $(GROUP_TIMES)
	@$(stamp)

# Repair and detailed placement, with the placed timing at the slow corner
$(GROUP_DETAIL): | $(GROUP_GLOBAL)
	SECONDS=0; $(GROUP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  > $(GROUP)/detail.log 2>&1 || { tail -30 $(GROUP)/detail.log; exit 1; }; echo "detailed placement $$SECONDS s" >> $(GROUP_TIMES)
	TIMING_DATABASE=$(GROUP_RESULTS)/3_place.odb PLATFORM_DIR=$(KIT) PROJECT_ROOT=$(CURDIR) \
	  TIMING_LIBERTY_SLOW="$(GROUP_LIBERTY_slow)" TIMING_LIBERTY_FAST="$(GROUP_LIBERTY_fast)" \
	  TIMING_SDC="constraints/das_group_func.sdc constraints/das_group_scan.sdc" \
	  $(OPENROAD) flow/lib/timing.tcl > $(GROUP_REPORTS)/placed_timing.txt
	@head -4 $(GROUP_REPORTS)/placed_timing.txt
	@$(stamp)

# Abstract: the LEF, then one timing view per corner, each in its own session
$(GROUP_VIEW): | $(GROUP_VIEW_SOURCE)
	@mkdir -p $(GROUP_VIEWS) $(@D)
	VIEW_DATABASE=$(GROUP_RESULTS)/$(GROUP_VIEW_DATABASE) VIEW_CORNER=lef VIEW_OUTPUT=$(GROUP_VIEWS)/das_group.lef \
	  $(OPENROAD) flow/lib/abstract.tcl > $(GROUP_VIEWS)/lef.log 2>&1
	$(foreach corner,slow typ fast,\
	  SECONDS=0; VIEW_DATABASE=$(GROUP_RESULTS)/$(GROUP_VIEW_DATABASE) VIEW_CORNER=$(corner) \
	    VIEW_SPEF="$(GROUP_VIEW_SPEF_$(corner))" VIEW_TREE=$(GROUP_VIEW_TREE) \
	    VIEW_LIBERTY="$(GROUP_LIBERTY_$(corner))" VIEW_SDC=flow/das_group/flow.sdc \
	    VIEW_OUTPUT=$(GROUP_VIEWS)/das_group_$(corner).lib PLATFORM_DIR=$(KIT) PROJECT_ROOT=$(CURDIR) \
	    $(OPENROAD) flow/lib/abstract.tcl > $(GROUP_VIEWS)/$(corner).log 2>&1 \
	    || { tail -30 $(GROUP_VIEWS)/$(corner).log; exit 1; }; \
	  echo "abstract $(corner) $$SECONDS s" >> $(GROUP_TIMES);)
	@$(stamp)

# Clock report of the database that the views come from, with the views'
# parasitics at the slow and fast corners (estimated wires when the views come
# from placement or the clock tree), with the clock port undriven as in the
# views. The top's clock flow 1.1 takes the partition registers' mean
# insertion delay from it. A figure over a skew
# budget is left to sign-off's own clock report; a report that cannot be
# written stops the make.
GROUP_CLOCK_REPORT := $(GROUP_VIEWS)/clock/clock_report.txt

$(GROUP_CLOCK_REPORT): $(GROUP_VIEW) scripts/clock_report.sh scripts/clock_report.tcl
	@mkdir -p $(@D); rm -f $@
	scripts/clock_report.sh -o $(@D) --ideal-port das_group $(GROUP_RESULTS)/$(GROUP_VIEW_DATABASE) \
	  $(GROUP_VIEW_SPEF_slow) $(GROUP_VIEW_SPEF_fast) > $(@D)/clock_report.log 2>&1 \
	  || test -s $@ || { tail -20 $(@D)/clock_report.log; exit 1; }
	@grep -E '^(slow|fast) +clk_core +registers' $@

# Clock tree, then repair against the tree at both corners, with insertion
# delay and skew of each corner in its own session
$(GROUP_CLOCK): | $(GROUP_DETAIL)
	SECONDS=0; $(GROUP_ORFS_LAYOUT) do-4_1_cts do-4_cts \
	  > $(GROUP)/clock.log 2>&1 || { tail -30 $(GROUP)/clock.log; exit 1; }; echo "clock tree $$SECONDS s" >> $(GROUP_TIMES)
	$(call group_report,4_cts.odb,placement,clock_timing.txt)
	# Estimated wires: the budgets are judged on the routed database at sign-off.
	scripts/clock_report.sh -o $(GROUP_REPORTS)/clock das_group $(GROUP_RESULTS)/4_cts.odb \
	  || echo "clock tree: over a skew budget on estimated wires, see $(GROUP_REPORTS)/clock"
	@$(stamp)

# Global route with repair and antenna diodes. Overflow stops the stage.
$(GROUP_ROUTE): | $(GROUP_CLOCK)
	SECONDS=0; $(GROUP_ORFS_LAYOUT) do-5_1_grt \
	  > $(GROUP)/route.log 2>&1 || { grep -E 'GRT-|overflow' $(GROUP)/route.log | tail -30; exit 1; }; \
	  echo "global route $$SECONDS s" >> $(GROUP_TIMES)
	$(call group_report,5_1_grt.odb,global_routing,route_timing.txt)
	@$(stamp)

# Detailed route with antenna repair, then fill cells
$(GROUP_DRT): | $(GROUP_ROUTE)
	SECONDS=0; $(GROUP_ORFS_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  > $(GROUP)/drt.log 2>&1 || { tail -30 $(GROUP)/drt.log; exit 1; }; echo "detailed route $$SECONDS s" >> $(GROUP_TIMES)
	cp $(GROUP_RESULTS)/5_route.odb $(GROUP_RESULTS)/5_route_drt.odb
	@$(stamp)

# Timing repair on the routed database, rerouting the touched nets
$(GROUP_ECO): | $(GROUP_DRT)
	@mkdir -p $(GROUP_REPORTS)/eco
	SECONDS=0; $(foreach phase,extract repair,\
	  ECO_PHASE=$(phase) ECO_INPUT=$(GROUP_RESULTS)/5_route_drt.odb ECO_OUTPUT=$(GROUP_RESULTS)/5_route.odb \
	  ECO_OUTPUT_DIR=$(GROUP_REPORTS)/eco ECO_LIBERTY_SLOW="$(GROUP_LIBERTY_slow)" \
	  ECO_LIBERTY_FAST="$(GROUP_LIBERTY_fast)" ECO_DONT_USE="$(KIT_DONT_USE)" \
	  ECO_ROUTING_TCL="flow/lib/fastroute.tcl flow/das_group/route.tcl" \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 ECO_RCX_RULES=$(KIT)/rcx_patterns.rules \
	  ECO_TECH_LEF=$(KIT)/lef/sg13g2_tech.lef ECO_SDC=flow/das_group/flow.sdc \
	  ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.05 ECO_HOLD_CELL=sg13g2_dlygate4sd3_1 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 \
	  ECO_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" PLATFORM_DIR=$(KIT) PROJECT_ROOT=$(CURDIR) \
	  $(OPENROAD) flow/lib/eco.tcl > $(GROUP)/eco_$(phase).log 2>&1 \
	  || { tail -30 $(GROUP)/eco_$(phase).log; exit 1; };) \
	  echo "eco $$SECONDS s" >> $(GROUP_TIMES)
	@grep '^eco:' $(GROUP)/eco_repair.log
	@$(stamp)

$(GROUP_FINAL): | $(GROUP_ECO)
	SECONDS=0; $(GROUP_ORFS_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  > $(GROUP)/final.log 2>&1 || { tail -30 $(GROUP)/final.log; exit 1; }; echo "final and GDS $$SECONDS s" >> $(GROUP_TIMES)
	$(call group_report,6_final.odb,$(GROUP_RESULTS)/6_final.spef $(GROUP_RESULTS)/6_final.spef,final_timing.txt)
	@$(stamp)

# Hand-off views: GDS, LEF, Liberty of each corner, netlist, SPEF and SDC
GROUP_HANDOFF := $(BUILD)/handoff/das_group

.PHONY: das_group_handoff
das_group_handoff: $(GROUP_VIEW)
	@mkdir -p $(GROUP_HANDOFF)
	cp $(GROUP_RESULTS)/6_final.gds $(GROUP_HANDOFF)/das_group.gds
	cp $(GROUP_RESULTS)/6_final.v $(GROUP_HANDOFF)/das_group.v
	cp $(GROUP_RESULTS)/6_final.spef $(GROUP_HANDOFF)/das_group.spef
	cp $(GROUP_RESULTS)/6_final.sdc $(GROUP_HANDOFF)/das_group.sdc
	cp $(GROUP_VIEWS)/das_group.lef $(GROUP_VIEWS)/das_group_slow.lib \
	   $(GROUP_VIEWS)/das_group_typ.lib $(GROUP_VIEWS)/das_group_fast.lib $(GROUP_HANDOFF)/
	@ls $(GROUP_HANDOFF)

# Floorplan and scan targets on the placed design
das_group_check_global: $(GROUP_GLOBAL)
	CHECK_DATABASE=$(GROUP_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=$(GROUP_CONFIG) \
	  $(OPENROAD) scripts/check_floorplan.tcl

das_group_check: $(GROUP_DETAIL)
	CHECK_DATABASE=$(GROUP_RESULTS)/3_place.odb CHECK_CONFIG=$(GROUP_CONFIG) \
	  $(OPENROAD) scripts/check_floorplan.tcl

das_group_clean:
	rm -rf $(GROUP)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

-include flow/das_top/top.mk

# ----------------------------------------------------------------------------
# Kit-update ECO
# ----------------------------------------------------------------------------
# Its stages are keyed on the final stages of both levels, so it is read
# after them.

include flow/eco/eco.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Function checks of each level (bench, mutants and, from RTL freeze on,
# coverage), the partition through global placement with
# its floorplan check, and the early constraint checks of both levels. The
# recipes are independent, so `make -j` runs them side by side. This section
# stands last, because make expands the stage stamps in a rule's
# prerequisites when it reads the rule.

.PHONY: ci ci_top_function ci_group_function ci_group_early ci_top_early ci_top_early_run \
        antenna_check_test

ci: ci_top_function ci_group_function das_group_check_global ci_group_early ci_top_early \
    antenna_check_test
	@echo "CI: all checks passed"

ci_top_function:
	signoff run signoff/das_top.toml --only lock,design,bench,mutants,coverage --out $(CI)/das_top

ci_group_function:
	signoff run signoff/das_group.toml --only lock,design,bench,mutants,coverage --out $(CI)/das_group

ci_group_early: $(GROUP_GLOBAL)
	signoff run signoff/das_group.toml --early $(GROUP_RESULTS)/3_3_place_gp.odb --out $(CI)/das_group_early

# The top's synthesis reads the partition's views from its placed database.
# The partition is placed first, so that the second make finds it done.
ci_top_early: $(GROUP_DETAIL)
	$(MAKE) --no-print-directory ci_top_early_run GROUP_VIEW_STAGE=place

ci_top_early_run: $(TOP_SYNTH)
	signoff run signoff/das_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI)/das_top_early

# The GDS antenna check on three small layouts (tests/antenna/cases.py): a
# long wire on a gate's input fails, a diode on the wire passes, and a diode
# that only Metal2 joins to the Metal1 wire fails.
ANTENNA_CASES := $(CI)/antenna
antenna_check_test:
	klayout -b -r tests/antenna/cases.py -rd library=$(KIT)/gds/sg13g2_stdcell.gds -rd output=$(ANTENNA_CASES)
	@for expected in long_wire:1 diode_on_metal1:0 diode_on_metal2:1; do \
	  name=$${expected%:*}; \
	  scripts/antenna_gds.sh -o $(ANTENNA_CASES)/$$name -j 2 $(ANTENNA_CASES)/$$name.gds $$name > $(ANTENNA_CASES)/$$name.log 2>&1; \
	  status=$$?; tail -1 $(ANTENNA_CASES)/$$name.log; \
	  if [ $$status -ne $${expected#*:} ]; then echo "antenna check test: $$name gave exit $$status"; exit 1; fi; \
	done; echo "antenna check test: every case as expected"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level from its sources to GDS, frozen and after the kit-update ECO,
# the sign-off command on each build, and the project's own checks on the
# final layouts. Each step runs even when one before it failed, and the
# target fails at the end when any did. The steps are targets of their own,
# so that `make -j3 signoff` runs independent ones side by side: the
# partition's sign-off and its ECO build while the top is laid out, the top's
# sign-off while its ECO build runs. The ECO builds run in a make of their
# own once the frozen database they start from is complete, since their
# rules build a frozen database only when it is missing.

CHECKS   := $(BUILD)/checks
SIGNOFF  := $(BUILD)/signoff
FAILURES := $(CHECKS)/failures.txt
failed    = || echo "$(1)" >> $(FAILURES)

.PHONY: signoff signoff_start signoff_group signoff_top signoff_group_eco_build \
        signoff_group_eco signoff_top_eco_build signoff_top_eco signoff_checks signoff_checks_eco \
        signoff_antenna signoff_antenna_eco

signoff: signoff_checks signoff_checks_eco signoff_antenna signoff_antenna_eco
	@echo "make signoff: sign-off verdicts"
	@grep -H '^SIGNOFF' $(CHECKS)/signoff_*.log || echo "make signoff: a sign-off log has no verdict" >> $(FAILURES)
	@if [ -s $(FAILURES) ]; then echo "make signoff: failed:"; cat $(FAILURES); exit 1; fi
	@echo "make signoff: every step passed"

signoff_start:
	@mkdir -p $(CHECKS); rm -f $(FAILURES) $(CHECKS)/signoff_*.log

# Frozen builds
signoff_group: $(GROUP_FINAL) | signoff_start
	signoff run signoff/das_group.toml > $(CHECKS)/signoff_das_group.log 2>&1 \
	  $(call failed,signoff run das_group); tail -3 $(CHECKS)/signoff_das_group.log

# The top's levels check reads the partition's run.
signoff_top: $(TOP_FINAL) signoff_group | signoff_start
	signoff run signoff/das_top.toml > $(CHECKS)/signoff_das_top.log 2>&1 \
	  $(call failed,signoff run das_top); tail -3 $(CHECKS)/signoff_das_top.log

signoff_checks: signoff_top
	scripts/flat_timing.sh $(call failed,flat timing)
	scripts/clock_report.sh -o $(CHECKS)/clock_das_group das_group $(GROUP_RESULTS)/6_final.odb \
	  $(SIGNOFF)/das_group/parasitics/slow_1p08V_125C.spef $(SIGNOFF)/das_group/parasitics/fast_1p32V_m40C.spef \
	  $(call failed,clock report das_group)
	scripts/clock_report.sh -o $(CHECKS)/clock_das_top das_top $(TOP_RESULTS)/6_final.odb \
	  $(CHECKS)/clock_das_group/clock_report.txt \
	  $(SIGNOFF)/das_top/parasitics/slow_1p08V_125C.spef $(SIGNOFF)/das_top/parasitics/fast_1p32V_m40C.spef \
	  $(call failed,clock report das_top)
	scripts/scan_flush.sh das_group $(call failed,scan flush das_group)
	scripts/scan_flush.sh das_top $(call failed,scan flush das_top)
	scripts/reset_xcheck.sh $(call failed,reset X check)
	CHECK_DATABASE=$(GROUP_RESULTS)/3_place.odb CHECK_CONFIG=$(GROUP_CONFIG) \
	  $(OPENROAD) scripts/check_floorplan.tcl $(call failed,floorplan das_group placed)
	CHECK_DATABASE=$(GROUP_RESULTS)/6_final.odb CHECK_CONFIG=$(GROUP_CONFIG) CHECK_UTILIZATION=report \
	  $(OPENROAD) scripts/check_floorplan.tcl $(call failed,floorplan das_group routed)
	CHECK_DATABASE=$(TOP_RESULTS)/6_final.odb CHECK_CONFIG=$(TOP_CONFIG) \
	  $(TOP_OPENROAD) scripts/check_top.tcl $(call failed,floorplan das_top)

# Antenna ratios of the top's GDS, which holds the partitions' and the macros'
# layouts (scripts/antenna_gds.sh); over half an hour each
ANTENNA_THREADS := 4

signoff_antenna: $(TOP_FINAL) | signoff_start
	scripts/antenna_gds.sh -o $(CHECKS)/antenna_das_top -j $(ANTENNA_THREADS) \
	  $(TOP_RESULTS)/6_final.gds das_top $(TOP_RESULTS)/6_final.odb $(GROUP_RESULTS)/6_final.odb \
	  $(call failed,antenna GDS das_top)

signoff_antenna_eco: signoff_top_eco_build
	scripts/antenna_gds.sh -o $(CHECKS)/antenna_das_top_eco -j $(ANTENNA_THREADS) \
	  $(ECO_TOP_RESULTS)/6_final.gds das_top $(ECO_TOP_RESULTS)/6_final.odb $(ECO_GROUP_RESULTS)/6_final.odb \
	  $(call failed,antenna GDS das_top ECO)

# Kit-update ECO builds
signoff_group_eco_build: $(GROUP_FINAL) | signoff_start
	$(MAKE) --no-print-directory das_group_eco > $(CHECKS)/das_group_eco.log 2>&1 \
	  $(call failed,build das_group_eco); tail -12 $(CHECKS)/das_group_eco.log

signoff_group_eco: signoff_group_eco_build
	signoff run signoff/das_group.toml -D variant=eco > $(CHECKS)/signoff_das_group-eco.log 2>&1 \
	  $(call failed,signoff run das_group-eco); tail -3 $(CHECKS)/signoff_das_group-eco.log

# The top's ECO needs the partition's ECO views; without them it would build
# them itself, so it stops instead.
signoff_top_eco_build: $(TOP_FINAL) signoff_group_eco_build
	if [ -e $(ECO_GROUP_VIEW) ]; then \
	  $(MAKE) --no-print-directory das_top_eco > $(CHECKS)/das_top_eco.log 2>&1 \
	    $(call failed,build das_top_eco); tail -12 $(CHECKS)/das_top_eco.log; \
	else echo "build das_top_eco: no ECO partition views" >> $(FAILURES); fi

signoff_top_eco: signoff_top_eco_build signoff_group_eco
	signoff run signoff/das_top.toml -D variant=eco > $(CHECKS)/signoff_das_top-eco.log 2>&1 \
	  $(call failed,signoff run das_top-eco); tail -3 $(CHECKS)/signoff_das_top-eco.log

# Own checks of the ECO builds: flat timing and clocks at the raised
# capacitance, and each level's floorplan with the macro placement held to
# the frozen database. Scan flush and the reset X check read the frozen
# netlists only; the ECO's logic is held to the frozen one by the sign-off's
# equivalence check.
signoff_checks_eco: signoff_top_eco
	scripts/flat_timing.sh -o $(CHECKS)/flat_timing_eco \
	  --top-netlist $(SIGNOFF)/das_top-eco/layout/final.v --group-netlist $(SIGNOFF)/das_group-eco/layout/final.v \
	  --top-spef-slow $(SIGNOFF)/das_top-eco/parasitics/slow_1p08V_125C.spef \
	  --top-spef-fast $(SIGNOFF)/das_top-eco/parasitics/fast_1p32V_m40C.spef \
	  --group-spef-slow $(SIGNOFF)/das_group-eco/parasitics/slow_1p08V_125C.spef \
	  --group-spef-fast $(SIGNOFF)/das_group-eco/parasitics/fast_1p32V_m40C.spef \
	  $(call failed,flat timing ECO)
	scripts/clock_report.sh -o $(CHECKS)/clock_das_group_eco das_group $(ECO_GROUP_RESULTS)/6_final.odb \
	  $(SIGNOFF)/das_group-eco/parasitics/slow_1p08V_125C.spef $(SIGNOFF)/das_group-eco/parasitics/fast_1p32V_m40C.spef \
	  $(call failed,clock report das_group ECO)
	scripts/clock_report.sh -o $(CHECKS)/clock_das_top_eco das_top $(ECO_TOP_RESULTS)/6_final.odb \
	  $(CHECKS)/clock_das_group_eco/clock_report.txt \
	  $(SIGNOFF)/das_top-eco/parasitics/slow_1p08V_125C.spef $(SIGNOFF)/das_top-eco/parasitics/fast_1p32V_m40C.spef \
	  $(call failed,clock report das_top ECO)
	CHECK_DATABASE=$(ECO_GROUP_RESULTS)/6_final.odb CHECK_CONFIG=$(GROUP_CONFIG) CHECK_UTILIZATION=report \
	  CHECK_FROZEN=$(GROUP_RESULTS)/6_final.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl $(call failed,floorplan das_group ECO)
	CHECK_DATABASE=$(ECO_TOP_RESULTS)/6_final.odb CHECK_CONFIG=$(TOP_CONFIG) \
	  CHECK_FROZEN=$(TOP_RESULTS)/6_final.odb \
	  $(TOP_OPENROAD) scripts/check_top.tcl $(call failed,floorplan das_top ECO)
