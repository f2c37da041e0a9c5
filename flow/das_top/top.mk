# ============================================================================
# top.mk  Flow targets of the top level, through placement
# ============================================================================

TOP          := $(BUILD)/das_top
TOP_STAMPS   := $(TOP)/stamps
TOP_RESULTS  := $(TOP)/results/ihp-sg13g2/das_top/base
TOP_PLACED   := $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_REPORTS  := $(TOP)/reports
TOP_TIMES    := $(TOP)/stage_times.txt
TOP_CONFIG   := flow/das_top/config.mk
TOP_CORES    := 4
# The flow's steps are separate goals of one call, which a parallel make would
# start together, so the call runs them one at a time.
TOP_ORFS     := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP) \
                  GROUP_VIEWS=$(GROUP_VIEWS) NUM_CORES=$(TOP_CORES)
TOP_OPENROAD := openroad -no_init -no_splash -threads $(TOP_CORES) -exit

TOP_SYNTH_INPUTS     := $(wildcard rtl/*.sv) $(TOP_CONFIG) flow/das_top/outline.tcl \
                        flow/das_top/flow.sdc constraints/das_top_func.sdc \
                        constraints/das_top_scan.sdc $(MEMORY_KIT)
TOP_FLOORPLAN_INPUTS := flow/lib/floorplan.tcl flow/lib/tracks.tcl flow/lib/fastroute.tcl \
                        flow/lib/rows.tcl flow/das_top/floorplan.tcl flow/das_top/pdn.tcl \
                        flow/das_top/scan_replace.tcl scripts/scan_stitch.tcl
TOP_GLOBAL_INPUTS    := flow/das_top/place.tcl flow/das_top/scan_chains.tcl

# The top starts again whenever the partition's views change.
TOP_SYNTH_KEY     := $(call key,$(GROUP_VIEW_KEY),$(TOP_SYNTH_INPUTS))
TOP_FLOORPLAN_KEY := $(call key,$(TOP_SYNTH_KEY),$(TOP_FLOORPLAN_INPUTS))
TOP_GLOBAL_KEY    := $(call key,$(TOP_FLOORPLAN_KEY),$(TOP_GLOBAL_INPUTS))
TOP_DETAIL_KEY    := $(call key,$(TOP_GLOBAL_KEY),)

TOP_SYNTH     := $(TOP_STAMPS)/synth.$(TOP_SYNTH_KEY)
TOP_FLOORPLAN := $(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_KEY)
TOP_GLOBAL    := $(TOP_STAMPS)/global.$(TOP_GLOBAL_KEY)
TOP_DETAIL    := $(TOP_STAMPS)/detail.$(TOP_DETAIL_KEY)

# Liberty of each corner: standard cells, macro and partition
TOP_LIBERTY_slow := $(GROUP_LIBERTY_slow) $(GROUP_VIEWS)/das_group_slow.lib
TOP_LIBERTY_fast := $(GROUP_LIBERTY_fast) $(GROUP_VIEWS)/das_group_fast.lib

.PHONY: das_top_synth das_top_floorplan das_top_place das_top_pin_order das_top_early \
        das_top_clean

das_top_synth: $(TOP_SYNTH)
das_top_floorplan: $(TOP_FLOORPLAN)
das_top_place: $(TOP_DETAIL)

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
	SECONDS=0; $(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  > $(TOP)/global.log 2>&1 || { tail -30 $(TOP)/global.log; exit 1; }; echo "global placement $$SECONDS s" >> $(TOP_TIMES)
	@$(stamp)

# Repair, detailed placement and timing repair, with the placed timing by
# clock. Setup is repaired here already, because the broadcast and delay
# paths cross the band and are judged against the placed target.
$(TOP_DETAIL): | $(TOP_GLOBAL)
	SECONDS=0; $(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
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
	@$(stamp)

# The transmit-bus pin order, written from the floorplan
das_top_pin_order: $(TOP_FLOORPLAN)
	TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb PROJECT_ROOT=$(CURDIR) \
	  $(TOP_OPENROAD) flow/das_top/tx_pin_order.tcl

# Constraints, port budgets and exceptions of every mode on the placed top
das_top_early: $(TOP_DETAIL)
	signoff run signoff/das_top.toml --early $(TOP_PLACED)

das_top_clean:
	rm -rf $(TOP)
