set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $name is missing or unconnected"
  }
  return [$bterm getNet]
}

set test_mode [port_net $block test_mode]
set scan_en [port_net $block scan_en]

# CLOCK GATE TEST ENABLES
# Synthesis ties SE of the gates it infers low. Every gate must be open in shift mode.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] eq $test_mode} continue
  $enable disconnect
  $enable connect $test_mode
  incr moved
}
puts "scan_replace: $moved clock gates moved to test_mode"

# FLOP REPLACEMENT
# The kit's scan_replace crashes on asap7, so the swap is done here. Every DFFHQN becomes
# the SDFH of the same drive and Vt, with SE on scan_en. SI stays open until the chains are
# stitched after the first placement. The reset synchronizers' DFFASRHQN flops have no scan
# twin and stay out of the chains.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }

  set name [$inst getName]
  set pins {}
  foreach pin {D CLK QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr replaced
}
puts "scan_replace: $replaced flops replaced by scan flops"
