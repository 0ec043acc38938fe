# Procedures of the routed database ECO (flow/eco.tcl)

# Extract, write and read parasitics for each corner
# On a read SPEF the resizer times the nets that a repair changes on wire
# load models (EST-0027). Placement estimates made before the SPEF is read
# give no source for them either: the slew repair then stopped on an
# inconsistent parasitics state (EST-0104, route 5's run 13c).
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

# Slack and limit figures of the block at the slow and fast corners, in ps
proc block_figures { } {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [dict create \
    setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    hold_slow_wns [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
    hold_slow_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow min]] \
    hold_fast_wns [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    hold_fast_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

# Print slack and limit figures
proc report_figures { label } {
  set figures [block_figures]
  dict set figures hold_slow [dict get $figures hold_slow_wns]
  dict set figures hold_fast [dict get $figures hold_fast_wns]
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

# The offsets of a patch in a wire
# The decoder's getRect has no Tcl binding that returns its values. A patch
# is stored as its opcode with the first offset and three operands after it.
proc wire_rect { wire id } {
  return [list [$wire getData $id] [$wire getData [expr { $id + 1 }]] \
            [$wire getData [expr { $id + 2 }]] [$wire getData [expr { $id + 3 }]]]
}

# Decode a net's wire into its shapes
# The wire is decoded path by path: a segment between two points becomes a
# rectangle of the layer's width (or its rule's), extended at each end by half
# the width or by the point's own extension; a via stands at its point; a
# patch is a rectangle at its point. Returns a list of {box layer x0 y0 x1 y1}
# and {via via x y}.
proc wire_shapes { net } {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer "NULL"
  set width 0
  set have_point 0
  set virtual 0
  set shapes {}
  set points [dict create]
  while { 1 } {
    set op [$decoder next]
    if { $op == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    switch -- $op \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE - \
      $::odb::dbWireDecoder_JUNCTION {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set virtual [expr { $op == $::odb::dbWireDecoder_VWIRE }]
        set have_point 0
        if { $op != $::odb::dbWireDecoder_PATH } {
          set junction [$decoder getJunctionValue]
          if { ![dict exists $points $junction] } {
            error "eco: net [$net getName] branches from an unknown point $junction"
          }
          lassign [dict get $points $junction] px py
          set pext -1
          set have_point 1
        }
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        if { $op == $::odb::dbWireDecoder_POINT } {
          lassign [$decoder getPoint] x y
          set ext -1
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        dict set points [$decoder getJunctionId] [list $x $y]
        if { $have_point && !$virtual } {
          set half [expr { $width / 2 }]
          set e0 [expr { $pext < 0 ? $half : $pext }]
          set e1 [expr { $ext < 0 ? $half : $ext }]
          if { $px == $x } {
            if { $py <= $y } {
              lappend shapes [list box $layer [expr { $x - $half }] [expr { $py - $e0 }] [expr { $x + $half }] [expr { $y + $e1 }]]
            } else {
              lappend shapes [list box $layer [expr { $x - $half }] [expr { $y - $e1 }] [expr { $x + $half }] [expr { $py + $e0 }]]
            }
          } elseif { $py == $y } {
            if { $px <= $x } {
              lappend shapes [list box $layer [expr { $px - $e0 }] [expr { $y - $half }] [expr { $x + $e1 }] [expr { $y + $half }]]
            } else {
              lappend shapes [list box $layer [expr { $x - $e1 }] [expr { $y - $half }] [expr { $px + $e0 }] [expr { $y + $half }]]
            }
          } else {
            error "eco: net [$net getName] has a diagonal segment ($px, $py) to ($x, $y)"
          }
        }
        set px $x
        set py $y
        set pext $ext
        set have_point 1
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        if { $op == $::odb::dbWireDecoder_VIA } {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        dict set points [$decoder getJunctionId] [list $px $py]
        if { !$virtual } {
          lappend shapes [list via $via $px $py]
        }
        if { [[$via getBottomLayer] getName] == [$layer getName] } {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set width [$layer getWidth]
        set pext -1
      } \
      $::odb::dbWireDecoder_RECT {
        lassign [wire_rect $wire [$decoder getJunctionId]] x0 y0 x1 y1
        lappend shapes [list box $layer [expr { $px + $x0 }] [expr { $py + $y0 }] \
                          [expr { $px + $x1 }] [expr { $py + $y1 }]]
      } \
      $::odb::dbWireDecoder_RULE {
        set width [[$decoder getRule] getWidth]
      } \
      $::odb::dbWireDecoder_ITERM - \
      $::odb::dbWireDecoder_BTERM {
      } \
      default {
        error "eco: net [$net getName] has wire opcode $op, which wire_shapes can't read"
      }
  }
  return $shapes
}

# Turn a net's wires into special wires of the same shapes
# The net is then special, so that the detailed router holds its shapes
# fixed. Returns the number of shapes.
proc hold_as_special { net shapes } {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  return [llength $shapes]
}

# Tell whether a wire's shapes reach into a zone on the given layers
# The zones are indexed by their column of bin_width dbu. A via counts with
# its lower layer.
proc shapes_in_zones { shapes zones bin_width layers } {
  foreach shape $shapes {
    if { [lindex $shape 0] == "box" } {
      lassign $shape - layer x0 y0 x1 y1
      set layer_name [$layer getName]
    } else {
      lassign $shape - via x0 y0
      set x1 $x0
      set y1 $y0
      set layer_name [[$via getBottomLayer] getName]
    }
    if { $layer_name ni $layers } {
      continue
    }
    for { set bin [expr { $x0 / $bin_width }] } { $bin <= $x1 / $bin_width } { incr bin } {
      if { ![dict exists $zones $bin] } {
        continue
      }
      foreach zone [dict get $zones $bin] {
        lassign $zone zx0 zy0 zx1 zy1
        if { $x0 < $zx1 && $x1 > $zx0 && $y0 < $zy1 && $y1 > $zy0 } {
          return 1
        }
      }
    }
  }
  return 0
}

# Release the routed nets that pass close to the new and moved cells
# A net with a wire on the given layers inside a zone loses its wire, so that
# it is routed again with the changed nets and the router can clear the
# changed cells' pins. Held fixed, such wires left route 5's run 16 with 413
# violations after 20 iterations. Returns the names of the nets released.
proc release_zone_nets { block zone_file layers changed } {
  set bin_width 20000
  set zones [dict create]
  set handle [open $zone_file]
  foreach line [split [string trim [read $handle]] "\n"] {
    if { $line == "" } {
      continue
    }
    lassign $line x0 y0 x1 y1
    for { set bin [expr { $x0 / $bin_width }] } { $bin <= $x1 / $bin_width } { incr bin } {
      dict lappend zones $bin [list $x0 $y0 $x1 $y1]
    }
  }
  close $handle
  set released {}
  set undecoded {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" || [dict exists $changed [$net getName]] } {
      continue
    }
    # Keep a net whose restored wire does not decode, such as net41843 of run 19
    if { [catch { wire_shapes $net } shapes] } {
      lappend undecoded [$net getName]
      continue
    }
    if { [shapes_in_zones $shapes $zones $bin_width $layers] } {
      odb::dbWire_destroy [$net getWire]
      lappend released [$net getName]
    }
  }
  if { [llength $undecoded] } {
    puts "eco: [llength $undecoded] restored wires did not decode and were kept, such as\
      [join [lrange $undecoded 0 4] {, }]"
  }
  return $released
}

# Write a net's wire as text, one opcode a line
proc write_wire { handle net } {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  puts $handle "net [$net getName]"
  while { 1 } {
    set op [$decoder next]
    set id [$decoder getJunctionId]
    switch -- $op \
      $::odb::dbWireDecoder_PATH {
        puts $handle "path [[$decoder getLayer] getName] [$decoder getWireType]"
      } \
      $::odb::dbWireDecoder_JUNCTION {
        puts $handle "junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
      } \
      $::odb::dbWireDecoder_SHORT {
        puts $handle "short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
      } \
      $::odb::dbWireDecoder_VWIRE {
        puts $handle "vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
      } \
      $::odb::dbWireDecoder_POINT {
        puts $handle "point $id [$decoder getPoint]"
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        puts $handle "point $id [$decoder getPoint_ext]"
      } \
      $::odb::dbWireDecoder_VIA {
        puts $handle "via $id [[$decoder getVia] getName]"
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        puts $handle "tech_via $id [[$decoder getTechVia] getName]"
      } \
      $::odb::dbWireDecoder_RECT {
        puts $handle "rect [wire_rect [$net getWire] $id]"
      } \
      $::odb::dbWireDecoder_RULE {
        puts $handle "rule [[[$decoder getRule] getNonDefaultRule] getName]"
      } \
      $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        puts $handle "iterm [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]"
      } \
      $::odb::dbWireDecoder_BTERM {
        puts $handle "bterm [list [[$decoder getBTerm] getName]]"
      } \
      $::odb::dbWireDecoder_END_DECODE {
        puts $handle "end"
        return
      } \
      default {
        error "eco: net [$net getName] has wire opcode $op, which write_wire can't read"
      }
  }
}

# Build the wires that write_wire wrote, in this session's block
# A rule (a non-default rule's layer rule) follows the path that it belongs
# to, so each path is begun when the next line shows whether a rule follows.
# Nets named in the dict skip, and nets that the block no longer has when
# skip is given, are passed over. Returns the number of nets built.
proc read_wires { block file_name { skip "" } } {
  set tech [[$block getDataBase] getTech]
  set handle [open $file_name]
  set count 0
  set encoder [odb::dbWireEncoder]
  set in_net 0
  set pending {}
  while { [gets $handle line] >= 0 } {
    set kind [lindex $line 0]
    if { $kind == "net" } {
      set name [string range $line 4 end]
      set net [$block findNet $name]
      if { $skip != "" && ($net == "NULL" || [dict exists $skip $name]) } {
        while { [gets $handle line] >= 0 && $line != "end" } {
        }
        continue
      }
      if { $net == "NULL" } {
        error "eco: $file_name names net $name, which the block does not have"
      }
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      $encoder begin [odb::dbWire_create $net]
      set ids [dict create]
      set in_net 1
      incr count
      continue
    }
    if { !$in_net } {
      error "eco: $file_name has '$line' outside a net"
    }
    if { [llength $pending] } {
      set rule_args {}
      if { $kind == "rule" } {
        set rule [$tech findNonDefaultRule [lindex $line 1]]
        if { $rule == "NULL" } {
          set rule [$block findNonDefaultRule [lindex $line 1]]
        }
        if { $rule == "NULL" } {
          error "eco: no non-default rule [lindex $line 1]"
        }
        set rule_args [list [$rule getLayerRule [$tech findLayer [lindex $pending 2]]]]
      }
      lassign $pending path_kind junction layer type
      switch -- $path_kind {
        path { $encoder newPath [$tech findLayer $layer] $type {*}$rule_args }
        junction { $encoder newPath [dict get $ids $junction] $type {*}$rule_args }
        short { $encoder newPathShort [dict get $ids $junction] [$tech findLayer $layer] $type {*}$rule_args }
        vwire { $encoder newPathVirtualWire [dict get $ids $junction] [$tech findLayer $layer] $type {*}$rule_args }
      }
      set pending {}
      if { $kind == "rule" } {
        continue
      }
    }
    switch -- $kind {
      path {
        lassign $line - layer type
        set pending [list path - $layer $type]
      }
      junction - short - vwire {
        lassign $line - junction layer type
        set pending [list $kind $junction $layer $type]
      }
      point {
        lassign $line - id x y ext
        if { $ext == "" } {
          dict set ids $id [$encoder addPoint $x $y]
        } else {
          dict set ids $id [$encoder addPoint $x $y $ext]
        }
      }
      via - tech_via {
        lassign $line - id name
        if { $kind == "via" } {
          set via [$block findVia $name]
          set add addVia
        } else {
          set via [$tech findVia $name]
          set add addTechVia
        }
        if { $via == "NULL" } {
          error "eco: no via $name in the block or the technology"
        }
        dict set ids $id [$encoder $add $via]
      }
      rect {
        lassign $line - x0 y0 x1 y1
        $encoder addRect $x0 $y0 $x1 $y1
      }
      rule {
        error "eco: $file_name has a rule that follows no path: '$line'"
      }
      iterm {
        lassign [lrange $line 1 end] inst_name mterm_name
        set inst [$block findInst $inst_name]
        if { $inst == "NULL" } {
          error "eco: no instance $inst_name"
        }
        $encoder addITerm [$inst findITerm $mterm_name]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $line 1]]
      }
      end {
        $encoder end
        set in_net 0
      }
      default {
        error "eco: $file_name has '$line', which read_wires can't read"
      }
    }
  }
  close $handle
  if { $in_net } {
    error "eco: $file_name ends inside a net"
  }
  return $count
}

# Write the guides of the changed route
# The changed nets take the incremental global route's guides, every other
# net the guides that its detailed route was made from. The global router's
# guides of an unchanged net come from the database and need not cover its
# pins: routed again near the changed cells, 1,002 such nets of route 5's
# run 17 failed DRT-0218. Nets in skip take neither. Returns the number of
# nets taken from the old guides.
proc merge_guides { block new_file old_file out_file changed skip } {
  set out [open $out_file w]
  set kept 0
  foreach {file_name take_changed} [list $new_file 1 $old_file 0] {
    set handle [open $file_name]
    set copy 0
    while { [gets $handle line] >= 0 } {
      if { $line != "(" && $line != ")" && [llength $line] == 1 } {
        set name $line
        set copy [expr { [dict exists $changed $name] == $take_changed && ![dict exists $skip $name]
                         && [$block findNet $name] != "NULL" }]
        if { $copy && !$take_changed } {
          incr kept
        }
      }
      if { $copy } {
        puts $out $line
      }
    }
    close $handle
  }
  close $out
  return $kept
}

# Guide changed nets that the global router left without a route
# The incremental route holds no route for a net made before it started and
# not touched by a repair after it, such as a port buffer's output net whose
# buffer got no hold buffer (route 5's run 13). Such a net gets one guide box
# on each of the given layers: the box of its pins, widened by two global
# route cells. Returns the names of the nets guided.
proc add_pin_guides { block guide_file names layers } {
  set handle [open $guide_file]
  set guided_before [dict create]
  set previous ""
  while { [gets $handle line] >= 0 } {
    if { $line == "(" } {
      dict set guided_before $previous 1
    }
    set previous $line
  }
  close $handle
  set grid [$block getGCellGrid]
  if { $grid == "NULL" } {
    error "eco: the block has no global route grid"
  }
  set grid_x [$grid getGridX]
  set widen [expr { 2 * ([lindex $grid_x 1] - [lindex $grid_x 0]) }]
  set die [$block getDieArea]
  set guided {}
  set handle [open $guide_file a]
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" || [dict exists $guided_before $name]
         || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    set x0 [$die xMax]
    set y0 [$die yMax]
    set x1 [$die xMin]
    set y1 [$die yMin]
    foreach box $boxes {
      set x0 [expr { min($x0, [$box xMin]) }]
      set y0 [expr { min($y0, [$box yMin]) }]
      set x1 [expr { max($x1, [$box xMax]) }]
      set y1 [expr { max($y1, [$box yMax]) }]
    }
    set x0 [expr { max([$die xMin], $x0 - $widen) }]
    set y0 [expr { max([$die yMin], $y0 - $widen) }]
    set x1 [expr { min([$die xMax], $x1 + $widen) }]
    set y1 [expr { min([$die yMax], $y1 + $widen) }]
    puts $handle $name
    puts $handle "("
    foreach layer $layers {
      puts $handle "$x0 $y0 $x1 $y1 $layer"
    }
    puts $handle ")"
    lappend guided $name
  }
  close $handle
  return $guided
}

# Worst slack of a list of pins, in ps
# The property is slack_max or slack_min, the worst over the corners. Pins
# that no check constrains are passed over.
proc worst_pin_slack { pins property } {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if { ![string is double -strict $slack] } {
      continue
    }
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst == "" } {
    error "eco: no constrained pin among [llength $pins] for $property"
  }
  return $worst
}

# Give each input port that drives no buffer its port buffer
# The buffer stands at the port, takes over every load of the port's net, and
# is legalized with the other changed cells. Returns the names of the ports.
proc buffer_input_ports { block buffer_cell } {
  set master [[ord::get_db] findMaster $buffer_cell]
  if { $master == "NULL" } {
    error "eco: no cell $buffer_cell"
  }
  set buffered {}
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "INPUT" || [$bterm getSigType] != "SIGNAL" } {
      continue
    }
    set net [$bterm getNet]
    if { $net == "NULL" || [llength [$net getITerms]] == 0 } {
      continue
    }
    set bare 1
    foreach iterm [$net getITerms] {
      if { [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
        set bare 0
      }
    }
    if { !$bare } {
      continue
    }
    set box [$bterm getBBox]
    set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2)) }]
    set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2)) }]
    set index [llength $buffered]
    set buffer [odb::dbInst_create $block $master eco_port_buffer$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block eco_port_net$index]
    # The net is routed again, and a wire must not outlive the pins it reached
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $port_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lappend buffered [$bterm getName]
  }
  return $buffered
}

# Choose the clock stages of the ring macros whose write side misses setup
# The broadcast launches from the return input registers behind their
# channel clock gates, about 130 ps after the leaves from which the ring
# macros take their clock at SS (route 5, extracted), while the macros' read
# side keeps more than 500 ps. The number of stages comes from the stage
# delay that route 5's trials measured (at least stage_setup ps at SS, at
# most stage_hold ps at FF): enough to bring the write setup to the margin,
# as far as the write data pins keep the hold margin (their worst hold over
# the corners) and the read side the setup margin. The few address and
# enable pins whose hold the stages break are left to the hold repair.
# Returns a list of {macro stages write_setup data_hold read_setup}, one for
# each macro that misses the margin, with 0 stages where none fits; the
# macro is named as in the database.
proc ring_stage_counts { setup_margin hold_margin max_stages stage_setup stage_hold } {
  set entries {}
  foreach cell [get_cells -filter "ref_name == fakeram7_64x256" *] {
    set name [get_full_name $cell]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [get_full_name $pin] != "$name/clk" } {
        lappend inputs $pin
      }
    }
    set write_setup [worst_pin_slack $inputs slack_max]
    if { $write_setup >= $setup_margin } {
      continue
    }
    set data_hold [worst_pin_slack [get_pins $name/wd_in*] slack_min]
    set read_setup [worst_pin_slack [get_pins $name/rd_out*] slack_max]
    set wanted [expr { int(ceil(($setup_margin - $write_setup) / double($stage_setup))) }]
    set allowed [expr { int(floor(($data_hold - $hold_margin) / double($stage_hold))) }]
    set read_allowed [expr { int(floor(($read_setup - $setup_margin) / double($stage_setup))) }]
    set stages [expr { max(0, min($wanted, $allowed, $read_allowed, $max_stages)) }]
    lappend entries [list [[sta::sta_to_db_inst $cell] getName] $stages $write_setup $data_hold $read_setup]
  }
  return $entries
}

# Delay a ring macro's clock by a chain of delay cells
# The macro's clock buffer keeps its input on the tree net, so that net and
# its wires stay as routed. Its output now drives the chain, and a buffer of
# its own cell at the end of the chain drives the macro's clock pins, so that
# the pins keep the slew of a strong driver. The cells stand at the clock
# buffer and are legalized with the other changed cells; the net that the
# clock buffer drove loses its wire and is routed again. Returns the names
# of the cells made.
proc insert_ring_stages { block macro_name stages delay_cell } {
  set macro [$block findInst $macro_name]
  if { $macro == "NULL" } {
    error "eco: no ring macro $macro_name"
  }
  set clock_net [[$macro findITerm clk] getNet]
  set driver "NULL"
  foreach iterm [$clock_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
    error "eco: the clock of $macro_name is not driven by a buffer"
  }
  set delay_master [[ord::get_db] findMaster $delay_cell]
  if { $delay_master == "NULL" } {
    error "eco: no cell $delay_cell"
  }
  lassign [$driver getLocation] x y
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  if { [$clock_net getWire] != "NULL" } {
    odb::dbWire_destroy [$clock_net getWire]
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set base [$driver getName]
  set made {}
  set net $clock_net
  for { set stage 0 } { $stage <= $stages } { incr stage } {
    if { $stage < $stages } {
      set cell [odb::dbInst_create $block $delay_master ${base}_delay$stage]
    } else {
      set cell [odb::dbInst_create $block [$driver getMaster] ${base}_end]
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block [$cell getName]_net]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    lappend made [$cell getName]
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  return $made
}

