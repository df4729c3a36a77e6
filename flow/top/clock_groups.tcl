# CLOCK GROUPS AND ARRIVALS
# The lane window, the top's register groups and their arrivals, shared by
# the clock balance after the tree and by the ECO on the routed top.
# Arrivals are taken as the sign-off's port budgets take them, from its
# sdc.tcl, which the constraints source too. Hooks are sourced inside a
# procedure, so what the procedures below share lives in the global namespace.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::balance_corners {slow fast}
set ::delay_master sg13g2_inv_2
set delay_width [expr {2 * [[[ord::get_db] findMaster $::delay_master] getWidth]}]

# clk_core_wide in the flow's constraints, clk_wide in those of the wide mode
set ::core_clock clk_core_wide
if {![llength [get_clocks -quiet clk_core_wide]]} {
  set ::core_clock clk_wide
}
set ::core_probe u_clock_select/u_core_test_mux/u_cell/X
set ::axi_probe u_clock_select/u_axi_test_mux/u_cell/X

# LANE INSERTION DELAY
foreach corner $::balance_corners {
  set view [open $::env(LANE_VIEWS)/sbs_lane_$corner.lib]
  set text [read $view]
  close $view
  if {![regexp {pin\("clk_core"\).*?min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
        $text -> early late]} {
    error "clock balance: sbs_lane_$corner.lib gives no clock tree path on clk_core"
  }
  set ::lane_insertion($corner,early) $early
  set ::lane_insertion($corner,late) $late
}

# Register clock pins below NET, through the tree builder's buffers. Its
# dummy loads drive no net.
proc tree_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} {
        lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match sg13g2_buf_* [$master getName]]} {
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# Earliest, mean and latest arrival (ns) of CLOCK's rising edge at PINS, in
# each corner. The vertices hold their paths only once timing is updated.
proc arrival_range {pins clock} {
  sta::worst_slack_cmd max
  set times {}
  foreach name $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    foreach corner $::balance_corners {
      if {![dict exists $arrivals $clock $corner]} {
        error "clock balance: no $clock arrival at $name ($corner)"
      }
      dict lappend times $corner [expr {[dict get $arrivals $clock $corner] * 1e9}]
    }
  }
  set ranges {}
  dict for {corner values} $times {
    dict set ranges $corner [list [tcl::mathfunc::min {*}$values] \
                               [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                               [tcl::mathfunc::max {*}$values]]
  }
  return $ranges
}

# GROUPS
# Each group has the buffer in front of which delay goes, its registers and
# the reference it is balanced to: the lane flops, or clk_core's registers
# counted from the probe point.
set ::north_pins [tree_registers [$block findNet clk_core_north_tap]]
set ::south_pins {}
foreach slot {0 1 2 3} {
  lappend ::south_pins {*}[tree_registers [$block findNet clk_core_south_tap$slot]]
}
set axi_net [[$block findITerm $::axi_probe] getNet]
set axi_loads {}
foreach iterm [$axi_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axi_loads [$iterm getInst]
  }
}
if {[llength $axi_loads] != 1} {
  error "clock balance: clk_axi_int drives [llength $axi_loads] cells, not the one root of its tree"
}
# On a balanced tree the root stands behind its pairs of delay inverters
set axi_root [lindex $axi_loads 0]
while {[string match *_delay* [$axi_root getName]]} {
  set next {}
  foreach iterm [[[$axi_root getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    error "clock balance: delay inverter [$axi_root getName] drives [llength $next] cells"
  }
  set axi_root [lindex $next 0]
}
set ::axi_pins [tree_registers [[$axi_root getFirstOutput] getNet]]
set ::lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sbs_lane"} {
    lappend ::lane_pins [$inst getName]/clk_core
  }
}
set groups [list \
  north clk_core_north_tap_buffer ::north_pins lanes \
  south clk_core_channel_buffer ::south_pins lanes \
  axi [$axi_root getName] ::axi_pins core]

# Window of the group's reference and the group's own range in each corner,
# as {window_early window_late early mean late}
proc group_ranges {pins reference} {
  set ranges {}
  if {$reference eq "lanes"} {
    set window [arrival_range $::lane_pins $::core_clock]
    set own [arrival_range [set $pins] $::core_clock]
    foreach corner $::balance_corners {
      lassign [dict get $window $corner] early mean late
      dict set ranges $corner [list [expr {$early + $::lane_insertion($corner,early)}] \
                                 [expr {$late + $::lane_insertion($corner,late)}] {*}[dict get $own $corner]]
    }
  } else {
    set window [arrival_range [concat $::north_pins $::south_pins] $::core_clock]
    set core_probe [arrival_range [list $::core_probe] $::core_clock]
    set own [arrival_range [set $pins] clk_axi]
    set axi_probe [arrival_range [list $::axi_probe] clk_axi]
    foreach corner $::balance_corners {
      set core_offset [lindex [dict get $core_probe $corner] 1]
      set axi_offset [lindex [dict get $axi_probe $corner] 1]
      lassign [dict get $window $corner] early mean late
      dict set ranges $corner [concat [expr {$early - $core_offset}] [expr {$late - $core_offset}] \
                                 [lmap time [dict get $own $corner] { expr {$time - $axi_offset} }]]
    }
  }
  return $ranges
}

# The narrowest margin between the group and its window's edges over the
# corners, with the group shifted by SHIFT (corner to ns)
proc group_margin {ranges {shift {}}} {
  set margin Inf
  dict for {corner range} $ranges {
    lassign $range window_early window_late early mean late
    set delay [expr {[dict exists $shift $corner] ? [dict get $shift $corner] : 0.0}]
    set margin [expr {min($margin, $early + $delay - $window_early, $window_late - $late - $delay)}]
  }
  return $margin
}

# Whether the margin binds at a window's early edge, so that delay helps
proc group_early {ranges} {
  set binding ""
  set margin Inf
  dict for {corner range} $ranges {
    lassign $range window_early window_late early mean late
    if {$early - $window_early < $margin} {
      set margin [expr {$early - $window_early}]
      set binding early
    }
    if {$window_late - $late < $margin} {
      set margin [expr {$window_late - $late}]
      set binding late
    }
  }
  expr {$binding eq "early"}
}

proc report_balance {label} {
  set line "clock balance $label:"
  foreach {group pins reference} {north ::north_pins lanes south ::south_pins lanes axi ::axi_pins core} {
    append line " $group"
    dict for {corner range} [group_ranges $pins $reference] {
      append line [format " %s %.3f..%.3f in %.3f..%.3f" $corner {*}[lrange $range 2 2] [lindex $range 4] {*}[lrange $range 0 1]]
    }
    append line ","
  }
  puts [string trimright $line ,]
}

