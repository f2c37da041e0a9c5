# ============================================================================
# top.mk  Flow targets of the top level, through placement
# ============================================================================

TOP          ?= $(BUILD)/das_top
TOP_STAMPS   := $(TOP)/stamps
TOP_RESULTS  := $(TOP)/results/ihp-sg13g2/das_top/base
TOP_PLACED   := $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_REPORTS  := $(TOP)/reports
TOP_TIMES    := $(TOP)/stage_times.txt
TOP_CONFIG   := flow/das_top/config.mk
TOP_CORES    := 8
# The flow's steps are separate goals of one call, which a parallel make would
# start together, so the call runs them one at a time.
TOP_ORFS     := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP) \
                  GROUP_VIEWS=$(GROUP_VIEWS) NUM_CORES=$(TOP_CORES)
TOP_OPENROAD := openroad -no_init -no_splash -threads $(TOP_CORES) -exit
# From the clock tree on, the flow reads layout.mk, which adds to config.mk.
TOP_LAYOUT   := flow/das_top/layout.mk
TOP_ORFS_LAYOUT := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(CURDIR)/$(TOP_LAYOUT) WORK_HOME=$(TOP) \
                  GROUP_VIEWS=$(GROUP_VIEWS) GROUP_GDS=$(GROUP_RESULTS)/6_final.gds \
                  NUM_CORES=$(TOP_CORES)

TOP_SYNTH_INPUTS     := $(wildcard rtl/*.sv) $(TOP_CONFIG) flow/das_top/outline.tcl \
                        flow/das_top/flow.sdc constraints/das_top_func.sdc \
                        constraints/das_top_scan.sdc $(MEMORY_KIT)
TOP_FLOORPLAN_INPUTS := flow/lib/floorplan.tcl flow/lib/tracks.tcl flow/lib/fastroute.tcl flow/lib/layer_rc.tcl \
                        flow/lib/rows.tcl flow/das_top/floorplan.tcl flow/das_top/pdn.tcl \
                        flow/das_top/scan_replace.tcl scripts/scan_stitch.tcl
TOP_GLOBAL_INPUTS    := flow/das_top/place.tcl flow/das_top/scan_chains.tcl
# Flow 1.1 places the side strips' repeaters before global placement
# (strips.tcl) and the band loads of advance after it (broadcast.tcl, which
# runs place.tcl first). The hooks are given on the flow's command line, so
# that config.mk, and with it every stage of flow 1.0, stays as it was.
ifeq ($(TOP_FLOW),1.1)
TOP_GLOBAL_INPUTS    += flow/das_top/strips.tcl flow/das_top/broadcast.tcl
TOP_PLACE_HOOKS      := PRE_GLOBAL_PLACE_TCL=$(CURDIR)/flow/das_top/strips.tcl \
                        POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/das_top/broadcast.tcl
# Placement's timing repair leaves hold to the tree (placed_repair.tcl).
TOP_DETAIL_INPUTS    := flow/das_top/placed_repair.tcl
TOP_DETAIL_HOOKS     := PRE_REPAIR_TIMING_POST_PLACE_TCL=$(CURDIR)/flow/das_top/placed_repair.tcl
endif

# Flow 1.1 takes the partition registers' mean insertion delay from the
# partition's clock report, which the partition's views and the report's
# scripts determine.
ifeq ($(TOP_FLOW),1.1)
TOP_CLOCK_REPORT_INPUTS := scripts/clock_report.sh scripts/clock_report.tcl
TOP_CLOCK_REPORT        := $(GROUP_CLOCK_REPORT)
endif

# TOP_CLOCK_TRIM=1, the default, trims the partition clock spine in the ECO
# rounds, against the partition's clock report (flow/das_top/clock_trim.tcl).
# Its tree stage also spaces the clock trunk nets (flow/das_top/clock_trunk.tcl).
# CLOCK_TRIM_SLEW is the slew (ns) that a resized spine buffer may leave at a
# spine input or a partition pin.
ifeq ($(TOP_CLOCK_TRIM),1)
TOP_TRIM_INPUTS := flow/das_top/clock_trim.tcl flow/das_top/clock_arrivals.tcl
TOP_TRUNK_INPUTS := flow/das_top/clock_trunk.tcl
top_trim = ECO_PRE_REPAIR_TCL=$(CURDIR)/flow/das_top/clock_trim.tcl CLOCK_TRIM_REPORT=$(1) CLOCK_TRIM_SLEW=0.15
endif

# The top starts again whenever the partition's views change.
TOP_SYNTH_KEY     := $(call key,$(GROUP_VIEW_KEY),$(TOP_SYNTH_INPUTS))
TOP_FLOORPLAN_KEY := $(call key,$(TOP_SYNTH_KEY),$(TOP_FLOORPLAN_INPUTS))
TOP_GLOBAL_KEY    := $(call key,$(TOP_FLOORPLAN_KEY)$(if $(TOP_PLACE_HOOKS), flow $(TOP_FLOW)),$(TOP_GLOBAL_INPUTS))
TOP_DETAIL_KEY    := $(call key,$(TOP_GLOBAL_KEY),$(TOP_DETAIL_INPUTS))
TOP_CLOCK_KEY     := $(call key,$(TOP_DETAIL_KEY) flow $(TOP_FLOW)$(if $(filter 1,$(TOP_CLOCK_TRIM)), trim),$(TOP_LAYOUT) \
                       flow/das_top/clock_taps.tcl flow/das_top/clock.tcl flow/das_top/clock_offset.tcl \
                       flow/das_top/clock_arrivals.tcl \
                       $(TOP_CLOCK_REPORT_INPUTS) $(TOP_TRUNK_INPUTS))
TOP_ROUTE_KEY     := $(call key,$(TOP_CLOCK_KEY),flow/das_top/antenna.tcl flow/lib/antenna.tcl)
TOP_DRT_KEY       := $(call key,$(TOP_ROUTE_KEY),flow/lib/antenna_margin.tcl)
TOP_ECO_KEY       := $(call key,$(TOP_DRT_KEY)$(ECO_FLOW_KEY),flow/lib/eco.tcl flow/lib/layer_rc.tcl flow/lib/antenna.tcl \
                       $(TOP_TRIM_INPUTS))
TOP_CLOSE_KEY     := $(call key,$(TOP_ECO_KEY) closing,)
TOP_FINAL_KEY     := $(call key,$(TOP_CLOSE_KEY),)

TOP_SYNTH     := $(TOP_STAMPS)/synth.$(TOP_SYNTH_KEY)
TOP_FLOORPLAN := $(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_KEY)
TOP_GLOBAL    := $(TOP_STAMPS)/global.$(TOP_GLOBAL_KEY)
TOP_DETAIL    := $(TOP_STAMPS)/detail.$(TOP_DETAIL_KEY)
TOP_CLOCK     := $(TOP_STAMPS)/clock.$(TOP_CLOCK_KEY)
TOP_ROUTE     := $(TOP_STAMPS)/route.$(TOP_ROUTE_KEY)
TOP_DRT       := $(TOP_STAMPS)/drt.$(TOP_DRT_KEY)
TOP_ECO       := $(TOP_STAMPS)/eco.$(TOP_ECO_KEY)
TOP_CLOSE     := $(TOP_STAMPS)/close.$(TOP_CLOSE_KEY)
TOP_FINAL     := $(TOP_STAMPS)/final.$(TOP_FINAL_KEY)

# Liberty of each corner: standard cells, macro and partition
TOP_LIBERTY_slow := $(GROUP_LIBERTY_slow) $(GROUP_VIEWS)/das_group_slow.lib
TOP_LIBERTY_fast := $(GROUP_LIBERTY_fast) $(GROUP_VIEWS)/das_group_fast.lib

# Stage report: slack, hold and area with propagated clocks
top_report = REPORT_DATABASE=$(TOP_RESULTS)/$(1) REPORT_PARASITICS="$(2)" PLATFORM_DIR=$(KIT) \
               PROJECT_ROOT=$(CURDIR) REPORT_LIBERTY_SLOW="$(TOP_LIBERTY_slow)" \
               REPORT_LIBERTY_FAST="$(TOP_LIBERTY_fast)" \
               REPORT_SDC="constraints/das_top_func.sdc constraints/das_top_scan.sdc" \
               $(TOP_OPENROAD) flow/lib/report.tcl > $(TOP_REPORTS)/$(3) 2>&1 \
               || { tail -20 $(TOP_REPORTS)/$(3); exit 1; }; head -8 $(TOP_REPORTS)/$(3)

# Flow 1.1: slew and slack of each side-strip net, bit by bit
top_strips = $(if $(TOP_PLACE_HOOKS),REPORT_DATABASE=$(TOP_RESULTS)/$(1) REPORT_PARASITICS="$(2)" \
               REPORT_TREE=$(4) PLATFORM_DIR=$(KIT) PROJECT_ROOT=$(CURDIR) \
               REPORT_LIBERTY_SLOW="$(TOP_LIBERTY_slow)" REPORT_LIBERTY_FAST="$(TOP_LIBERTY_fast)" \
               REPORT_SDC="constraints/das_top_func.sdc constraints/das_top_scan.sdc" \
               REPORT_OUTPUT=$(TOP_REPORTS)/$(3) $(TOP_OPENROAD) scripts/strip_report.tcl \
               > $(TOP_REPORTS)/$(3:.txt=.log) 2>&1 || { tail -5 $(TOP_REPORTS)/$(3:.txt=.log); exit 1; }; \
               tail -1 $(TOP_REPORTS)/$(3))

.PHONY: das_top das_top_synth das_top_floorplan das_top_place das_top_pin_order das_top_early \
        das_top_clean das_top_clock das_top_route das_top_final

das_top: das_top_final
das_top_synth: $(TOP_SYNTH)
das_top_floorplan: $(TOP_FLOORPLAN)
das_top_place: $(TOP_DETAIL)
das_top_clock: $(TOP_CLOCK)
das_top_route: $(TOP_ROUTE)
das_top_final: $(TOP_FINAL)

# Synthesis against the partition's abstract, with the cell count by unit
$(TOP_SYNTH): | $(MEMORY_LIBS) $(GROUP_VIEW)
	@mkdir -p $(@D) $(TOP_REPORTS)
	SECONDS=0; $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth \
	  > $(TOP)/synth.log 2>&1 || { tail -30 $(TOP)/synth.log; exit 1; }; echo "synth $$SECONDS s" >> $(TOP_TIMES)
	COUNT_DATABASE=$(TOP_RESULTS)/1_synth.odb COUNT_OUTPUT=$(TOP_REPORTS)/cells.txt \
	  $(TOP_OPENROAD) flow/lib/cells.tcl > /dev/null
	@cat $(TOP_REPORTS)/cells.txt
	@$(stamp)

# Floorplan, scan flip-flops, partitions, band macros, pins and power grid
$(TOP_FLOORPLAN): | $(TOP_SYNTH)
	SECONDS=0; $(TOP_ORFS) do-floorplan \
	  > $(TOP)/floorplan.log 2>&1 || { tail -30 $(TOP)/floorplan.log; exit 1; }; echo "floorplan $$SECONDS s" >> $(TOP_TIMES)
	@$(stamp)

# Global placement and scan chains
$(TOP_GLOBAL): | $(TOP_FLOORPLAN)
	SECONDS=0; $(TOP_ORFS) $(TOP_PLACE_HOOKS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  > $(TOP)/global.log 2>&1 || { tail -30 $(TOP)/global.log; exit 1; }; echo "global placement $$SECONDS s" >> $(TOP_TIMES)
	@$(stamp)

# Repair, detailed placement and timing repair, with the placed timing by
# clock. Setup is repaired here already, because the broadcast and delay
# paths cross the band and are judged against the placed target.
$(TOP_DETAIL): | $(TOP_GLOBAL)
	SECONDS=0; $(TOP_ORFS) $(TOP_DETAIL_HOOKS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  do-3_6_place_repair_timing \
	  > $(TOP)/detail.log 2>&1 || { tail -30 $(TOP)/detail.log; exit 1; }; echo "detailed placement $$SECONDS s" >> $(TOP_TIMES)
	TIMING_DATABASE=$(TOP_PLACED) PLATFORM_DIR=$(KIT) PROJECT_ROOT=$(CURDIR) \
	  TIMING_LIBERTY_SLOW="$(TOP_LIBERTY_slow)" TIMING_LIBERTY_FAST="$(TOP_LIBERTY_fast)" \
	  TIMING_SDC="constraints/das_top_func.sdc constraints/das_top_scan.sdc" \
	  $(TOP_OPENROAD) flow/lib/timing.tcl > $(TOP_REPORTS)/placed_timing.txt
	TIMING_DATABASE=$(TOP_PLACED) PLATFORM_DIR=$(KIT) PROJECT_ROOT=$(CURDIR) \
	  TIMING_LIBERTY_SLOW="$(TOP_LIBERTY_slow)" TIMING_LIBERTY_FAST="$(TOP_LIBERTY_fast)" \
	  TIMING_SDC="constraints/das_top_func.sdc constraints/das_top_scan.sdc" \
	  $(TOP_OPENROAD) flow/das_top/clock_slack.tcl > $(TOP_REPORTS)/placed_clock_slack.txt
	@grep -A12 '^group' $(TOP_REPORTS)/placed_clock_slack.txt
	$(call top_strips,3_6_place_repair_timing.odb,placement,strips_placed.txt,0)
	@$(stamp)

# Clock tree, then repair against the tree at both corners. The tree starts
# from the database that placement's timing repair wrote.
$(TOP_CLOCK): | $(TOP_DETAIL) $(TOP_CLOCK_REPORT)
	cp $(TOP_PLACED) $(TOP_RESULTS)/3_place.odb
	SECONDS=0; GROUP_CLOCK_REPORT=$(TOP_CLOCK_REPORT) $(TOP_ORFS_LAYOUT) do-4_1_cts do-4_cts \
	  > $(TOP)/clock.log 2>&1 || { tail -30 $(TOP)/clock.log; exit 1; }; echo "clock tree $$SECONDS s" >> $(TOP_TIMES)
	$(call top_report,4_cts.odb,placement,clock_timing.txt)
	$(call top_strips,4_cts.odb,placement,strips_clock.txt,1)
	@$(stamp)

# Antenna diodes at the partitions, global route with repair. Overflow stops
# the stage.
$(TOP_ROUTE): | $(TOP_CLOCK)
	SECONDS=0; $(TOP_ORFS_LAYOUT) do-5_1_grt \
	  > $(TOP)/route.log 2>&1 || { grep -E 'GRT-|overflow' $(TOP)/route.log | tail -30; exit 1; }; \
	  echo "global route $$SECONDS s" >> $(TOP_TIMES)
	$(call top_report,5_1_grt.odb,global_routing,route_timing.txt)
	$(call top_strips,5_1_grt.odb,global_routing,strips_route.txt,1)
	@$(stamp)

# Detailed route with antenna repair, then fill cells
$(TOP_DRT): | $(TOP_ROUTE)
	SECONDS=0; $(TOP_ORFS_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  > $(TOP)/drt.log 2>&1 || { tail -30 $(TOP)/drt.log; exit 1; }; echo "detailed route $$SECONDS s" >> $(TOP_TIMES)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_drt.odb
	@$(stamp)

# Timing repair on the routed database, rerouting the touched nets
TOP_ECO_ROUND := ECO_OUTPUT_DIR=$(TOP_REPORTS)/eco ECO_LIBERTY_SLOW="$(TOP_LIBERTY_slow)" \
  ECO_LIBERTY_FAST="$(TOP_LIBERTY_fast)" ECO_DONT_USE="$(KIT_DONT_USE)" \
  ECO_ROUTING_TCL="flow/lib/fastroute.tcl" \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 ECO_RCX_RULES=$(KIT)/rcx_patterns.rules \
  ECO_TECH_LEF=$(KIT)/lef/sg13g2_tech.lef ECO_SDC=flow/das_top/flow.sdc \
  ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.05 ECO_HOLD_CELL=sg13g2_dlygate4sd3_1 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 \
  ECO_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" PLATFORM_DIR=$(KIT) PROJECT_ROOT=$(CURDIR)

$(TOP_ECO): | $(TOP_DRT) $(TOP_CLOCK_REPORT)
	@mkdir -p $(TOP_REPORTS)/eco
	SECONDS=0; $(foreach phase,extract $(if $(TOP_TRIM_INPUTS),edit reextract) repair,\
	  ECO_PHASE=$(phase) ECO_INPUT=$(TOP_RESULTS)/5_route_drt.odb ECO_OUTPUT=$(TOP_RESULTS)/5_route.odb \
	  $(call top_trim,$(TOP_CLOCK_REPORT)) $(TOP_ECO_ROUND) \
	  $(TOP_OPENROAD) flow/lib/eco.tcl > $(TOP)/eco_$(phase).log 2>&1 \
	  || { tail -30 $(TOP)/eco_$(phase).log; exit 1; };) \
	  echo "eco $$SECONDS s" >> $(TOP_TIMES)
	@grep -hE '^(eco|clock_trim):' $(if $(TOP_TRIM_INPUTS),$(TOP)/eco_edit.log) $(TOP)/eco_repair.log
	@$(stamp)

# Closing round
# The round's last step puts delay cells on the endpoints that hold repair
# leaves under its margin, after its own slew repair. In the build of commit
# efa8aba one such cell drove an SRAM address pin at 0.74 ns, over the 0.60
# ns limit. A round that ends with a negative slack or with a pin over a
# limit is therefore followed by a second round (extraction and repair, no
# trim) on its own routed database; one that ends clean is kept as it is.
$(TOP_CLOSE): | $(TOP_ECO)
	SECONDS=0; if grep -qE '$(ECO_CLOSE_PATTERN)' $(TOP)/eco_repair.log; then \
	  cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_round.odb; \
	  $(foreach phase,extract repair,\
	    ECO_PHASE=$(phase) ECO_INPUT=$(TOP_RESULTS)/5_route_round.odb \
	    ECO_OUTPUT=$(TOP_RESULTS)/5_route.odb $(TOP_ECO_ROUND) \
	    $(TOP_OPENROAD) flow/lib/eco.tcl > $(TOP)/eco_close_$(phase).log 2>&1 \
	    || { tail -30 $(TOP)/eco_close_$(phase).log; exit 1; };) \
	  grep -h '^eco:' $(TOP)/eco_close_repair.log; \
	  echo "closing round $$SECONDS s" >> $(TOP_TIMES); \
	else \
	  echo "eco: the repair round ended clean, no closing round"; \
	fi
	@$(stamp)

# Final database, extraction and GDS with the partition's layout
$(TOP_FINAL): | $(TOP_CLOSE) $(GROUP_FINAL)
	SECONDS=0; $(TOP_ORFS_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  > $(TOP)/final.log 2>&1 || { tail -30 $(TOP)/final.log; exit 1; }; echo "final and GDS $$SECONDS s" >> $(TOP_TIMES)
	$(call top_report,6_final.odb,$(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.spef,final_timing.txt)
	$(call top_strips,6_final.odb,$(TOP_REPORTS)/eco/after_slow.spef $(TOP_REPORTS)/eco/after_fast.spef,strips_final.txt,1)
	@$(stamp)

# Hand-off views: GDS, LEF, netlist, SPEF and SDC of the top. The slow and fast
# Liberty read the ECO round's extraction at those corners.
TOP_HANDOFF := $(BUILD)/handoff/das_top
TOP_VIEW_SPEF_slow := $(TOP_REPORTS)/eco/after_slow.spef
TOP_VIEW_SPEF_typ  := $(TOP_RESULTS)/6_final.spef
TOP_VIEW_SPEF_fast := $(TOP_REPORTS)/eco/after_fast.spef

.PHONY: das_top_handoff handoff
handoff: das_group_handoff das_top_handoff
das_top_handoff: $(TOP_FINAL)
	@mkdir -p $(TOP_HANDOFF)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_HANDOFF)/das_top.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_HANDOFF)/das_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_HANDOFF)/das_top.spef
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_HANDOFF)/das_top.sdc
	VIEW_DATABASE=$(TOP_RESULTS)/6_final.odb VIEW_CORNER=lef VIEW_OUTPUT=$(TOP_HANDOFF)/das_top.lef \
	  $(TOP_OPENROAD) flow/lib/abstract.tcl > $(TOP_HANDOFF)/lef.log 2>&1
	$(foreach corner,slow typ fast,\
	  VIEW_DATABASE=$(TOP_RESULTS)/6_final.odb VIEW_CORNER=$(corner) VIEW_SPEF=$(TOP_VIEW_SPEF_$(corner)) \
	    VIEW_TREE=1 VIEW_LIBERTY="$(GROUP_LIBERTY_$(corner)) $(GROUP_VIEWS)/das_group_$(corner).lib" \
	    VIEW_SDC=flow/das_top/flow.sdc VIEW_OUTPUT=$(TOP_HANDOFF)/das_top_$(corner).lib \
	    PLATFORM_DIR=$(KIT) PROJECT_ROOT=$(CURDIR) \
	    $(TOP_OPENROAD) flow/lib/abstract.tcl > $(TOP_HANDOFF)/$(corner).log 2>&1 \
	    || { tail -20 $(TOP_HANDOFF)/$(corner).log; exit 1; };)
	@ls $(TOP_HANDOFF)

# The transmit-bus pin order, written from the floorplan
das_top_pin_order: $(TOP_FLOORPLAN)
	TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb PROJECT_ROOT=$(CURDIR) \
	  $(TOP_OPENROAD) flow/das_top/tx_pin_order.tcl

# Floorplan, pin and scan targets on the placed top
.PHONY: das_top_check
das_top_check: $(TOP_DETAIL)
	CHECK_DATABASE=$(TOP_PLACED) CHECK_CONFIG=$(TOP_CONFIG) $(TOP_OPENROAD) scripts/check_top.tcl

# Constraints, port budgets and exceptions of every mode on the placed top
das_top_early: $(TOP_DETAIL)
	signoff run signoff/das_top.toml --early $(TOP_PLACED)

das_top_clean:
	rm -rf $(TOP)
