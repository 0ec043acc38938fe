# Scan enable timing check

# Read the libraries, the database and the constraints
suppress_message STA 1212
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
puts "check_scan_enable: $::env(CHECK_ODB) with [file tail $::env(CHECK_SDC)]"
if { [catch { source $::env(CHECK_SDC) } message] } {
  puts "check_scan_enable: constraints read: FAIL $message"
  puts "check_scan_enable: FAIL"
  exit 1
}
set block [ord::get_db_block]
estimate_parasitics -placement

# Sort the scan enable pins by cell and clock
proc pin_clock { pin } {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock name]
  }
  return [lsort -unique $names]
}

set groups {"clk flops" "hclk flops" "clk gates" "hclk gates"}
foreach group $groups {
  set pins($group) {}
}
set unsorted {}
foreach enable [get_pins -quiet */SE] {
  set cell [$enable instance]
  set master [get_property $cell ref_name]
  if { [string match SDF* $master] } {
    set kind flops
  } elseif { [string match ICG* $master] } {
    set kind gates
  } else {
    continue
  }
  set clocks [pin_clock [$cell find_pin CLK]]
  set group "[lindex $clocks 0] $kind"
  if { [llength $clocks] == 1 && $group in $groups } {
    lappend pins($group) $enable
  } else {
    lappend unsorted "[get_full_name $cell] ($clocks)"
  }
}
foreach group $groups {
  puts "check_scan_enable: [llength $pins($group)] SE pins on $group"
}

# Find the paths from scan enable to each group
# A check counts only when scan enable starts on the same clock as the
# capturing cell and the path is a setup or hold check. Paths under the
# crossing bounds or any other exception are left out.
set failures 0
set scan_enable [get_ports scan_en]
foreach group $groups {
  set clock [lindex $group 0]
  set count [llength $pins($group)]
  foreach side {max min} {
    set check [expr {$side == "max" ? "setup" : "hold"}]
    set timed [dict create]
    set worst ""
    set worst_pin ""
    if { $count } {
      set ends [find_timing_paths -from $scan_enable -to $pins($group) -path_delay $side \
        -group_path_count [expr {4 * $count}] -endpoint_path_count 4 -unique_paths_to_endpoint]
    } else {
      set ends {}
    }
    foreach end $ends {
      if { ![$end is_check] || [$end is_path_delay] } {
        continue
      }
      set start_clock [get_property $end startpoint_clock]
      set end_clock [get_property $end endpoint_clock]
      if { $start_clock == "" || $end_clock == "" } {
        continue
      }
      if { [get_property $start_clock name] != $clock || [get_property $end_clock name] != $clock } {
        continue
      }
      set pin [get_full_name [$end pin]]
      set slack [$end slack]
      dict set timed $pin 1
      if { $worst == "" || $slack < $worst } {
        set worst $slack
        set worst_pin $pin
      }
    }
    set found [dict size $timed]
    set passed [expr {$count > 0 && $found == $count && $worst != "" && $worst >= 0}]
    set result [expr {$passed ? "PASS" : "FAIL"}]
    if { $worst == "" } {
      set detail "no $check path from scan_en on $clock"
    } else {
      set detail "worst slack [sta::format_time $worst 1] ps at $worst_pin"
    }
    puts "check_scan_enable: $check to $group: $result ($found of $count pins timed) $detail"
    if { !$passed } {
      incr failures
    }
  }
}

# Every scan flop and clock gate must be on one of the two clocks
set passed [expr {![llength $unsorted]}]
puts "check_scan_enable: clocks of the scan cells: [expr {$passed ? "PASS" : "FAIL"}]\
  ([llength $unsorted] on no single clock) [lrange $unsorted 0 4]"
if { !$passed } {
  incr failures
}

if { $failures } {
  puts "check_scan_enable: FAIL ($failures)"
  exit 1
}
puts "check_scan_enable: PASS"
