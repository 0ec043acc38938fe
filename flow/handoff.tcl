# Hand-off views of one corner

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)
set handoff $::env(HANDOFF_DIR)
set source_name [file tail $::env(HANDOFF_ODB)]

# Extract the parasitics of this corner
# ASAP7 has one set of extraction rules, so every corner gets the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff/rance_egr_$corner.spef
read_spef -corner $corner $handoff/rance_egr_$corner.spef
puts "handoff: $corner parasitics written"

# Read the functional constraints without the port drivers and scan case
# A timing model counts the driver of the clock port into every arc, which
# makes hold at the next level look better than flat timing. Scan enable is
# left free so that the model also holds the scan port arcs.
set ::clock_tree_built 1
set handle [open $::env(FUNC_SDC_FILE)]
set sdc_text [read $handle]
close $handle
set constraints [regsub -all -line {^set_driving_cell .*$} $sdc_text {}]
set constraints [regsub -all -line {^set_case_analysis .*$} $constraints {}]
eval $constraints

# Count port paths through a macro
# The memory views are typical only, so an arc through a macro would be an
# estimate at this corner.
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "direction != internal"]
set through_macros [llength [find_timing_paths -from [all_inputs] -to $macro_pins -group_path_count 1000]]
incr through_macros [llength [find_timing_paths -from [all_inputs] -through $macro_pins -group_path_count 1000]]
incr through_macros [llength [find_timing_paths -through $macro_pins -to [all_outputs] -group_path_count 1000]]
puts "handoff: $through_macros port paths through macros at $corner"

# Write the timing model, marked as an estimate
set liberty $handoff/rance_egr_$corner.lib
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name rance_egr_$corner $liberty
set handle [open $liberty]
set model [read $handle]
close $handle
set handle [open $liberty w]
puts $handle "/* Written by flow/handoff.tcl from $source_name at the [string toupper $corner] corner. */"
puts $handle "/* An estimate: the standard cells are at [string toupper $corner], the memory macros have typical views only,"
puts $handle "   and $through_macros port paths pass through a macro. Clock ports carry the block's insertion delay. */"
puts -nonewline $handle $model
close $handle
puts "handoff: timing model written to $liberty"

# Put the port drivers back
# The budgets count from the mean register clock with the driver of the clock
# port, as sign-off measures it.
foreach line [regexp -all -line -inline {^set_driving_cell .*$} $sdc_text] {
  eval $line
}

# Measure the mean register clock arrival of the routed tree
set clock_arrival(clk) [mean_clock_arrival clk]
set clock_arrival(hclk) [mean_clock_arrival hclk]
foreach clock {clk hclk} {
  if { $clock_arrival($clock) <= 0 } {
    utl::error FLW 910 "No mean arrival of $clock: the clock tree is not built or not propagated."
  }
  puts [format "handoff: %s mean register clock arrival %.1f ps at %s" $clock $clock_arrival($clock) $corner]
}

# Write a mode's constraints with plain port delays
# An input delay at the pin is the budget plus the mean arrival, and an output
# delay the budget less the mean arrival, so the SDC names no register pin and
# needs no script of the flow.
proc write_plain_sdc {mode source target} {
  global clock_arrival corner source_name
  set handle [open $source]
  set text [read $handle]
  close $handle
  set text [regsub {if \{ \[info exists ::clock_tree_built\] && \$::clock_tree_built \} \{\n\s*set_propagated_clock \[all_clocks\]\n\}} \
    $text {set_propagated_clock [all_clocks]}]
  set lines {}
  set title [lindex [split $text "\n"] 0]
  lappend lines "$title, port delays at the pins for the [string toupper $corner] corner"
  lappend lines "# Written by flow/handoff.tcl from constraints/[file tail $source] and $source_name. Do not edit."
  lappend lines [format "# Mean register clock arrival: clk %.1f ps, hclk %.1f ps." \
    $clock_arrival(clk) $clock_arrival(hclk)]
  set delays 0
  foreach line [lrange [split $text "\n"] 1 end] {
    if { [regexp {^source .*sdc\.tcl$} $line] || [regexp {^set (fabric_)?outside \[at_mean_arrival} $line] } {
      continue
    }
    if { [regexp {^# Port budgets from the mean register clock arrival(.*)$} $line -> rest] } {
      lappend lines "# Port budgets moved from the mean register clock arrival to the pins$rest"
      continue
    }
    if { [regexp {^(set_(input|output)_delay) \{\*\}\$(fabric_)?outside -(max|min) (\S+) (.*)$} $line \
        -> command direction fabric side budget rest] } {
      set clock [expr {$fabric == "" ? "clk" : "hclk"}]
      set sign [expr {$direction == "input" ? 1 : -1}]
      set delay [expr {$budget + $sign * $clock_arrival($clock)}]
      lappend lines [format "%s -clock %s -%s %.1f %s" $command $clock $side $delay $rest]
      incr delays
      continue
    }
    if { [regexp {outside|at_mean_arrival|reference_pin|/opt/} $line] } {
      utl::error FLW 911 "$source: cannot write a plain form of: $line"
    }
    lappend lines $line
  }
  set handle [open $target w]
  puts $handle [join $lines "\n"]
  close $handle
  puts "handoff: $mode constraints with $delays port delays written to $target"
}

# Write the constraints of both modes
write_plain_sdc func $::env(FUNC_SDC_FILE) $handoff/rance_egr_func_$corner.sdc
write_plain_sdc shift $::env(SHIFT_SDC_FILE) $handoff/rance_egr_shift_$corner.sdc

# Write the abstract and the netlist once
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $handoff/rance_egr.lef

  # Cover the whole outline with the obstructions
  # The abstract writer ends them at the core's east edge, which left a strip
  # of 1.08 um open on every layer.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set handle [open $handoff/rance_egr.lef]
  set abstract [read $handle]
  close $handle
  if { ![regexp -indices {\n  OBS\n.*?\n  END\n} $abstract span] } {
    utl::error FLW 912 "The abstract has no obstructions."
  }
  set obstructions [regsub -all {RECT [^;]*;} [string range $abstract {*}$span] $outline]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if { ![string match "*LAYER $layer ;*" $obstructions] } {
      utl::error FLW 913 "The abstract has no obstruction on $layer."
    }
  }
  set handle [open $handoff/rance_egr.lef w]
  puts -nonewline $handle [string replace $abstract {*}$span $obstructions]
  close $handle
  write_verilog -remove_cells [find_physical_only_masters] $handoff/rance_egr.v
  puts "handoff: abstract and netlist written"
}
puts "handoff: $corner views written to $handoff"
