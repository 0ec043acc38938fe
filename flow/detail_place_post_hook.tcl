# Detailed placement: keep flops out of the cell-table columns

# The pre-hook lifts the column blockages, so that the repeaters that resizing
# drops in a column are legalized there. Detailed placement can then take a
# flop from the crowded band edge into the column: route 5 had 6 return input
# registers of channel 3 there after this step, none before it. Each such
# flop goes back to the band below or above the column, whichever is nearer,
# and the step legalizes once more with the columns blocked and every cell
# already in a column locked, so that the flops find sites in the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Columns as the floorplan check reads them: from the east ring macro column
# of a quarter to the west ring macro column of the next, or to the core
# edge, over the height of the ring stack
set rings {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend rings [$inst getBBox] }
    fakeregfile_64x64 { lappend tables [$inst getBBox] }
  }
}
if { [llength $rings] != 16 || [llength $tables] != 4 } {
  utl::error FLW 960 "Found [llength $rings] ring and [llength $tables] cell-table macros, expected 16 and 4."
}
set stack_y0 [tcl::mathfunc::min {*}[lmap box $rings { $box yMin }]]
set stack_y1 [tcl::mathfunc::max {*}[lmap box $rings { $box yMax }]]
set columns {}
foreach table $tables {
  set west ""
  set east [[$block getCoreArea] xMax]
  foreach ring $rings {
    if { [$ring xMax] <= [$table xMin] && ($west == "" || [$ring xMax] > $west) } {
      set west [$ring xMax]
    }
    if { [$ring xMin] >= [$table xMax] && [$ring xMin] < $east } {
      set east [$ring xMin]
    }
  }
  if { $west == "" } {
    set west [$table xMin]
  }
  lappend columns [list $west $stack_y0 $east $stack_y1]
}

proc column_of { columns box } {
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach column $columns {
    lassign $column x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return $column
    }
  }
  return ""
}

# Move the flops in a column to the band next to it
set moved {}
set in_columns {}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] || [$inst isFixed] } {
    continue
  }
  set column [column_of $columns [$inst getBBox]]
  if { $column == "" } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { ![string match DFF* $master] && ![string match SDF* $master] } {
    lappend in_columns $inst
    continue
  }
  lassign $column x0 y0 x1 y1
  set box [$inst getBBox]
  if { [$box yMin] - $y0 < $y1 - [$box yMax] } {
    set new_y [expr { $y0 - [$box getDY] }]
  } else {
    set new_y $y1
  }
  $inst setLocation [$box xMin] $new_y
  lappend moved $inst
  puts "detail_place_post_hook: [$inst getName] moved out of the column at x [format %.3f [expr { $x0 / double($dbu) }]] um"
}
if { [llength $moved] == 0 } {
  puts "detail_place_post_hook: no flop in a cell-table column"
  return
}

# Legalize again with the columns blocked
set blockages {}
foreach column $columns {
  lassign $column x0 y0 x1 y1
  lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
}
set locked {}
foreach inst $in_columns {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set result [catch { detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS] } message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
if { $result != 0 } {
  utl::error FLW 961 "Legalizing the flops moved out of the cell-table columns failed: $message"
}
set left 0
foreach inst $moved {
  if { [column_of $columns [$inst getBBox]] != "" } {
    incr left
  }
}
if { $left } {
  utl::error FLW 962 "$left of [llength $moved] flops are still in a cell-table column after legalization."
}
puts "detail_place_post_hook: [llength $moved] flops legalized outside the columns,\
  [llength $locked] other cells held in the columns"
utl::info FLW 963 "Placement violations [check_placement -verbose]."
