# The model in a wrapper, with LOAD fF on each output
set corner $::env(CORNER)
read_liberty port_wire_$corner.lib
set out [open wrapper.v w]
puts $out "module top (clk, d, q_near, q_far); input clk; input d; output q_near; output q_far;"
puts $out "  port_wire u_block (.clk(clk), .d(d), .q_near(q_near), .q_far(q_far)); endmodule"
close $out
read_verilog wrapper.v
link_design top
create_clock -name clk -period 889 [get_ports clk]
set_load $::env(LOAD) [get_ports {q_near q_far}]
foreach port {q_near q_far} {
  foreach edge {rise fall} {
    set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay max -unconstrained]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set slew [get_property [get_ports $port] slew_max_$edge]
    puts [format "model %-6s %-4s load %4.1f arrival %8.2f slew %7.2f" $port $edge $::env(LOAD) $arrival $slew]
  }
}
