set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 910 "no scan_en port"
}
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en connect $scan_en_net
}

# DFFHQN and SDFH share the inverted output, so QN keeps its function and
# the chain inverts at every stage.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan master for $master_name"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

puts "scan: swapped $swapped flops to scan flops"
foreach line $kept {
  puts "scan: not swapped $line"
}
