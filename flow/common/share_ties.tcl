# TIE SHARING
# The flow gives every tied pin a tie cell of its own: the reset pins of the
# registers that have no reset, and the SRAMs' test and delay inputs. Pins
# that lie in one square share a tie cell, up to Liberty's fanout limit, and
# the tie cell moves to the middle of its loads. Detailed placement
# legalizes it afterwards.
set share_block [ord::get_db_block]
set share_dbu [$share_block getDbUnitsPerMicron]
set share_square [expr {round(20.0 * $share_dbu)}]
set share_fanout 8

foreach share_master {sg13g2_tiehi sg13g2_tielo} {
  set groups [dict create]
  foreach inst [$share_block getInsts] {
    if {[[$inst getMaster] getName] ne $share_master} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] > 0} continue
    lassign [[lindex $loads 0] getAvgXY] found x y
    if {!$found} { lassign [$inst getLocation] x y }
    dict lappend groups "[expr {$x / $share_square}],[expr {$y / $share_square}]" [list $inst [lindex $loads 0] $x $y]
  }

  set removed 0
  set kept 0
  dict for {square members} $groups {
    for {set first 0} {$first < [llength $members]} {incr first $share_fanout} {
      set chunk [lrange $members $first [expr {$first + $share_fanout - 1}]]
      lassign [lindex $chunk 0] keeper
      set keeper_net [[$keeper getFirstOutput] getNet]
      set sum_x 0
      set sum_y 0
      foreach member $chunk {
        lassign $member inst load x y
        incr sum_x $x
        incr sum_y $y
        if {$inst eq $keeper} continue
        set net [$load getNet]
        $load disconnect
        $load connect $keeper_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
      set count [llength $chunk]
      $keeper setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $keeper setPlacementStatus PLACED
      incr kept
    }
  }
  puts "shared $share_master: $kept kept, $removed removed"
}
