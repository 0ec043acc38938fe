# Clock branch balance

# Each clock gate drives a tree of its own, and the tree builder balances
# those trees against the register tree only roughly: after route 2's tree the
# registers of one gate arrived together within 10 ps, but the gates' means
# lay from 60 ps early to 83 ps late against the mean register clock at SS.
# The free register tree has its own spread, and the descriptor input
# registers at the west end arrived up to 71 ps late. Every gate, and every
# leaf buffer that clocks port registers, is therefore hung on the register
# tree net that brings its registers to their aim, within 8 ps.
# Port branches aim 30 ps early when they clock more input than output port
# registers, since a port shares no clock path with its registers and its
# hold budget of 0 then leaves them about 30 ps of OCV to cover at FF, and
# 10 ps late otherwise, which keeps output hold at the next level and costs
# the paths into them little. A leaf is a port branch if it clocks any port
# register, a gate or the control column's spine only if port registers are
# at least half of its registers. Other branches aim at the mean. Sign-off
# holds port registers within 5% of the period (47 ps) of their own mean.

# Find the registers on port paths
source $::env(PROJECT_DIR)/scripts/port_registers.tcl
set port_registers [find_port_registers $block]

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

# Count the input and output port registers among clock pins
proc port_sides { iterms port_registers } {
  set inputs 0
  set outputs 0
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    if { [dict exists $port_registers $name] } {
      set sides [dict get $port_registers $name]
      incr inputs [expr { "in" in $sides }]
      incr outputs [expr { "out" in $sides }]
    }
  }
  return [list $inputs $outputs]
}

# Find the branches on the core clock tree and their error
# A branch is a clock gate, or a leaf buffer of the free tree whose
# registers include a port register or lie far from the mean.
set ::register_mean_slow [mean_arrival $register_pins slow max]
set ::register_mean_fast [mean_arrival $register_pins fast max]
set ::corner_ratio [expr { $::register_mean_slow / $::register_mean_fast }]

# Error of a branch against its aim, in ps at SS
# The error is the mean of the SS error and the FF error scaled to SS by the
# ratio of the mean register clocks. Aimed at SS alone, route 4's spine hung
# on a tree net behind a long wire, whose delay does not shrink at FF as cell
# delay does, and a descriptor input register below it came 44 ps after the
# mean at FF.
proc branch_error { pins target } {
  set slow [mean_arrival $pins slow max]
  set fast [mean_arrival $pins fast max]
  if { $slow == "" || $fast == "" } {
    return ""
  }
  set slow_error [expr { $slow - $::register_mean_slow - $target }]
  set fast_error [expr { ($fast - $::register_mean_fast) * $::corner_ratio - $target }]
  return [expr { ($slow_error + $fast_error) / 2 }]
}

# Offsets of a branch from the mean register clock at SS and FF, for the log
proc branch_offsets { pins } {
  set slow [mean_arrival $pins slow max]
  set fast [mean_arrival $pins fast max]
  if { $slow == "" || $fast == "" } {
    return ""
  }
  return [format "%+.1f ps at SS and %+.1f ps at FF" [expr { $slow - $::register_mean_slow }] \
    [expr { $fast - $::register_mean_fast }]]
}
set tree [tree_nets [$block findNet [lindex $::macro_clock_pins 0 2]]]
set slow_arrivals {}
foreach entry $tree {
  lassign $entry net driver sinks
  dict set slow_arrivals [$driver getId] [clock_arrival [pin_name $driver] slow max]
}
set tree_net_names [lmap entry $tree { [lindex $entry 0] getName }]
set branches {}
set left_nets {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set input [[$inst findITerm CLK] getNet]
  if { $output == "NULL" || $input == "NULL" || [$input getName] ni $tree_net_names } {
    continue
  }
  set registers [gate_registers $output]
  lassign [port_sides $registers $port_registers] inputs outputs
  lappend branches [list [$inst findITerm CLK] $output $registers $inputs $outputs 0.5]
}
set leaves {}
foreach entry $tree {
  lassign $entry net driver sinks
  set registers {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] || [string match BUFx* [$master getName]] || [string match ICG* [$master getName]] } {
      set leaf 0
      break
    }
    lappend registers $iterm
  }
  if { $leaf && [llength $registers] && [string match BUFx* [[[$driver getInst] getMaster] getName]] } {
    lappend leaves [list [$driver getInst] $net $registers]
  }
}

# Give the control column a spine of its own
# The H-tree divides the block by geometry, so the control column, 1,800
# registers in a 40 um strip at the west edge, hung on level-6 buffers at
# x = 80 um with 92 um of wire to each leaf, and its leaves came 44 to 85 ps
# late. No earlier tree net lies within reach of them. The free leaves in the
# column are therefore hung on spine buffers fed from one root buffer, and
# the spine is balanced as one branch. A spine buffer takes at most 12
# leaves, taken in order of height. With one buffer for each quarter of the
# column, route 4's second buffer drove 46 leaves at 61.5 ps of slew, and a
# descriptor input register below it came 44 ps after the mean register
# clock at FF.
set column_x1 [expr { [[$block getCoreArea] xMin] + round(45 * $::dbu) }]
set spine_registers {}
set spine_leaves {}
set free_leaves {}
foreach leaf $leaves {
  lassign $leaf inst net registers
  lassign [[$inst findITerm Y] getAvgXY] - x y
  if { $x < $column_x1 } {
    lappend spine_leaves [list $y $leaf]
    lappend spine_registers {*}$registers
  } else {
    lappend free_leaves $leaf
  }
}
set spine_outputs {}
if { [llength $spine_leaves] } {
  set spine_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set root [odb::dbInst_create $block $root_master spine_clkbuf_root]
  set root_net [odb::dbNet_create $block spine_clk_root]
  $root_net setSigType CLOCK
  [$root findITerm Y] connect $root_net
  [$root findITerm A] connect [[[lindex $spine_leaves 0 1 0] findITerm A] getNet]
  set spine_leaves [lmap entry [lsort -integer -index 0 $spine_leaves] { lindex $entry 1 }]
  set count [llength $spine_leaves]
  set groups [expr { ($count + 11) / 12 }]
  set sum_x 0
  set sum_y 0
  for { set group 0 } { $group < $groups } { incr group } {
    set group_leaves [lrange $spine_leaves [expr { $group * $count / $groups }] \
      [expr { ($group + 1) * $count / $groups - 1 }]]
    set group_x 0
    set group_y 0
    foreach leaf $group_leaves {
      lassign [[lindex $leaf 0] getLocation] x y
      incr group_x $x
      incr group_y $y
    }
    set group_x [expr { $group_x / [llength $group_leaves] }]
    set group_y [expr { $group_y / [llength $group_leaves] }]
    set spine [odb::dbInst_create $block $spine_master spine_clkbuf_$group]
    set spine_net [odb::dbNet_create $block spine_clk_$group]
    $spine_net setSigType CLOCK
    [$spine findITerm Y] connect $spine_net
    [$spine findITerm A] connect $root_net
    $spine setLocation $group_x $group_y
    $spine setPlacementStatus PLACED
    incr sum_x $group_x
    incr sum_y $group_y
    foreach leaf $group_leaves {
      lassign $leaf inst net registers
      set input [$inst findITerm A]
      lappend left_nets [$input getNet]
      $input disconnect
      $input connect $spine_net
      lappend spine_outputs [$net getName]
    }
    puts "clock_balance: spine buffer $group drives [llength $group_leaves] column leaves"
  }
  $root setLocation [expr { $sum_x / $groups }] [expr { $sum_y / $groups }]
  $root setPlacementStatus PLACED
  estimate_parasitics -placement
  lassign [port_sides $spine_registers $port_registers] inputs outputs
  lappend branches [list [$root findITerm A] $root_net $spine_registers $inputs $outputs 0.5]
}

# Take the other leaves of port registers as branches
# A leaf without port registers is a branch too when its registers lie more
# than 30 ps from the mean. Route 8's tree hung one leaf of the walker and
# counter registers 132 um from its parent behind a long-wire buffer, and its
# 66 registers came up to 80 ps after the mean register clock at SS, which
# doubled the skew of route 7's tree.
foreach leaf $free_leaves {
  lassign $leaf inst net registers
  lassign [port_sides $registers $port_registers] inputs outputs
  if { $inputs + $outputs > 0 } {
    lappend branches [list [$inst findITerm A] $net $registers $inputs $outputs 0]
    continue
  }
  set error [branch_error [lmap iterm $registers { pin_name $iterm }] 0]
  if { $error != "" && abs($error) > 30 } {
    lappend branches [list [$inst findITerm A] $net $registers $inputs $outputs 0]
  }
}
set branch_state {}
foreach branch $branches {
  lassign $branch input_pin output registers inputs outputs share
  set clock_pins [lmap iterm $registers { pin_name $iterm }]
  if { $inputs + $outputs == 0 || $inputs + $outputs < $share * [llength $registers] } {
    set target 0
  } else {
    set target [expr { $inputs >= $outputs ? -30 : 10 }]
  }
  set error [branch_error $clock_pins $target]
  if { $error == "" } {
    continue
  }
  set inst [$input_pin getInst]
  set original [$input_pin getNet]
  puts "clock_balance: [$inst getName] clocks [llength $registers] registers ($inputs input,\
    $outputs output), [branch_offsets $clock_pins] from the mean"
  dict set branch_state [$inst getId] [dict create inst $inst pin $input_pin pins $clock_pins \
    target $target error $error start_error $error original $original best $original \
    best_error [expr { abs($error) }] stages {} best_stages 0 \
    tried [list [$original getName] [$output getName]]]
}

# Move the branches to tree nets in rounds
# Each round measures the tree and the branch inputs, then moves every branch
# still more than 8 ps off, estimates the wires once and measures all
# branches. No timing is read between moves, since every read after an edit
# times the whole block again. A moved branch is driven by a buffer of its
# own that stands at the driver of the tree net it taps, so the tap adds one
# buffer input to that net. Hung straight on the net, the branch's wire
# slowed every register below it and the errors grew from round to round.
# A net takes at most one new tap a round, within 120 um of the branch. No
# branch taps the net below another branch, which could close a loop. A
# branch keeps the best net measured after four rounds. The branches furthest
# off choose first, because they have the fewest nets to choose from. In the
# order of the list, two clock gates of port 3's retire unit took the gate
# tree's leaf that two port leaves needed in clock tree 9's first trial, and
# the leaves ended 74 and 83 ps late at SS.
set branch_outputs [concat [lmap branch $branches { [lindex $branch 1] getName }] $spine_outputs]
set balance_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set balance_index 0
proc place_at_driver { inst net } {
  lassign [[$net getFirstOutput] getAvgXY] - x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Put delay buffers between a branch's balance buffer and the branch
# A branch whose nets within reach all come too early takes the early net
# through up to four BUFx12 stages beside its balance buffer, estimated at
# 20 ps each at SS. On route 6's placement the balance could bring three port
# leaves at the north end of port 3's channel only to the gate tree's leaf,
# which took two of them 87 and 92 ps ahead of the mean register clock at SS,
# or to a register net behind a long-wire buffer, which left the third 79 ps
# late. A stage costs the branch budget of 8 ps in the choice, so that only a
# branch that can't meet its aim otherwise takes one, since each adds clock
# path that no other branch shares.
set ::delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::delay_index 0
proc set_delay_stages { state count } {
  set block [ord::get_db_block]
  set pin [dict get $state pin]
  set buffer [dict get $state buffer]
  $pin disconnect
  foreach stage [dict get $state stages] {
    set output [[$stage findITerm Y] getNet]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
  }
  lassign [$buffer getLocation] x y
  set net [[$buffer findITerm Y] getNet]
  set stages {}
  for { set index 0 } { $index < $count } { incr index } {
    set stage [odb::dbInst_create $block $::delay_master balance_delay_$::delay_index]
    set output [odb::dbNet_create $block balance_delay_clk_$::delay_index]
    incr ::delay_index
    $output setSigType CLOCK
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $output
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    lappend stages $stage
    set net $output
  }
  $pin connect $net
  dict set state stages $stages
  return $state
}
for { set round 0 } { $round < 4 } { incr round } {
  set taken {}
  foreach entry $tree {
    lassign $entry net driver sinks
    dict set slow_arrivals [$driver getId] [clock_arrival [pin_name $driver] slow max]
  }
  set aims {}
  dict for {id state} $branch_state {
    set error [dict get $state error]
    if { abs($error) <= 8 } {
      continue
    }
    set arrival [clock_arrival [pin_name [dict get $state pin]] slow max]
    if { $arrival == "" } {
      puts "clock_balance: no clock arrival at [pin_name [dict get $state pin]], branch left in place"
      continue
    }
    dict set aims $id [expr { $arrival - $error }]
  }
  set moved 0
  set order [lmap {id aim} $aims { list $id [expr { abs([dict get $branch_state $id error]) }] }]
  foreach entry [lsort -real -decreasing -index 1 $order] {
    set id [lindex $entry 0]
    set aim [dict get $aims $id]
    set state [dict get $branch_state $id]
    set clock_pin [dict get $state pin]
    lassign [pick_tree_net $clock_pin $tree $slow_arrivals $aim \
      [concat [dict get $state tried] $taken $branch_outputs] 120 25 0.003 0.1 20 4 8] net stages
    if { $net == "" } {
      continue
    }
    lappend taken [$net getName]
    dict lappend state tried [$net getName]:$stages
    if { ![dict exists $state buffer] } {
      set buffer [odb::dbInst_create $block $balance_master balance_clkbuf_$balance_index]
      set output [odb::dbNet_create $block balance_clk_$balance_index]
      $output setSigType CLOCK
      [$buffer findITerm Y] connect $output
      $clock_pin disconnect
      $clock_pin connect $output
      dict set state buffer $buffer
      incr balance_index
    }
    set buffer [dict get $state buffer]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    place_at_driver $buffer $net
    set state [set_delay_stages $state $stages]
    dict set branch_state $id $state
    incr moved
  }
  if { $moved == 0 } {
    break
  }
  estimate_parasitics -placement
  set worst 0.0
  dict for {id state} $branch_state {
    set error [branch_error [dict get $state pins] [dict get $state target]]
    if { $error == "" } {
      continue
    }
    dict set state error $error
    if { abs($error) < [dict get $state best_error] } {
      if { [dict exists $state buffer] } {
        dict set state best [[[dict get $state buffer] findITerm A] getNet]
        dict set state best_stages [llength [dict get $state stages]]
      } else {
        dict set state best [dict get $state original]
        dict set state best_stages 0
      }
      dict set state best_error [expr { abs($error) }]
    }
    dict set branch_state $id $state
    set worst [expr { max($worst, abs($error)) }]
  }
  puts "clock_balance: round $round moved $moved branches, worst error [format %.1f $worst] ps"
}

# Keep the best net of each branch
# A branch that kept its own net loses its buffer.
dict for {id state} $branch_state {
  if { ![dict exists $state buffer] } {
    continue
  }
  set buffer [dict get $state buffer]
  set best [dict get $state best]
  if { $best == [dict get $state original] } {
    set state [set_delay_stages $state 0]
    set output [[$buffer findITerm Y] getNet]
    set clock_pin [dict get $state pin]
    $clock_pin disconnect
    $clock_pin connect $best
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    dict unset state buffer
    dict set branch_state $id $state
    continue
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  place_at_driver $buffer $best
  set state [set_delay_stages $state [dict get $state best_stages]]
  dict set branch_state $id $state
  lappend left_nets [dict get $state original]
}
estimate_parasitics -placement

# Return each branch that ends worse than it started to its own net
# A best net was measured with the other branches where they stood in that
# round, and some end worse once all have moved.
set returned 0
dict for {id state} $branch_state {
  if { ![dict exists $state buffer] } {
    continue
  }
  set error [branch_error [dict get $state pins] [dict get $state target]]
  if { $error == "" || abs($error) <= abs([dict get $state start_error]) } {
    continue
  }
  set state [set_delay_stages $state 0]
  set buffer [dict get $state buffer]
  set output [[$buffer findITerm Y] getNet]
  set clock_pin [dict get $state pin]
  $clock_pin disconnect
  $clock_pin connect [dict get $state original]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  dict unset state buffer
  dict set state best [dict get $state original]
  dict set state best_stages 0
  dict set branch_state $id $state
  incr returned
}
if { $returned } {
  puts "clock_balance: $returned branches returned to their own nets"
  estimate_parasitics -placement
}
dict for {id state} $branch_state {
  set offsets [branch_offsets [dict get $state pins]]
  set stages [llength [dict get $state stages]]
  set through [expr { $stages ? " through $stages delay buffers" : "" }]
  if { $offsets != "" } {
    puts "clock_balance: [[dict get $state inst] getName] on [[dict get $state best] getName]$through, registers\
      $offsets from the mean"
  }
}

# Remove the balancing buffers that drove only a moved branch
foreach net $left_nets {
  remove_dead_buffers $net
}
estimate_parasitics -placement
