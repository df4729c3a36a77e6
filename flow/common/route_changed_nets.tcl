# ROUTING OF CHANGED NETS WITH EVERY OTHER WIRE HELD
# Incremental global and detailed routing rip up the neighbours of a changed
# net, the clock trunks among them, whatever their wire type or dont_touch.
# The changed nets are therefore routed in a scratch session read from a DEF
# of the loaded block, in which every other net is made special and keeps its
# shapes as special wires, which the router does not move. The new wiring is
# then copied into the loaded block, and no other net of the block is
# written to. A scratch block read from the .odb stopped the router with
# DRT-0218 on the held nets' old guides.
#
# route_changed_nets NAMES WORK_DIR THREADS needs the flow's TECH_LEF,
# SC_LEF, ADDITIONAL_LEFS, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER and
# FASTROUTE_TCL. It returns the router's violation count and the nets it
# routed, and a caller must not take a result with violations. CLEAR_CELLS
# names the new cells, whose footprint and pins the held wiring must leave
# free.

set ::route_changed_nets_script [file normalize [info script]]
source [file join [file dirname $::route_changed_nets_script] route_drc.tcl]

proc route_changed_nets {names work_dir threads {clear_cells {}}} {
  set start [clock milliseconds]
  set block [ord::get_db_block]
  file mkdir $work_dir

  # CHANGED NETS
  set changed {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route_changed_nets: no net $name in the block" }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      error "route_changed_nets: $name is a supply or special net"
    }
    if {[pin_count $net] < 2} { error "route_changed_nets: $name has fewer than two pins" }
    dict set changed $name $net
  }
  if {[dict size $changed] == 0} { error "route_changed_nets: no nets to route" }

  # CELLS KEPT CLEAR
  # A new cell stands on sites that held only fill, where start nets may run
  # on Metal1 and Metal2 across its pins. Held there, that wiring leaves the
  # pins without access and the router with shorts that it cannot mend, so
  # those nets are routed again as well. A clock net there is an error: the
  # cell must be placed elsewhere.
  set cleared [nets_over_cells $block $clear_cells [dict keys $changed]]
  foreach net $cleared {
    if {[$net getSigType] eq "CLOCK"} {
      error "route_changed_nets: clock net [$net getName] crosses a new cell"
    }
    dict set changed [$net getName] $net
  }
  puts "route_changed_nets: [llength $cleared] start nets cross new cells and are routed again"

  # A net left without wiring by the edits but missing from the list would
  # stay open, since only the listed nets are routed.
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    if {[$net getWire] eq "NULL" && [pin_count $net] > 1} {
      error "route_changed_nets: [$net getName] has no wiring and is not in the list"
    }
  }

  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }

  # A pin that held wires block costs the router all its iterations, so such
  # pins are named before it starts.
  set insts {}
  dict for {name net} $changed {
    foreach iterm [$net getITerms] { dict set insts [$iterm getInst] 1 }
  }
  set shapes [held_shapes [[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)]]
  foreach pin [blocked_pins [dict keys $insts] $shapes] {
    puts "route_changed_nets: warning, held wires leave no access to $pin"
  }

  # ROUTING PASSES
  # Where the router ends with violations against held nets, those nets are
  # released and every changed net is routed again, up to three passes. A
  # clock net is never released.
  for {set pass 0} {$pass < 3} {incr pass} {
    set pass_dir $work_dir/pass$pass
    file mkdir $pass_dir
    dict for {name net} $changed {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    route_in_scratch $block [dict keys $changed] $pass_dir $threads
    lassign [router_violations $pass_dir/route_drc.rpt] violations sources
    puts "route_changed_nets: pass $pass, [dict size $changed] nets, router violations $violations"
    if {$violations == 0} break
    set released {}
    foreach name $sources {
      # A name read back from the report has lost the database's escapes
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set name [string map {[ \\[ ] \\]} $name]
        set net [$block findNet $name]
      }
      if {$net eq "NULL" || [dict exists $changed $name] || [$net isSpecial]} continue
      if {[$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set changed $name $net
      lappend released $name
    }
    puts "route_changed_nets: pass $pass releases [llength $released] held nets: $released"
    if {[llength $released] == 0} break
  }
  set work_dir $pass_dir

  # WIRING BACK INTO THE BLOCK
  set scratch [odb::dbDatabase_create]
  odb::read_db $scratch $work_dir/routed.odb
  set routed_block [[$scratch getChip] getBlock]
  set unrouted {}
  dict for {name net} $changed {
    set routed_net [$routed_block findNet $name]
    if {$routed_net eq "NULL" || [$routed_net getWire] eq "NULL"} {
      lappend unrouted $name
      continue
    }
    copy_wire [$routed_net getWire] $net
  }
  odb::dbDatabase_destroy $scratch
  if {[llength $unrouted]} {
    error "route_changed_nets: the router left [llength $unrouted] nets without wiring: $unrouted"
  }

  set violations [lindex [router_violations $work_dir/route_drc.rpt] 0]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts "route_changed_nets: routed [dict keys $changed]"
  puts [format "route_changed_nets: %d nets routed in %.1f s, router violations %d" \
    [dict size $changed] $seconds $violations]
  return [list $violations [dict keys $changed]]
}

# SCRATCH SESSION
# Writes the block with the changed nets unrouted and routes them in a
# session of its own (route_held_block), which writes routed.odb and the
# router's report into WORK_DIR.
proc route_in_scratch {block names work_dir threads} {
  write_def $work_dir/held.def
  write_lines $work_dir/changed_nets.txt $names
  write_lines $work_dir/tracks.txt [track_patterns $block]
  set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
  if {[info exists ::env(ADDITIONAL_LEFS)]} { lappend lefs {*}$::env(ADDITIONAL_LEFS) }
  set script [open $work_dir/scratch.tcl w]
  foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER FASTROUTE_TCL DETAILED_ROUTE_END_ITERATION} {
    if {[info exists ::env($variable)]} { puts $script [list set ::env($variable) $::env($variable)] }
  }
  puts $script [list source $::route_changed_nets_script]
  puts $script [list route_held_block $work_dir $lefs]
  close $script

  file delete -force $work_dir/routed.odb $work_dir/route_drc.rpt
  set openroad openroad
  if {[info exists ::env(OPENROAD_EXE)]} { set openroad $::env(OPENROAD_EXE) }
  if {[catch {exec $openroad -no_init -no_splash -threads $threads -exit $work_dir/scratch.tcl \
                 > $work_dir/scratch.log 2>@1} message]} {
    error "route_changed_nets: the scratch session failed ($message), see $work_dir/scratch.log"
  }
  foreach file {routed.odb route_drc.rpt} {
    if {![file exists $work_dir/$file]} {
      error "route_changed_nets: the scratch session wrote no $file, see $work_dir/scratch.log"
    }
  }
}

# Start nets with wiring on Metal1 or Via1 inside the box of one of CELLS,
# which would short the cell, or on Metal2 over one of its signal pins, which
# takes that pin's access.
proc nets_over_cells {block cells skip} {
  if {[llength $cells] == 0} { return {} }
  set tech [[$block getDb] getTech]
  set margin [expr {[[$tech findLayer Metal2] getPitch] / 2}]
  set cell_boxes {}
  set pin_boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      lappend pin_boxes [list [expr {[$pin xMin] - $margin}] [$pin yMin] [expr {[$pin xMax] + $margin}] [$pin yMax]]
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $skip [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        if {[[$via getBottomLayer] getName] ne "Metal1"} continue
        set hit [overlaps_any [list $x $y $x $y] $cell_boxes]
      } else {
        set layer [[lindex $shape 0] getName]
        if {$layer eq "Metal1"} {
          set hit [overlaps_any [lrange $shape 1 4] $cell_boxes]
        } elseif {$layer eq "Metal2"} {
          set hit [overlaps_any [lrange $shape 1 4] $pin_boxes]
        } else {
          continue
        }
      }
      if {$hit} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

proc overlaps_any {rect boxes} {
  lassign $rect x1 y1 x2 y2
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 1 }
  }
  return 0
}

# CLOCK WIRING KEPT CLEAR
# A placement blockage over each clock wire and via on Metal1 and Metal2, so
# that no cell that is placed while they stand lands under a held clock wire.
proc clock_wire_blockages {block} {
  set via_half [expr {int(0.2 * [$block getDbUnitsPerMicron])}]
  set blockages {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        if {[[$via getBottomLayer] getName] ne "Metal1"} continue
        set rect [list [expr {$x - $via_half}] [expr {$y - $via_half}] [expr {$x + $via_half}] [expr {$y + $via_half}]]
      } else {
        if {[[lindex $shape 0] getName] ni {Metal1 Metal2}} continue
        set rect [lrange $shape 1 4]
      }
      lappend blockages [odb::dbBlockage_create $block {*}$rect]
    }
  }
  return $blockages
}

# SCRATCH BLOCK
# Runs in the scratch session. The DEF carries the loaded block's tracks,
# which are checked against it, and the flow's global-route settings are
# applied again.
proc route_held_block {work_dir lefs} {
  foreach lef $lefs { read_lef $lef }
  read_def $work_dir/held.def
  set block [ord::get_db_block]

  if {[track_patterns $block] ne [read_lines $work_dir/tracks.txt]} {
    error "route_held_block: the scratch block's tracks differ from the loaded block's"
  }

  set changed [read_lines $work_dir/changed_nets.txt]
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} continue
    hold_net $net
    incr held
  }
  puts "route_held_block: $held nets held, [llength $changed] to route"

  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30 -congestion_report_file $work_dir/congestion.rpt -verbose
  set route_args [list -output_drc $work_dir/route_drc.rpt -output_maze $work_dir/maze.log -verbose 1]
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args
  write_db $work_dir/routed.odb
}

# A held net's wire becomes special wiring of exactly the same shapes.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        lassign $shape layer x1 y1 x2 y2
        odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# WIRE SHAPES
# Segments carry their layer's width, or the non-default rule's, and end half
# a width beyond their points unless the wire gives an extension. Vias stand
# at the current point, and patches (RECT) are offsets from it. The router
# and the DEF reader write no junctions, shorts or virtual wires, so those
# stop the script.
proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set rule NULL
  set points 0
  while 1 {
    set opcode [$decoder next]
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        set rule [path_rule $decoder]
        set points 0
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set extension ""
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        set layer [$decoder getLayer]
        if {$points > 0} {
          lappend shapes [segment $layer [half_width $layer $rule] \
            $last_x $last_y $last_extension $x $y $extension]
        }
        lassign [list $x $y $extension] last_x last_y last_extension
        incr points
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend shapes [list via [$decoder getTechVia] $last_x $last_y]
        set last_extension ""
      } \
      $odb::dbWireDecoder_VIA {
        lappend shapes [list via [$decoder getVia] $last_x $last_y]
        set last_extension ""
      } \
      $odb::dbWireDecoder_RECT {
        lassign [rect_offsets $wire [$decoder getJunctionId]] dx1 dy1 dx2 dy2
        lappend shapes [list [$decoder getLayer] [expr {$last_x + $dx1}] [expr {$last_y + $dy1}] \
          [expr {$last_x + $dx2}] [expr {$last_y + $dy2}]]
      } \
      $odb::dbWireDecoder_RULE - \
      $odb::dbWireDecoder_ITERM - \
      $odb::dbWireDecoder_BTERM {} \
      $odb::dbWireDecoder_END_DECODE break \
      default {
        error "wire_shapes: opcode $opcode in the wire of [[$wire getNet] getName]"
      }
  }
  return $shapes
}

# The decoder's getRect has no Tcl binding, so the four offsets are read from
# the wire's data, which holds them in order from the patch's own position.
proc rect_offsets {wire id} {
  lmap index {0 1 2 3} { $wire getData [expr {$id + $index}] }
}

proc path_rule {decoder} {
  if {[$decoder peek] != $odb::dbWireDecoder_RULE} { return NULL }
  $decoder next
  return [[$decoder getRule] getNonDefaultRule]
}

proc half_width {layer rule} {
  if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
    return [expr {[[$rule getLayerRule $layer] getWidth] / 2}]
  }
  expr {[$layer getWidth] / 2}
}

proc segment {layer half x1 y1 extension1 x2 y2 extension2} {
  if {$extension1 eq ""} { set extension1 $half }
  if {$extension2 eq ""} { set extension2 $half }
  if {$x1 == $x2} {
    if {$y1 > $y2} {
      lassign [list $y2 $y1 $extension2 $extension1] y1 y2 extension1 extension2
    }
    return [list $layer [expr {$x1 - $half}] [expr {$y1 - $extension1}] [expr {$x2 + $half}] [expr {$y2 + $extension2}]]
  }
  if {$y1 != $y2} { error "segment: diagonal wire on [$layer getName] at ($x1 $y1) ($x2 $y2)" }
  if {$x1 > $x2} {
    lassign [list $x2 $x1 $extension2 $extension1] x1 x2 extension1 extension2
  }
  list $layer [expr {$x1 - $extension1}] [expr {$y1 - $half}] [expr {$x2 + $extension2}] [expr {$y2 + $half}]
}

# WIRE COPY
# The router's wire is replayed into the loaded block's net, with layers,
# vias and rules found there by name.
proc copy_wire {source net} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  set decoder [odb::dbWireDecoder]
  $decoder begin $source
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  while 1 {
    set opcode [$decoder next]
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set type [$decoder getWireType]
        set rule [copied_rule $decoder $block $layer]
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      } \
      $odb::dbWireDecoder_POINT {
        $encoder addPoint {*}[$decoder getPoint]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        $encoder addPoint {*}[$decoder getPoint_ext]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        set name [[$decoder getTechVia] getName]
        set via [$tech findVia $name]
        if {$via eq "NULL"} { error "copy_wire: no via $name in the technology" }
        $encoder addTechVia $via
      } \
      $odb::dbWireDecoder_VIA {
        set name [[$decoder getVia] getName]
        set via [$block findVia $name]
        if {$via eq "NULL"} { error "copy_wire: no via $name in the block" }
        $encoder addVia $via
      } \
      $odb::dbWireDecoder_RECT {
        $encoder addRect {*}[rect_offsets $source [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_RULE {} \
      $odb::dbWireDecoder_END_DECODE break \
      default {
        error "copy_wire: opcode $opcode in the routed wire of [$net getName]"
      }
  }
  $encoder end
}

proc copied_rule {decoder block layer} {
  set rule [path_rule $decoder]
  if {$rule eq "NULL"} { return NULL }
  set copy [$block findNonDefaultRule [$rule getName]]
  if {$copy eq "NULL"} { set copy [[[$block getDb] getTech] findNonDefaultRule [$rule getName]] }
  if {$copy eq "NULL" || [$copy getLayerRule $layer] eq "NULL"} {
    error "copy_wire: no rule [$rule getName] on [$layer getName] in the block"
  }
  $copy getLayerRule $layer
}

# PINS UNDER HELD WIRES
# A cell added to the routed block can land with a pin under other nets'
# wires on the lowest routing layer. With those wires held, the router finds
# no access and leaves a short that no later iteration mends. With 30 new
# cells in the top, five such pins left 12 violations, and the router was
# still in its last iterations after 45 minutes. blocked_pins lists the pins
# of INSTS on which no track of that layer leaves room for a via pad and a
# wire of the layer's minimum area, clear of other nets, and
# move_off_held_wires moves the cells sideways until none is left. Only
# spacing and minimum area are judged, so the router can still meet a
# conflict that the check does not see.
proc held_shapes {layer {skip {}}} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" || [dict exists $skip $net]} continue
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq $layer} { lappend shapes [list $net {*}[lrange $shape 1 end]] }
    }
  }
  return $shapes
}

proc blocked_pins {insts shapes} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $::env(MIN_ROUTING_LAYER)]
  if {[$layer getDirection] ne "VERTICAL"} { error "blocked_pins: [$layer getName] does not run vertically" }
  set spacing [$layer getSpacing]
  set tracks [[[ord::get_db_block] findTrackGrid $layer] getGridPatternX 0]
  lassign [via_pad $layer] pad_x pad_y
  set reach_x [expr {$pad_x + $spacing}]
  set reach_y [expr {$pad_y + $spacing + [min_area_length $layer $pad_x $pad_y]}]
  set blocked {}
  foreach inst $insts {
    set box [$inst getBBox]
    set near [lmap shape $shapes {
      lassign $shape net x1 y1 x2 y2
      if {$x2 + $reach_x < [$box xMin] || $x1 - $reach_x > [$box xMax] ||
          $y2 + $reach_y < [$box yMin] || $y1 - $reach_y > [$box yMax]} continue
      set shape
    }]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {![pin_reachable $iterm $layer $tracks $near $pad_x $pad_y]} {
        lappend blocked "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $blocked
}

# A pin is reachable where a track crosses it and leaves, between other
# nets' shapes and their spacing, a stretch that holds a via pad over the
# pin and is as long as the layer's minimum area asks of a pad-wide wire.
proc pin_reachable {iterm layer tracks shapes pad_x pad_y} {
  set net [$iterm getNet]
  set spacing [$layer getSpacing]
  set length [min_area_length $layer $pad_x $pad_y]
  foreach pair [$iterm getGeometries] {
    lassign $pair pin_layer rect
    if {[$pin_layer getRoutingLevel] >= [$layer getRoutingLevel]} { return 1 }
    lassign $tracks origin count step
    set first [expr {max(0, ([$rect xMin] - $origin + $step - 1) / $step)}]
    set last [expr {min([$rect xMax], $origin + ($count - 1) * $step)}]
    for {set x [expr {$origin + $first * $step}]} {$x <= $last} {incr x $step} {
      set taken {}
      foreach shape $shapes {
        lassign $shape wire_net x1 y1 x2 y2
        if {$wire_net eq $net || $x1 >= $x + $pad_x + $spacing || $x2 <= $x - $pad_x - $spacing} continue
        lappend taken [list [expr {$y1 - $spacing}] [expr {$y2 + $spacing}]]
      }
      lappend taken [list [expr {[$rect yMax] + $length + $pad_y}] [expr {[$rect yMax] + $length + $pad_y}]]
      set free [expr {[$rect yMin] - $length - $pad_y}]
      foreach span [lsort -integer -index 0 $taken] {
        lassign $span low high
        set lowest [expr {max($free + $pad_y, [$rect yMin])}]
        set highest [expr {min($low - $pad_y, [$rect yMax])}]
        if {$low - $free >= $length && $lowest <= $highest} { return 1 }
        set free [expr {max($free, $high)}]
      }
    }
  }
  return 0
}

proc min_area_length {layer pad_x pad_y} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  expr {max(2 * $pad_y, int(ceil([$layer getArea] * $micron * $micron / (2 * $pad_x))))}
}

# The smallest pad that a via from the pin layer leaves on LAYER
proc via_pad {layer} {
  set best {}
  foreach via [[ord::get_db_tech] getVias] {
    if {[$via getTopLayer] ne $layer} continue
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne $layer} continue
      set pad [list [expr {max(-[$box xMin], [$box xMax])}] [expr {max(-[$box yMin], [$box yMax])}]]
      if {$best eq "" || [lindex $pad 0] * [lindex $pad 1] < [lindex $best 0] * [lindex $best 1]} { set best $pad }
    }
  }
  return $best
}

# A blocked cell is legalized again with every other cell locked and a
# placement blockage over each place that it has tried, since the legalizer
# would otherwise put it back into the gap that it left.
proc move_off_held_wires {insts {tries 10}} {
  set block [ord::get_db_block]
  # The cells' own nets are routed again, so their wires don't count.
  set own {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set own [$iterm getNet] 1 }
    }
  }
  set shapes [held_shapes [[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] $own]
  set status {}
  foreach inst [$block getInsts] {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  set tried {}
  set moved {}
  foreach inst $insts {
    for {set try 0} {[llength [blocked_pins [list $inst] $shapes]] > 0} {incr try} {
      if {$try == $tries} {
        foreach blockage $tried { odb::dbBlockage_destroy $blockage }
        dict for {cell placement} $status { $cell setPlacementStatus $placement }
        error "move_off_held_wires: no place clear of held wires for [$inst getName] in $tries tries"
      }
      set box [$inst getBBox]
      lappend tried [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $inst setPlacementStatus PLACED
      detailed_placement
      $inst setPlacementStatus LOCKED
      dict set moved [$inst getName] 1
    }
  }
  foreach blockage $tried { odb::dbBlockage_destroy $blockage }
  dict for {cell placement} $status { $cell setPlacementStatus $placement }
  puts "move_off_held_wires: [dict size $moved] of [llength $insts] cells moved ([llength $tried] tries)"
  return [dict keys $moved]
}

# HELPERS
proc pin_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}
}

proc track_patterns {block} {
  set patterns {}
  foreach grid [$block getTrackGrids] {
    set line [[$grid getTechLayer] getName]
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
      lappend line x [$grid getGridPatternX $index]
    }
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
      lappend line y [$grid getGridPatternY $index]
    }
    lappend patterns $line
  }
  lsort $patterns
}

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}
