# ROUTER VIOLATIONS LEFT BY AN INCREMENTAL ROUTE
# detailed_route on a routed database can give up on a violation and end
# anyway: in one top round a rerouted net kept a TopMetal1 wire end 0.14 um
# from the VSS strap (TM1.b), which sign-off's DRC then failed. The signal
# nets of each violation in the router's report lose their wires and get a
# new global route, and the detailed route runs again, up to PASSES times.
# The number of violations left is returned, so that the caller does not
# take the result. On that round one such pass ended with 8 violations, so
# the callers run one.
proc router_violations {report} {
  set count 0
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
    if {[regexp {^\s*srcs:\s+(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} { dict set nets $name 1 }
      }
    }
  }
  close $file
  list $count [dict keys $nets]
}

proc route_until_clean {route_args report passes} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < $passes} {incr pass} {
    lassign [router_violations $report] count names
    puts "route_until_clean: pass $pass, $count router violations"
    if {$count == 0} { return 0 }
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      # A connection made again marks the net for the incremental router
      set iterm [lindex [$net getITerms] end]
      if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
  }
  lindex [router_violations $report] 0
}
