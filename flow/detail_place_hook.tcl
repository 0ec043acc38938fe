# Detailed placement set-up

# Lift the placement blockages
# The blockages under the cell tables kept the retire logic out of those
# columns through global placement and resizing. Resizing still drops
# repeaters on long nets across a column, and the detailed placer can't move
# them the 20 um or more to a free row, so the few repeaters are legalized in
# the column itself. The band limits act on global placement only.
set block [ord::get_db_block]
set lifted 0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
puts "detail_place_hook: $lifted placement blockages lifted"

# Stitch the scan chains
source $::env(SCAN_STITCH_TCL)
