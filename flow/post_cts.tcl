# Macro clocks and timing repair after the tree

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

# Read the constraints with the tree in place
# The port budgets follow the tree, so they are taken again from its mean
# register arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS_TCL)

# Arrival of a rising clock edge at a pin, in ps, at one corner
proc clock_arrival { pin corner side { clock_name clk } } {
  sta::worst_slack_cmd $side
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]
         || $path_corner != $corner || $clock != $clock_name } {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if { $found == "" || ($side == "min" ? $time < $found : $time > $found) } {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Find the buffered nets below each macro clock net
# Only buffers are followed, so a net found here carries the clock unchanged.
# Sinks are counted at registers only, because the clock gates sit on a
# tree of their own that arrives earlier.
proc tree_nets { root } {
  set nets [list $root]
  set found {}
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    set sinks 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [string match BUFx* [$master getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      } elseif { ![$master isBlock] && ![string match ICG* [$master getName]] } {
        incr sinks
      }
    }
    if { $driver != "NULL" } {
      lappend found [list $net $driver $sinks]
    }
  }
  return $found
}

proc pin_name { iterm } {
  return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc distance_um { iterm_a iterm_b } {
  lassign [$iterm_a getAvgXY] - xa ya
  lassign [$iterm_b getAvgXY] - xb yb
  return [expr { (abs($xa - $xb) + abs($ya - $yb)) / double($::dbu) }]
}

# Find the mean register arrival at FF
# Early arrival at the launching registers against late arrival at the
# macro is what the hold check of a ring macro input sees.
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if { ![[$inst getMaster] isBlock] } {
    lappend register_pins [sta::get_full_name $pin]
  }
}
proc mean_arrival { pins corner side } {
  set total 0.0
  set count 0
  foreach pin $pins {
    set time [clock_arrival $pin $corner $side]
    if { $time != "" } {
      set total [expr { $total + $time }]
      incr count
    }
  }
  return [expr { $count ? $total / $count : "" }]
}
set register_mean [mean_arrival $register_pins fast min]

# Set the ring macros' offset against the registers that launch the broadcast
# The offset pays for the hold of the broadcast into the macros, so it is
# taken from the mean clock of the registers whose names match
# RING_OFFSET_REFERENCE, the return input data registers. On route 6's
# placement their mean lay within 1 ps of the mean of all registers at FF.
# Route 5's extracted clocks put the macros 130 ps ahead of those registers
# at SS, since the two branches scale differently from FF to SS.
set broadcast_pins {}
foreach pin $register_pins {
  if { [string match $::env(RING_OFFSET_REFERENCE) [string map {\\ {}} $pin]] } {
    lappend broadcast_pins $pin
  }
}
if { [llength $broadcast_pins] == 0 } {
  utl::error FLW 971 "No register clock pin matches RING_OFFSET_REFERENCE $::env(RING_OFFSET_REFERENCE)."
}
set broadcast_mean [mean_arrival $broadcast_pins fast min]
set ring_target [expr { $broadcast_mean - $::env(RING_OFFSET_FF) }]
puts "post_cts: mean register arrival at FF [format %.1f $register_mean] ps over [llength $register_pins] pins,\
  [format %.1f $broadcast_mean] ps over the [llength $broadcast_pins] broadcast registers,\
  ring macro target [format %.1f $ring_target] ps"

# Drive each macro from a buffer of its own
# The buffer stands at the macro's clock pins, so the long wire back to the
# tree carries only the buffer's input. Its input goes to the tree net nearby
# whose arrival best meets the target: the register mean for the cell-table
# and FIFO macros, and the specification's offset ahead of it for the ring
# macros. The delay of the buffer and wire is estimated and then measured. A
# macro more than 8 ps off is moved with the measured error taken off its
# target, for up to four rounds, and keeps the best net measured.
set tree [tree_nets [$block findNet [lindex $::macro_clock_pins 0 2]]]
set driver_arrival {}
foreach entry $tree {
  lassign $entry net driver sinks
  dict set driver_arrival [$driver getId] [clock_arrival [pin_name $driver] fast max]
}
# Pick the tree net within reach whose arrival at a pin comes nearest a target
# The estimate adds a fixed delay and a wire term in the square of the
# distance to the net's driver arrival, and the cost adds a little per um so
# that the nearer of two nets wins. With a stage delay, a net may also be
# taken through up to max_stages delay buffers, each estimated at that delay
# and costing stage_cost more. The result is the net and the number of
# stages; an exclude entry of net:stages leaves out that net with that number
# of stages only.
proc pick_tree_net { iterm tree arrivals target exclude reach base factor weight
                     { stage_delay 0 } { max_stages 0 } { stage_cost 0 } } {
  set best ""
  foreach entry $tree {
    lassign $entry net driver sinks
    set arrival [dict get $arrivals [$driver getId]]
    set length [distance_um $iterm $driver]
    if { $arrival == "" || $length > $reach || [$net getName] in $exclude
         || [string match macro_clk_* [$net getName]] } {
      continue
    }
    for { set stages 0 } { $stages <= $max_stages } { incr stages } {
      if { "[$net getName]:$stages" in $exclude } {
        continue
      }
      set estimate [expr { $arrival + $base + $factor * $length * $length + $stages * $stage_delay }]
      set cost [expr { abs($estimate - $target) + $weight * $length + $stages * $stage_cost }]
      if { $best == "" || $cost < [lindex $best 1] } {
        set best [list $net $cost $stages]
      }
    }
  }
  return [list [lindex $best 0] [lindex $best 2]]
}
set macro_pins [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name mterm_name
  set inst [$block findInst $inst_name]
  dict lappend macro_pins $inst_name [$inst findITerm $mterm_name]
}
set targets {}
set aims {}
set macro_buffers {}
set index 0
dict for {inst_name iterms} $macro_pins {
  set iterm [lindex $iterms 0]
  if { [[[$iterm getInst] getMaster] getName] == "fakeram7_64x256" } {
    set target $ring_target
  } else {
    set target $register_mean
  }
  set net [lindex [pick_tree_net $iterm $tree $driver_arrival $target {} 120 15 0.00166 0.05] 0]
  lassign [$iterm getAvgXY] - x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] macro_clkbuf_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block macro_clk_$index]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach pin $iterms {
    $pin connect $output
  }
  [$buffer findITerm A] connect $net
  dict set macro_buffers $iterm [$buffer findITerm A]
  dict set targets $iterm $target
  dict set aims $iterm $target
  incr index
}
set best_nets {}
for { set round 0 } { $round < 4 } { incr round } {
  estimate_parasitics -placement
  set errors {}
  dict for {iterm input} $macro_buffers {
    dict set errors $iterm [expr { [clock_arrival [pin_name $iterm] fast max] - [dict get $targets $iterm] }]
  }
  set moved 0
  dict for {iterm error} $errors {
    set input [dict get $macro_buffers $iterm]
    set net [$input getNet]
    if { ![dict exists $best_nets $iterm] || abs($error) < [lindex [dict get $best_nets $iterm] 1] } {
      dict set best_nets $iterm [list $net [expr { abs($error) }]]
    }
    if { abs($error) <= 8 } {
      continue
    }
    dict set aims $iterm [expr { [dict get $aims $iterm] - $error }]
    set better [lindex [pick_tree_net $iterm $tree $driver_arrival [dict get $aims $iterm] [list [$net getName]] \
      120 15 0.00166 0.05] 0]
    $input disconnect
    $input connect $better
    incr moved
  }
  puts "post_cts: round $round moved $moved macros, errors [lmap error [dict values $errors] {format %.0f $error}] ps"
}

# Keep the best net measured for each macro
dict for {iterm best} $best_nets {
  set input [dict get $macro_buffers $iterm]
  $input disconnect
  $input connect [lindex $best 0]
}
estimate_parasitics -placement
dict for {iterm input} $macro_buffers {
  set pin [pin_name $iterm]
  puts "post_cts: $pin from [[$input getNet] getName], FF late arrival [format %.1f [clock_arrival $pin fast max]] ps"
}

# Move far registers to the nearest leaf of their own tree
# The tree builder can leave a register far from the other sinks of its net.
# In route 4 two registers hung 97 um from their drivers, one of them straight
# on an upper net of a clock gate's tree, with clock pin slews of 78.8 and
# 97.8 ps at SS. A register more than 40 um from its driver moves to the
# nearest net below the same gate or root that drives registers and no
# buffers, when that net's driver is at least 20 um nearer.
proc tree_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    if { ![string match BUFx* [[$inst getMaster] getName]] } {
      return $net
    }
    set input [[$inst findITerm A] getNet]
    if { $input == "NULL" } {
      return $net
    }
    set net $input
  }
}
proc drives_buffers { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "INPUT"
         && [string match BUFx* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}
set far_registers {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if { ![[[$iterm getInst] getMaster] isBlock] && $driver != "NULL"
       && [distance_um $iterm $driver] > 40.0 } {
    lappend far_registers $iterm
  }
}
foreach iterm $far_registers {
  set net [$iterm getNet]
  set distance [distance_um $iterm [$net getFirstOutput]]
  set best ""
  set best_distance [expr { $distance - 20.0 }]
  foreach entry [tree_nets [tree_root $net]] {
    lassign $entry leaf driver sinks
    if { $sinks == 0 || $leaf == $net || [string match macro_clk_* [$leaf getName]]
         || [drives_buffers $leaf] } {
      continue
    }
    set leaf_distance [distance_um $iterm $driver]
    if { $leaf_distance < $best_distance } {
      set best $leaf
      set best_distance $leaf_distance
    }
  }
  if { $best == "" } {
    puts "post_cts: [pin_name $iterm] stays [format %.1f $distance] um from its driver"
    continue
  }
  $iterm disconnect
  $iterm connect $best
  puts "post_cts: [pin_name $iterm] moved from [$net getName] ([format %.1f $distance] um)\
    to [$best getName] ([format %.1f $best_distance] um)"
}
estimate_parasitics -placement

# Balance the clock branches against the register tree
source $::env(CLOCK_BALANCE_TCL)

# Order the scan chains again by clock leaf
# Chains ordered before the tree link flops on different branches, and each
# such link needs hold buffers against the skew and the derate of the
# branches. The chains keep their flops and ends.
set ::scan_restitch 1
source $::env(SCAN_STITCH_TCL)
estimate_parasitics -placement

# Save the tree before repair
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Buffer scan enable and every other net over its slew or load limit
repair_design

# Repair setup at SS, then hold at SS and FF
# Setup repair is bounded because the clock-gate enables arrive against the
# early clock of their gates, about 230 ps short after the tree, and repair
# can't close them by sizing. Left unbounded it never reaches hold repair.
repair_timing_helper -setup -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
repair_timing_helper -hold
set result [catch { detailed_placement } message]
if { $result != 0 } {
  write_db $::env(RESULTS_DIR)/4_1_error.odb
  error "Detailed placement failed after timing repair: $message"
}
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report timing and the clock tree
foreach corner {slow fast} {
  puts "post_cts: $corner setup WNS [sta::format_time [sta::worst_slack_scene $corner max] 1] ps,\
    TNS [sta::format_time [sta::total_negative_slack_scene_cmd $corner max] 1] ps,\
    hold WNS [sta::format_time [sta::worst_slack_scene $corner min] 1] ps"
}
set ::clock_report_file $::env(REPORTS_DIR)/4_cts_clock.rpt
source $::env(CLOCK_REPORT_TCL)
