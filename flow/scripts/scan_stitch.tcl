# Scan chains stitched by location after the first global placement

set block [ord::get_db_block]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# A flop whose output feeds exactly one flop's D, directly or through one inverter or buffer,
# is followed by that flop in its chain. This keeps each synchronizer's stages together, so that
# no first stage drives a second load.
proc single_flop_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    return NULL
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  if {[is_scan_flop $inst]} {
    return [expr {[[$load getMTerm] getName] eq "D" ? $inst : "NULL"}]
  }
  if {[regexp {^(INV|BUF)x} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [single_flop_load [$iterm getNet]]
      }
    }
  }
  return NULL
}

set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}

set successor [dict create]
set has_predecessor [dict create]
foreach flop $flops {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL" || [$net getBTerms] ne ""} {
    continue
  }
  set next [single_flop_load $net]
  if {$next ne "NULL" && $next ne $flop && ![dict exists $has_predecessor $next]} {
    dict set successor $flop $next
    dict set has_predecessor $next 1
  }
}

# Segments of flops that stay together, each led by a flop without a predecessor
proc follow {flop successor_name visited_name} {
  upvar $successor_name successor $visited_name visited
  set segment {}
  while {$flop ne "NULL" && ![dict exists $visited $flop]} {
    dict set visited $flop 1
    lappend segment $flop
    set flop [expr {[dict exists $successor $flop] ? [dict get $successor $flop] : "NULL"}]
  }
  return $segment
}

set segments {}
set visited [dict create]
foreach flop $flops {
  if {![dict exists $has_predecessor $flop]} {
    lappend segments [follow $flop successor visited]
  }
}
# Rings of flops have no leader, so they are broken anywhere
foreach flop $flops {
  if {![dict exists $visited $flop]} {
    lappend segments [follow $flop successor visited]
  }
}

utl::report "Scan stitch: [llength $flops] flops in [llength $segments] segments, [dict size $successor] kept behind their driver"

# Chains by location
# Segments are split by x into one strip a chain. Each chain goes up the west half of its
# strip and comes back down the east half, so that both ends are near the south scan pins.
set entries {}
foreach segment $segments {
  lassign [[lindex $segment 0] getLocation] x y
  lappend entries [list $x $y $segment]
}
set entries [lsort -integer -index 0 $entries]
set flop_count [llength $flops]
set chains [lrepeat $chain_count {}]
set chain 0
set filled 0
foreach entry $entries {
  if {$filled >= ($chain + 1) * double($flop_count) / $chain_count && $chain < $chain_count - 1} {
    incr chain
  }
  lset chains $chain end+1 $entry
  incr filled [llength [lindex $entry 2]]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set entries [lindex $chains $chain]
  set half [expr {[llength $entries] / 2}]
  set up [lsort -integer -index 1 [lrange $entries 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $entries $half end]]
  set order {}
  foreach entry [concat $up $down] {
    lappend order {*}[lindex $entry 2]
  }

  # scan_in to the first SI
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $order {
    set input [$flop findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  # Last QN to scan_out, in place of the RTL's tie
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $tie_net
  }
  utl::report "Scan chain $chain: [llength $order] flops"
}
