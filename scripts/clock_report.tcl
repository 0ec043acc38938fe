# Clock tree report

# Load the database when run on its own
# In a flow step the design, the constraints and the parasitics are already
# in the session.
if { [ord::get_db_block] == "NULL" } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design [file tail $::env(CLOCK_REPORT_ODB)] [file tail $::env(CLOCK_REPORT_SDC)]
  set ::clock_tree_built 1
  source $::env(FUNC_SDC_FILE)
  if { [info exists ::env(CLOCK_REPORT_SPEF)] } {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(CLOCK_REPORT_SPEF)
    }
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
if { ![info exists ::clock_report_file] } {
  set ::clock_report_file $::env(REPORTS_DIR)/clock.rpt
}
set ::clock_report_channel [open $::clock_report_file w]

proc report_line { text } {
  puts $::clock_report_channel $text
  puts "clock_report: $text"
}

# Arrival of a rising edge at a clock pin (scripts/clock_arrival.tcl)
source [file join [file dirname [info script]] clock_arrival.tcl]

# Slew of a rising edge at a clock pin, in ps
proc pin_slew { pin corner } {
  set vertex [lindex [$pin vertices] 0]
  return [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 3]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Sort the clock pins into registers, ring macros and other macros
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if { ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    lappend register_pins $pin
  }
}
set ring_pins {}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "CLOCK" } {
      continue
    }
    set pin [sta::find_pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    if { [[$inst getMaster] getName] == "fakeram7_64x256" } {
      lappend ring_pins $pin
    } else {
      lappend macro_pins $pin
    }
  }
}
report_line "[llength $register_pins] register clock pins, [llength $ring_pins] ring macro pins,\
  [llength $macro_pins] other macro pins"

# Count the hold buffers
# The repair names each buffer it inserts for hold "hold" and a number.
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^hold\d+$} [$inst getName]] } {
    incr hold_buffers
  }
}
report_line "$hold_buffers hold buffers"

# Find the port registers
source [file join [file dirname [info script]] port_registers.tcl]
set port_names [dict keys [find_port_registers [ord::get_db_block]]]
set port_pins {}
foreach name $port_names {
  set pin [sta::find_pin [string map {\\ {}} $name]/CLK]
  if { $pin == "" } {
    error "clock_report: port register $name has no CLK pin"
  }
  lappend port_pins $pin
}
set port_window [expr { 0.05 * [sta::time_sta_ui [[sta::find_clock clk] period]] }]

# Measure each corner
# The flow loads SS and FF. TT is measured in a run of its own with
# CORNERS=typical and TYPICAL_LIB_FILES naming the TT views.
set failures 0
foreach corner $::env(CORNERS) {
  set early {}
  set late {}
  set slews {}
  foreach pin $register_pins {
    set min_arrival [pin_arrival $pin $corner min]
    set max_arrival [pin_arrival $pin $corner max]
    if { $min_arrival == "" || $max_arrival == "" } {
      continue
    }
    set clock [lindex $max_arrival 1]
    dict lappend early $clock [lindex $min_arrival 0]
    dict lappend late $clock [lindex $max_arrival 0]
    dict lappend slews $clock [pin_slew $pin $corner]
  }

  # Insertion delay, skew and slew of each clock
  foreach clock [dict keys $late] {
    set late_times [dict get $late $clock]
    set early_times [dict get $early $clock]
    set slew_times [dict get $slews $clock]
    report_line [format "%s %s: %d registers, insertion mean %.1f ps (early %.1f to late %.1f),\
      skew %.1f ps, clock pin slew mean %.1f max %.1f ps" \
      $corner $clock [llength $late_times] [mean $late_times] \
      [tcl::mathfunc::min {*}$early_times] [tcl::mathfunc::max {*}$late_times] \
      [expr { [tcl::mathfunc::max {*}$late_times] - [tcl::mathfunc::min {*}$late_times] }] \
      [mean $slew_times] [tcl::mathfunc::max {*}$slew_times]]
  }
  if { ![dict exists $early clk] } {
    report_line "$corner: FAIL no propagated arrival at the clk registers"
    incr failures
    continue
  }

  # Port registers against their own mean
  # Sign-off's window is 5% of the period around the port registers' mean.
  set port_times {}
  foreach pin $port_pins {
    set max_arrival [pin_arrival $pin $corner max]
    if { $max_arrival != "" && [lindex $max_arrival 1] == "clk" } {
      dict set port_times [sta::get_full_name $pin] [lindex $max_arrival 0]
    }
  }
  set port_mean [mean [dict values $port_times]]
  set outside 0
  set worst_pin ""
  set worst 0.0
  dict for {name time} $port_times {
    set deviation [expr { $time - $port_mean }]
    if { abs($deviation) > $port_window } {
      incr outside
    }
    if { abs($deviation) > abs($worst) } {
      set worst $deviation
      set worst_pin $name
    }
  }
  report_line [format "%s port registers: %d on clk, mean %.1f ps, %d beyond %.2f ps, worst %+.1f ps at %s" \
    $corner [dict size $port_times] $port_mean $outside $port_window $worst $worst_pin]

  # Ring macro offset against the register tree
  # The offset is the mean early register arrival less the late macro
  # arrival, which is what a ring macro input's hold check sees.
  set register_early [mean [dict get $early clk]]
  set register_late [mean [dict get $late clk]]
  set offsets {}
  foreach pin [concat $ring_pins $macro_pins] {
    set max_arrival [pin_arrival $pin $corner max]
    if { $max_arrival == "" } {
      report_line "$corner: FAIL no propagated clock at [sta::get_full_name $pin]"
      incr failures
      continue
    }
    set offset [expr { $register_early - [lindex $max_arrival 0] }]
    set nominal [expr { $register_late - [lindex $max_arrival 0] }]
    set slew [pin_slew $pin $corner]
    report_line [format "%s %s: late arrival %.1f ps, ahead of the registers by %.1f ps (%.1f late to late), slew %.1f ps" \
      $corner [sta::get_full_name $pin] [lindex $max_arrival 0] $offset $nominal $slew]
    if { [lsearch -exact $ring_pins $pin] >= 0 } {
      lappend offsets $offset
    }
  }
  if { [llength $offsets] } {
    report_line [format "%s ring macro offset: mean %.1f ps, range %.1f to %.1f ps over %d macros" \
      $corner [mean $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $offsets]]
  }
}
close $::clock_report_channel
if { $failures } {
  error "clock_report: $failures clock measurements could not be made"
}
