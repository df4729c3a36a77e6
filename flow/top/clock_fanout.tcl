# CLOCK BUFFERS OVER THE FANOUT LIMIT
# The tree builder inserts no buffer on an H-tree level whose segment is
# shorter than the buffer distance. Under the south taps of 128 registers,
# levels 2 to 4 got none, so clkbuf_1_0_0_clk_core_south_tap0 and its three
# twins drove the sixteen buffers of level 5 directly, against Liberty's
# fanout limit of 8. Each clock buffer of the tree whose output has more
# loads than the limit is split here, before the balance: its loads are
# sorted along the axis where they spread most and cut into ceil(N / limit)
# groups of equal size; the first group stays on the buffer and each other
# group gets a copy of it on the same input, placed at the group's centre.
# Every sink keeps its depth, and the copies are legalized with the repairs
# that follow.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set splits 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name]} { continue }
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm } elseif {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq "" || $output eq "" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} { continue }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    set count [llength $loads]
    if {$count <= $limit} { continue }

    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $groups - 1) / $groups}]

    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set cx [expr {round([tcl::mathop::+ {*}[lmap m $members { lindex $m 1 }]] / double([llength $members]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap m $members { lindex $m 2 }]] / double([llength $members]))}]
      if {$group == 0} {
        $inst setLocation $cx $cy
        continue
      }
      set copy [odb::dbInst_create $block [$inst getMaster] ${name}_split$group]
      set copy_net [odb::dbNet_create $block [$net getName]_split$group]
      $copy_net setSigType CLOCK
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
      [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    puts "split_clock_fanout: $name drove $count loads, now $groups buffers of at most $size"
    incr splits
  }
  return $splits
}

split_clock_fanout 8
