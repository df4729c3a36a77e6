source [file join [file dirname [info script]] session.tcl]

handoff_load
handoff_constrain [handoff_env HANDOFF_SDC] 0

# The model's conditions: sign-off's derates and no port loads. The
# measures below leave out the clock uncertainty, as the model does.
lassign [handoff_derates] early late
set_timing_derate -early -cell_delay $early
set_timing_derate -early -net_delay $early
set_timing_derate -late -cell_delay $late
set_timing_derate -late -net_delay $late
set_load 0 [all_outputs]

proc clock_of {port_name} {
  set found {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      if {[get_full_name $source] eq $port_name} { lappend found $clock }
    }
  }
  if {[llength $found] != 1} { handoff_fail "$port_name carries [llength $found] clocks" }
  return [lindex $found 0]
}

# Times from the Tcl interface are in seconds.
proc ns {seconds} { expr {$seconds * 1e9} }

# Each arc as write_timing_model defines it, from the worst path to each
# register that the port reaches: setup as data arrival less capture clock
# arrival plus setup time, hold as capture clock arrival less data arrival
# plus hold time, and clock to output as the arrival after the clock edge.
foreach {kind pin related edge} [handoff_env HANDOFF_ARCS] {
  set port [get_ports $pin]
  if {![llength $port]} { handoff_fail "no port $pin" }
  set clock [clock_of $related]
  set clock_name [get_full_name $clock]
  set edge_time [lindex [$clock waveform] 0]

  if {$kind in {setup hold}} {
    set_input_delay 0 -clock $clock $port
    set side [expr {$kind eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -${edge}_from $port -path_delay $side \
                -group_path_count 100000 -endpoint_path_count 1]
    set value ""
    set worst ""
    foreach end $ends {
      if {[get_full_name [$end target_clk]] ne $clock_name} continue
      if {[[$end target_clk_edge] transition] ne "^"} continue
      set arrival [ns [$end data_arrival_time]]
      set latency [ns [$end target_clk_delay]]
      set check [ns [$end margin]]
      set margin [expr {$kind eq "setup" ? $arrival - $latency + $check : $latency - $arrival + $check}]
      if {$value eq "" || $margin > $value} {
        set value $margin
        set worst $end
      }
    }
  } else {
    set_output_delay 0 -clock $clock $port
    set ends [find_timing_paths -rise_from $clock -${edge}_to $port -path_delay $kind \
                -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      set worst [lindex $ends 0]
      set value [expr {[ns [$worst data_arrival_time]] - $edge_time}]
    } else {
      set value ""
    }
  }

  if {$value eq ""} { handoff_fail "no path for the $kind arc of $pin ($edge) against $clock_name" }
  sta::report_path_end $worst
  puts [format "ARC %s %s %s %s %.5f" $kind $pin $related $edge $value]
}
