# Threshold swaps for slew and hold on the extracted routed block

# Procedures of the repair before fill (flow/route_repair.tcl). A cell takes
# another threshold voltage of its own footprint, so no cell moves and no
# wire changes, and the extracted parasitics stand. From slow to fast the
# ASAP7 thresholds are RVT (_R), LVT (_L) and SLVT (_SL). Each swap is kept
# only if the block's figures allow it, and undone otherwise.

# The master of the same function and size at the next threshold, or ""
proc vt_neighbour { master_name direction } {
  set order {R L SL}
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem vt] } {
    return ""
  }
  set index [expr { [lsearch $order $vt] + ($direction == "faster" ? 1 : -1) }]
  if { $index < 0 || $index >= [llength $order] } {
    return ""
  }
  set name $stem[lindex $order $index]
  set old [[ord::get_db] findMaster $master_name]
  set new [[ord::get_db] findMaster $name]
  if { $new == "NULL" || ![same_footprint $old $new] } {
    return ""
  }
  return $name
}

# The odb terminal of an STA pin of a cell, or NULL for a port
proc pin_db_iterm { pin } {
  if { [string first / [get_full_name $pin]] < 0 } {
    return "NULL"
  }
  return [sta::sta_to_db_pin $pin]
}

# The odb instance that drives the net of an STA pin
proc pin_driver_db_inst { pin } {
  set iterm [pin_db_iterm $pin]
  if { $iterm == "NULL" } {
    return "NULL"
  }
  if { [$iterm isOutputSignal] } {
    return [$iterm getInst]
  }
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return "NULL"
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return "NULL"
  }
  return [$driver getInst]
}

# Apply a list of swaps {name old new ...} to the block, each checked to
# find its cell at the old master and to keep the cell's footprint
proc apply_swaps { block swaps } {
  foreach swap $swaps {
    lassign $swap name old new
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      error "route_repair: no cell $name"
    }
    if { [[$inst getMaster] getName] != $old } {
      error "route_repair: $name is [[$inst getMaster] getName], not $old"
    }
    set old_master [[ord::get_db] findMaster $old]
    set new_master [[ord::get_db] findMaster $new]
    if { $new_master == "NULL" || ![same_footprint $old_master $new_master] } {
      error "route_repair: $new is not $old at another threshold voltage"
    }
    $inst swapMaster $new_master
  }
}

# Read a swap file, one Tcl list a line
proc read_swaps { file_name } {
  set handle [open $file_name]
  set swaps [split [string trim [read $handle]] "\n"]
  close $handle
  return $swaps
}

# Cells of the clock tree and clock gates keep their thresholds, so that the
# clock arrivals stay as balanced
proc clock_driver { inst } {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Pins over their slew limit at any corner, read from the violator report
# Every line is read: a line that is neither a header nor a violation stops
# the stage.
proc parse_slew_violators { text } {
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if { $line == "" || $line == "max slew" || [string match "Pin *Limit*Slew*Slack" $line]
         || [regexp {^-+$} $line] || [string match "Scene*" $line] } {
      continue
    }
    if { [regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)$} $line -> name] } {
      if { [lsearch -exact $pins $name] < 0 } {
        lappend pins $name
      }
      continue
    }
    error "route_repair: unparsed line in the slew report: $line"
  }
  return $pins
}

proc slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  return [parse_slew_violators [sta::redirect_string_end]]
}

# Swap an instance and keep the swap if accept_swap allows the new figures
proc try_swap { inst new_name before accept } {
  set old_master [$inst getMaster]
  $inst swapMaster [[ord::get_db] findMaster $new_name]
  set after [block_figures]
  if { [{*}$accept $before $after] } {
    return $after
  }
  $inst swapMaster $old_master
  return ""
}

# Slew: a faster driver, kept if the slew count falls, setup holds its
# margin and no hold total at either corner grows
proc accept_slew_swap { margin before after } {
  return [expr { [dict get $after slew] < [dict get $before slew]
                 && [dict get $after capacitance] <= [dict get $before capacitance]
                 && [dict get $after setup_wns] >= min($margin, [dict get $before setup_wns])
                 && [dict get $after hold_slow_tns] >= [dict get $before hold_slow_tns]
                 && [dict get $after hold_fast_tns] >= [dict get $before hold_fast_tns] }]
}

proc repair_slew_by_vt { margin swaps_var } {
  upvar $swaps_var swaps
  set figures [block_figures]
  set tried [dict create]
  for { set pass 1 } { $pass <= 4 && [dict get $figures slew] > 0 } { incr pass } {
    set kept 0
    set seen [dict create]
    foreach name [slew_violators] {
      set pin [sta::find_pin $name]
      if { $pin == "NULL" } {
        error "route_repair: no pin $name"
      }
      set inst [pin_driver_db_inst $pin]
      if { $inst == "NULL" || [dict exists $tried [$inst getName]] || [dict exists $seen [$inst getName]]
           || [clock_driver $inst] } {
        continue
      }
      dict set seen [$inst getName] 1
      set old_name [[$inst getMaster] getName]
      set new_name [vt_neighbour $old_name faster]
      if { $new_name == "" } {
        dict set tried [$inst getName] 1
        continue
      }
      set after [try_swap $inst $new_name $figures [list accept_slew_swap $margin]]
      if { $after != "" } {
        lappend swaps [list [$inst getName] $old_name $new_name slew]
        set figures $after
        incr kept
      } else {
        dict set tried [$inst getName] 1
      }
    }
    puts "route_repair: slew pass $pass: $kept drivers swapped faster, [dict get $figures slew] slew violations left"
    if { $kept == 0 } {
      break
    }
  }
}

# Hold: a slower cell on a failing hold path, kept if the hold totals grow
# at neither corner's cost, setup holds its margin and no slew is added
proc accept_hold_swap { margin before after } {
  return [expr { [dict get $after hold_fast_tns] >= [dict get $before hold_fast_tns]
                 && [dict get $after hold_slow_tns] >= [dict get $before hold_slow_tns]
                 && ([dict get $after hold_fast_tns] > [dict get $before hold_fast_tns]
                     || [dict get $after hold_slow_tns] > [dict get $before hold_slow_tns])
                 && [dict get $after setup_wns] >= min($margin, [dict get $before setup_wns])
                 && [dict get $after slew] <= [dict get $before slew]
                 && [dict get $after capacitance] <= [dict get $before capacitance] }]
}

proc repair_hold_by_vt { margin swaps_var } {
  upvar $swaps_var swaps
  set figures [block_figures]
  set tried [dict create]
  for { set pass 1 } { $pass <= 4 } { incr pass } {
    if { [dict get $figures hold_fast_tns] >= 0 && [dict get $figures hold_slow_tns] >= 0 } {
      break
    }
    # The paths are read in full before any swap, since a swap frees them
    set candidates {}
    foreach scene {fast slow} {
      foreach path_end [find_timing_paths -path_delay min -scenes $scene \
                          -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
          set iterm [pin_db_iterm $pin]
          if { $iterm != "NULL" && [$iterm isOutputSignal] && ![clock_driver [$iterm getInst]] } {
            set name [[$iterm getInst] getName]
            if { ![dict exists $tried $name] && [lsearch -exact $candidates $name] < 0 } {
              lappend candidates $name
            }
          }
        }
      }
    }
    set kept 0
    foreach name $candidates {
      set inst [[ord::get_db_block] findInst $name]
      set old_name [[$inst getMaster] getName]
      set new_name [vt_neighbour $old_name slower]
      if { $new_name == "" } {
        dict set tried $name 1
        continue
      }
      set after [try_swap $inst $new_name $figures [list accept_hold_swap $margin]]
      if { $after != "" } {
        lappend swaps [list $name $old_name $new_name hold]
        set figures $after
        incr kept
      } else {
        dict set tried $name 1
      }
    }
    puts [format "route_repair: hold pass %d: %d cells swapped slower, hold WNS %.1f ps (TNS %.1f ps) at slow,\
      %.1f ps (TNS %.1f ps) at fast" $pass $kept [dict get $figures hold_slow_wns] \
      [dict get $figures hold_slow_tns] [dict get $figures hold_fast_wns] [dict get $figures hold_fast_tns]]
    if { $kept == 0 } {
      break
    }
  }
}

# Port registers beyond the sign-off window of their own mean clock
# Sign-off holds the clock of every port register within 5% of the period of
# the port registers' mean, at each corner. The stage's constraints carry no
# OCV derates, and on route 7 sign-off read the worst port register 46.8 ps
# from the mean at SS where this measure gives 39.2 ps, so the window here is
# narrower by ROUTE_REPAIR_PORT_MARGIN. Returns a dict of corner to a list of
# {pin deviation} beyond the window, and the excess over it in all.
set route_repair_scripts [file join [file dirname [file dirname [file normalize [info script]]]] scripts]
source [file join $route_repair_scripts clock_arrival.tcl]
source [file join $route_repair_scripts port_registers.tcl]

proc port_clock_pins { } {
  set pins {}
  foreach name [dict keys [find_port_registers [ord::get_db_block]]] {
    set pin [sta::find_pin [string map {\\ {}} $name]/CLK]
    if { $pin == "" || $pin == "NULL" } {
      error "route_repair: port register $name has no CLK pin"
    }
    lappend pins $pin
  }
  return $pins
}

proc port_outliers { pins } {
  set window [expr { 0.05 * [sta::time_sta_ui [[sta::find_clock clk] period]] - $::env(ROUTE_REPAIR_PORT_MARGIN) }]
  set outliers [dict create]
  set excess 0.0
  foreach corner {slow fast} {
    set times [dict create]
    foreach pin $pins {
      set arrival [pin_arrival $pin $corner max]
      if { $arrival != "" && [lindex $arrival 1] == "clk" } {
        dict set times $pin [lindex $arrival 0]
      }
    }
    if { [dict size $times] == 0 } {
      error "route_repair: no clk arrival at the port registers at $corner"
    }
    set mean [expr { [tcl::mathop::+ {*}[dict values $times]] / double([dict size $times]) }]
    set list {}
    dict for {pin time} $times {
      set deviation [expr { $time - $mean }]
      if { abs($deviation) > $window } {
        lappend list [list $pin $deviation]
        set excess [expr { $excess + abs($deviation) - $window }]
      }
    }
    dict set outliers $corner $list
  }
  return [list $outliers $excess]
}

# The clock cells from a register's clock pin up to the clock port: the
# buffers, inverters and clock gates whose output leads to it
proc clock_chain { iterm } {
  set chain {}
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 40 && $net != "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] || [string match INV* $master] } {
      set input [$inst findITerm A]
    } elseif { [string match ICG* $master] } {
      set input [$inst findITerm CLK]
    } else {
      break
    }
    lappend chain $inst
    set net [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
  }
  return $chain
}

# Port clock: the clock cells above early port registers take a slower
# threshold and those above late ones a faster one, the cells above the most
# of them first, so that a late or early branch moves as a whole. A cell
# above registers of both kinds is left alone. A swap is kept if the port
# registers' excess over the window falls, setup keeps its margin and no hold
# total or slew count grows. Each trial times the block again, about a
# minute at 4 threads on route 8, so at most ROUTE_REPAIR_PORT_CANDIDATES
# cells are tried in a pass, and there are two passes.
proc repair_port_skew_by_vt { margin swaps_var } {
  upvar $swaps_var swaps
  set pins [port_clock_pins]
  set figures [block_figures]
  lassign [port_outliers $pins] outliers excess
  set tried [dict create]
  for { set pass 1 } { $pass <= 2 && $excess > 0 } { incr pass } {
    # The cells above the registers beyond the window, read before any swap
    set early [dict create]
    set late [dict create]
    dict for {corner list} $outliers {
      foreach entry $list {
        lassign $entry pin deviation
        foreach inst [clock_chain [pin_db_iterm $pin]] {
          if { $deviation < 0 } {
            dict incr early [$inst getName]
          } else {
            dict incr late [$inst getName]
          }
        }
      }
    }
    set candidates {}
    foreach {counts direction other} [list $early slower $late $late faster $early] {
      dict for {name count} $counts {
        if { ![dict exists $other $name] && ![dict exists $tried $name] } {
          lappend candidates [list $name $direction $count]
        }
      }
    }
    set candidates [lrange [lsort -integer -decreasing -index 2 $candidates] \
                      0 [expr { $::env(ROUTE_REPAIR_PORT_CANDIDATES) - 1 }]]
    set kept 0
    foreach candidate $candidates {
      lassign $candidate name direction
      dict set tried $name 1
      set inst [[ord::get_db_block] findInst $name]
      set old_name [[$inst getMaster] getName]
      set new_name [vt_neighbour $old_name $direction]
      if { $new_name == "" } {
        continue
      }
      set old_master [$inst getMaster]
      $inst swapMaster [[ord::get_db] findMaster $new_name]
      set after [block_figures]
      lassign [port_outliers $pins] after_outliers after_excess
      if { $after_excess < $excess
           && [dict get $after setup_wns] >= min($margin, [dict get $figures setup_wns])
           && [dict get $after hold_slow_tns] >= [dict get $figures hold_slow_tns]
           && [dict get $after hold_fast_tns] >= [dict get $figures hold_fast_tns]
           && [dict get $after slew] <= [dict get $figures slew] } {
        lappend swaps [list $name $old_name $new_name port_clock]
        set figures $after
        set outliers $after_outliers
        set excess $after_excess
        incr kept
        puts [format "route_repair: port clock: %s %s to %s, %.1f ps over the window in all" \
                $name $old_name $new_name $excess]
        # A kept cell may take one more step the next pass
        dict unset tried $name
      } else {
        $inst swapMaster $old_master
      }
    }
    puts [format "route_repair: port clock pass %d: %d of %d cells swapped, %d and %d port registers beyond\
      the window at slow and fast, %.1f ps over it in all" $pass $kept [llength $candidates] \
      [llength [dict get $outliers slow]] [llength [dict get $outliers fast]] $excess]
    if { $kept == 0 } {
      break
    }
  }
  return [list [llength [dict get $outliers slow]] [llength [dict get $outliers fast]] $excess]
}
