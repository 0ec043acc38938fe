# Hand-off trial at the next level

set handoff $::env(HANDOFF_DIR)
set work $::env(TRIAL_DIR)
set corner $::env(TRIAL_CORNER)
set corner_name [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set flat [expr {[info exists ::env(TRIAL_FLAT)] && $::env(TRIAL_FLAT) == 1}]
file mkdir $work

# Build the macro list with the set-up script of the set
puts "trial: [exec bash $handoff/tech_setup.sh $work/kit]"
source $work/kit/macros.tcl

# Read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $kit_macro_lefs {
  read_lef $lef
}

# Read the timing views of this corner
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${corner_name}_nldm_*.lib*]] {
  read_liberty $lib
}
foreach lib $kit_macro_libs {
  read_liberty $lib
}

# Read the block as the chip sees it
# In the flat trial the block is its netlist with its parasitics, else its
# abstract and timing model inside a top of its own.
if { $flat } {
  read_verilog $handoff/rance_egr.v
  link_design rance_egr
  read_spef $handoff/rance_egr_$corner.spef
} else {
  read_lef $handoff/rance_egr.lef
  read_liberty $handoff/rance_egr_$corner.lib

  # Write a top with the block's ports, taken from the netlist
  set handle [open $handoff/rance_egr.v]
  set header [read $handle 200000]
  close $handle
  set declarations [regexp -all -line -inline {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?\w+;} $header]
  set names {}
  foreach declaration $declarations {
    lappend names [string trimright [lindex $declaration end] ";"]
  }
  set handle [open $work/rance_egr_top.v w]
  puts $handle "module rance_egr_top ([join $names {, }]);"
  foreach declaration $declarations {
    puts $handle "  [string trim $declaration]"
  }
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  puts $handle "  rance_egr u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  puts "trial: top with [llength $names] ports written to $work/rance_egr_top.v"
  read_verilog $work/rance_egr_top.v
  link_design rance_egr_top

  # Place the block in a small top die
  initialize_floorplan -die_area {0 0 640 200} -core_area {20 20 620 180} -site asap7sc7p5t
  set inst [[ord::get_db_block] findInst u_block]
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient R0
  $inst setLocation [expr {30 * $dbu}] [expr {30 * $dbu}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "trial: outline %.3f x %.3f um, placed at (%.3f, %.3f) to (%.3f, %.3f) R0" \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]

  # Check the obstructions over the outline
  foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    set covered($layer) [expr {[$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 \
      && [$obstruction xMax] >= [$master getWidth] && [$obstruction yMax] >= [$master getHeight]}]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set state [expr {[info exists covered($layer)] ? ($covered($layer) ? "whole outline" : "part") : "none"}]
    puts "trial: obstruction $layer: $state"
  }

  # Read the pins of the abstract
  set width [$master getWidth]
  set height [$master getHeight]
  set supply {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend shapes [list [[$geometry getTechLayer] getName] [$geometry xMin] [$geometry yMin] \
          [$geometry xMax] [$geometry yMax]]
      }
    }
    if { [$mterm getSigType] in {POWER GROUND} } {
      dict set supply [$mterm getName] $shapes
      continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set abstract_pin([$mterm getName]) [list $side $layer $x $y [llength $shapes]]
  }
  dict for {name shapes} $supply {
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    puts "trial: supply pin $name: [llength $shapes] shapes on $layers"
  }

  # Compare the pins with the pin order file
  set handle [open $handoff/pin_order.csv]
  set ordered {}
  foreach line [split [read $handle] "\n"] {
    if { $line == "" || [string match "#*" $line] || [string match "side,*" $line] } {
      continue
    }
    lassign [split $line ","] side order name layer x y
    dict set ordered $name [list $side $order $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  close $handle
  set matched 0
  set differing {}
  dict for {name row} $ordered {
    lassign $row side order layer x y
    if { ![info exists abstract_pin($name)] } {
      lappend differing "$name missing from the abstract"
      continue
    }
    lassign $abstract_pin($name) found_side found_layer found_x found_y count
    if { $found_side == $side && $found_layer == $layer && $found_x == $x && $found_y == $y && $count == 1 } {
      incr matched
    } else {
      lappend differing [format "%s %s %s (%.3f, %.3f), file %s %s (%.3f, %.3f)" $name $found_side $found_layer \
        [expr {$found_x / double($dbu)}] [expr {$found_y / double($dbu)}] $side $layer \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  foreach name [array names abstract_pin] {
    if { ![dict exists $ordered $name] } {
      lappend differing "$name missing from the pin order file"
    }
  }
  puts "trial: pins as in the pin order file: $matched of [dict size $ordered], differing [llength $differing]"

  # Count the differing pins by port
  set groups {}
  foreach line $differing {
    dict incr groups [regsub {\[\d+\]$} [lindex $line 0] {}]
  }
  dict for {prefix count} $groups {
    puts "trial: differing $prefix: $count"
  }
  foreach line [lrange [lsort -dictionary $differing] 0 9] {
    puts "trial: differing pin $line"
  }

  # Compare the order along each edge
  foreach side {south east north west} {
    set key [expr {$side in {south north} ? 2 : 3}]
    set file_order {}
    dict for {name row} $ordered {
      if { [lindex $row 0] == $side } {
        lappend file_order [list $name [lindex $row 1]]
      }
    }
    set abstract_order {}
    foreach name [array names abstract_pin] {
      if { [lindex $abstract_pin($name) 0] == $side } {
        lappend abstract_order [list $name [lindex $abstract_pin($name) $key]]
      }
    }
    set file_order [lmap item [lsort -integer -index 1 $file_order] {lindex $item 0}]
    set abstract_order [lmap item [lsort -integer -index 1 $abstract_order] {lindex $item 0}]
    set common_file [lmap name $file_order {expr {$name in $abstract_order ? $name : [continue]}}]
    set common_abstract [lmap name $abstract_order {expr {$name in $file_order ? $name : [continue]}}]
    puts "trial: $side edge order [expr {$abstract_order == $file_order ? "agrees" : "differs"}]\
      ([llength $abstract_order] pins in the abstract, [llength $file_order] in the file),\
      order of the [llength $common_file] pins in both [expr {$common_abstract == $common_file ? "agrees" : "differs"}]"
  }

  # Report the insertion delay that the model gives
  set handle [open $handoff/rance_egr_$corner.lib]
  set model [read $handle]
  close $handle
  foreach clock {clk hclk} {
    set start [string first "pin(\"$clock\")" $model]
    set times {}
    foreach arc {min_clock_tree_path max_clock_tree_path} {
      set at [string first $arc $model $start]
      if { $start < 0 || $at < 0 || ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} $model -> time] } {
        set time none
      }
      lappend times $time
    }
    puts "trial: $clock insertion in the model, rise: early [lindex $times 0] ps, late [lindex $times 1] ps"
  }
}

# Read the constraints of the set
source $handoff/rance_egr_func_$corner.sdc

# Report port slack by interface
set interfaces {
  bufreq_* 425 out
  bufret* 425 in
  {link_req_valid link_req_cell*} 470 out
  link_rsp_next* 470 in
  wrprog_* 470 in
  {desc*_valid desc*_data*} 470 in
  desc*_ready 470 out
  {tx*_valid tx*_data* tx*_start tx*_end tx*_empty* tx*_error tx*_meta*} 375 out
  tx*_ready 375 in
  {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready hresetn} 2000 in
  {ahb_hreadyout ahb_hresp ahb_hrdata*} 2000 out
}
set view [expr {$flat ? "flat" : "model"}]
foreach {pattern budget direction} $interfaces {
  set ports [get_ports $pattern]
  set slacks {}
  foreach side {max min} {
    if { $direction == "in" } {
      set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1]
    }
    lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts [format "trial: %s %s %-40s %-3s budget %6s ps  setup slack %8s ps  hold slack %8s ps" \
    $view $corner_name [lindex $pattern 0] $direction $budget {*}$slacks]
}

puts "trial: $view $corner_name done"
