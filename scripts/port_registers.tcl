# Port registers

# Follow each port's cone to its registers
# Each cone is followed through combinational cells and stops at registers,
# clock gates and macros. Scan enable, clocks and resets reach every flop and
# are left out. The result maps each register to its sides, "in" or "out".
proc sequential_master { master } {
  return [expr { [$master isBlock] || [string match *DFF* [$master getName]]
                 || [string match SDF* [$master getName]] || [string match ICG* [$master getName]] }]
}

proc find_port_registers { block } {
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
        if { [sequential_master $master] } {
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
  return $port_registers
}
