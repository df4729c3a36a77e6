source $::env(SCRIPTS_DIR)/util.tcl

# LIBRARIES, DATABASE AND PARASITICS
# The routed lane is read with the extraction that sign-off reads
# (REBALANCE_SPEF_BASE, written by extract_db.tcl), in the flow's
# constraints, which bound every sign-off mode (downsize.tcl).
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(COMMON_FLOW_DIR)/layer_rc.tcl
source $::env(COMMON_FLOW_DIR)/extract.tcl
read_corners $::env(REBALANCE_SPEF_BASE)

set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
# The flow's extra hold uncertainty at the SRAM clock pins stands in for
# extraction, which is read here.
foreach sram {u_coef_u u_coef_l u_acc0 u_acc1 u_acc2} {
  set_clock_uncertainty -hold 0.05 [get_pins $sram/u_macro/A_CLK]
  set_clock_uncertainty -hold 0.05 [get_pins $sram/u_macro/B_CLK]
}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TAPS AND THEIR DELAY CHAINS
# The late arrival is the slow corner's and the early one the fast corner's,
# since the clock network has no reconvergence. The early arrival carries the
# lane's early derate (0.95 against 1.05 late), which is taken off again to
# compare with a fast-corner session.
set fast_scale [expr {1.05 / 0.95}]

proc slow_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}
proc fast_arrival {pin} {
  expr {[get_property [get_pins $pin] arrival_min_rise] * $::fast_scale}
}

# Delay inverters in front of a tap, the nearest first
proc delay_chain {tap} {
  set chain {}
  set inst [[ord::get_db_block] findInst $tap]
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clock_(delay|balance)_} [[$driver getInst] getName]]} break
    set inst [$driver getInst]
    lappend chain $inst
  }
  return $chain
}

# Register and SRAM clock pins below a tap
proc tap_sinks {tap} {
  set sinks {}
  set frontier [get_nets -of_objects [get_pins $tap/X]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
          lappend sinks $pin
          continue
        }
        set inst [get_cells -of_objects $pin]
        lappend next [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
      }
    }
    set frontier $next
  }
  return $sinks
}

set taps {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)clock_tap_[0-9]+$} [$inst getName]]} { lappend taps [$inst getName] }
}

# PHASE AT THE SINKS
# The lane's tree may take 20 ps of a clk_core phase between its clock pin
# and any sink (Specification, Clock distribution). The share at a sink is
# its fall arrival behind its rise beyond half a period, less the same at
# the clock pin's loads, where the port's driving cell puts its own. Routing
# decides much of it: long trunk branches lose up to 20 ps more than short
# ones. Pairs of identical inverters keep it, so a tap whose sinks need more
# gets duty pairs: the pair's first inverter is an sg13g2_inv_1 and its
# second an sg13g2_inv_4. The small first stage rises slower than it falls
# into the large second one, which lengthens the high phase behind it.
# On the routed lane of release 1.5 with sign-off's extraction (run record
# Lane clock phase), the pair nearest a tap, converted, gained 17 to 25 ps at
# slow and 6 to 8 at fast for -3 to +32 ps more delay at slow and +2 to +11
# at fast, and a second pair 14 to 15 and 5 ps more for +35 to +41 and +12
# to +15 ps. A tap gets as many duty pairs as bring its worst sink within
# duty_share at duty_gain a pair, which keeps 5 ps of the 20 for the routes
# of the changed cells.
set half_period [expr {[get_property [get_clocks clk_core] period] / 2.0}]
set duty_share 0.015
set duty_gain 0.014
set most_duty 2
set duty_slow {0.025 -0.005 0.045}
set duty_fast {0.010 0.000 0.016}

proc phase_loss {pin} {
  expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_max_rise] - $::half_period}
}
set pin_loss 1e9
set pin_net [[[ord::get_db_block] findBTerm clk_core] getNet]
foreach pin [get_pins -of_objects [get_nets [$pin_net getName]] -filter "direction == input"] {
  set pin_loss [expr {min($pin_loss, [phase_loss $pin])}]
}
if {$pin_loss == 1e9} {
  error "clock rebalance: no load on the clk_core port"
}

# Each tap's pairs, with the slow and fast delay that each one adds at the
# tap, and the earliest and latest arrival at its sinks
set pairs [dict create]
set sinks [dict create]
set sink_tap [dict create]
set sink_slow [dict create]
set sink_fast [dict create]
set sink_share [dict create]
set duty [dict create]
foreach tap $taps {
  set chain [delay_chain $tap]
  set steps {}
  set below $tap/A
  for {set index 1} {$index < [llength $chain]} {incr index 2} {
    set above [[lindex $chain $index] getName]/A
    lappend steps [list [expr {[slow_arrival $below] - [slow_arrival $above]}] \
      [expr {[fast_arrival $below] - [fast_arrival $above]}]]
    set below $above
  }
  dict set pairs $tap $steps
  if {[llength $chain] % 2} {
    error "clock rebalance: $tap has an odd chain of [llength $chain] delay inverters"
  }
  foreach inverter $chain {
    if {[[$inverter getMaster] getName] ne "sg13g2_inv_2"} {
      error "clock rebalance: [$inverter getName] in front of $tap is no sg13g2_inv_2 of an identical pair"
    }
  }

  set pins [tap_sinks $tap]
  dict set sinks $tap $pins
  set slow_times {}
  set fast_times {}
  foreach pin $pins {
    dict set sink_tap [get_full_name [get_cells -of_objects $pin]] $tap
    lappend slow_times [get_property $pin arrival_max_rise]
    lappend fast_times [expr {[get_property $pin arrival_min_rise] * $fast_scale}]
  }
  dict set sink_slow $tap [list [tcl::mathfunc::min {*}$slow_times] [tcl::mathfunc::max {*}$slow_times]]
  set share [expr {[tcl::mathfunc::min {*}[lmap pin $pins {phase_loss $pin}]] - $pin_loss}]
  dict set sink_share $tap $share
  dict set duty $tap [expr {$share >= -$duty_share ? 0 :
    min($most_duty, int(ceil((-$duty_share - $share) / $duty_gain - 1e-9)))}]
  dict set sink_fast $tap [list [tcl::mathfunc::min {*}$fast_times] [tcl::mathfunc::max {*}$fast_times]]
}
set sink_count [dict size $sink_tap]
set duty_taps [dict filter $duty value {[1-9]*}]
set least_share [tcl::mathfunc::min {*}[dict values $sink_share]]
puts [format "clock rebalance: lane tree's phase share %.4f to %.4f ns at slow beyond the clock pin's %.4f ns, %d taps under -%.3f ns get %d duty pairs" \
  $least_share [tcl::mathfunc::max {*}[dict values $sink_share]] $pin_loss [dict size $duty_taps] $duty_share \
  [::tcl::mathop::+ 0 {*}[dict values $duty_taps]]]

# PAIR DELAYS
# A new pair adds what routed pairs added at their taps on the lane of the
# full run of release 1.2 (run record Lane area and clock tree, section
# Balance on the routed lane): nominal for the plan, the measured range for
# the guard. A pair taken out is charged its delay as measured here, give or
# take 15% and 5 ps, since the joined net is routed again.
set pair_slow 0.088
set pair_fast 0.039
set added_slow {1 {0.070 0.107} 2 {0.155 0.216}}
set added_fast {1 {0.033 0.045} 2 {0.072 0.089}}
set most_added 2
set most_removed 2
set removal_tolerance 0.15
set removal_offset 0.005

# {slow fast slow_low slow_high fast_low fast_high} for a tap moved by count
# pairs, with its duty pairs
proc shift_range {tap count} {
  set k [dict get $::duty $tap]
  lassign $::duty_slow slow slow_low slow_high
  lassign $::duty_fast fast fast_low fast_high
  set duty_range [list [expr {$k * $slow}] [expr {$k * $fast}] [expr {$k * $slow_low}] [expr {$k * $slow_high}] \
    [expr {$k * $fast_low}] [expr {$k * $fast_high}]]
  lmap pair [pair_range $tap $count] extra $duty_range {expr {$pair + $extra}}
}

proc pair_range {tap count} {
  global pairs pair_slow pair_fast added_slow added_fast removal_tolerance removal_offset
  if {$count == 0} { return {0 0 0 0 0 0} }
  if {$count > 0} {
    return [list [expr {$count * $pair_slow}] [expr {$count * $pair_fast}] \
      {*}[dict get $added_slow $count] {*}[dict get $added_fast $count]]
  }
  set slow 0.0
  set fast 0.0
  foreach step [lrange [dict get $pairs $tap] 0 [expr {-$count - 1}]] {
    set slow [expr {$slow + [lindex $step 0]}]
    set fast [expr {$fast + [lindex $step 1]}]
  }
  set wide [expr {1 + $removal_tolerance}]
  set narrow [expr {1 - $removal_tolerance}]
  list -$slow -$fast [expr {-$slow * $wide - $removal_offset}] [expr {-$slow * $narrow + $removal_offset}] \
    [expr {-$fast * $wide - $removal_offset}] [expr {-$fast * $narrow + $removal_offset}]
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# TIMING GUARD
# Worst setup slack at slow and worst hold slack at each corner between every
# launching and capturing group of sinks: a tap, the ports, or registers that
# no tap drives. Port budgets count from the register nearest the mean clock
# arrival, so a port moves with the mean. Paths with more slack than
# guard_window can't reach a margin with at most two pairs at each end.
set setup_margin $::env(REBALANCE_SETUP_MARGIN)
set hold_margin $::env(REBALANCE_HOLD_MARGIN)
set guard_window 0.7

proc sink_group {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { return port }
  set inst [get_full_name [get_cells -of_objects $pin]]
  expr {[dict exists $::sink_tap $inst] ? [dict get $::sink_tap $inst] : "fixed"}
}

proc record_paths {launch from check delay scene} {
  global guard guard_window
  foreach end [find_timing_paths -from $from -path_delay $delay -scenes $scene -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $guard_window] {
    set slack [get_property $end slack]
    set capture [sink_group [get_property $end endpoint]]
    if {$launch eq $capture} continue
    set key [list $launch $capture]
    if {![dict exists $guard $key $check] || $slack < [dict get $guard $key $check]} {
      dict set guard $key $check $slack
    }
  }
}

set guard [dict create]
set checks {setup_slow max slow hold_slow min slow hold_fast min fast}
foreach tap $taps {
  foreach {check delay scene} $checks { record_paths $tap [dict get $sinks $tap] $check $delay $scene }
}
foreach {check delay scene} $checks { record_paths port [all_inputs -no_clocks] $check $delay $scene }
puts "clock rebalance: [dict size $guard] launch and capture groups within $guard_window ns of a check"

# Worst predicted slack of each check, and the taps to hold back where a
# margin is broken. Each end takes the end of its range that hurts.
proc check_plan {plan mean_range} {
  global guard setup_margin hold_margin
  set range [dict create port $mean_range fixed {0 0 0 0 0 0}]
  dict for {tap shift} $plan { dict set range $tap [lrange $shift 1 end] }
  set worst_setup 1e9
  set worst_hold 1e9
  set culprits {}
  dict for {key slacks} $guard {
    lassign $key launch capture
    lassign [dict get $range $launch] - - launch_slow_low launch_slow_high launch_fast_low launch_fast_high
    lassign [dict get $range $capture] - - capture_slow_low capture_slow_high capture_fast_low capture_fast_high
    set predicted {}
    if {[dict exists $slacks setup_slow]} {
      set slack [expr {[dict get $slacks setup_slow] + $capture_slow_low - $launch_slow_high}]
      set worst_setup [expr {min($worst_setup, $slack)}]
      if {$slack < $setup_margin} {
        if {$launch_slow_high > 0} { lappend culprits $launch }
        if {$capture_slow_low < 0} { lappend culprits $capture }
      }
    }
    foreach {check low high} [list hold_slow $launch_slow_low $capture_slow_high hold_fast $launch_fast_low $capture_fast_high] {
      if {![dict exists $slacks $check]} continue
      set slack [expr {[dict get $slacks $check] + $low - $high}]
      set worst_hold [expr {min($worst_hold, $slack)}]
      if {$slack < $hold_margin} {
        if {$low < 0} { lappend culprits $launch }
        if {$high > 0} { lappend culprits $capture }
      }
    }
  }
  list $worst_setup $worst_hold [lsort -unique $culprits]
}

# Mean shift over every sink, nominal and as a range at each corner. The
# reference register is within a few ps of the mean.
proc mean_shift {plan} {
  global sinks sink_count
  set totals {0 0 0 0 0 0}
  dict for {tap shift} $plan {
    set weight [llength [dict get $sinks $tap]]
    set totals [lmap total $totals value [lrange $shift 1 end] {expr {$total + $weight * $value}}]
  }
  set mean [lmap total $totals {expr {$total / $sink_count}}]
  lassign $mean slow fast slow_low slow_high fast_low fast_high
  list $slow $fast [list $slow $fast [expr {$slow_low - 0.005}] [expr {$slow_high + 0.005}] \
    [expr {$fast_low - 0.005}] [expr {$fast_high + 0.005}]]
}

# PLAN
# Every tap moves by whole pairs toward one target for the middle of its
# sinks at slow, at most two pairs in or out, and keeps at least as many
# pairs as it has duty pairs. Taps that break a margin are held back a pair
# at a time. Of the targets that keep the mean within 0.02 ns and the slow
# sink spread within 10 ps of the least, the one with the most setup slack
# predicted, and then the fewest changes, is taken.
proc plan_for {target} {
  global taps pairs sink_slow most_added most_removed floors
  set plan [dict create]
  foreach tap $taps {
    lassign [dict get $sink_slow $tap] earliest latest
    set middle [expr {($earliest + $latest) / 2}]
    set removable [expr {min($most_removed, [llength [dict get $pairs $tap]])}]
    set floor [dict get $floors $tap]
    set best_count [expr {max(0, $floor)}]
    set best_error [expr {abs($target - $middle - [lindex [shift_range $tap $best_count] 0])}]
    for {set count $floor} {$count <= max($most_added, $floor)} {incr count} {
      set error [expr {abs($target - $middle - [lindex [shift_range $tap $count] 0])}]
      if {$error < $best_error - 1e-6} {
        set best_count $count
        set best_error $error
      }
    }
    dict set plan $tap [list $best_count {*}[shift_range $tap $best_count]]
  }

  while {1} {
    lassign [mean_shift $plan] mean_slow mean_fast mean_range
    lassign [check_plan $plan $mean_range] worst_setup worst_hold culprits
    if {![llength $culprits]} break
    set movable {}
    foreach tap $culprits {
      if {![dict exists $plan $tap]} continue
      set count [lindex [dict get $plan $tap] 0]
      if {$count < 0 || ($count > 0 && $count > [dict get $floors $tap])} { lappend movable $tap }
    }
    if {![llength $movable]} { return {} }
    foreach tap $movable {
      set count [lindex [dict get $plan $tap] 0]
      set count [expr {$count > 0 ? $count - 1 : $count + 1}]
      dict set plan $tap [list $count {*}[shift_range $tap $count]]
    }
  }
  list $plan $mean_slow $mean_fast $worst_setup $worst_hold
}

proc predicted_spread {plan sink_times column} {
  set earliest {}
  set latest {}
  dict for {tap shift} $plan {
    lassign [dict get $sink_times $tap] low high
    lappend earliest [expr {$low + [lindex $shift $column]}]
    lappend latest [expr {$high + [lindex $shift $column]}]
  }
  expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}
}

# A tap keeps at least as many pairs as it has duty pairs.
set floors [dict create]
foreach tap $taps {
  set removable [expr {min($most_removed, [llength [dict get $pairs $tap]])}]
  dict set floors $tap [expr {max(-$removable, [dict get $duty $tap] - [llength [dict get $pairs $tap]])}]
}

set middles {}
foreach tap $taps {
  lassign [dict get $sink_slow $tap] earliest latest
  lappend middles [expr {($earliest + $latest) / 2}]
}
set candidates {}
for {set target [tcl::mathfunc::min {*}$middles]} {$target <= [tcl::mathfunc::max {*}$middles]} \
    {set target [expr {$target + 0.004}]} {
  set result [plan_for $target]
  if {$result eq ""} continue
  lassign $result plan mean_slow mean_fast worst_setup worst_hold
  if {abs($mean_slow) > 0.02} continue
  set changes 0
  dict for {tap shift} $plan { incr changes [expr {abs([lindex $shift 0])}] }
  lappend candidates [list $target $plan $mean_slow $mean_fast $worst_setup $worst_hold \
    [predicted_spread $plan $sink_slow 1] [predicted_spread $plan $sink_fast 2] $changes]
}
if {![llength $candidates]} {
  puts "clock rebalance: no target keeps the margins and the mean"
  exit 1
}
set least_spread [tcl::mathfunc::min {*}[lmap candidate $candidates {lindex $candidate 6}]]
set best {}
foreach candidate $candidates {
  lassign $candidate - - - - worst_setup - slow_spread - changes
  if {$slow_spread > $least_spread + 0.01} continue
  set score [list [expr {-round($worst_setup * 1000)}] $changes]
  if {$best eq "" || [lindex $score 0] < [lindex $best_score 0] ||
      ([lindex $score 0] == [lindex $best_score 0] && $changes < [lindex $best_score 1])} {
    set best_score $score
    set best $candidate
  }
}
lassign $best target best_plan mean_slow mean_fast worst_setup worst_hold slow_spread fast_spread
set no_change [dict map {tap shift} $best_plan {list 0 0 0 0 0 0 0}]
puts [format "clock rebalance: target %.4f ns, sink spread %.4f to %.4f ns slow and %.4f to %.4f ns fast predicted" \
  $target [predicted_spread $no_change $sink_slow 1] $slow_spread [predicted_spread $no_change $sink_fast 2] $fast_spread]
puts [format "clock rebalance: mean arrival %+.4f ns slow, %+.4f ns fast, worst setup %.4f and hold %.4f ns predicted" \
  $mean_slow $mean_fast $worst_setup $worst_hold]
dict for {tap shift} $best_plan {
  if {[lindex $shift 0] != 0 || [dict get $duty $tap]} {
    puts [format "clock rebalance: %s sinks %.4f to %.4f ns, phase share %.4f ns, %+d pairs, %d duty pairs, %+.4f ns slow, %+.4f ns fast" \
      $tap {*}[dict get $sink_slow $tap] [dict get $sink_share $tap] [lindex $shift 0] [dict get $duty $tap] {*}[lrange $shift 1 2]]
  }
}
if {[info exists ::env(REBALANCE_PLAN_ONLY)] && $::env(REBALANCE_PLAN_ONLY)} exit

# STATE BEFORE THE CHANGE
remove_fillers
source $::env(FASTROUTE_TCL)

proc connections {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "-" : [$net getName]}
  }
}
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] \
    [connections $inst]]
}

# PAIRS OUT
# Cells come out ahead of global_route -start_incremental, and each joined
# net is reconnected after it so that the router marks it. The top's rounds
# stopped on a joined net's old route (GRT-0703) when the order was reversed.
set joined {}
set removed 0
dict for {tap shift} $best_plan {
  set count [lindex $shift 0]
  if {$count >= 0} continue
  foreach inverter [lrange [delay_chain $tap] 0 [expr {-2 * $count - 1}]] {
    set input [[$inverter findITerm A] getNet]
    set output [[$inverter findITerm Y] getNet]
    set joined [lsearch -all -inline -not -exact $joined $output]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inverter} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $output
    if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
    lappend joined $input
    incr removed
  }
}

global_route -start_incremental
foreach net $joined {
  set iterm [lindex [$net getITerms] end]
  $iterm disconnect
  $iterm connect $net
}

# PAIRS IN
# New inverters start on the tap's own site and are legalized beside it.
set inverter_master [[ord::get_db] findMaster sg13g2_inv_2]
# A lane that went through this stage before already holds clock_balance_*
set balance_index 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_balance_([0-9]+)$} [$inst getName] -> number]} {
    set balance_index [expr {max($balance_index, $number + 1)}]
  }
}
set first_index $balance_index
dict for {tap shift} $best_plan {
  set count [lindex $shift 0]
  if {$count <= 0} continue
  set tap_inst [$block findInst $tap]
  set location [$tap_inst getLocation]
  for {set pair 0} {$pair < 2 * $count} {incr pair} {
    set iterm [$tap_inst findITerm A]
    set net [$iterm getNet]
    $iterm disconnect
    set inverter [odb::dbInst_create $block $inverter_master clock_balance_$balance_index]
    $inverter setLocation {*}$location
    $inverter setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_balance_net_$balance_index]
    $output setSigType CLOCK
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $output
    $iterm connect $output
    incr balance_index
  }
}
puts "clock rebalance: [expr {$balance_index - $first_index}] delay inverters added, $removed taken out"

# DUTY PAIRS
# The pairs nearest a tap become duty pairs, new ones first. Counted from
# the tap, the odd inverters of its chain take the clock as it comes from
# the pin, so they are the pairs' first stages.
set duty_first [[ord::get_db] findMaster sg13g2_inv_1]
set duty_second [[ord::get_db] findMaster sg13g2_inv_4]
set swapped [dict create]
set duty_count 0
dict for {tap k} $duty {
  if {!$k} continue
  set chain [delay_chain $tap]
  if {[llength $chain] < 2 * $k || [llength $chain] % 2} {
    error "clock rebalance: $tap has [llength $chain] delay inverters for $k duty pairs"
  }
  for {set pair 0} {$pair < $k} {incr pair} {
    set second [lindex $chain [expr {2 * $pair}]]
    set first [lindex $chain [expr {2 * $pair + 1}]]
    $first swapMaster $duty_first
    $second swapMaster $duty_second
    dict set swapped [$first getName] 1
    dict set swapped [$second getName] 1
    incr duty_count
  }
}
puts "clock rebalance: $duty_count duty pairs at [dict size $duty_taps] taps"

# LEGALIZATION
# Duty pairs changed their width, so they are legalized with the new cells.
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]] && ![dict exists $swapped [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name]} { $inst setPlacementStatus [lindex [dict get $original $name] 2] }
}
check_placement -verbose

# ROUTING
# Only nets whose connections changed lose their wires. A tap keeps its
# output net and the tree below it as routed.
set touched {}
set touched_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [dict get $original $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [connections $inst]]} {
    continue
  }
  incr touched_cells
  set before [expr {[dict exists $original $name] ? [lindex [dict get $original $name] 3] : {}}]
  set resized [expr {[dict exists $original $name] && [lindex [dict get $original $name] 0] ne [[$inst getMaster] getName]}]
  foreach iterm [$inst getITerms] old_name $before {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ([$net getName] eq $old_name && !$resized && \
          [$inst getLocation] eq [lindex [dict get $original $name] 1])} continue
    dict set touched [$net getName] $net
  }
}
foreach net $joined { dict set touched [$net getName] $net }
puts "clock rebalance: $touched_cells cells changed or new, [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_rebalance_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/rebalance_maze.log -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
source $::env(COMMON_FLOW_DIR)/macro_pin_diodes.tcl
repair_antennas_routed $route_args $::env(REPORTS_DIR)/6_0_rebalance_antenna_pass.log 4
check_antennas -report_file $::env(REPORTS_DIR)/6_0_rebalance_antennas.log

# ROUTER VIOLATIONS
source $::env(COMMON_FLOW_DIR)/route_drc.tcl
if {[route_until_clean $route_args $::env(REPORTS_DIR)/6_0_rebalance_drc.rpt 1]} {
  error "clock rebalance: the routing left violations"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
