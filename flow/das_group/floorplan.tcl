# ============================================================================
# floorplan.tcl  Pins, echo macros and keep-outs of the channel group
# ============================================================================

source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl

lassign [die_box]  die_left  die_bottom  die_right  die_top
lassign [core_box] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_middle [expr {($core_left + $core_right) / 2.0}]

set row_height  3.78
set site_width  0.48
set track_north 0.48
set track_east  0.42
set layer_north Metal2
set layer_east  Metal3

# ----------------------------------------------------------------------------
# Echo macros
# ----------------------------------------------------------------------------
# The four banks stand in the south half, near the echo pins, as two pairs
# whose pins face each other across a shared channel, where the sample select
# is placed. The low pair (channels 0 to 3) is the lower one, above a band of
# rows for the echo port registers. Each entry is the bank, its orientation
# (MX puts the pins on top) and the space below it. No row comes within the
# keep-out of a macro: two rows above and below, where the pins face the
# channel, and four sites at its ends.

set memory_master RM_IHPSG13_1P_512x64_c2_bm_bist
set keep_out_x    $::env(MACRO_ROWS_HALO_X)
set keep_out_y    $::env(MACRO_ROWS_HALO_Y)
set echo_band     22.68
set pin_channel   56.70
set back_gap      7.56
set min_row_width 14.0

set stack [list \
  u_even_low  MX [expr {$echo_band + $keep_out_y}] \
  u_odd_low   R0 $pin_channel \
  u_even_high MX $back_gap \
  u_odd_high  R0 $pin_channel]

# Centred across the core, or flush with an edge when the rows beside the
# macros would be narrower than the narrowest row kept.
set memory_width [microns [[[ord::get_db] findMaster $memory_master] getWidth]]
set side_space [expr {($core_width - $memory_width) / 2.0}]
if {$side_space - $keep_out_x < $min_row_width} {
  set memory_left $core_left
} else {
  set memory_left [expr {$core_left + [snap_down $side_space $site_width]}]
}
set memory_right [expr {$memory_left + $memory_width}]

set floor $core_bottom
foreach {bank orientation space} $stack {
  set memory [find_macro $memory_master "*$bank*"]
  set bottom [expr {$core_bottom + [snap_up [expr {$floor + $space - $core_bottom}] $row_height]}]
  place_fixed $memory $memory_left $bottom $orientation
  set floor [lindex [box_microns [$memory getBBox]] 3]
}
set memory_top $floor

# ----------------------------------------------------------------------------
# North edge: broadcast, advance, reset, clock and scan
# ----------------------------------------------------------------------------
# The broadcast group is centred on the clock pin. Scan chain i serves the
# i-th quarter of the width, in from its west part and out from its east part.

set north_pitch [expr {4 * $track_north}]
set clock_x     [snap_down $core_middle $track_north]
set north_pins [concat \
  [bus_bits bc_index] bc_inc [bus_bits bc_weight_even] [bus_bits bc_weight_odd] \
  bc_read bc_first bc_capture advance rst_n capture_done scan_en test_mode]
set half [expr {[llength $north_pins] / 2}]

place_pin -pin_name clk_core -layer $layer_north -location [list $clock_x $die_top] \
  -force_to_die_boundary
edge_pins north $layer_north [lrange $north_pins 0 [expr {$half - 1}]] \
  [expr {$clock_x - ($half + 2) * $north_pitch}] $north_pitch
edge_pins north $layer_north [lrange $north_pins $half end] \
  [expr {$clock_x + 3 * $north_pitch}] $north_pitch

set scan_in  [bus_bits scan_in]
set scan_out [bus_bits scan_out]
set chains   [llength $scan_in]
set strip    [expr {$core_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set west [expr {$core_left + ($chain + 0.25) * $strip}]
  set east [expr {$core_left + ($chain + 0.75) * $strip}]
  edge_pins north $layer_north [list [lindex $scan_in $chain]]  [snap_down $west $track_north] 0
  edge_pins north $layer_north [list [lindex $scan_out $chain]] [snap_down $east $track_north] 0
}

# ----------------------------------------------------------------------------
# South edge: echo stream
# ----------------------------------------------------------------------------
# Each half of the word enters beside the side channel that leads up to its
# macro pair: the low half in the west, the high half in the east.

set south_pitch [expr {6 * $track_north}]
set echo_bits [bus_bits echo_data]
set echo_half [expr {[llength $echo_bits] / 2}]
set echo_west [concat echo_ready echo_valid [lrange $echo_bits 0 [expr {$echo_half - 1}]]]
set echo_east [lreverse [lrange $echo_bits $echo_half end]]

edge_pins south $layer_north $echo_west [snap_up [expr {$core_left + 4.0}] $track_north] $south_pitch
edge_pins south $layer_north $echo_east \
  [snap_down [expr {$core_right - 4.0 - ([llength $echo_east] - 1) * $south_pitch}] $track_north] \
  $south_pitch

# ----------------------------------------------------------------------------
# West and east edges: row and drain chains
# ----------------------------------------------------------------------------
# Bit i of row_in and row_out, and of drain_in and drain_out, stand at the same
# height, so that abutted copies join by straight wires across the channel.
# The group sits in the upper part of the north half, nearer the top band.

set east_pitch [expr {4 * $track_east}]
set hop_in  {}
set hop_out {}
foreach row [bus_bits row_in] drain [bus_bits drain_in] {
  lappend hop_in $row $drain
}
foreach row [bus_bits row_out] drain [bus_bits drain_out] {
  lappend hop_out $row $drain
}
set hop_middle [expr {$core_top - ($core_top - $memory_top) / 3.0}]
set hop_bottom [snap_down [expr {$hop_middle - [llength $hop_in] * $east_pitch / 2.0}] $track_east]

edge_pins west $layer_east $hop_in  $hop_bottom $east_pitch
edge_pins east $layer_east $hop_out $hop_bottom $east_pitch
