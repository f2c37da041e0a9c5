# ============================================================================
# scan_flush.tcl  Scan chains traced from a netlist
# ============================================================================

set chain_limit 500

# Cells that pass scan data on unchanged, and those that invert it
set pass_cells   {sg13g2_buf_* sg13g2_dlygate*}
set invert_cells {sg13g2_inv_*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(SCAN_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $::env(SCAN_TOP)]} {
  puts "scan_flush: $::env(SCAN_TOP) does not link"
  exit 1
}

# Shift mode, every clock port running and every clock gate open
set clock_ports [get_ports -quiet clk_*]
foreach port $clock_ports {
  create_clock -name [get_full_name $port] -period 50.0 $port
}
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Memories are registers to the timer, but hold no scan flip-flop.
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[string match sg13g2_* [get_property $cell ref_name]]} {
    dict set flops [get_full_name $cell] 1
  }
}
set latches {}
foreach cell [all_registers -level_sensitive -cells] {
  dict set latches [get_full_name $cell] 1
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

proc output_net {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      return [get_nets -quiet -of_objects $pin]
    }
  }
  return ""
}

# Leaf input pins and scan output ports of a net, followed down into instances
# and up out of them. A net inside an instance that leaves it has the full
# name of the instance pin that it drives.
proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_hierarchical]} {
      set inner [get_nets -quiet [get_full_name $pin]]
      if {$inner ne ""} {
        lappend loads {*}[net_loads $inner]
      }
    } else {
      lappend loads [list pin $pin]
    }
  }

  set name [get_full_name $net]
  if {[string first / $name] >= 0} {
    set boundary [get_pins -quiet $name]
    if {$boundary ne "" && [get_property $boundary is_hierarchical]
        && [get_property $boundary direction] eq "output"} {
      set outer [get_nets -quiet -of_objects $boundary]
      if {$outer ne ""} {
        lappend loads {*}[net_loads $outer]
      }
    }
  }

  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output" && [string match scan_out* [get_full_name $port]]} {
      lappend loads [list port $port]
    }
  }
  return $loads
}

# Next scan inputs and scan output ports after a net, through buffers,
# inverters and lockup latches, as {kind object inverted}
proc scan_targets {net} {
  global flops latches pass_cells invert_cells
  set targets {}
  set seen {}
  set queue [list [list $net 0]]

  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1

    foreach load [net_loads $net] {
      lassign $load kind object
      if {$kind eq "port"} {
        lappend targets [list port $object $inverted]
        continue
      }
      set cell [get_cells -of_objects $object]
      set cell_name [get_full_name $cell]
      set pin_name [get_property $object lib_pin_name]
      set master [get_property $cell ref_name]

      if {[dict exists $flops $cell_name]} {
        if {$pin_name eq "SCD"} {
          lappend targets [list flop $cell $inverted]
        }
      } elseif {[dict exists $latches $cell_name]} {
        if {$pin_name eq "D"} {
          set next [output_net $cell]
          if {$next ne ""} {
            lappend queue [list $next $inverted]
          }
        }
      } else {
        set step -1
        foreach pattern $pass_cells {
          if {[string match $pattern $master]} {
            set step 0
          }
        }
        foreach pattern $invert_cells {
          if {[string match $pattern $master]} {
            set step 1
          }
        }
        if {$step >= 0} {
          set next [output_net $cell]
          if {$next ne ""} {
            lappend queue [list $next [expr {$inverted ^ $step}]]
          }
        }
      }
    }
  }
  return $targets
}

proc flop_clocks {cell} {
  set pin [cell_pin $cell CLK]
  if {$pin eq ""} {
    return {}
  }
  return [lsort -unique [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

set chained {}
set rows {}
set members {}
set failures 0
set chains [llength [get_ports -quiet scan_in*]]

for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port  "scan_in\[$chain\]"
  set net      [get_nets -quiet $in_port]
  set length   0
  set inverted 0
  set clocks   {}
  set end      "-"
  set problem  ""
  set last     $in_port

  while {$problem eq ""} {
    if {$net eq ""} {
      set problem "no net after $last"
      break
    }
    set targets [scan_targets $net]
    if {[llength $targets] == 0} {
      set problem "broken after $last"
      break
    }
    if {[llength $targets] > 1} {
      set problem "forks into [llength $targets] scan inputs after $last"
      break
    }
    lassign [lindex $targets 0] kind object step
    set inverted [expr {$inverted ^ $step}]

    if {$kind eq "port"} {
      set end [get_full_name $object]
      if {$end ne "scan_out\[$chain\]"} {
        set problem "ends at $end"
      }
      break
    }

    set last [get_full_name $object]
    if {[dict exists $chained $last]} {
      set problem "reaches $last a second time (chain [dict get $chained $last])"
      break
    }
    dict set chained $last $chain
    lappend members "$chain $length [get_property $object ref_name] $last"
    incr length

    set flop_clock [flop_clocks $object]
    if {[llength $flop_clock] != 1} {
      set problem "$last has [llength $flop_clock] clocks"
      break
    }
    if {[lsearch -exact $clocks $flop_clock] < 0} {
      lappend clocks $flop_clock
    }
    set net [output_net $object]
    set last "$last/Q"
  }

  if {$problem eq "" && [llength $clocks] > 1} {
    set problem "mixes clocks [join $clocks {, }]"
  }
  if {$problem eq "" && $length > $chain_limit} {
    set problem "$length flip-flops, over $chain_limit"
  }
  if {$problem eq "" && $length == 0} {
    set problem "holds no flip-flop"
  }
  set result [expr {$problem eq "" ? "PASS" : "FAIL"}]
  if {$problem ne ""} {
    incr failures
  }
  lappend rows [list $chain $in_port $end [join $clocks ,] $length $inverted $result $problem]
}

# Flip-flops outside every chain
set outside 0
foreach name [dict keys $flops] {
  if {![dict exists $chained $name]} {
    incr outside
  }
}
if {$outside} {
  incr failures
}

# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------

file mkdir $::env(SCAN_OUTPUT)
set file [open $::env(SCAN_OUTPUT)/trace.txt w]
puts $file [format "%-5s  %-12s  %-12s  %-9s  %5s  %8s  %-6s  %s" \
  chain input output clock flops inverted trace note]
foreach row $rows {
  lassign $row chain in_port end clock length inverted result problem
  puts $file [format "%-5d  %-12s  %-12s  %-9s  %5d  %8s  %-6s  %s" \
    $chain $in_port $end [expr {$clock eq "" ? "-" : $clock}] $length \
    [expr {$inverted ? "yes" : "no"}] $result $problem]
}
puts $file "flip-flops: [dict size $flops], in chains: [dict size $chained], outside: $outside"
close $file

set file [open $::env(SCAN_OUTPUT)/members.txt w]
puts $file "# chain position cell instance"
puts $file [join $members \n]
close $file

# ----------------------------------------------------------------------------
# Bench parameters
# ----------------------------------------------------------------------------
# A chain that failed the trace gets length 0, and the bench leaves it out.

set lengths  {}
set inverted {}
set longest  0
foreach row [lreverse $rows] {
  lassign $row chain in_port end clock length flip result
  if {$result ne "PASS" && ($end ne "scan_out\[$chain\]" || $length == 0)} {
    set length 0
  }
  lappend lengths "16'd$length"
  append inverted $flip
  set longest [expr {max($longest, $length)}]
}

set file [open $::env(SCAN_OUTPUT)/scan_chains.svh w]
puts $file "localparam int                CHAINS     = $chains;"
puts $file "localparam int                MAX_LENGTH = $longest;"
puts $file "localparam logic \[16*$chains-1:0\] LENGTHS    = {[join $lengths {, }]};"
puts $file "localparam logic \[$chains-1:0\]    INVERTED   = $chains'b$inverted;"
close $file

# ----------------------------------------------------------------------------
# Design wrapper
# ----------------------------------------------------------------------------
# Every clock port takes the shift clock, scan_en, test_mode and the
# active-low resets are held high, and other inputs are held low.

set widths {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set index 0
  regexp {^(.*)\[([0-9]+)\]$} $name -> name index
  set width [expr {$index + 1}]
  if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
    dict set widths $name $width
  }
  dict set directions $name [get_property $port direction]
}

set connections {}
foreach name [lsort [dict keys $widths]] {
  set width [dict get $widths $name]
  if {[dict get $directions $name] ne "input"} {
    if {$name eq "scan_out"} {
      lappend connections "    .$name (scan_out)"
    }
    continue
  }
  if {$name eq "scan_in"} {
    set value scan_in
  } elseif {[string match clk_* $name]} {
    set value clock
  } elseif {$name in {scan_en test_mode} || [string match rst*_n $name]} {
    set value "{$width{1'b1}}"
  } else {
    set value "{$width{1'b0}}"
  }
  lappend connections "    .$name ($value)"
}

set file [open $::env(SCAN_OUTPUT)/scan_flush_dut.sv w]
puts $file "module scan_flush_dut ("
puts $file "  input  logic              clock,"
puts $file "  input  logic \[$chains-1:0\] scan_in,"
puts $file "  output logic \[$chains-1:0\] scan_out"
puts $file ");"
puts $file ""
puts $file "  $::env(SCAN_TOP) dut ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file ""
puts $file "endmodule"
close $file

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set file [open $::env(SCAN_OUTPUT)/trace.txt r]
puts -nonewline [read $file]
close $file
exit [expr {$failures ? 1 : 0}]
