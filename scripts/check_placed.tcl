# Placed database checks

set failures 0
proc report_check {name passed detail} {
  global failures
  if { $passed } {
    puts "check_placed: $name: PASS $detail"
  } else {
    puts "check_placed: $name: FAIL $detail"
    incr failures
  }
}

# Read the libraries and the database
suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_placed: $::env(CHECK_ODB) with [file tail $::env(CHECK_SDC)]"

# Make every object query in the constraints fatal when it matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::strict_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::strict_COMMAND {*}$args]
    if { ![llength $found] && [lsearch -exact $args -quiet] < 0 } {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}

# Read the constraints
set sdc_error ""
if { [catch { source $::env(CHECK_SDC) } sdc_error] } {
  report_check "constraints read" 0 $sdc_error
} else {
  report_check "constraints read" 1 "every query matched"
}

# Look for unconstrained endpoints
# Scan inputs left open until the chains are stitched are counted apart.
set stitched 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if { $scan_input != "NULL" && [$scan_input getNet] != "NULL" } {
    incr stitched
  }
}
set open_scan_inputs 0
set problems {}
foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  set objects {}
  foreach object [lrange $problem 1 end] {
    if { !$stitched && [string match */SI $object] } {
      incr open_scan_inputs
    } else {
      lappend objects $object
    }
  }
  if { [llength $objects] } {
    lappend problems "[lindex $problem 0] [lrange $objects 0 4]"
  }
}
report_check "constrained endpoints" [expr {![llength $problems]}] \
  "($open_scan_inputs open scan inputs not yet stitched) [join $problems {; }]"

# Check the macros
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if { ![$inst isFixed] } {
    lappend bad_macros "[$inst getName] not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
    || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend bad_macros "[$inst getName] outside the die"
  }
  if { $grid > 0 && ($x % $grid || $y % $grid) } {
    lappend bad_macros "[$inst getName] off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend bad_macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
report_check "macro placement" [expr {[llength $macros] == 24 && ![llength $bad_macros]}] \
  "([llength $macros] macros) [join $bad_macros {; }]"

# Check the supply connections
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr open_pins
      if { $open_pins <= 10 } {
        puts "check_placed: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
report_check "supply pins" [expr {$open_pins == 0}] "($open_pins pins off their supply net)"

# Check the grid, macros included
# Standard cells are not yet legal after global placement, so the grid is
# checked as at the floorplan.
foreach net {VDD VSS} {
  set passed [expr {![catch { check_power_grid -net $net -floorplanning } message]}]
  report_check "power grid $net" $passed [expr {$passed ? "(every shape and macro connected)" : $message}]
}

if { $failures } {
  puts "check_placed: FAIL ($failures)"
  exit 1
}
puts "check_placed: PASS"
