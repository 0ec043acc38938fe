# Port register clock gates

# Each clock gate drives a tree of its own below the register tree, and the
# tree builder balances those trees only roughly: the output stages of the
# ports came 55 ps early to 42 ps late. Sign-off holds port registers within
# 5% of the period (47 ps) of the mean register clock, so a gate whose port
# registers miss their aim by more than 12 ps at SS is hung on the register
# tree net that brings them to it. Input registers aim 20 ps early and output
# registers 20 ps late, because a port's hold budget is 0 and its setup
# budget leaves a few hundred picoseconds. A gate that clocks both kinds aims
# as its majority. The registers keep their own tree below the gate.

# Find the registers on port paths
# Each cone is followed through combinational cells and stops at registers,
# clock gates and macros. Scan enable, clocks and resets reach every flop and
# are left out.
proc sequential { master } {
  return [expr { [$master isBlock] || [string match *DFF* [$master getName]]
                 || [string match SDF* [$master getName]] || [string match ICG* [$master getName]] }]
}
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL"
       || [$bterm getName] in {scan_en clk hclk rst_n hresetn} } {
    continue
  }
  set side [expr { [$bterm getIoType] == "INPUT" ? "in" : "out" }]
  set nets [list $net]
  set seen [dict create [$net getId] 1]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ($side == "in") == [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [sequential $master] } {
        if { ![$master isBlock] && ![string match ICG* [$master getName]] } {
          dict lappend port_registers [$inst getName] $side
        }
        continue
      }
      foreach other [$inst getITerms] {
        if { ($side == "in") != [$other isOutputSignal] || [$other getNet] == "NULL"
             || [[$other getNet] getSigType] != "SIGNAL" } {
          continue
        }
        set next [$other getNet]
        if { ![dict exists $seen [$next getId]] } {
          dict set seen [$next getId] 1
          lappend nets $next
        }
      }
    }
  }
}

# Collect the register clock pins below a gate's output
proc gate_registers { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUFx* $master] } {
        set next [[$inst findITerm Y] getNet]
        if { $next != "NULL" } {
          lappend nets $next
        }
      } elseif { ![string match ICG* $master] && ![[$inst getMaster] isBlock] } {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Take out buffers left driving nothing
proc remove_dead_buffers { net } {
  while { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]] } {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Find the gates of port registers and their error at SS
set register_mean_slow [mean_arrival $register_pins slow max]
set port_gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if { $output == "NULL" } {
    continue
  }
  set registers [gate_registers $output]
  set inputs 0
  set outputs 0
  foreach iterm $registers {
    set name [[$iterm getInst] getName]
    if { [dict exists $port_registers $name] } {
      set sides [dict get $port_registers $name]
      incr inputs [expr { "in" in $sides }]
      incr outputs [expr { "out" in $sides }]
    }
  }
  if { $inputs + $outputs < 16 } {
    continue
  }
  set clock_pins [lmap iterm $registers { pin_name $iterm }]
  set mean [mean_arrival $clock_pins slow max]
  if { $mean == "" } {
    continue
  }
  set target [expr { $inputs >= $outputs ? -20 : 20 }]
  set error [expr { $mean - $register_mean_slow - $target }]
  puts "post_cts: [$inst getName] clocks $inputs input and $outputs output registers,\
    [format %+.1f [expr { $mean - $register_mean_slow }]] ps from the mean at SS"
  if { abs($error) > 12 } {
    lappend port_gates [list $inst $clock_pins $target $error]
  }
}

# Move each such gate to a tree net, measure, and move again
# The wire to the new net is estimated at SS and then measured. A gate keeps
# the best net measured after three rounds.
set tree [tree_nets [$block findNet [lindex $::macro_clock_pins 0 2]]]
set slow_arrivals {}
foreach entry $tree {
  lassign $entry net driver sinks
  dict set slow_arrivals [$driver getId] [clock_arrival [pin_name $driver] slow max]
}
set left_nets {}
foreach entry $port_gates {
  lassign $entry inst clock_pins target error
  set clock_pin [$inst findITerm CLK]
  set original [$clock_pin getNet]
  set aim [expr { [clock_arrival [pin_name $clock_pin] slow max] - $error }]
  set best [list $original [expr { abs($error) }]]
  set tried [list [$original getName]]
  for { set round 0 } { $round < 3 } { incr round } {
    set net [pick_tree_net $clock_pin $tree $slow_arrivals $aim $tried 100 0 0.003 0.1]
    if { $net == "" } {
      break
    }
    lappend tried [$net getName]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set error [expr { [mean_arrival $clock_pins slow max] - $register_mean_slow - $target }]
    if { abs($error) < [lindex $best 1] } {
      set best [list $net [expr { abs($error) }]]
    }
    if { abs($error) <= 8 } {
      break
    }
    set aim [expr { $aim - $error }]
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 0]
  lappend left_nets $original
  estimate_parasitics -placement
  puts "post_cts: [$inst getName] on [[lindex $best 0] getName], registers\
    [format %+.1f [expr { [mean_arrival $clock_pins slow max] - $register_mean_slow }]] ps from the mean at SS"
}

# Remove the balancing buffers that drove only a moved gate
foreach net $left_nets {
  remove_dead_buffers $net
}
estimate_parasitics -placement
