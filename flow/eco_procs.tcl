# Procedures of the routed database ECO (flow/eco.tcl)

# Extract, write and read parasitics for each corner
proc extract_corners { name } {
  set start [clock seconds]
  if { [catch { extract_parasitics -ext_model_file $::env(RCX_RULES) } message] } {
    error "eco: extraction failed: $message"
  }
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  if { ![file exists $spef] } {
    error "eco: no parasitics written to $spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "eco: extracted $spef in [expr { [clock seconds] - $start }] s"
}

# Print slack and limit figures
proc report_figures { label } {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set figures [dict create \
    setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    hold_slow [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
    hold_fast [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  puts [format "eco: %s: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps at slow, %.1f ps at fast,\
    %d max-slew and %d max-capacitance violations" $label \
    [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_slow] \
    [dict get $figures hold_fast] [dict get $figures slew] [dict get $figures capacitance]]
  return $figures
}

# Record masters, places and net pins
proc instance_states { block } {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Tell whether two masters differ only in threshold voltage
# ASAP7 cells of one function and size have the same footprint, pins and
# obstructions at every threshold voltage; only the implant layers differ.
# A cell that changes only its threshold keeps its place and its wires.
proc same_footprint { old new } {
  if { [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] } {
    return 0
  }
  set old_pins [dict create]
  foreach mterm [$old getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set old_pins [$mterm getName] [lsort $boxes]
  }
  foreach mterm [$new getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if { ![dict exists $old_pins [$mterm getName]]
         || [dict get $old_pins [$mterm getName]] != [lsort $boxes] } {
      return 0
    }
    dict unset old_pins [$mterm getName]
  }
  return [expr { [dict size $old_pins] == 0 }]
}

# Swap clock gates whose enable misses setup to SLVT
# Clock gates are dont-use for the repair, since the clock tree hook picks
# them, so the repair never changes one. A gate whose enable check misses the
# stage's setup margin takes the SLVT cell of its size. Its enable setup at SS
# is 7 to 14 ps shorter (ICGx2 at 40 to 80 ps of enable slew and 20 to 80 ps
# of clock slew: 39.3 to 55.7 ps against 52.3 to 66.5 ps in the Liberty
# tables), and it keeps its footprint.
proc swap_gate_thresholds { block margin } {
  set swapped {}
  foreach pin [get_pins */ENA] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { $inst == "NULL" } {
      error "eco: no instance $name in the database"
    }
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^(ICG\w+_ASAP7_75t)_(L|R)$} $master_name -> base] } {
      continue
    }
    set new_master [[ord::get_db] findMaster ${base}_SL]
    if { $new_master == "NULL" } {
      error "eco: no SLVT cell for the clock gate master $master_name"
    }
    set slack [get_property $pin slack_max]
    if { ![string is double -strict $slack] || $slack >= $margin } {
      continue
    }
    $inst swapMaster $new_master
    lappend swapped "$name ($master_name, enable slack $slack ps)"
  }
  return $swapped
}

# Copy the router's messages to a log of their own
# DRT-1231 names the pin whose access failed, and only the log carries it.
proc route_in_detail { arguments log_file tee_command label } {
  set start [clock seconds]
  $tee_command $log_file
  set result [catch { detailed_route {*}$arguments } message]
  utl::teeFileEnd
  puts "eco: $label in [expr { [clock seconds] - $start }] s"
  return [list $result $message]
}
