# Write and read slack of the ring macros

# The ring macros take their clock ahead of the registers by the ring macro
# offset (specification, Ring macro offset). An earlier macro clock takes
# time from the write side, the broadcast into the macro's data, address and
# enable pins, and gives it to the read side, from the macro's read pins to
# the word-position registers. This report gives, for each ring macro, the
# worst setup slack at SS and the worst hold slack at FF on both sides, and
# for the whole set the change of offset that makes the worse of the two
# setup sides largest: half the difference of the worst write and the worst
# read slack. A positive change means the macros may take their clock that
# much earlier.

# Load the database when run on its own
# RING_REPORT_ODB and RING_REPORT_SDC name files in the results folder, and
# RING_REPORT_SPEF, when set, extracted parasitics for both corners.
# Without it, wires are estimated from the placement.
if { [ord::get_db_block] == "NULL" } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design [file tail $::env(RING_REPORT_ODB)] [file tail $::env(RING_REPORT_SDC)]
  set ::clock_tree_built 1
  source $::env(FUNC_SDC_FILE)
  set_propagated_clock [all_clocks]
  if { [info exists ::env(RING_REPORT_SPEF)] } {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RING_REPORT_SPEF)
    }
    set ::ring_report_parasitics "extracted ([file tail $::env(RING_REPORT_SPEF)])"
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set ::ring_report_parasitics "estimated from the placement"
  }
}
if { ![info exists ::ring_report_parasitics] } {
  set ::ring_report_parasitics "those of the session"
}
if { ![info exists ::ring_report_file] } {
  set ::ring_report_file $::env(REPORTS_DIR)/ring_slack.rpt
}
set ::ring_report_channel [open $::ring_report_file w]

proc ring_line { text } {
  puts $::ring_report_channel $text
  puts "ring_slack: $text"
}

# Worst slack of the paths that the arguments select, in ps
# A selection without a constrained path is an error, so that a renamed pin
# never reads as slack.
proc worst_slack { label args } {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    error "ring_slack: no constrained path for $label"
  }
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# The ring macros are the 16 instances of the 64x256 memory
set macro_cells [dict create]
foreach cell [get_cells -filter "ref_name == fakeram7_64x256" *] {
  dict set macro_cells [get_full_name $cell] $cell
}
set macros [lsort -dictionary [dict keys $macro_cells]]
if { [llength $macros] != 16 } {
  error "ring_slack: found [llength $macros] ring macros, expected 16"
}

ring_line "parasitics $::ring_report_parasitics"
ring_line "macro: write setup SS, read setup SS, write hold FF, read hold FF (ps)"
set write_worst ""
set read_worst ""
foreach macro $macros {
  set inputs {}
  set clock_pin ""
  foreach pin [get_pins -of_objects [dict get $macro_cells $macro]] {
    set name [get_full_name $pin]
    if { [get_property $pin direction] != "input" } {
      continue
    }
    if { [string match */clk $name] } {
      set clock_pin $pin
    } else {
      lappend inputs $pin
    }
  }
  if { $clock_pin == "" || [llength $inputs] == 0 } {
    error "ring_slack: $macro has no clock pin or no input pins"
  }
  set write_setup [worst_slack "$macro write setup" -to $inputs -path_delay max -scenes slow]
  set read_setup [worst_slack "$macro read setup" -from $clock_pin -path_delay max -scenes slow]
  set write_hold [worst_slack "$macro write hold" -to $inputs -path_delay min -scenes fast]
  set read_hold [worst_slack "$macro read hold" -from $clock_pin -path_delay min -scenes fast]
  ring_line [format "%s: %.1f, %.1f, %.1f, %.1f" $macro $write_setup $read_setup $write_hold $read_hold]
  if { $write_worst == "" || $write_setup < $write_worst } {
    set write_worst $write_setup
  }
  if { $read_worst == "" || $read_setup < $read_worst } {
    set read_worst $read_setup
  }
}
ring_line [format "worst write setup %.1f ps, worst read setup %.1f ps, offset change %+.1f ps" \
  $write_worst $read_worst [expr { ($write_worst - $read_worst) / 2.0 }]]
close $::ring_report_channel
