proc record {args} { puts "FLAT [join $args]" }
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

proc all_of {iterator} {
  set found {}
  while {[$iterator has_next]} { lappend found [$iterator next] }
  $iterator finish
  return $found
}

# Instance of a name below the top: u_lane0..u_lane3 or "" for the top's own.
proc lane_of {name} {
  foreach lane $::lanes { if {[string first "$lane/" $name] == 0} { return $lane } }
  return ""
}

if {[catch {

# INPUTS
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBRARIES FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF
              FLAT_SDC FLAT_REPORTS FLAT_SKEW} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
foreach file [concat $::env(FLAT_LIBRARIES) $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_LANE_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $file]} { error "missing input $file" }
}
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)

# LIBRARIES AND NETLISTS
foreach library $::env(FLAT_LIBRARIES) { read_liberty $library }
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
if {![link_design sbs_top]} { error "sbs_top does not link" }

set lanes {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "sbs_lane"} { lappend lanes [get_full_name $instance] }
}
set lanes [lsort $lanes]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} { error "lane instances are '$lanes', not u_lane0 to u_lane3" }
foreach lane $lanes {
  set cells [llength [get_cells -quiet $lane/*]]
  if {$cells < 1000} { error "$lane holds $cells cells; is sbs_lane a black box?" }
  record lane $lane $cells
}

# A lane output that the top leaves open has no net outside, so the timer
# warns about its port node in the lane's SPEF.
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[$pin net] eq "NULL"} { record open_port [get_full_name $pin] }
  }
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes { read_spef -path $lane $::env(FLAT_LANE_SPEF) }

# CONSTRAINTS
# The mean clock arrival that sets the port budgets is taken after the tree,
# as the sign-off does, so every clock is propagated before it is measured.
set ::clock_tree_built 1
set role [expr {[string match fast* $::env(FLAT_CORNER)] ? "fast" : "slow"}]
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $::env(FLAT_CORNER) SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
# PORT BUDGET REFERENCE
# The top's sign-off times the lanes as blocks, so the mean clock arrival that
# sets every port budget is the mean over the top's own registers (the port
# registers, the distribution, the sequencer, the AXI registers and the
# bridge). Here the lanes are netlists, and a mean over every register moved
# the reference into a lane, where port hold missed by up to 0.27 ns that the
# top's sign-off met. So the constraints take the reference from this proc
# where it exists: the top register whose rising clock arrival, midway between
# early and late at this session's corner, lies nearest that mean.
proc clock_latency {pin clock_name} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock_name} continue
      lappend times [$path arrival]
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

proc port_reference {clock_name} {
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
  sta::worst_slack_cmd max
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    if {[lane_of [get_full_name $pin]] ne ""} continue
    set latency [clock_latency $pin $clock_name]
    if {$latency ne ""} { lappend latencies [list $latency [get_full_name $pin]] }
  }
  if {![llength $latencies]} { error "port_reference: $clock_name reaches no register of the top" }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies { lindex $entry 0 }]] / [llength $latencies]}]
  set nearest [lindex [lsort -real -index 0 [lmap entry $latencies {
    list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]
  }]] 0 1]
  record reference $clock_name $nearest [llength $latencies] [ns $mean]
  return [list -clock $clock_name -reference_pin [get_pins $nearest]]
}
source $::env(FLAT_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Reading the SPEFs again drops the reduced nets that the arrival queries in
# the constraints left behind, so port loads set afterwards count. The top's
# SPEF replaces the lane half of every net that crosses a lane pin, so the
# lanes' SPEFs follow it again.
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes { read_spef -path $lane $::env(FLAT_LANE_SPEF) }

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "report_parasitic_annotation gave no counts"
}
set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $text] 1]
foreach lane [concat top $lanes] { set bare($lane) 0; set open($lane) 0 }
set loaded 0
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "unannotated driver $name not found" }
  set lane [lane_of [get_full_name $pin]]
  if {$lane eq ""} { set lane top }
  set loads 0
  foreach vertex [$pin vertices] {
    foreach arc [all_of [$vertex out_edge_iterator]] { if {[$arc role] eq "wire"} { incr loads } }
  }
  if {$loads} {
    incr loaded
    incr bare($lane)
    record unannotated_net $name $loads
  } else {
    incr open($lane)
  }
}
record annotation unannotated $unannotated
record annotation partial $partial
record annotation loaded_unannotated $loaded
set file [open $reports/annotation.rpt w]
puts $file $text
close $file

# A lane whose SPEF was not read has no wire on its clock input net, and
# every one of its drivers is listed as unannotated.
foreach lane $lanes {
  sta::redirect_string_begin
  report_net -digits 6 [get_full_name [get_nets -of_objects [get_pins $lane/clk_core]]]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)} $text -> wire]} { error "report_net gave no wire capacitance for $lane/clk_core" }
  record lane_annotation $lane $wire $bare($lane) $open($lane)
}
record lane_annotation top - $bare(top) $open(top)

# SLACK
proc slack_classes {side} {
  set worst(lane) none; set worst(boundary) none; set worst(top) none
  foreach group {lane boundary top} { set total($group) 0.0; set count($group) 0 }
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [$end slack]
    set to [lane_of [get_full_name [$end pin]]]
    set from [lane_of [get_full_name [get_property $end startpoint]]]
    set group [expr {$to eq "" && $from eq "" ? "top" : ($to eq $from ? "lane" : "boundary")}]
    if {$worst($group) eq "none" || $slack < $worst($group)} { set worst($group) $slack }
    if {$slack < 0} {
      set total($group) [expr {$total($group) + $slack}]
      incr count($group)
    }
  }
  set result {}
  foreach group {lane boundary top} { lappend result $group $worst($group) $total($group) $count($group) }
  return $result
}

set lane_ports {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[get_full_name $pin] ne "$lane/clk_core" && [$pin net] ne "NULL"} { lappend lane_ports $pin }
  }
}

foreach side {max min} word {setup hold} {
  record slack $side all [ns [sta::worst_slack_cmd $side]] [ns [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]

  # The worst path through a lane pin, which the sweep by endpoint can hide
  # behind a worse path inside the lane to the same endpoint. A later search
  # frees the path ends of this one, so only the number is kept.
  set crossing none
  foreach end [sta::find_timing_paths -path_delay $side -through $lane_ports -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    if {$crossing eq "none" || [$end slack] < $crossing} { set crossing [$end slack] }
  }
  foreach {group low total count} [slack_classes $side] {
    if {$group eq "boundary" && $crossing ne "none"} {
      set low [expr {$low eq "none" ? $crossing : min($low, $crossing)}]
    }
    record slack $side $group [expr {$low eq "none" ? "none" : [ns $low]}] [ns $total] $count
  }
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end > $reports/$word.end.rpt
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/$word.rpt
  report_checks -path_delay $side -through $lane_ports -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/$word.boundary.rpt
}

# UNCONSTRAINED ENDPOINTS
# check_setup also lists a synchronizer's first flop behind an asynchronous
# pin, which only set_max_delay bounds (its hold is false by the SDC). Such
# an endpoint is kept as bounded when a constrained setup path reaches it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set file [open $reports/unconstrained.rpt w]
puts $file $text
close $file
set lines [split [string trim $text] \n]
if {[llength $lines] && ![regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} [lindex $lines 0] -> count]} {
  error "check_setup printed an unexpected report: [lindex $lines 0]"
}
set unconstrained 0
foreach line [lrange $lines 1 end] {
  set pin [sta::find_pin [string trim $line]]
  if {$pin eq "NULL"} { error "check_setup names an unknown pin: [string trim $line]" }
  if {[llength [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1]]} {
    record bounded [get_full_name $pin]
  } else {
    record unconstrained_endpoint [get_full_name $pin]
    incr unconstrained
  }
}
if {[llength $lines] && [llength $lines] - 1 != $count} { error "check_setup counts $count endpoints and lists [expr {[llength $lines] - 1}]" }
record unconstrained $unconstrained

# CLK_CORE SINKS
# Every register and SRAM clock pin that clk_core reaches from the clock
# selection's output, through buffers, inverters and clock gates. A gate's
# own clock pin passes the clock on and is no sink.
if {$::env(FLAT_SKEW)} {
  set clock_name [expr {$mode eq "narrow" ? "clk_narrow" : "clk_wide"}]
  set clock [sta::find_clock $clock_name]
  if {$clock eq "NULL"} { error "mode $mode has no clock $clock_name" }
  set root [get_pins -of_objects [get_nets clk_core] -filter "direction == output"]
  if {[llength $root] != 1} { error "net clk_core has [llength $root] drivers" }
  record clock_root [get_full_name $root]
  record clock_period [ns [$clock period]]

  set registers {}
  foreach pin [all_registers -clock_pins] { dict set registers $pin 1 }
  set waiting [list [lindex [$root vertices] 0]]
  set seen {}
  set sinks {}
  while {[llength $waiting]} {
    set vertex [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    if {[dict exists $seen $vertex]} continue
    dict set seen $vertex 1
    set pin [$vertex pin]
    if {[dict exists $registers $pin]} {
      set edge [::clock_arrival::active_edge $vertex]
      if {$edge ne ""} {
        lappend sinks [list $pin $vertex $edge]
        continue
      }
    }
    foreach arc [all_of [$vertex out_edge_iterator]] {
      if {[$arc role] in {wire combinational}} { lappend waiting [$arc to] }
    }
  }

  set file [open $reports/sinks.tsv w]
  set unreached 0
  foreach sink $sinks {
    lassign $sink pin vertex edge
    set name [get_full_name $pin]
    set lane [lane_of $name]
    set group [expr {$lane ne "" ? $lane : ([string match u_spectral_port/* $name] ? "port" : "top")}]
    set times {}
    foreach side {min max} {
      set time ""
      foreach path [all_of [$vertex path_iterator $edge $side]] {
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name_in_tag mark]} continue
        if {$name_in_tag ne $clock_name} continue
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [expr {[$path arrival] - [$clock time $source]}]
        set time [expr {$time eq "" ? $latency : ($side eq "min" ? min($time, $latency) : max($time, $latency))}]
      }
      lappend times $time
    }
    # The other edge, late, for the clock's phase at the pin
    set other [expr {$edge eq "rise" ? "fall" : "rise"}]
    set other_time ""
    foreach path [all_of [$vertex path_iterator $other max]] {
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name_in_tag mark]} continue
      if {$name_in_tag ne $clock_name} continue
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [expr {[$path arrival] - [$clock time $source]}]
      set other_time [expr {$other_time eq "" ? $latency : max($other_time, $latency)}]
    }
    lappend times $other_time
    if {"" in $times} {
      incr unreached
      record unreached $name
      continue
    }
    puts $file [join [list $name $group $edge [ns [lindex $times 0]] [ns [lindex $times 1]] [ns [lindex $times 2]]] \t]
  }
  close $file
  record sinks [llength $sinks] unreached $unreached

  # Every clock pin of a lane register or SRAM must be among the sinks.
  set found {}
  foreach sink $sinks { dict set found [lindex $sink 0] 1 }
  set missed 0
  foreach pin [all_registers -clock_pins] {
    if {[lane_of [get_full_name $pin]] eq "" || [dict exists $found $pin]} continue
    if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} continue
    record missed_sink [get_full_name $pin]
    incr missed
  }
  record missed $missed
}

record end
} message]} {
  catch { sta::redirect_string_end }
  puts "FLAT error [string map {\n { }} $message]"
  exit 1
}
