# Clock tree set-up

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, while the tree is routed on M5
# at about 19, so the stock figure overstates insertion delay and skew.
set_wire_rc -clock -layer M5

# Take the macro clock pins off the tree
# The tree builder would give the 24 macros a tree of their own with its own
# insertion delay. The post-tree hook hangs them back on the register tree,
# so their nets are kept by name.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [[$iterm getMTerm] getSigType] != "CLOCK" } {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts_hook: [llength $::macro_clock_pins] macro clock pins taken off the tree"

set block [ord::get_db_block]

# Give every clock gate an LVT cell of twice the drive
# The wrapper's RVT ICGx1 took 65 ps at SS with a 50 ps output slew in route
# 1's tree, and each gated branch pays that with OCV against the free ones.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set swapped_gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "ICGx1_ASAP7_75t_R" } {
    $inst swapMaster $gate_master
    incr swapped_gates
  }
}
puts "cts_hook: $swapped_gates clock gates given [$gate_master getName]"
