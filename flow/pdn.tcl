# Power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid with the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Add cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Find the M9 strap positions from the macro columns and the channels
# One VDD and VSS pair stands over each macro column, where it feeds the
# macro grid, and one in each row gap wider than a pair, where it feeds the
# rails. M8 in the core grid would make pdngen look for rails between the M8
# straps, so M8 stays in the macro grids.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set strap_width 1.2
set strap_spacing 1.0
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set macro_columns {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set macro_columns [lsort -unique -real -index 0 $macro_columns]
set pair_centers {}
set previous_x1 $core_x0
foreach column $macro_columns {
  lassign $column x0 x1
  if { $x0 - $previous_x1 > 4 * $pair_width } {
    lappend pair_centers [expr {($previous_x1 + $x0) / 2.0}]
  }
  lappend pair_centers [expr {($x0 + $x1) / 2.0}]
  set previous_x1 [expr {max($previous_x1, $x1)}]
}
if { $core_x1 - $previous_x1 > 4 * $pair_width } {
  lappend pair_centers [expr {($previous_x1 + $core_x1) / 2.0}]
}

# Add one M9 pair at each position
foreach center [lsort -unique -real $pair_centers] {
  set offset [expr {round(($center - $core_x0 - $pair_width / 2.0) / 0.08) * 0.08}]
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {$core_x1 - $core_x0}] -offset $offset -number_of_straps 1
}
puts "pdn: [llength [lsort -unique -real $pair_centers]] M9 pairs"

# Connect the rails up to M9
# The stack meets every rail under an M9 strap, so its cuts take the pitch
# that the V6 and V8 spacing rules need.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114

# Join the ring macros' M4 straps through M5 and M8 to M9
# Only the M5 to M8 stacks block M6 over a macro, and they stand at the few
# M8 straps alone, so two M5 pairs a macro leave most M6 tracks free.
define_pdn_grid -name ring_macros -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid ring_macros -layer M5 -width 0.12 -spacing 0.552 -pitch 16.0 -offset 4.0
add_pdn_stripe -grid ring_macros -layer M8 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 3.0
add_pdn_connect -grid ring_macros -layers {M4 M5}
add_pdn_connect -grid ring_macros -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid ring_macros -layers {M8 M9} -cut_pitch 0.114

# Join the cell-table and FIFO macros the same way
define_pdn_grid -name small_macros -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeregfile_32x46} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid small_macros -layer M5 -width 0.12 -spacing 0.552 -pitch 3.0 -offset 1.0
add_pdn_stripe -grid small_macros -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid small_macros -layers {M8 M9} -cut_pitch 0.114
