# Clock arrivals at the registers and the port registers of each interface, at one corner
#
# Arrivals are sign-off's: the mean of early and late latency at each register's active edge,
# macros and clock gates left out (::clock_arrival::latencies). A port register is the capture
# register of a path from an input port (delay limits aside) or the start of a path to an
# output port. Writes SKEW_OUT: "sink CLOCK PIN NS" and "port PORT PIN" lines.

source [file join [file dirname [info script]] load_signoff.tcl]
set_thread_count 2

set out [open $::env(SKEW_OUT) w]
foreach side {max min} {
  puts $out [list worst $side [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]]
}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    puts $out [list sink $clock [get_full_name $pin] [format %.6f [expr {[lindex $corners 1] * 1e9}]]]
  }
}

# Port registers by port
foreach port [get_ports *] {
  set direction [get_property $port direction]
  set name [get_full_name $port]
  if {$direction eq "input"} {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    foreach end [find_timing_paths -path_delay max -from $port -group_path_count 100000 -endpoint_path_count 1] {
      if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
        puts $out [list port $name [get_full_name [[$end target_clk_path] pin]]]
      }
    }
  } elseif {$direction eq "output"} {
    set timed 0
    foreach end [find_timing_paths -path_delay max -to $port -group_path_count 10 -endpoint_path_count 1] {
      if {[$end is_output_delay]} {
        set timed 1
      }
    }
    if {!$timed || [sta::is_clock [sta::get_port_pin $port]]} {
      continue
    }
    foreach pin [get_fanin -to $port -flat -startpoints_only] {
      puts $out [list port $name [get_full_name $pin]]
    }
  }
}
close $out

# Worst endpoints
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -digits 1
