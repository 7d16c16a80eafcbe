set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}
set scan_enable [$scan_enable_port getNet]

# SWAP
# SDFH has extra pins, so swapMaster refuses it. Each flop is rebuilt under its
# own name with the same connections, which keeps the register names.
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    incr skipped
    continue
  }
  if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    if {[string match DFF* $master_name]} {
      error "scan_swap: [$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_swap: SDFH${drive}_ASAP7_75t_$flavour is not in the database"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $connections QN]} {
    set net [odb::dbNet_create $block ${name}_scan_qn]
    dict set connections QN $net
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  # SI loops back to the flop's own QN until the chains are stitched, so that
  # no tie net of ten thousand pins pulls the flops together in placement.
  [$scan_inst findITerm SI] connect [dict get $connections QN]
  $scan_inst setLocation {*}$location
  $scan_inst setOrient $orient
  $scan_inst setPlacementStatus $status
  incr swapped
}

if {$swapped == 0} {
  error "scan_swap: no DFFHQN flop found"
}
if {[llength [$block getGlobalConnects]] > 0} {
  global_connect
}
puts "scan_swap: $swapped flops swapped to SDFH, $skipped asynchronous flops left out"
