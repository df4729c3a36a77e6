# SCAN CHAINS
# One chain for each clock domain of the top's own flops: chain 8 on clk_core
# and chain 9 on the AXI clock. A flop's domain is the test mux that drives its
# clock net before the tree is built.
set block [ord::get_db_block]
set domains {
  u_clock_select/u_core_test_mux/u_cell 8
  u_clock_select/u_axi_test_mux/u_cell 9
}

set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [[ord::get_db] findMaster sg13g2_and2_2]
lassign $::env(TOP_MACRO_HALO) halo_x halo_y
set gate_clearance [expr {round(($halo_y + 1.0) * [$block getDbUnitsPerMicron])}]
set members {8 {} 9 {}}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL"} continue
  set clock [[$inst findITerm CLK] getNet]
  set driver ""
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {![dict exists $domains $driver]} {
    error "[$inst getName]: clock net [$clock getName] is driven by '$driver', not by a test mux"
  }
  dict lappend members [dict get $domains $driver] $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach chain {8 9} {
  set flops [dict get $members $chain]
  if {![llength $flops]} {
    error "chain $chain has no flops"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set pins [$scan_in getBPins]
  if {![llength $pins]} {
    error "scan_in\[$chain\] is not placed"
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # ORDER
  # Around the die centre, starting at the scan input: the strips then form a
  # ring, and the chain ends near its output pin, beside the input.
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set full_turn [expr {8 * atan(1)}]
  set start [expr {atan2($y - $centre_y, $x - $centre_x)}]
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] cx cy
    set turn [expr {fmod($start - atan2($cy - $centre_y, $cx - $centre_x) + $full_turn, $full_turn)}]
    lappend keyed [list $turn $inst]
  }
  set order [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]

  # A chain must not end on a synchronizer's first stage, so the last plain
  # flop moves to the end.
  set first_stage {/u_\w+_sync/stage\\?\[0\\?\]}
  if {[regexp $first_stage [[lindex $order end] getName]]} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![regexp $first_stage [[lindex $order $index] getName]]} break
    }
    if {$index < 0} {
      error "chain $chain has only synchronizer first stages"
    }
    set last [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $last]]
  }

  # STITCH
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  set tail [lindex $order end]
  set out_net [$scan_out getNet]
  if {$out_net eq "NULL"} {
    error "scan_out\[$chain\] has no net"
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      error "scan_out\[$chain\] is still driven by [[$iterm getInst] getName]"
    }
  }
  # The last flop's output already has its own loads, so a gate of its own
  # takes it, held low outside test mode (see below), and a buffer drives the
  # port, as on every other output.
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect [[$tail findITerm Q] getNet]
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $gated_net
  $gate setLocation {*}[centre $tail]
  $gate setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[centre $tail]
  $buffer setPlacementStatus PLACED
  puts "chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [$tail getName]"
}

# LANE CHAIN OUTPUTS
# The RTL drives every scan output low, and a chain's last flop has no reset,
# so an ungated port would stay unknown after reset until the flop is first
# written. Each lane's scan output reaches its port through an AND with
# test_mode, placed at the lane pin, as the top's own chains do above.
foreach lane [$block getInsts] {
  if {![[$lane getMaster] isBlock]} continue
  foreach iterm [$lane getITerms] {
    if {![string match scan_out* [[$iterm getMTerm] getName]]} continue
    # The lane pin drives its port alone, directly or through a string of
    # buffers that placement put in.
    set out_net [$iterm getNet]
    set net $out_net
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    while {![llength [$net getBTerms]] && [llength $loads] == 1 &&
           [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
      set net [[$buffer findITerm X] getNet]
      set loads [lsearch -all -inline -not -exact [$net getITerms] [$buffer findITerm X]]
    }
    set ports [$net getBTerms]
    if {[llength $ports] != 1 || [llength $loads] != 0} {
      error "[$lane getName]/[[$iterm getMTerm] getName] does not drive one scan port alone"
    }
    set port [[lindex $ports 0] getName]
    regexp {\[(\d+)\]} $port -> chain
    set lane_net [odb::dbNet_create $block "lane_scan_out_$chain"]
    $iterm disconnect
    $iterm connect $lane_net
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $lane_net
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $out_net
    set box [$iterm getBBox]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + $gate_clearance}]
    $gate setPlacementStatus PLACED
    puts "chain $chain: [$lane getName] through scan_out_gate_$chain"
  }
}
