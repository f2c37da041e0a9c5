# ============================================================================
# abstract.tcl  Timing view or LEF of a placed block
# ============================================================================

# One corner is loaded per session, because with several the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top.

read_db $::env(VIEW_DATABASE)
set design [[ord::get_db_block] getName]

if {$::env(VIEW_CORNER) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
  exit
}

foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}

# The constraints skip their input drivers, because write_timing_model would
# count the driver into every arc.
set ::writing_views 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The top balances its tree against the latency inside the view.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_OUTPUT)
