# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" || [$scan_enable_port getNet] == "NULL" } {
  utl::error FLW 911 "No scan_en port net to connect the scan flops to."
}
set scan_enable [$scan_enable_port getNet]

# Replace each flop by its scan twin of the same drive and Vt
# The scan twin has two more pins, so odb can't swap the master in place. A
# new instance takes over the nets and then the name of the old one. SE goes
# to scan_en now, and SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if { $scan_master == "NULL" } {
    continue
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan_swap]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops"

# Report flops without a scan twin
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL|ASYNC)} $master_name] } {
    lappend kept $master_name
  }
}
if { [llength $kept] } {
  utl::warn FLW 912 "[llength $kept] flops have no scan twin: [lsort -unique $kept]"
}
