# Scan chain stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set fabric_chain 15
set chain_balance 0.10
set row_pitch 12.0
set end_margin 3
set arrival_rows 4

# Stitch by location, or order the stitched chains again after the tree
set restitch [expr {[info exists ::scan_restitch] && $::scan_restitch}]

# Trace a clock pin back to its port
# Buffers, inverters and clock gates are passed through, and each inverter
# flips the edge. The result is cached by net, since thousands of flops share a
# few clock nets.
proc scan_clock_source {net} {
  global scan_clock_cache
  set name [$net getName]
  if { [info exists scan_clock_cache($name)] } {
    return $scan_clock_cache($name)
  }
  set result {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set result [list [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if { [llength $result] || ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set input [$driver findITerm CLK]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set input [$driver findITerm A]
    } else {
      utl::error FLW 921 "Clock net $name is driven by [$driver getName] ($master), which scan_stitch can't trace."
    }
    if { [$input getNet] == "NULL" } {
      utl::error FLW 922 "Clock input of [$driver getName] is unconnected."
    }
    lassign [scan_clock_source [$input getNet]] port inversions
    if { [regexp {^(INV|CKINV)} $master] } {
      incr inversions
    }
    set result [list $port $inversions]
  }
  if { ![llength $result] } {
    utl::error FLW 923 "Clock net $name has no driver."
  }
  set scan_clock_cache($name) $result
  return $result
}

# Order flops in rows of a band, west to east and back
# An even row count brings both chain ends back to the west edge. Rows are
# taken from the south when the chain input lies south of its output.
proc scan_snake {flops row_pitch from_south} {
  set flops [lsort -real -index 2 $flops]
  set height [expr {[lindex $flops end 2] - [lindex $flops 0 2]}]
  set rows [expr {max(2, 2 * round($height / (2.0 * $row_pitch)))}]
  set rows [expr {min($rows, 2 * (max(1, [llength $flops] / 2)))}]
  set count [llength $flops]
  set ordered {}
  set row_list {}
  for {set row 0} {$row < $rows} {incr row} {
    set first [expr {$row * $count / $rows}]
    set last [expr {($row + 1) * $count / $rows - 1}]
    lappend row_list [lrange $flops $first $last]
  }
  if { !$from_south } {
    set row_list [lreverse $row_list]
  }
  set row 0
  foreach members $row_list {
    if { $row % 2 == 0 } {
      lappend ordered {*}[lsort -real -index 1 $members]
    } else {
      lappend ordered {*}[lsort -real -decreasing -index 1 $members]
    }
    incr row
  }
  return $ordered
}

# Order flops by clock leaf and clock arrival
# Flops on one leaf net see nearly the same clock, so a scan link between them
# needs no hold buffer. The leaves of a chain are cut into four rows by their
# clock arrival at SS, latest first, and each row is crossed west to east or
# back by the leaves' centres. A link between leaves then meets a capture clock
# close to its launch clock or earlier. Each leaf's flops are taken nearest
# first from where the chain stands.
proc scan_leaf_order {flops rows} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 6] $flop
  }
  set centres {}
  dict for {leaf members} $groups {
    set x 0.0
    set y 0.0
    foreach flop $members {
      set x [expr {$x + [lindex $flop 1]}]
      set y [expr {$y + [lindex $flop 2]}]
    }
    set pin "[string map {\\ {}} [lindex $members 0 0]]/CLK"
    lappend centres [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] \
      [clock_arrival $pin slow min [lindex $members 0 3]]]
  }
  set centres [lsort -real -decreasing -index 3 $centres]
  set count [llength $centres]
  set ordered {}
  set x 0.0
  set y 0.0

  # Start on a leaf near the chain's mean clock
  # The scan input makes the first flop a port register, which sign-off holds
  # within 47.15 ps of the port registers' mean clock. Taken from the latest
  # leaf, the first flops of route 6's chains 0, 1 and 8 came about 50 ps after
  # that mean at SS. The westmost leaf within 10 ps of the chain's mean gives
  # the first flop, so that the scan input's path stays short; without one,
  # the leaf nearest the mean does. Started from the leaf nearest the mean
  # wherever it stood, chain 1 of clock tree 9's first trial ran from the
  # west pins to port 3 and missed setup by 37 ps at SS.
  set total 0.0
  foreach centre $centres {
    set total [expr {$total + [lindex $centre 3] * [llength [dict get $groups [lindex $centre 0]]]}]
  }
  set mean [expr {$total / [llength $flops]}]
  set near {}
  set by_offset {}
  foreach centre $centres {
    set offset [expr {abs([lindex $centre 3] - $mean)}]
    if { $offset <= 10.0 } {
      lappend near [list [lindex $centre 0] [lindex $centre 1]]
    }
    lappend by_offset [list [lindex $centre 0] $offset]
  }
  foreach entry [concat [lsort -real -index 1 $near] [lsort -real -index 1 $by_offset]] {
    set rest [dict get $groups [lindex $entry 0]]
    set candidates [lsearch -all -exact -index 5 $rest 0]
    if { [llength $candidates] == 0 } {
      continue
    }
    set position [lindex $candidates 0]
    foreach candidate $candidates {
      if { [lindex $rest $candidate 1] < [lindex $rest $position 1] } {
        set position $candidate
      }
    }
    set flop [lindex $rest $position]
    dict set groups [lindex $entry 0] [lreplace $rest $position $position]
    lappend ordered $flop
    lassign $flop - x y
    break
  }
  for {set row 0} {$row < $rows} {incr row} {
    set members [lrange $centres [expr {$row * $count / $rows}] [expr {($row + 1) * $count / $rows - 1}]]
    foreach centre [lsort -real -index 1 {*}[expr {$row % 2 ? "-decreasing" : ""}] $members] {
      set rest [dict get $groups [lindex $centre 0]]
      while { [llength $rest] } {
        set best 0
        set best_distance ""
        set position 0
        foreach flop $rest {
          set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
          if { $best_distance == "" || $distance < $best_distance } {
            set best $position
            set best_distance $distance
          }
          incr position
        }
        set flop [lindex $rest $best]
        set rest [lreplace $rest $best $best]
        lappend ordered $flop
        lassign $flop - x y
      }
    }
  }
  return $ordered
}

# Read the synchronizer first stages from the sign-off configuration
set config_file [file join [file dirname [file dirname [file normalize [info script]]]] signoff rance_egr.toml]
if { [catch { open $config_file } config] } {
  utl::error FLW 924 "Can't read $config_file for the synchronizer stages."
}
set sync_stages {}
set scheme ""
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*\[\[} $line] } {
    set scheme ""
  }
  regexp {^\s*scheme\s*=\s*"(\w+)"} $line -> scheme
  if { $scheme in {reset synchroniser} && [regexp {^\s*to\s*=\s*\[(.*)\]} $line -> names] } {
    foreach name [regexp -all -inline {"[^"]+"} $names] {
      lappend sync_stages [string trim $name {"}]
    }
  }
}
close $config
if { ![llength $sync_stages] } {
  utl::error FLW 925 "No synchronizer first stage found in $config_file."
}

# Collect the scan flops with their clock, edge and place
set flops {}
set plain {}
set stage_names {}
set falling 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|ASYNC)} $master] } {
    lappend plain [$inst getName]
    continue
  }
  set scan_input [$inst findITerm SI]
  if { $scan_input == "NULL" } {
    continue
  }
  set name [$inst getName]
  if { !$restitch && [$scan_input getNet] != "NULL" } {
    utl::error FLW 926 "$name already has a scan input connected."
  }
  if { $restitch && [$scan_input getNet] == "NULL" } {
    utl::error FLW 942 "$name has no scan input to order again."
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net == "NULL" } {
    utl::error FLW 927 "$name has no clock."
  }
  lassign [scan_clock_source $clock_net] clock inversions
  set edge [expr {([string match SDFL* $master] + $inversions) % 2 ? "fall" : "rise"}]
  if { $edge == "fall" } {
    incr falling
  }
  set plain_name [string map {\\ {}} $name]
  set sync 0
  foreach stage $sync_stages {
    if { $plain_name == $stage || [string first "${stage}\$" $plain_name] == 0
         || [string first "${stage}\[" $plain_name] == 0 } {
      set sync 1
      lappend stage_names $plain_name
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list $name $x $y $clock $edge $sync [$clock_net getName]]
}
if { [llength $plain] } {
  utl::error FLW 928 "[llength $plain] flops have no scan input, for example [lindex $plain 0]."
}
if { ![llength $flops] } {
  utl::error FLW 929 "No scan flops to stitch."
}
foreach stage $sync_stages {
  if { [lsearch -glob $stage_names "${stage}*"] < 0 } {
    utl::error FLW 930 "Synchronizer stage $stage matches no scan flop."
  }
}

# Split the flops by clock
set core_flops {}
set fabric_flops {}
foreach flop $flops {
  switch [lindex $flop 3] {
    clk { lappend core_flops $flop }
    hclk { lappend fabric_flops $flop }
    default { utl::error FLW 931 "[lindex $flop 0] is clocked from [lindex $flop 3], not clk or hclk." }
  }
}
if { ![llength $fabric_flops] || [llength $core_flops] < $fabric_chain } {
  utl::error FLW 932 "[llength $core_flops] clk and [llength $fabric_flops] hclk flops can't fill $chain_count chains."
}

# Find the pin heights
for {set index 0} {$index < $chain_count} {incr index} {
  foreach port {scan_in scan_out} {
    set bterm [$block findBTerm "${port}\[$index\]"]
    if { $bterm == "NULL" } {
      utl::error FLW 933 "No port ${port}\[$index\]."
    }
    set box [$bterm getBBox]
    set pin_y(${port},$index) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}

# Cut the core flops into horizontal bands of equal count
# After the tree the chains keep their flops, so that lengths, ends and pins
# stay as stitched.
# Bands go to the core chains in the order of their pin heights, so each chain
# starts and ends on the west edge near its own pins.
if { $restitch } {
  foreach flop $flops {
    set by_name([string map {\\ {}} [lindex $flop 0]]) $flop
  }
  set order_file [open $::env(RESULTS_DIR)/scan_chains.order]
  while { [gets $order_file line] >= 0 } {
    lassign $line index position name
    if { ![info exists by_name($name)] } {
      utl::error FLW 943 "Chain $index names $name, which is not a scan flop."
    }
    lappend members($index) $by_name($name)
    lappend old_chain($index) $by_name($name)
  }
  close $order_file
}
set core_flops [lsort -real -index 2 $core_flops]
set by_height {}
for {set index 0} {$index < $fabric_chain} {incr index} {
  lappend by_height [list $index [expr {($pin_y(scan_in,$index) + $pin_y(scan_out,$index)) / 2}]]
}
set band 0
set count [llength $core_flops]
foreach entry [expr {$restitch ? {} : [lsort -real -index 1 $by_height]}] {
  set index [lindex $entry 0]
  set first [expr {$band * $count / $fabric_chain}]
  set last [expr {($band + 1) * $count / $fabric_chain - 1}]
  set members($index) [lrange $core_flops $first $last]
  incr band
}
if { !$restitch } {
  set members($fabric_chain) $fabric_flops
}

# Order each chain
for {set index 0} {$index < $chain_count} {incr index} {
  set from_south [expr {$pin_y(scan_in,$index) <= $pin_y(scan_out,$index)}]
  if { $restitch } {
    set ordered [scan_leaf_order $members($index) $arrival_rows]
  } else {
    set ordered [scan_snake $members($index) $row_pitch $from_south]
  }

  # Put falling-edge flops first
  set early [lsearch -all -inline -index 4 $ordered fall]
  set ordered [concat $early [lsearch -all -inline -index 4 $ordered rise]]

  # Move synchronizer first stages away from both ends
  set length [llength $ordered]
  if { $length <= 2 * $end_margin + 1 } {
    utl::error FLW 934 "Chain $index has only $length flops."
  }
  for {set position 0} {$position < $length} {incr position} {
    if { ![lindex $ordered $position 5] } {
      continue
    }
    if { $position < $end_margin } {
      set target $end_margin
    } elseif { $position >= $length - $end_margin } {
      set target [expr {$length - $end_margin - 1}]
    } else {
      continue
    }
    while { [lindex $ordered $target 5] || [lindex $ordered $target 4] != [lindex $ordered $position 4] } {
      set target [expr {$target + ($position < $end_margin ? 1 : -1)}]
      if { $target < $end_margin || $target >= $length - $end_margin } {
        utl::error FLW 941 "Chain $index has no place for synchronizer stage [lindex $ordered $position 0]."
      }
    }
    set moved [lindex $ordered $position]
    lset ordered $position [lindex $ordered $target]
    lset ordered $target $moved
  }
  set chain($index) $ordered
}

# Check the chains before any change
set core_lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set clocks [lsort -unique [lmap flop $chain($index) { lindex $flop 3 }]]
  if { [llength $clocks] != 1 } {
    utl::error FLW 935 "Chain $index mixes clocks $clocks."
  }
  set expected [expr {$index == $fabric_chain ? "hclk" : "clk"}]
  if { $clocks != $expected } {
    utl::error FLW 936 "Chain $index is clocked by $clocks, expected $expected."
  }
  for {set position 0} {$position < [llength $chain($index)]} {incr position} {
    if { [lindex $chain($index) $position 5]
         && ($position < $end_margin || $position >= [llength $chain($index)] - $end_margin) } {
      utl::error FLW 937 "Chain $index has synchronizer stage [lindex $chain($index) $position 0] at position $position."
    }
  }
  if { $index != $fabric_chain } {
    lappend core_lengths [llength $chain($index)]
  }
}
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if { $longest > (1 + $chain_balance) * $shortest } {
  utl::error FLW 938 "Core chains range from $shortest to $longest flops, more than [expr {round(100 * $chain_balance)}]% apart."
}
set stitched 0
for {set index 0} {$index < $chain_count} {incr index} {
  incr stitched [llength $chain($index)]
}
if { $stitched != [llength $flops] } {
  utl::error FLW 939 "Chains hold $stitched of [llength $flops] scan flops."
}

# Find the tie behind each scan output
# The output may stand behind buffers that synthesis or port buffering added.
# The last of them keeps its place and takes the chain instead of the tie.
# Chains ordered again keep the input net and the buffer at the output, and
# every scan input is taken off before the new links are made.
if { $restitch } {
  for {set index 0} {$index < $chain_count} {incr index} {
    set input_net($index) [[[$block findInst [lindex $old_chain($index) 0 0]] findITerm SI] getNet]
    set last_output [[[$block findInst [lindex $old_chain($index) end 0]] findITerm QN] getNet]
    set output_sink($index) "NULL"
    foreach iterm [$last_output getITerms] {
      if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set net [[[$iterm getInst] findITerm Y] getNet]
        while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
          set next "NULL"
          foreach load [$net getITerms] {
            if { [$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]] } {
              set next [[[$load getInst] findITerm Y] getNet]
            }
          }
          set net $next
        }
        if { $net != "NULL" && [[lindex [$net getBTerms] 0] getName] == "scan_out\[$index\]" } {
          set output_sink($index) $iterm
        }
      }
    }
    if { $output_sink($index) == "NULL" } {
      utl::error FLW 944 "No buffer leads from the end of chain $index to scan_out\[$index\]."
    }
  }
  foreach flop $flops {
    [[$block findInst [lindex $flop 0]] findITerm SI] disconnect
  }
}
for {set index 0} {!$restitch && $index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set sink "NULL"
  set tie "NULL"
  while { $net != "NULL" && $tie == "NULL" } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match TIELO* $master] } {
      set tie $driver
    } elseif { [string match BUF* $master] } {
      set sink [[$driver getInst] findITerm A]
      set net [$sink getNet]
    } else {
      break
    }
  }
  if { $tie == "NULL" } {
    utl::error FLW 940 "scan_out\[$index\] is not tied low through buffers, so it can't be stitched."
  }
  set output_sink($index) $sink
  set output_tie($index) $tie
}

# Stitch each chain from its input port
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffered 0
set wire 0.0
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  if { $restitch } {
    set net $input_net($index)
  } else {
    # Give the input its port buffer
    # The port net then carries only the buffer's input, as on every other
    # input port. Route 5 had scan_in[0], [1] and [5] wired straight to their
    # first flops, which the sign-off port-buffer check failed.
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $bterm connect $net
    }
    if { [llength [$net getITerms]] != 0 } {
      utl::error FLW 945 "scan_in\[$index\] already has loads, so it can't be stitched."
    }
    set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer$index]
    set core [$block getCoreArea]
    $buffer setLocation [$core xMin] [expr { round($pin_y(scan_in,$index) * $dbu) }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_in_buffered$index]
    [$buffer findITerm Y] connect $net
    incr buffered
  }
  set previous_x 0.0
  set previous_y $pin_y(scan_in,$index)
  foreach flop $chain($index) {
    lassign $flop name x y
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous_x $x
    set previous_y $y
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "${name}_scan"]
      $output connect $net
    }
  }
  set wire [expr {$wire + $previous_x + abs($pin_y(scan_out,$index) - $previous_y)}]

  if { $restitch } {
    $output_sink($index) disconnect
    $output_sink($index) connect $net
    continue
  }

  # Replace the tie by the last flop
  # A port that the tie drives directly gets a buffer of its own, like the
  # other ports, so the functional net of the last flop carries no port load.
  set tie [$output_tie($index) getInst]
  set tie_net [$output_tie($index) getNet]
  if { $output_sink($index) == "NULL" } {
    set port [$block findBTerm "scan_out\[$index\]"]
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer$index]
    $buffer setLocation {*}[$tie getLocation]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block scan_out_buffered$index]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $net
    incr buffered
  } else {
    $output_sink($index) disconnect
    $output_sink($index) connect $net
  }
  if { [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
if { $buffered } {
  global_connect
}

# Remove scan nets left without a load by the new order
set removed 0
if { $restitch } {
  foreach flop $flops {
    set net [[[$block findInst [lindex $flop 0]] findITerm QN] getNet]
    if { $net != "NULL" && [string match *_scan [$net getName]] && [llength [$net getITerms]] == 1
         && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

# Record the chains for the shift simulation
if { [info exists ::env(SCAN_CHAINS_FILE)] } {
  set chains_file $::env(SCAN_CHAINS_FILE)
} elseif { $restitch } {
  set chains_file $::env(RESULTS_DIR)/scan_chains_cts.txt
} else {
  set chains_file $::env(RESULTS_DIR)/scan_chains.txt
}
set record [open $chains_file w]
puts $record "# chain clock flops falling first last"
for {set index 0} {$index < $chain_count} {incr index} {
  set falling_count [llength [lsearch -all -index 4 $chain($index) fall]]
  puts $record "$index [lindex $chain($index) 0 3] [llength $chain($index)] $falling_count\
    [string map {\\ {}} [lindex $chain($index) 0 0]] [string map {\\ {}} [lindex $chain($index) end 0]]"
}
close $record
set order [open [file rootname $chains_file].order w]
for {set index 0} {$index < $chain_count} {incr index} {
  set position 0
  foreach flop $chain($index) {
    puts $order "$index $position [string map {\\ {}} [lindex $flop 0]]"
    incr position
  }
}
close $order

# Report the chains
for {set index 0} {$index < $chain_count} {incr index} {
  puts [format "scan_stitch: chain %2d %-4s %5d flops, from %s to %s" $index \
    [lindex $chain($index) 0 3] [llength $chain($index)] \
    [string map {\\ {}} [lindex $chain($index) 0 0]] [string map {\\ {}} [lindex $chain($index) end 0]]]
}
puts [format "scan_stitch: %d flops on %d chains, clk chains %d to %d flops, %d falling-edge flops, %d synchronizer first stages kept %d or more from the ends" \
  [llength $flops] $chain_count $shortest $longest $falling [llength $stage_names] $end_margin]
puts [format "scan_stitch: %.0f um of chain wire by Manhattan distance, written %s" $wire $chains_file]
