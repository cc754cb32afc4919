# Die and core outline, sourced before initialize_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set space $::env(FLOORPLAN_CORE_SPACE)
set halo $::env(FLOORPLAN_HALO)
# channel widths by position from the west, or one width for all; the rows count their mean
set channels $::env(FLOORPLAN_LANE_CHANNEL)
set channel [expr {[tcl::mathop::+ {*}$channels] / double([llength $channels])}]
set keepout $::env(FLOORPLAN_KEEPOUT)

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Cell and macro area
# Flops outside the TAP become SDFH scan flops at the floorplan, so they count at that size.
set tap_flops [get_cells -quiet [all_registers -clock tck]]
set tap_names [lmap cell $tap_flops {get_full_name $cell}]
set cell_area 0.0
set macro_area 0.0
set halo_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set halo_area [expr {$halo_area + ($width + 2 * $halo) * ($height + 2 * $halo) - $width * $height}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $name -> drive vt] && [lsearch -exact $tap_names [$inst getName]] < 0} {
    set name SDFH${drive}_ASAP7_75t_$vt
    lassign [master_size $name] width height
  }
  set cell_area [expr {$cell_area + $width * $height}]
}

# Outline from area
set utilization $::env(FLOORPLAN_CELL_UTILIZATION)
set keepout_area [expr {$keepout * $keepout}]
set die_area [expr {$cell_area / $utilization + $macro_area + $halo_area + $keepout_area}]
set die_height [expr {sqrt($die_area / 2.0)}]
set die_width [expr {2.0 * $die_height}]

# Outline from the macro rows
# Four lanes of two weight macros across a channel, then the LLR FIFO column, a channel and
# the SINR table column. The die keeps 2:1 if this is wider than the area asks for.
lassign [master_size fakeram_256x128] weight_width weight_height
lassign [master_size fakeram_256x64] fifo_width fifo_height
lassign [master_size fakeregfile_128x64] table_width table_height
set lanes_width [expr {4 * (2 * $weight_width + $channel)}]
set row_width [expr {$lanes_width + $fifo_width + $channel + $table_width + 2 * $space}]
if {$die_width < $row_width} {
  utl::warn FLW 901 [format "Macro rows need a die %.1f um wide, more than the %.1f um from area" \
    $row_width $die_width]
  set die_width $row_width
  set die_height [expr {$die_width / 2.0}]
}

if {$::env(FLOORPLAN_DIE_SIZE) ne ""} {
  lassign $::env(FLOORPLAN_DIE_SIZE) die_width die_height
}

# Snap the core to the site grid and rows
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# (a micro-unit of slack keeps a size that is already on the grid from losing a site to rounding)
set core_width [expr {floor(($die_width - 2 * $space) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $space) / $row_height + 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $space}]
set die_height [expr {$core_height + 2 * $space}]
set free_area [expr {$die_width * $die_height - $macro_area - $halo_area - $keepout_area}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $space $space \
  [expr {$space + $core_width}] [expr {$space + $core_height}]]

utl::report [format "Cell area after scan swap %.1f um2, macros %.1f um2, halos %.1f um2" \
  $cell_area $macro_area $halo_area]
utl::report [format "Die %.3f x %.3f um, cells at %.1f%% of the free area %.1f um2" \
  $die_width $die_height [expr {100.0 * $cell_area / $free_area}] $free_area]
