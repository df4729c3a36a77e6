# CLK_CORE PHASE DISTORTION
# A clk_wide phase lasts half the period (3.636 ns) at the port and must last
# at least 3.6 ns at every clk_core sink. The clock selection may take 6 ps of
# that up to the probe point, the top's tree PHASE_LIMIT_PS (10 ps) from the
# probe to a lane's clk_core pin or a top register, and the lane's tree the
# rest. Distortion is the late fall arrival less the late rise arrival less
# the half period, so a positive figure stretches the high phase.
#
# One corner a session (CORNER, slow or fast), since with several loaded the
# latest arrival mixes them. TOP_ODB is read with LANE_VIEWS and the
# constraints of MODE (wide by default), with TOP_SPEF or else the placement
# estimate that the tree was built with (flow/top/cts_start.tcl).
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "wide"}]
set limit_ps [expr {[info exists ::env(PHASE_LIMIT_PS)] ? $::env(PHASE_LIMIT_PS) : 10.0}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::env(PLATFORM_DIR) $platform
set libraries {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
if {![dict exists $libraries $corner]} {
  puts "FAIL: corner $corner is neither slow nor fast"
  exit 1
}

# DESIGN AND PARASITICS
define_corners $corner
read_liberty $platform/lib/[dict get $libraries $corner].lib
read_liberty $::env(LANE_VIEWS)/sbs_lane_$corner.lib
read_db $::env(TOP_ODB)
source $::env(TOP_FLOW)/../common/layer_rc.tcl
if {[info exists ::env(TOP_SPEF)]} {
  read_spef $::env(TOP_SPEF)
  set top_source "$::env(TOP_ODB) with $::env(TOP_SPEF)"
} else {
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  set top_source "$::env(TOP_ODB), placement estimate"
}
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)/top_$mode.sdc
set_propagated_clock [all_clocks]
set clock [get_clocks $core_clock]
set half_ps [expr {([$clock time fall] - [$clock time rise]) * 1e12}]

# CLK_CORE SINKS
# Everything below the probe point through the tree's buffers and inverters.
# A sink behind an odd count of inverters would take the inverted clock.
set probe [[ord::get_db_block] findITerm u_clock_select/u_core_test_mux/u_cell/X]
set sinks {}
set nets [list [list [$probe getNet] 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net inversions
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [[$inst getMaster] isSequential]} {
      dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" $inversions
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$inversions + ($kind eq "inv")}]]
        }
      }
    }
  }
}

# ARRIVALS
worst_slack -max
proc phase {pin} {
  set rise [get_property [get_pins $pin] arrival_max_rise]
  set fall [get_property [get_pins $pin] arrival_max_fall]
  list [expr {$rise * 1e3}] [expr {($fall - $rise) * 1e3 - $::half_ps}]
}
lassign [phase u_clock_select/u_core_test_mux/u_cell/X] probe_rise probe_ps
set failures 0
set groups {lanes {} u_spectral_port {} other {}}
dict for {pin inversions} $sinks {
  if {$inversions % 2} {
    puts "FAIL: $pin is behind $inversions inverters"
    incr failures
    continue
  }
  set group [expr {[string match u_lane?/clk_core $pin] ? "lanes" : \
                   [string match u_spectral_port/* $pin] ? "u_spectral_port" : "other"}]
  dict lappend groups $group [list $pin {*}[phase $pin]]
}

# REPORT
# Figures from the port, and of the top's tree alone (less the probe's)
puts [format "clk_core phase at %s, mode %s (%s)" $corner $mode $top_source]
puts [format "  %-16s %4s  %-26s  %-26s  %s" group pins "from port min/mean/max ps" "top tree min/mean/max ps" "rise arrival min..max ns"]
puts [format "  %-16s %4d  %+7.1f                    %+7.1f                     %.3f" probe 1 $probe_ps 0.0 [expr {$probe_rise / 1e3}]]
dict for {group entries} $groups {
  if {![llength $entries]} {
    puts "FAIL: no clk_core sinks in group $group"
    incr failures
    continue
  }
  set rises [lmap entry $entries { lindex $entry 1 }]
  set figures [lmap entry $entries { lindex $entry 2 }]
  set min [tcl::mathfunc::min {*}$figures]
  set max [tcl::mathfunc::max {*}$figures]
  set mean [expr {[tcl::mathop::+ {*}$figures] / [llength $figures]}]
  puts [format "  %-16s %4d  %+7.1f %+7.1f %+7.1f     %+7.1f %+7.1f %+7.1f     %.3f..%.3f" $group [llength $entries] \
          $min $mean $max [expr {$min - $probe_ps}] [expr {$mean - $probe_ps}] [expr {$max - $probe_ps}] \
          [expr {[tcl::mathfunc::min {*}$rises] / 1e3}] [expr {[tcl::mathfunc::max {*}$rises] / 1e3}]]
  foreach entry $entries {
    set tree [expr {[lindex $entry 2] - $probe_ps}]
    if {abs($tree) > $limit_ps} {
      incr failures
    }
  }
}
foreach entry [dict get $groups lanes] {
  lassign $entry pin rise figure
  puts [format "  %-22s rise %.3f ns, top tree %+6.1f ps" $pin [expr {$rise / 1e3}] [expr {$figure - $probe_ps}]]
}

if {$failures} {
  puts "FAIL clk_core phase: $failures sinks off by more than $limit_ps ps in the top's tree or inverted ($corner)"
  exit 1
}
puts "PASS clk_core phase within $limit_ps ps in the top's tree at [dict size $sinks] sinks ($corner)"
