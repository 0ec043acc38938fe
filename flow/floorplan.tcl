# Ring floorplan, macros and pins

# The stock floorplan step repairs timing before any dont-use list is set, so
# set it here to keep the withdrawn flop and scan cells out of that repair.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_y1 - $core_y0}]
set die_x1 [expr {[$die xMax] / double($dbu)}]

# Plan sizes in um
set control_width 40.0
set halo $::env(MACRO_ROWS_HALO_X)
set quarter_width [expr {($core_x1 - $core_x0 - $control_width) / 4.0}]

# Hierarchy patterns that give a macro its port and its beat
set port_pattern {return\D{0,3}(\d+)}
set beat_pattern {beat\D{0,3}(\d+)}
set fifo_pattern {issue\D{0,3}(\d+)}

proc hierarchy_index {name pattern} {
  if { ![regexp -nocase $pattern $name -> index] } {
    utl::error FLW 901 "Macro $name does not match the hierarchy pattern $pattern."
  }
  return $index
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return $found
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at ($x, $y) $orientation"
}

# Check the macro set
set ring_macros [macros_of fakeram7_64x256]
set table_macros [macros_of fakeregfile_64x64]
set fifo_macros [macros_of fakeregfile_32x46]
if { [llength $ring_macros] != 16 || [llength $table_macros] != 4 || [llength $fifo_macros] != 4 } {
  utl::error FLW 902 "Expected 16 ring, 4 cell-table and 4 FIFO macros, found\
    [llength $ring_macros], [llength $table_macros] and [llength $fifo_macros]."
}

# Read the macro sizes
set ring_master [[lindex $ring_macros 0] getMaster]
set ring_width [expr {[$ring_master getWidth] / double($dbu)}]
set ring_height [expr {[$ring_master getHeight] / double($dbu)}]
set table_master [[lindex $table_macros 0] getMaster]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]

# Give the channel whatever the quarter leaves
# The cell table stands two halos from the stack and from the next quarter,
# so no row is cut into a sliver too narrow for cells and supply straps.
set channel_width [expr {$quarter_width - 2 * $ring_width - $table_width - 4 * $halo}]
if { $channel_width < 24.0 } {
  utl::error FLW 903 "The quarter of [format %.1f $quarter_width] um leaves a channel of\
    [format %.1f $channel_width] um."
}
puts "floorplan: quarter [format %.2f $quarter_width] um, channel [format %.2f $channel_width] um"

# Stack the ring macros of each port around its channel
# Beats 0 and 1 sit on the south row, 2 and 3 on the north row, even beats in
# the west column. The west column is turned R180 and the east column
# mirrored (MX), so every pin edge faces the channel with read data at the top.
set stack_y0 [expr {$core_y0 + ($core_height - 2 * $ring_height) / 2.0}]
set stack_y1 [expr {$stack_y0 + 2 * $ring_height}]
foreach inst $ring_macros {
  set port [hierarchy_index [$inst getName] $port_pattern]
  set beat [hierarchy_index [$inst getName] $beat_pattern]
  set quarter_x0 [expr {$core_x0 + $control_width + $port * $quarter_width}]
  set column [expr {$beat % 2}]
  set row [expr {$beat / 2}]
  set x [expr {$quarter_x0 + $halo + $column * ($ring_width + $channel_width)}]
  set y [expr {$stack_y0 + $row * $ring_height}]
  place_fixed $inst $x $y [expr {$column == 0 ? "R180" : "MX"}]
}

# Place each cell table east of its stack, level with the north band
# Mirrored (MX), its pins face the stack and its read data lies at the top.
foreach inst $table_macros {
  set port [hierarchy_index [$inst getName] $port_pattern]
  set quarter_x0 [expr {$core_x0 + $control_width + $port * $quarter_width}]
  set x [expr {$quarter_x0 + 3 * $halo + 2 * $ring_width + $channel_width}]
  set y [expr {$stack_y1 - $table_height}]
  place_fixed $inst $x $y MX
}

# Stack the descriptor FIFOs at the middle of the west edge, port 0 at the north
# Mirrored (MY), their pins face east into the control column. Spread over
# the whole edge, the two in the corners drew their supply through 25 um of
# grid from the nearest bumps and dropped 6%.
set fifo_master [[lindex $fifo_macros 0] getMaster]
set fifo_width [expr {[$fifo_master getWidth] / double($dbu)}]
set fifo_height [expr {[$fifo_master getHeight] / double($dbu)}]
set fifo_slot [expr {$fifo_height + 2 * $halo}]
set fifo_y0 [expr {$core_y0 + ($core_height - 4 * $fifo_slot) / 2.0}]
foreach inst $fifo_macros {
  set port [hierarchy_index [$inst getName] $fifo_pattern]
  set y [expr {$fifo_y0 + (3 - $port) * $fifo_slot + $halo}]
  place_fixed $inst [expr {$core_x0 + $halo}] $y MY
}

# Keep cells out of the column under each cell table
# A word register placed there takes its read data sideways over the east
# macro column on M6, the only free horizontal layer over the stack, and
# that column then overflows. The retire logic stays in the channel.
for {set port 0} {$port < 4} {incr port} {
  set quarter_x0 [expr {$core_x0 + $control_width + $port * $quarter_width}]
  set column_x0 [expr {$quarter_x0 + 2 * $halo + 2 * $ring_width + $channel_width}]
  set column_x1 [expr {$quarter_x0 + $quarter_width}]
  create_blockage -region [list $column_x0 $stack_y0 $column_x1 $stack_y1]
  puts "floorplan: no cells in x [format %.2f $column_x0] to [format %.2f $column_x1] over the stack"
}

# Pin sides
# Ports go on M4 and M6 at the west edge and on M5 at the south and north
# edges. Buses keep their bit order in one group.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc pin_group {region patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[port_names $pattern]
  }
  set_io_pin_constraint -region $region -group -order -pin_names $names
  puts "floorplan: [llength $names] pins in $region"
}

# South edge: control column ports, then the return channels across the middle half
set control_x1 [expr {$core_x0 + $control_width}]
pin_group "bottom:$core_x0-$control_x1" {link_* wrprog_* bufreq_*}

# Spread each return channel evenly over its eighth of the edge
# Packed as a group, a channel's 266 pins took 25 um, and its input
# registers, port buffers and hold buffers then filled the band under them
# to 94%. Five M5 tracks apart they take 64 um of the 73 um.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_origin [expr {[lindex [$m5_grid getGridX] 0] / double($dbu)}]
set m5_pitch [expr {([lindex [$m5_grid getGridX] 1] - [lindex [$m5_grid getGridX] 0]) / double($dbu)}]
set return_pitch [expr {5 * $m5_pitch}]
for {set channel 0} {$channel < 4} {incr channel} {
  set names {}
  foreach pattern [list bufret${channel}_valid bufret${channel}_tag* bufret${channel}_error bufret${channel}_data*] {
    lappend names {*}[port_names $pattern]
  }
  set center [expr {$die_x1 / 4.0 + ($channel + 0.5) * $die_x1 / 8.0}]
  set start [expr {$center - ([llength $names] - 1) * $return_pitch / 2.0}]
  set start [expr {$m5_origin + round(($start - $m5_origin) / $m5_pitch) * $m5_pitch}]
  set index 0
  foreach name $names {
    set x [expr {$start + $index * $return_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.084} \
      -force_to_die_boundary
    incr index
  }
  puts "floorplan: [llength $names] return pins of channel $channel from [format %.3f $start] um"
}

# North edge: each port bus above its quarter
for {set port 0} {$port < 4} {incr port} {
  set x0 [expr {$core_x0 + $control_width + $port * $quarter_width}]
  set x1 [expr {$x0 + $quarter_width}]
  pin_group "top:$x0-$x1" [list tx${port}_ready tx${port}_valid tx${port}_start \
    tx${port}_end tx${port}_empty* tx${port}_error tx${port}_meta* tx${port}_data*]
}

# West edge: each descriptor port beside its FIFO, the rest between
foreach inst $fifo_macros {
  set port [hierarchy_index [$inst getName] $fifo_pattern]
  set y0 [expr {$fifo_y0 + (3 - $port) * $fifo_slot}]
  set y1 [expr {$y0 + $fifo_slot}]
  pin_group "left:$y0-$y1" [list desc${port}_valid desc${port}_ready desc${port}_data*]
}
set_io_pin_constraint -region "left:*" -pin_names [concat \
  [port_names ahb_*] [port_names scan_*] [port_names {clk hclk rst_n hresetn}]]

place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks
