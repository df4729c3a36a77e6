# CLOCK DUTY DISTORTION
# A clk_wide pulse lasts 3.636 ns against the 3.6 ns limit at every clk_core
# sink. Of those 36 ps, the clock selection takes at most DUTY_LIMIT_PS (6 ps)
# from the clock port to the probe point (u_core_test_mux output) at the slow
# and fast corners, the top's tree 10 ps and the lane's tree 20 ps. Distortion is the fall delay less the rise delay over that
# stretch, with the port driven by the chip's clock buffer and the probe
# loaded by the tree.
#
# TOP_ODB is a database of the top, read by flow/top/load_top.tcl.
# DUTY_NETLIST with DUTY_DESIGN checks a synthesized clock selection alone,
# with nominal wire loads.
set limit_ps [expr {[info exists ::env(DUTY_LIMIT_PS)] ? $::env(DUTY_LIMIT_PS) : 6.0}]

# DESIGN AND PARASITICS
if {[info exists ::env(DUTY_NETLIST)]} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  if {![file isfile $::env(DUTY_NETLIST)]} {
    puts "FAIL: no netlist ($::env(DUTY_NETLIST))"
    exit 1
  }
  define_corners slow fast
  read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_verilog $::env(DUTY_NETLIST)
  link_design $::env(DUTY_DESIGN)
  set prefix ""
  set top_source "netlist $::env(DUTY_NETLIST)"
} else {
  source $::env(TOP_FLOW)/load_top.tcl
  source $::env(TOP_FLOW)/check_clock_chain.tcl
  set prefix u_clock_select/
}

# PROBE POINT AND DRIVERS
set probe [get_pins -quiet ${prefix}u_core_test_mux/u_cell/X]
if {![llength $probe]} {
  puts "FAIL: no probe point ${prefix}u_core_test_mux/u_cell/X in $top_source"
  exit 1
}
set clock_ports [get_ports {clk_wide clk_narrow clk_scan}]
if {[llength $clock_ports] != 3} {
  puts "FAIL: clk_wide, clk_narrow or clk_scan missing in $top_source"
  exit 1
}
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports

# Without layout, the chain's nets carry a nominal wire load: 8 fF on the
# port nets, 2 fF inside, and 16 fF of tree at the probe.
if {[info exists ::env(DUTY_NETLIST)]} {
  foreach net [get_nets -hierarchical *] {
    set_load 0.002 $net
  }
  foreach port {clk_wide clk_narrow clk_scan} {
    set buffers [get_pins -quiet u_[string range $port 4 end]_port_buffer/u_cell/X]
    set_load 0.008 [expr {[llength $buffers] ? [get_nets -of_objects $buffers] : [get_nets $port]}]
  }
  set_load 0.016 [get_nets -of_objects $probe]
}

# MEASUREMENT
# Each source is a clock of its own, whose edges leave the port at 0 and
# 10 ns. The idle gate's output is held low, and the test mux selects the
# source. With both corners loaded and no derates, the latest arrival is the
# slow corner's and the earliest the fast one's.
set failures 0
foreach port {clk_wide clk_narrow clk_scan} {
  set side [string range $port 4 end]
  foreach clock [all_clocks] {
    delete_clock $clock
  }
  unset_case_analysis [get_ports test_mode]
  foreach gate {wide narrow} {
    unset_case_analysis [get_pins ${prefix}u_${gate}_gate/u_cell/GCLK]
  }
  create_clock -name duty_$side -period 20 -waveform {0 10} [get_ports $port]
  set_propagated_clock [all_clocks]
  if {$side eq "scan"} {
    set_case_analysis 1 [get_ports test_mode]
  } else {
    set_case_analysis 0 [get_ports test_mode]
    set idle [expr {$side eq "wide" ? "narrow" : "wide"}]
    set_case_analysis 0 [get_pins ${prefix}u_${idle}_gate/u_cell/GCLK]
  }

  worst_slack -max
  foreach corner {slow fast} side_name {max min} {
    foreach edge {rise fall} {
      set arrival [get_property $probe arrival_${side_name}_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
        puts "FAIL: no $edge arrival of $port at the probe point ($corner)"
        exit 1
      }
      set $edge [expr {$arrival * 1000.0}]
    }
    # The clock falls at the port at 10 ns.
    set fall [expr {$fall - 10000.0}]
    set distortion [expr {$fall - $rise}]
    set verdict ok
    if {$side ne "scan" && abs($distortion) > $limit_ps} {
      set verdict OVER
      incr failures
    } elseif {$side eq "scan"} {
      set verdict "not limited"
    }
    puts [format "%-10s %-4s port to probe rise %6.1f fall %6.1f ps, distortion %+6.1f ps %s" \
            $port $corner $rise $fall $distortion $verdict]
  }
}

if {$failures} {
  puts "FAIL duty distortion over $limit_ps ps in $failures cases ($top_source)"
  exit 1
}
puts "PASS duty distortion within $limit_ps ps for clk_wide and clk_narrow ($top_source)"
