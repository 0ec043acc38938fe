# Ring floorplan, macros and pins

# The stock floorplan step repairs timing before any dont-use list is set, so
# set it here to keep the withdrawn flop and scan cells out of that repair.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_y1 - $core_y0}]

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
# Turned so, a south macro's rd_out[0] lies 0.048 um below its top edge, and
# route 5's detailed route left one M4 spacing violation between that pin's
# wire and the obstruction of the macro above it in each of the 8 columns,
# where the two macros abutted. The rows stand one cell row apart.
set seam_gap 0.270
set stack_y0 [expr {$core_y0 + ($core_height - 2 * $ring_height - $seam_gap) / 2.0}]
set stack_y1 [expr {$stack_y0 + 2 * $ring_height + $seam_gap}]
foreach inst $ring_macros {
  set port [hierarchy_index [$inst getName] $port_pattern]
  set beat [hierarchy_index [$inst getName] $beat_pattern]
  set quarter_x0 [expr {$core_x0 + $control_width + $port * $quarter_width}]
  set column [expr {$beat % 2}]
  set row [expr {$beat / 2}]
  set x [expr {$quarter_x0 + $halo + $column * ($ring_width + $channel_width)}]
  set y [expr {$stack_y0 + $row * ($ring_height + $seam_gap)}]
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

# Hold the bands below and above the stack to 70% of their sites
# Route 4's detailed route left two thirds of its violations in the bands:
# the return input registers with the arrival bits of all four ports and
# their tag decode at the middle of the south band (47 to 66% of the area in
# 20 by 10 um bins), and the word-position registers at the north end of each
# channel (up to 78%), while each band as a whole held about 25%. Global
# placement fills 30% of the sites of such a blockage with dummy cells, so
# at its target density of about 0.63 the bands take at most 44% of cells.
set band_density 70
foreach {y0 y1} [list $core_y0 $stack_y0 $stack_y1 $core_y1] {
  create_blockage -region [list $core_x0 $y0 $core_x1 $y1] -max_density $band_density
  puts "floorplan: cells at most $band_density% of the sites in y [format %.2f $y0] to [format %.2f $y1]"
}

# Place every pin from the pin order file
# The hand-off set carries the same file, so the layout and the integration
# views agree by construction. scripts/pin_order.py writes it.
set pin_order_file $::env(PROJECT_DIR)/flow/pin_order.csv
set handle [open $pin_order_file]
set lines [split [read $handle] "\n"]
close $handle
set placed 0
foreach line $lines {
  if { $line == "" || [string match "#*" $line] || [string match "side,*" $line] } {
    continue
  }
  lassign [split $line ","] side order name layer x y width height
  if { [get_ports -quiet $name] == "" } {
    utl::error FLW 904 "Pin $name of $pin_order_file is no port of the netlist."
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
    -force_to_die_boundary
  incr placed
}

# Check that no port was left out
set ports [llength [get_ports *]]
if { $placed != $ports } {
  utl::error FLW 905 "$pin_order_file places $placed pins, the netlist has $ports ports."
}
puts "floorplan: $placed pins placed from $pin_order_file"
