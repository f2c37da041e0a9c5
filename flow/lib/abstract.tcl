# ============================================================================
# abstract.tcl  Timing view or LEF of a block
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

# Parasitics: the extracted SPEF of a routed block, or estimates from placement
source [file join [file dirname [info script]] layer_rc.tcl]
proc load_parasitics {} {
  if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
  } else {
    estimate_parasitics -placement
  }
}
load_parasitics

# The constraints skip their input drivers, because write_timing_model would
# count the driver into every arc. They are read after the parasitics, since
# the port budgets pick their reference register from the clock arrivals.
set ::writing_views 1
set ::clock_tree_built $::env(VIEW_TREE)
read_sdc $::env(VIEW_SDC)
if {$::env(VIEW_TREE)} {
  set_propagated_clock [all_clocks]
}
load_parasitics

# The top balances its tree against the latency inside the view.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_OUTPUT)

# ----------------------------------------------------------------------------
# On-chip variation at the inputs
# ----------------------------------------------------------------------------
# write_timing_model leaves out set_timing_derate: a view written with the
# derates equals one written without them, byte for byte. The top derates the
# view's delay arcs (clock to output) itself, but not its setup and hold
# constraints, so without a correction each input check misses the derate of
# the data path and of the clock tree inside the block (0.30 ns at the slow
# corner on the echo_valid path of release 1.5). Each input pin's constraint
# gets the difference between its worst register slack without and with the
# derates, for each check and each edge of the data at the pin. The slack is
# taken from the pin's own arrival, since the port budgets count from a
# register clock pin inside the block, whose arrival the derates move too.

proc input_slack {port edge check} {
  set worst ""
  foreach path_end [find_timing_paths -${edge}_from $port -path_delay $check \
                      -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if {[[get_property $path_end endpoint] is_top_level_port]} {
      continue
    }
    set start [[[$path_end path] start_path] arrival]
    set slack [expr {$check eq "max" ? [$path_end slack] + $start : [$path_end slack] - $start}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc input_slacks {} {
  set slacks [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach check {max min} {
      foreach edge {rise fall} {
        set slack [input_slack $port $edge $check]
        if {$slack ne ""} {
          dict set slacks $name,$check,$edge $slack
        }
      }
    }
  }
  return $slacks
}

set derated [input_slacks]
foreach kind {-cell_delay -net_delay} {
  foreach side {-early -late} {
    set_timing_derate $side 1.0 $kind
  }
}
set nominal [input_slacks]

set view [open $::env(VIEW_OUTPUT)]
set lines [split [read $view] \n]
close $view
set pin ""
set check ""
set edge ""
set patched 0
set largest 0.0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
    switch $type {
      setup_rising - recovery_rising { set check max }
      hold_rising - removal_rising   { set check min }
      setup_falling - recovery_falling - hold_falling - removal_falling {
        error "abstract: $pin has a $type constraint, which the derate correction does not handle"
      }
      default { set check "" }
    }
  } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\((\S+)\)} $line -> edge template]} {
    if {$template ne "scalar"} {
      error "abstract: $pin has a $template table, which the derate correction does not handle"
    }
  } elseif {$check ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
    set key $pin,$check,$edge
    if {![dict exists $derated $key] || ![dict exists $nominal $key]} {
      error "abstract: no register path from $pin ($check, $edge) for the derate correction"
    }
    set delta [expr {([dict get $nominal $key] - [dict get $derated $key]) * 1e9}]
    if {$delta < -1e-6} {
      error "abstract: the derates loosen $pin ($check, $edge) by [format %.5f [expr {-$delta}]] ns"
    }
    set line [format "%s%.5f%s" $head [expr {$value + $delta}] $tail]
    set largest [expr {max($largest, $delta)}]
    incr patched
    set edge ""
  }
  lappend result $line
}
set view [open $::env(VIEW_OUTPUT) w]
puts -nonewline $view [join $result \n]
close $view
if {$patched == 0} {
  error "abstract: no input constraint in the view"
}
puts [format "abstract: %d input constraints carry the derates, the largest by %.3f ns" $patched $largest]
