# Arrival of a rising edge at a clock pin

# Shared by the clock report (scripts/clock_report.tcl) and the repair before
# fill (flow/route_repair_vt.tcl). Returns the arrival in ps and the clock's
# name, latest (side max) or earliest (side min) over the paths of one
# corner's scene, or "" where no clock arrives.
proc pin_arrival { pin corner side } {
  sta::worst_slack_cmd $side
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]
         || $path_corner != $corner } {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if { $found == "" || ($side == "min" ? $time < [lindex $found 0] : $time > [lindex $found 0]) } {
      set found [list $time $clock]
    }
  }
  $paths finish
  return $found
}

