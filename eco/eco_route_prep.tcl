# Functional ECO, route step 1 of 3: the nets to route, their guides, and the block as DEF
#
# The nets whose pins changed have no wires after the edit (functional_eco.tcl). They and their
# guides are listed, and the block is written as DEF for the scratch session
# (eco_route_scratch.tcl), in which every other net is held as special wiring.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_1_edit.odb 5_eco_0_start.sdc
set block [ord::get_db_block]

set to_route {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 960 "[$net getName] has neither wires nor guides"
    }
    lappend to_route [$net getName]
  }
}
set to_route [lsort $to_route]
puts "nets to route: [llength $to_route] ([join $to_route {, }])"
if {[llength $to_route] == 0} {
  utl::error FLW 961 "no net to route"
}
set f [open $::env(RESULTS_DIR)/5_eco_2_nets.txt w]
puts $f [join $to_route \n]
close $f

# The guides of those nets, in the global router's own format
write_guides $::env(RESULTS_DIR)/5_eco_2_all.guide
set in [open $::env(RESULTS_DIR)/5_eco_2_all.guide]
set out [open $::env(RESULTS_DIR)/5_eco_2_nets.guide w]
set keep 0
set written {}
while {[gets $in line] >= 0} {
  if {$line ne "(" && $line ne ")" && [llength $line] == 1} {
    set keep [expr {$line in $to_route}]
    if {$keep} {
      lappend written $line
    }
  }
  if {$keep} {
    puts $out $line
  }
}
close $in
close $out
file delete $::env(RESULTS_DIR)/5_eco_2_all.guide
if {[llength $written] != [llength $to_route]} {
  utl::error FLW 962 "guides written for [llength $written] of [llength $to_route] nets"
}

write_def $::env(RESULTS_DIR)/5_eco_2_prep.def

# The regions that the route check (eco_route_check.tcl) reads before and after the route: each
# changed net's guides with 1 um around them, within the die
set die [$block getDieArea]
set f [open $::env(RESULTS_DIR)/5_eco_2_check_boxes.txt w]
foreach name $to_route {
  set net [$block findNet $name]
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach guide [$net getGuides] {
    set b [$guide getBox]
    set x0 [expr {min($x0, [$b xMin])}]
    set y0 [expr {min($y0, [$b yMin])}]
    set x1 [expr {max($x1, [$b xMax])}]
    set y1 [expr {max($y1, [$b yMax])}]
  }
  puts $f [list $name [expr {max([$die xMin], int($x0) - 1000)}] [expr {max([$die yMin], int($y0) - 1000)}] \
    [expr {min([$die xMax], int($x1) + 1000)}] [expr {min([$die yMax], int($y1) + 1000)}]]
}
close $f
