# ============================================================================
# flat_design.tcl  Top and four partition copies, linked flat
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -no_black_boxes das_top]} {
  puts "flat_design: das_top does not link"
  exit 1
}

set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == das_group" *] {get_full_name $cell}]]
if {[llength $copies] != 4} {
  puts "flat_design: [llength $copies] copies of das_group, not 4"
  exit 1
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The SPEF is read before the SDC, whose port delays count from the mean clock
# arrival, and again after it, because a load that the SDC sets after a SPEF
# is timed wrongly until the SPEF is read again. The top's file alone can't be
# read again, since it would drop the partitions' part of every boundary net.
# Without SPEF names the run checks only the mechanics.

proc read_parasitics {} {
  global copies
  if {$::env(FLAT_TOP_SPEF) eq ""} {
    return
  }
  read_spef $::env(FLAT_TOP_SPEF)
  foreach copy $copies {
    read_spef -path $copy $::env(FLAT_GROUP_SPEF)
  }
}

read_parasitics
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics

# ----------------------------------------------------------------------------
# Parasitics of the copies
# ----------------------------------------------------------------------------
# The copies read one partition SPEF, so their annotation must match. A copy
# whose read is lost, or a top read after the copies, leaves boundary nets
# partly annotated, and those nets are then timed with no wire at all. The
# core clock nets may differ by 10%, because the top's spine stubs to the four
# pins add 1.5 to 6 fF to the partition's 80 fF (slow corner). Wire
# capacitance is known only after the delays are found, so the design is
# timed first.

if {$::env(FLAT_TOP_SPEF) ne ""} {
  sta::worst_slack_cmd max
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "flat_design: FAIL, no parasitic annotation count"
    exit 1
  }

  set scene [sta::cmd_scene]
  set copy_parasitics {}
  foreach copy $copies {
    set wired 0
    foreach net [get_nets $copy/*] {
      if {[$net wire_capacitance $scene max] > 0} {
        incr wired
      }
    }
    set bare 0
    foreach pin [get_pins $copy/*] {
      set net [$pin net]
      if {$net ne "NULL" && [$net wire_capacitance $scene max] <= 0} {
        incr bare
      }
    }
    set clock_wire [expr {[[get_nets $copy/clk_core] wire_capacitance $scene max] * 1e12}]
    dict set copy_parasitics $copy [list $clock_wire $wired $bare]
    puts [format "flat_design: %-9s  clk_core wire %.4f pF  %6d nets with wire  %3d boundary nets without" \
      $copy $clock_wire $wired $bare]
  }

  set largest [tcl::mathfunc::max {*}[lmap {copy entry} $copy_parasitics {lindex $entry 0}]]
  set first [lindex $copies 0]
  set first_wired [lindex [dict get $copy_parasitics $first] 1]
  set problems {}
  if {$partial} {
    lappend problems "$partial drivers miss loads in their parasitics"
  }
  dict for {copy entry} $copy_parasitics {
    lassign $entry clock_wire wired bare
    if {$clock_wire < 0.9 * $largest || $clock_wire <= 0} {
      lappend problems [format "%s clk_core wire %.4f pF, largest copy %.4f pF" $copy $clock_wire $largest]
    }
    if {$wired != $first_wired} {
      lappend problems "$copy has $wired nets with wire, $first has $first_wired"
    }
    if {$bare} {
      lappend problems "$copy has $bare boundary nets without wire"
    }
  }
  if {[llength $problems]} {
    puts "flat_design: FAIL, parasitics incomplete: [join $problems {; }]"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Clock arrival by level
# ----------------------------------------------------------------------------
# Rising-edge arrival at the clock pin of each standard-cell register, midway
# between early and late so that the derates cancel, as a dict from level
# (top or the copy's name) to a list of arrivals in ns. Pins without an
# arrival are counted in unmeasured.

proc level_arrivals {clock} {
  sta::worst_slack_cmd max
  set levels {}
  set ::unmeasured 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] != 1 || [get_name [lindex $pin_clocks 0]] ne $clock} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_* [get_property $cell ref_name]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
      incr ::unmeasured
      continue
    }
    set level top
    if {[regexp {^([^/]+)/} [get_full_name $cell] -> copy] && $copy in $::copies} {
      set level $copy
    }
    dict lappend levels $level [expr {([$late arrival] + [$early arrival]) / 2.0 * 1e9}]
  }
  return $levels
}
