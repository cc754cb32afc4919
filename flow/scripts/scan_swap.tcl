# Scan flops in place of the plain flops, sourced after initialize_floorplan
# SDFH has the same QN output as DFFHQN, so the data path keeps its polarity. The TAP flops
# on tck stay out of scan. SI is left open here and stitched by location after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set tap_names [lmap cell [get_cells -quiet [all_registers -clock tck]] {get_full_name $cell}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]] && [$inst getName] ni $tap_names} {
    lappend flops $inst
  }
}

foreach inst $flops {
  regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set name [$inst getName]

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

utl::report "Scan swap: [llength $flops] flops to SDFH, [llength $tap_names] TAP flops kept"
