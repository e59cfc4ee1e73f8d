# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

# Swap every plain rising-edge flop for its scan twin
# SDFH has only QN, like DFFHQN, so the stored polarity stays as synthesized. The scan input
# is parked on the flop's own data net until the chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan master for $master_name"
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set out_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm SI] connect $data_net
  [$scan_inst findITerm SE] connect $scan_enable
  if {$out_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $out_net
  }
  incr swapped
}

# Report what stays without scan
puts "scan_swap: $swapped flops swapped to SDFH"
foreach line $kept {
  puts "scan_swap: not swapped $line"
}
