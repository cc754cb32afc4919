# The block: flops and BUFx2 port buffers, q_near lumped at its driver, q_far behind a 4 kohm
# ladder. With LOAD 0 it writes its timing model; it reports the port arrivals at LOAD fF.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CORNER)
set load $::env(LOAD)
foreach lib [list $platform/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz \
    $platform/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib] {
  read_liberty $lib
}
read_verilog port_wire.v
link_design port_wire
create_clock -name clk -period 889 [get_ports clk]

# The port load is set ahead of read_spef: a set_load after it is not seen by the delay
# calculation of a net with parasitics (up to the net's own capacitance)
set_load $load [get_ports {q_near q_far}]
read_spef port_wire.spef
set_propagated_clock [all_clocks]
report_checks -unconstrained > /dev/null
if {$load == 0} {
  write_timing_model -library_name port_wire_$corner -cell_name port_wire port_wire_$corner.lib
}

foreach port {q_near q_far} {
  foreach edge {rise fall} {
    set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay max -unconstrained]
    set points [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]
    set driver [get_property [lindex $points end-1] arrival]
    set slew [get_property [get_property [lindex $points end] pin] slew_max_$edge]
    puts [format "block %-6s %-4s load %4.1f arrival %8.2f wire %6.2f slew %7.2f" $port $edge $load $arrival [expr {$arrival - $driver}] $slew]
  }
}
