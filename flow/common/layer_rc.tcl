# The platform's layer RC is a correlation against typical extraction. The
# sign-off extraction scales every capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one (its SPEF C_UNIT), so the estimates of each corner
# get the same factor. Resistance stays as the platform gives it.
source $::env(PLATFORM_DIR)/setRC.tcl

proc scale_layer_rc {} {
  set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  set platform_lines [split [read $platform_rc] "\n"]
  close $platform_rc

  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[lsearch -exact [sta::scenes] $corner] < 0} continue
    foreach line $platform_lines {
      if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
        set_layer_rc -corner $corner -via $via -resistance $resistance
      } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind resistance capacitance]} {
        set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      }
    }
  }
}
scale_layer_rc
