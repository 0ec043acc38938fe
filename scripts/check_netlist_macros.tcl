# Netlist macro check

set kit_dir $::env(KIT_DIR)
set netlist $::env(NETLIST)
set top $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/asap7
source $kit_dir/macros.tcl

# Read the technology, cells and released macros
suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $kit_macro_lefs {
  read_lef $lef
}

# Link the netlist
puts "check_netlist_macros: linking $netlist ($top)"
read_verilog $netlist
if { [catch { link_design $top } message] } {
  puts "check_netlist_macros: FAIL: $message"
  exit 1
}

# Count macros by master
set failed 0
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [lsearch -exact $kit_withdrawn $master] >= 0 } {
    puts "check_netlist_macros: FAIL: [$inst getName] is a withdrawn $master"
    set failed 1
  }
  if { [[$inst getMaster] isBlock] } {
    dict incr counts $master
  }
}
dict for {master count} $counts {
  puts "check_netlist_macros: $count x $master"
}

if { $failed } {
  exit 1
}
puts "check_netlist_macros: PASS"
