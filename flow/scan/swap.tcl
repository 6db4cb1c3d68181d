# Scan flop swap, run on the floorplan database

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "swap: [$block getName] has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# The first stage of a synchroniser samples a foreign signal and stays a plain flop.
set first_stage {(^|[./])stage1(\[[0-9]+\])?([$_./]|$)}

set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  set plain_name [string map {\\ {}} $name]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  if {[regexp $first_stage $plain_name]} {
    lappend kept $plain_name
    continue
  }
  if {[string match SDFH* $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SRAM)$} $master_name -> drive vt]} {
    lappend refused "$plain_name ($master_name)"
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "swap: SDFHx${drive}_ASAP7_75t_$vt is not loaded"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set module [$inst getModule]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  if {$status ne "NONE"} {
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

if {[llength $refused]} {
  error "swap: no scan twin for [llength $refused] registers: [lrange $refused 0 19]"
}
if {!$swapped} {
  error "swap: no DFFHQN flop in [$block getName]"
}
puts "swap: $swapped flops swapped to SDFH, [llength $kept] synchroniser first stages kept"
foreach name $kept {
  puts "swap:   kept $name"
}
