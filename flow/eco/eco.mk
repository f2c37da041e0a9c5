# ============================================================================
# eco.mk  Kit-update ECO builds of the partition and the top
# ============================================================================
# Each level starts from its frozen routed database, which is only read. The
# ECO build takes that database as it stands, and make builds the frozen one
# only when it is missing, so an ECO run never rebuilds or rewrites it. The
# stage keys start from the keys of the frozen stages they read, so a change
# of the frozen sources reruns the ECO build as well.

# Liberty of the updated kit, standard cells and macro
KIT_UPDATE_LIBERTY_slow := $(KIT_UPDATE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                           $(PLATFORM_COPY)/lib/$(MEMORY)_slow_1p08V_125C.lib
KIT_UPDATE_LIBERTY_typ  := $(KIT_UPDATE)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                           $(PLATFORM_COPY)/lib/$(MEMORY)_typ_1p20V_25C.lib
KIT_UPDATE_LIBERTY_fast := $(KIT_UPDATE)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                           $(PLATFORM_COPY)/lib/$(MEMORY)_fast_1p32V_m55C.lib
KIT_UPDATE_DONT_USE     := $(KIT_DONT_USE) $(KIT_UPDATE_BANNED)

ECO_SWAP_INPUTS   := flow/eco/swap_banned.tcl flow/eco/swap_route.tcl flow/eco/kit_update.py \
                     flow/eco/kit_update.mk flow/lib/antenna.tcl flow/das_group/swap_capacity.tcl
ECO_PROOF_INPUTS  := flow/eco/swap_banned.tcl flow/eco/equiv.tcl flow/eco/equiv.ys
ECO_REPAIR_INPUTS := flow/lib/eco.tcl flow/lib/layer_rc.tcl flow/lib/antenna.tcl
ECO_SWAP_CHECK    := $(MAKE) --no-print-directory swap_check

# ----------------------------------------------------------------------------
# Channel group
# ----------------------------------------------------------------------------

ECO_GROUP         := $(BUILD)/das_group_eco
ECO_GROUP_STAMPS  := $(ECO_GROUP)/stamps
ECO_GROUP_RESULTS := $(ECO_GROUP)/results/ihp-sg13g2/das_group/base
ECO_GROUP_REPORTS := $(ECO_GROUP)/reports
ECO_GROUP_VIEWS   := $(ECO_GROUP)/views
ECO_GROUP_TIMES   := $(ECO_GROUP)/stage_times.txt
ECO_GROUP_ORFS    := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
                       DESIGN_CONFIG=$(CURDIR)/$(GROUP_LAYOUT) WORK_HOME=$(ECO_GROUP) \
                       PLATFORM_DIR=$(KIT_UPDATE) NUM_CORES=$(NUM_CORES)

ECO_GROUP_PROOF_KEY  := $(call key,$(GROUP_SYNTH_KEY),$(ECO_PROOF_INPUTS))
ECO_GROUP_SWAP_KEY   := $(call key,$(GROUP_FINAL_KEY),$(ECO_SWAP_INPUTS))
ECO_GROUP_REPAIR_KEY := $(call key,$(ECO_GROUP_SWAP_KEY)$(ECO_FLOW_KEY),$(ECO_REPAIR_INPUTS))
ECO_GROUP_FINAL_KEY  := $(call key,$(ECO_GROUP_REPAIR_KEY),scripts/banned_cells.py)
ECO_GROUP_VIEW_KEY   := $(call key,$(ECO_GROUP_FINAL_KEY),$(GROUP_VIEW_INPUTS))

ECO_GROUP_PROOF  := $(ECO_GROUP_STAMPS)/proof.$(ECO_GROUP_PROOF_KEY)
ECO_GROUP_SWAP   := $(ECO_GROUP_STAMPS)/swap.$(ECO_GROUP_SWAP_KEY)
ECO_GROUP_REPAIR := $(ECO_GROUP_STAMPS)/repair.$(ECO_GROUP_REPAIR_KEY)
ECO_GROUP_FINAL  := $(ECO_GROUP_STAMPS)/final.$(ECO_GROUP_FINAL_KEY)
ECO_GROUP_VIEW   := $(ECO_GROUP_STAMPS)/views.$(ECO_GROUP_VIEW_KEY)

# Parasitics of the views: the ECO round's extraction at the slow and fast
# corners, as sign-off extracts, and the final nominal one for typical
ECO_GROUP_SPEF_slow := $(ECO_GROUP_REPORTS)/eco/after_slow.spef
ECO_GROUP_SPEF_typ  := $(ECO_GROUP_RESULTS)/6_final.spef
ECO_GROUP_SPEF_fast := $(ECO_GROUP_REPORTS)/eco/after_fast.spef

.PHONY: das_group_eco das_group_eco_proof das_group_eco_final das_group_eco_clean

das_group_eco: $(ECO_GROUP_VIEW) $(ECO_GROUP_PROOF)
das_group_eco_proof: $(ECO_GROUP_PROOF)
das_group_eco_final: $(ECO_GROUP_FINAL)

# Frozen databases, built only when missing
$(GROUP_RESULTS)/1_synth.odb $(GROUP_RESULTS)/6_final.odb &:
	$(MAKE) --no-print-directory das_group_final

# Swapped synthesis netlist
# It is the reference netlist of the ECO's sign-off, since the updated
# Liberty has no model of the banned cells in the frozen one. The swap is
# proved equal to the frozen netlist on the way.
$(ECO_GROUP_PROOF): | $(GROUP_RESULTS)/1_synth.odb
	@mkdir -p $(@D) $(ECO_GROUP_RESULTS)
	SECONDS=0; $(ECO_SWAP_CHECK) SWAP_DATABASE=$(GROUP_RESULTS)/1_synth.odb \
	  SWAP_DIR=$(ECO_GROUP)/proof > $(ECO_GROUP)/proof.log 2>&1 \
	  || { tail -30 $(ECO_GROUP)/proof.log; exit 1; }; echo "swap proof $$SECONDS s" >> $(ECO_GROUP_TIMES)
	cp $(ECO_GROUP)/proof/after.v $(ECO_GROUP_RESULTS)/1_synth_swapped.v
	@grep -E '^swap_banned:|^banned_cells:|^swap_check:' $(ECO_GROUP)/proof.log
	@$(stamp)

# Banned cells swapped on the frozen routed database, their nets rerouted
# A swapped driver no longer meets its old wire, so the swapped nets are
# routed again here, ahead of the repair round, which must extract every net
# as routed. In the round itself they would be timed with no wire at all.
$(ECO_GROUP_SWAP): | $(GROUP_RESULTS)/6_final.odb $(KIT_UPDATE_STAMP) $(MEMORY_LIBS)
	@mkdir -p $(@D) $(ECO_GROUP_RESULTS) $(ECO_GROUP_REPORTS)/eco
	@test -e $(GROUP_FINAL) || echo "das_group_eco: note: no $(GROUP_FINAL), so $(GROUP) was built from other sources than this checkout"
	cp $(GROUP_RESULTS)/6_final.odb $(ECO_GROUP_RESULTS)/6_final_frozen.odb
	cp $(GROUP_RESULTS)/6_final.sdc $(ECO_GROUP_RESULTS)/5_route.sdc
	SECONDS=0; SWAP_INPUT=$(ECO_GROUP_RESULTS)/6_final_frozen.odb SWAP_OUTPUT=$(ECO_GROUP_RESULTS)/5_route_swapped.odb \
	  SWAP_OUTPUT_DIR=$(ECO_GROUP_REPORTS)/eco SWAP_LIBERTY="$(KIT_UPDATE_LIBERTY_slow)" \
	  SWAP_ROUTING_TCL="flow/lib/fastroute.tcl flow/das_group/route.tcl flow/das_group/swap_capacity.tcl" \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 PLATFORM_DIR=$(KIT_UPDATE) PROJECT_ROOT=$(CURDIR) \
	  $(OPENROAD) flow/eco/swap_route.tcl > $(ECO_GROUP)/swap.log 2>&1 \
	  || { tail -30 $(ECO_GROUP)/swap.log; exit 1; }; echo "swap and reroute $$SECONDS s" >> $(ECO_GROUP_TIMES)
	@grep '^eco:' $(ECO_GROUP)/swap.log
	@$(stamp)

# Repair round at the raised wire capacitance, as the frozen ECO stage runs
# it, with the updated kit and the banned cells as dont_use
$(ECO_GROUP_REPAIR): | $(ECO_GROUP_SWAP)
	SECONDS=0; $(foreach phase,extract repair,\
	  ECO_PHASE=$(phase) ECO_INPUT=$(ECO_GROUP_RESULTS)/5_route_swapped.odb \
	  ECO_OUTPUT=$(ECO_GROUP_RESULTS)/5_route.odb ECO_OUTPUT_DIR=$(ECO_GROUP_REPORTS)/eco \
	  ECO_LIBERTY_SLOW="$(KIT_UPDATE_LIBERTY_slow)" ECO_LIBERTY_FAST="$(KIT_UPDATE_LIBERTY_fast)" \
	  ECO_DONT_USE="$(KIT_UPDATE_DONT_USE)" ECO_ROUTING_TCL="flow/lib/fastroute.tcl flow/das_group/route.tcl" \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 ECO_RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
	  ECO_TECH_LEF=$(KIT_UPDATE)/lef/sg13g2_tech.lef ECO_SDC=flow/das_group/flow.sdc \
	  ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.05 ECO_HOLD_CELL=sg13g2_dlygate4sd3_1 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 \
	  ECO_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" PLATFORM_DIR=$(KIT_UPDATE) PROJECT_ROOT=$(CURDIR) \
	  $(OPENROAD) flow/lib/eco.tcl > $(ECO_GROUP)/eco_$(phase).log 2>&1 \
	  || { tail -30 $(ECO_GROUP)/eco_$(phase).log; exit 1; };) \
	  echo "eco $$SECONDS s" >> $(ECO_GROUP_TIMES)
	@grep '^eco:' $(ECO_GROUP)/eco_repair.log
	@$(stamp)

# Fill, final database and GDS on the updated platform, the final timing at
# the ECO round's extraction, and the banned-cell count of the final netlist
$(ECO_GROUP_FINAL): | $(ECO_GROUP_REPAIR)
	SECONDS=0; $(ECO_GROUP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  > $(ECO_GROUP)/final.log 2>&1 || { tail -30 $(ECO_GROUP)/final.log; exit 1; }; echo "final and GDS $$SECONDS s" >> $(ECO_GROUP_TIMES)
	REPORT_DATABASE=$(ECO_GROUP_RESULTS)/6_final.odb REPORT_PARASITICS="$(ECO_GROUP_SPEF_slow) $(ECO_GROUP_SPEF_fast)" \
	  PLATFORM_DIR=$(KIT_UPDATE) PROJECT_ROOT=$(CURDIR) REPORT_LIBERTY_SLOW="$(KIT_UPDATE_LIBERTY_slow)" \
	  REPORT_LIBERTY_FAST="$(KIT_UPDATE_LIBERTY_fast)" \
	  REPORT_SDC="constraints/das_group_func.sdc constraints/das_group_scan.sdc" \
	  $(OPENROAD) flow/lib/report.tcl > $(ECO_GROUP_REPORTS)/final_timing.txt 2>&1 \
	  || { tail -20 $(ECO_GROUP_REPORTS)/final_timing.txt; exit 1; }
	@head -8 $(ECO_GROUP_REPORTS)/final_timing.txt
	python3 scripts/banned_cells.py --cells "$(KIT_UPDATE_BANNED)" $(ECO_GROUP_RESULTS)/6_final.v \
	  | tee $(ECO_GROUP_REPORTS)/banned_cells.txt
	@$(stamp)

# Abstract: the LEF, then one timing view per corner, each in its own session
$(ECO_GROUP_VIEW): | $(ECO_GROUP_FINAL)
	@mkdir -p $(ECO_GROUP_VIEWS)
	VIEW_DATABASE=$(ECO_GROUP_RESULTS)/6_final.odb VIEW_CORNER=lef VIEW_OUTPUT=$(ECO_GROUP_VIEWS)/das_group.lef \
	  $(OPENROAD) flow/lib/abstract.tcl > $(ECO_GROUP_VIEWS)/lef.log 2>&1
	$(foreach corner,slow typ fast,\
	  SECONDS=0; VIEW_DATABASE=$(ECO_GROUP_RESULTS)/6_final.odb VIEW_CORNER=$(corner) \
	    VIEW_SPEF="$(ECO_GROUP_SPEF_$(corner))" VIEW_TREE=1 \
	    VIEW_LIBERTY="$(KIT_UPDATE_LIBERTY_$(corner))" VIEW_SDC=flow/das_group/flow.sdc \
	    VIEW_OUTPUT=$(ECO_GROUP_VIEWS)/das_group_$(corner).lib PLATFORM_DIR=$(KIT_UPDATE) PROJECT_ROOT=$(CURDIR) \
	    $(OPENROAD) flow/lib/abstract.tcl > $(ECO_GROUP_VIEWS)/$(corner).log 2>&1 \
	    || { tail -30 $(ECO_GROUP_VIEWS)/$(corner).log; exit 1; }; \
	  echo "abstract $(corner) $$SECONDS s" >> $(ECO_GROUP_TIMES);)
	@$(stamp)

# Clock report of the ECO partition, written as the partition's build writes
# its own (GROUP_CLOCK_REPORT). The top's ECO round trims the partition clock
# spine against it in flow 1.1. The report times the ECO netlist, which has
# no banned cell, with the kit's Liberty, whose other cells the update leaves
# as they are, and the ECO round's extraction.
ECO_GROUP_CLOCK_REPORT := $(ECO_GROUP_VIEWS)/clock/clock_report.txt

$(ECO_GROUP_CLOCK_REPORT): $(ECO_GROUP_VIEW) scripts/clock_report.sh scripts/clock_report.tcl
	@mkdir -p $(@D); rm -f $@
	scripts/clock_report.sh -o $(@D) --ideal-port das_group $(ECO_GROUP_RESULTS)/6_final.odb \
	  $(ECO_GROUP_SPEF_slow) $(ECO_GROUP_SPEF_fast) > $(@D)/clock_report.log 2>&1 \
	  || test -s $@ || { tail -20 $(@D)/clock_report.log; exit 1; }
	@grep -E '^(slow|fast) +clk_core +registers' $@

das_group_eco_clean:
	rm -rf $(ECO_GROUP)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The top's ECO starts from its own frozen routed database and times the four
# partition copies by the ECO partition's views. Its GDS takes the ECO
# partition's layout.

ECO_TOP         := $(BUILD)/das_top_eco
ECO_TOP_STAMPS  := $(ECO_TOP)/stamps
ECO_TOP_RESULTS := $(ECO_TOP)/results/ihp-sg13g2/das_top/base
ECO_TOP_REPORTS := $(ECO_TOP)/reports
ECO_TOP_TIMES   := $(ECO_TOP)/stage_times.txt
ECO_TOP_ORFS    := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
                     DESIGN_CONFIG=$(CURDIR)/$(TOP_LAYOUT) WORK_HOME=$(ECO_TOP) \
                     PLATFORM_DIR=$(KIT_UPDATE) GROUP_VIEWS=$(ECO_GROUP_VIEWS) \
                     GROUP_GDS=$(ECO_GROUP_RESULTS)/6_final.gds NUM_CORES=$(TOP_CORES)

ECO_TOP_LIBERTY_slow := $(KIT_UPDATE_LIBERTY_slow) $(ECO_GROUP_VIEWS)/das_group_slow.lib
ECO_TOP_LIBERTY_fast := $(KIT_UPDATE_LIBERTY_fast) $(ECO_GROUP_VIEWS)/das_group_fast.lib

ECO_TOP_PROOF_KEY  := $(call key,$(TOP_SYNTH_KEY) $(ECO_GROUP_VIEW_KEY),$(ECO_PROOF_INPUTS))
ECO_TOP_SWAP_KEY   := $(call key,$(TOP_FINAL_KEY) $(ECO_GROUP_VIEW_KEY),$(ECO_SWAP_INPUTS))
ECO_TOP_REPAIR_KEY := $(call key,$(ECO_TOP_SWAP_KEY)$(ECO_FLOW_KEY),$(ECO_REPAIR_INPUTS) $(TOP_TRIM_INPUTS))
ECO_TOP_CLOSE_KEY  := $(call key,$(ECO_TOP_REPAIR_KEY) closing,)
ECO_TOP_FINAL_KEY  := $(call key,$(ECO_TOP_CLOSE_KEY),scripts/banned_cells.py)

ECO_TOP_PROOF  := $(ECO_TOP_STAMPS)/proof.$(ECO_TOP_PROOF_KEY)
ECO_TOP_SWAP   := $(ECO_TOP_STAMPS)/swap.$(ECO_TOP_SWAP_KEY)
ECO_TOP_REPAIR := $(ECO_TOP_STAMPS)/repair.$(ECO_TOP_REPAIR_KEY)
ECO_TOP_CLOSE  := $(ECO_TOP_STAMPS)/close.$(ECO_TOP_CLOSE_KEY)
ECO_TOP_FINAL  := $(ECO_TOP_STAMPS)/final.$(ECO_TOP_FINAL_KEY)

.PHONY: das_top_eco das_top_eco_proof das_top_eco_clean

das_top_eco: $(ECO_TOP_FINAL) $(ECO_TOP_PROOF)
das_top_eco_proof: $(ECO_TOP_PROOF)

# Frozen databases, built only when missing
$(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/6_final.odb &:
	$(MAKE) --no-print-directory das_top_final

# Swapped synthesis netlist, proved equal to the frozen one. The partition's
# typical view gives the directions of its pins.
$(ECO_TOP_PROOF): | $(TOP_RESULTS)/1_synth.odb $(ECO_GROUP_VIEW)
	@mkdir -p $(@D) $(ECO_TOP_RESULTS)
	SECONDS=0; $(ECO_SWAP_CHECK) SWAP_DATABASE=$(TOP_RESULTS)/1_synth.odb \
	  SWAP_DIR=$(ECO_TOP)/proof SWAP_MACROS="$(KIT)/lib/$(MEMORY)_typ_1p20V_25C.lib $(ECO_GROUP_VIEWS)/das_group_typ.lib" \
	  > $(ECO_TOP)/proof.log 2>&1 || { tail -30 $(ECO_TOP)/proof.log; exit 1; }; echo "swap proof $$SECONDS s" >> $(ECO_TOP_TIMES)
	cp $(ECO_TOP)/proof/after.v $(ECO_TOP_RESULTS)/1_synth_swapped.v
	@grep -E '^swap_banned:|^banned_cells:|^swap_check:' $(ECO_TOP)/proof.log
	@$(stamp)

# Banned cells swapped, their nets rerouted
$(ECO_TOP_SWAP): | $(TOP_RESULTS)/6_final.odb $(ECO_GROUP_VIEW) $(KIT_UPDATE_STAMP) $(MEMORY_LIBS)
	@mkdir -p $(@D) $(ECO_TOP_RESULTS) $(ECO_TOP_REPORTS)/eco
	@test -e $(TOP_FINAL) || echo "das_top_eco: note: no $(TOP_FINAL), so $(TOP) was built from other sources than this checkout"
	cp $(TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_final_frozen.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/5_route.sdc
	SECONDS=0; SWAP_INPUT=$(ECO_TOP_RESULTS)/6_final_frozen.odb SWAP_OUTPUT=$(ECO_TOP_RESULTS)/5_route_swapped.odb \
	  SWAP_OUTPUT_DIR=$(ECO_TOP_REPORTS)/eco SWAP_LIBERTY="$(ECO_TOP_LIBERTY_slow)" \
	  SWAP_ROUTING_TCL="flow/lib/fastroute.tcl" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  PLATFORM_DIR=$(KIT_UPDATE) PROJECT_ROOT=$(CURDIR) \
	  $(TOP_OPENROAD) flow/eco/swap_route.tcl > $(ECO_TOP)/swap.log 2>&1 \
	  || { tail -30 $(ECO_TOP)/swap.log; exit 1; }; echo "swap and reroute $$SECONDS s" >> $(ECO_TOP_TIMES)
	@grep '^eco:' $(ECO_TOP)/swap.log
	@$(stamp)

# Repair round at the raised wire capacitance
ECO_TOP_ROUND := ECO_OUTPUT_DIR=$(ECO_TOP_REPORTS)/eco \
  ECO_LIBERTY_SLOW="$(ECO_TOP_LIBERTY_slow)" ECO_LIBERTY_FAST="$(ECO_TOP_LIBERTY_fast)" \
  ECO_DONT_USE="$(KIT_UPDATE_DONT_USE)" ECO_ROUTING_TCL="flow/lib/fastroute.tcl" \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 ECO_RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
  ECO_TECH_LEF=$(KIT_UPDATE)/lef/sg13g2_tech.lef ECO_SDC=flow/das_top/flow.sdc \
  ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.05 ECO_HOLD_CELL=sg13g2_dlygate4sd3_1 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 \
  ECO_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" PLATFORM_DIR=$(KIT_UPDATE) PROJECT_ROOT=$(CURDIR)

$(ECO_TOP_REPAIR): | $(ECO_TOP_SWAP) $(if $(TOP_TRIM_INPUTS),$(ECO_GROUP_CLOCK_REPORT))
	SECONDS=0; $(foreach phase,extract $(if $(TOP_TRIM_INPUTS),edit reextract) repair,\
	  ECO_PHASE=$(phase) ECO_INPUT=$(ECO_TOP_RESULTS)/5_route_swapped.odb \
	  $(call top_trim,$(ECO_GROUP_CLOCK_REPORT)) \
	  ECO_OUTPUT=$(ECO_TOP_RESULTS)/5_route.odb $(ECO_TOP_ROUND) \
	  $(TOP_OPENROAD) flow/lib/eco.tcl > $(ECO_TOP)/eco_$(phase).log 2>&1 \
	  || { tail -30 $(ECO_TOP)/eco_$(phase).log; exit 1; };) \
	  echo "eco $$SECONDS s" >> $(ECO_TOP_TIMES)
	@grep -hE '^(eco|clock_trim):' $(if $(TOP_TRIM_INPUTS),$(ECO_TOP)/eco_edit.log) $(ECO_TOP)/eco_repair.log
	@$(stamp)

# Closing round
# The repair round times its new and resized cells' nets on estimates until
# they are routed. In the build of commit d3a7958 a fanout buffer and a hold
# buffer that it put on one register-port read path left +0.127 ns
# estimated and -0.110 ns once routed and extracted. A round that ends with
# a negative slack is therefore followed by a second round (extraction and
# repair, no trim) on its own routed database. So is a round that ends with
# a pin over a limit, as in the frozen top (flow/das_top/top.mk). One that
# ends clean is kept as it is.
$(ECO_TOP_CLOSE): | $(ECO_TOP_REPAIR)
	SECONDS=0; if grep -qE '$(ECO_CLOSE_PATTERN)' $(ECO_TOP)/eco_repair.log; then \
	  cp $(ECO_TOP_RESULTS)/5_route.odb $(ECO_TOP_RESULTS)/5_route_round.odb; \
	  $(foreach phase,extract repair,\
	    ECO_PHASE=$(phase) ECO_INPUT=$(ECO_TOP_RESULTS)/5_route_round.odb \
	    ECO_OUTPUT=$(ECO_TOP_RESULTS)/5_route.odb $(ECO_TOP_ROUND) \
	    $(TOP_OPENROAD) flow/lib/eco.tcl > $(ECO_TOP)/eco_close_$(phase).log 2>&1 \
	    || { tail -30 $(ECO_TOP)/eco_close_$(phase).log; exit 1; };) \
	  grep -h '^eco:' $(ECO_TOP)/eco_close_repair.log; \
	  echo "closing round $$SECONDS s" >> $(ECO_TOP_TIMES); \
	else \
	  echo "eco: the repair round ended clean, no closing round"; \
	fi
	@$(stamp)

# Fill, final database and GDS, the final timing, and the banned-cell count
# of the top's netlist and the partition's
$(ECO_TOP_FINAL): | $(ECO_TOP_CLOSE) $(ECO_GROUP_FINAL)
	SECONDS=0; $(ECO_TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  > $(ECO_TOP)/final.log 2>&1 || { tail -30 $(ECO_TOP)/final.log; exit 1; }; echo "final and GDS $$SECONDS s" >> $(ECO_TOP_TIMES)
	REPORT_DATABASE=$(ECO_TOP_RESULTS)/6_final.odb \
	  REPORT_PARASITICS="$(ECO_TOP_REPORTS)/eco/after_slow.spef $(ECO_TOP_REPORTS)/eco/after_fast.spef" \
	  PLATFORM_DIR=$(KIT_UPDATE) PROJECT_ROOT=$(CURDIR) REPORT_LIBERTY_SLOW="$(ECO_TOP_LIBERTY_slow)" \
	  REPORT_LIBERTY_FAST="$(ECO_TOP_LIBERTY_fast)" \
	  REPORT_SDC="constraints/das_top_func.sdc constraints/das_top_scan.sdc" \
	  $(TOP_OPENROAD) flow/lib/report.tcl > $(ECO_TOP_REPORTS)/final_timing.txt 2>&1 \
	  || { tail -20 $(ECO_TOP_REPORTS)/final_timing.txt; exit 1; }
	@head -8 $(ECO_TOP_REPORTS)/final_timing.txt
	python3 scripts/banned_cells.py --cells "$(KIT_UPDATE_BANNED)" $(ECO_TOP_RESULTS)/6_final.v \
	  $(ECO_GROUP_RESULTS)/6_final.v | tee $(ECO_TOP_REPORTS)/banned_cells.txt
	@$(stamp)

das_top_eco_clean:
	rm -rf $(ECO_TOP)

# ----------------------------------------------------------------------------
# Hand-off views of the ECO builds
# ----------------------------------------------------------------------------
# As for the frozen builds: GDS, LEF, Liberty of each corner (one session per
# corner, on the updated kit's Liberty and the ECO round's extraction),
# netlist, SPEF and SDC. `make handoff` writes the frozen and the ECO builds;
# run it without -j, since an ECO rule builds its frozen database only when
# it is missing.

ECO_GROUP_HANDOFF := $(BUILD)/handoff/das_group_eco
ECO_TOP_HANDOFF   := $(BUILD)/handoff/das_top_eco
ECO_TOP_SPEF_slow := $(ECO_TOP_REPORTS)/eco/after_slow.spef
ECO_TOP_SPEF_typ  := $(ECO_TOP_RESULTS)/6_final.spef
ECO_TOP_SPEF_fast := $(ECO_TOP_REPORTS)/eco/after_fast.spef

.PHONY: das_group_eco_handoff das_top_eco_handoff
handoff: das_group_eco_handoff das_top_eco_handoff

das_group_eco_handoff: $(ECO_GROUP_VIEW)
	@mkdir -p $(ECO_GROUP_HANDOFF)
	cp $(ECO_GROUP_RESULTS)/6_final.gds $(ECO_GROUP_HANDOFF)/das_group.gds
	cp $(ECO_GROUP_RESULTS)/6_final.v $(ECO_GROUP_HANDOFF)/das_group.v
	cp $(ECO_GROUP_RESULTS)/6_final.spef $(ECO_GROUP_HANDOFF)/das_group.spef
	cp $(ECO_GROUP_RESULTS)/6_final.sdc $(ECO_GROUP_HANDOFF)/das_group.sdc
	cp $(ECO_GROUP_VIEWS)/das_group.lef $(ECO_GROUP_VIEWS)/das_group_slow.lib \
	   $(ECO_GROUP_VIEWS)/das_group_typ.lib $(ECO_GROUP_VIEWS)/das_group_fast.lib $(ECO_GROUP_HANDOFF)/
	@ls $(ECO_GROUP_HANDOFF)

das_top_eco_handoff: $(ECO_TOP_FINAL)
	@mkdir -p $(ECO_TOP_HANDOFF)
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_HANDOFF)/das_top.gds
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_HANDOFF)/das_top.v
	cp $(ECO_TOP_RESULTS)/6_final.spef $(ECO_TOP_HANDOFF)/das_top.spef
	cp $(ECO_TOP_RESULTS)/6_final.sdc $(ECO_TOP_HANDOFF)/das_top.sdc
	VIEW_DATABASE=$(ECO_TOP_RESULTS)/6_final.odb VIEW_CORNER=lef VIEW_OUTPUT=$(ECO_TOP_HANDOFF)/das_top.lef \
	  $(TOP_OPENROAD) flow/lib/abstract.tcl > $(ECO_TOP_HANDOFF)/lef.log 2>&1
	$(foreach corner,slow typ fast,\
	  VIEW_DATABASE=$(ECO_TOP_RESULTS)/6_final.odb VIEW_CORNER=$(corner) VIEW_SPEF=$(ECO_TOP_SPEF_$(corner)) \
	    VIEW_TREE=1 VIEW_LIBERTY="$(KIT_UPDATE_LIBERTY_$(corner)) $(ECO_GROUP_VIEWS)/das_group_$(corner).lib" \
	    VIEW_SDC=flow/das_top/flow.sdc VIEW_OUTPUT=$(ECO_TOP_HANDOFF)/das_top_$(corner).lib \
	    PLATFORM_DIR=$(KIT_UPDATE) PROJECT_ROOT=$(CURDIR) \
	    $(TOP_OPENROAD) flow/lib/abstract.tcl > $(ECO_TOP_HANDOFF)/$(corner).log 2>&1 \
	    || { tail -20 $(ECO_TOP_HANDOFF)/$(corner).log; exit 1; };)
	@ls $(ECO_TOP_HANDOFF)

# Timing note of the ECO builds from the sign-off runs of all four builds
# (RUN names the run for the note)
.PHONY: eco_timing_note
eco_timing_note:
	python3 scripts/eco_timing_note.py --signoff $(SIGNOFF) --build $(BUILD) \
	  --run "$(RUN)" --output doc/eco_timing.rst
