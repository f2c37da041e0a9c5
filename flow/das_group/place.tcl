# ============================================================================
# place.tcl  Read path and scan chains after global placement
# ============================================================================

source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl
source $::env(PROJECT_ROOT)/scripts/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Read path
# ----------------------------------------------------------------------------
# Read data leaves a macro 6.6 ns into the 8.7 ns cycle at the slow corner,
# while global placement pulls the bank muxes and sample registers towards
# the multipliers in the north. Each bit's mux and registers are moved to the
# middle of the pair's channel, between the bit's two output pins, so that the
# long wire north follows the registers. The buffers that global placement
# put on the registers' outputs are replaced by one buffer a bit among its
# loads, so that a single wire a bit crosses the upper macros.

# Tie cells that hold only this instance's pins (the reset of a register
# without one)
proc tie_cells {inst} {
  set ties {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      if {[string match *tie* [[[$other getInst] getMaster] getName]]} {
        lappend ties [$other getInst]
      }
    }
  }
  return $ties
}

set memory_master RM_IHPSG13_1P_512x64_c2_bm_bist
set moved 0
set registers {}
set buffers {}
foreach {lower upper} {u_even_low u_odd_low u_even_high u_odd_high} {
  set below [find_macro $memory_master "*$lower*"]
  set above [find_macro $memory_master "*$upper*"]
  set middle [expr {([[$below getBBox] yMax] + [[$above getBBox] yMin]) / 2}]
  foreach output [$below getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    set partner [$above findITerm [[$output getMTerm] getName]]
    set x [[$output getBBox] xMin]
    set offset 0
    foreach inst [fan_out [list $output $partner] 6] {
      set cells [list $inst]
      if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
        set cells [concat $cells [tie_cells $inst]]
      }
      foreach cell $cells {
        $cell setLocation [expr {$x + $offset}] $middle
        set offset [expr {$offset + [[$cell getMaster] getWidth]}]
        incr moved
      }
    }
  }
}

# Join a buffer's loads to its input net and delete it. remove_buffers is
# not used, because given instances it still strips every buffer.
proc bypass_buffer {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  if {[llength [$output getBTerms]]} {
    return 0
  }
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return 1
}

# Buffers that a net drives, and the buffers after them
proc buffer_tree {net} {
  set found {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [string match *_buf_* [[$inst getMaster] getName]]} {
      lappend found $inst {*}[buffer_tree [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

set removed 0
foreach register $registers {
  lappend buffers {*}[buffer_tree [[$register findITerm Q] getNet]]
}
foreach buffer [lreverse $buffers] {
  incr removed [bypass_buffer $buffer]
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set block [ord::get_db_block]
set index 0
foreach register $registers {
  set near [[$register findITerm Q] getNet]
  set loads {}
  set x 0
  set y 0
  foreach load [$near getITerms] {
    if {[$load isInputSignal]} {
      lassign [$load getAvgXY] found load_x load_y
      lappend loads $load
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
  }
  if {![llength $loads]} {
    continue
  }
  set far [odb::dbNet_create $block "sample_far_$index"]
  set buffer [odb::dbInst_create $block $buffer_master "sample_buffer_$index"]
  foreach load $loads {
    $load disconnect
    $load connect $far
  }
  [$buffer findITerm A] connect $near
  [$buffer findITerm X] connect $far
  $buffer setLocation [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "place: $moved read-path cells moved into the pin channels, $removed buffers after them replaced by $index"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chain_ports {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
scan_stitch clk_core scan_en $chain_ports 500 $::env(REPORTS_DIR)/scan_chains.txt
