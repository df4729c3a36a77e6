# EXTRACTION AS SIGN-OFF DOES IT
# OpenRCX with the kit's rules, one extraction, written once and read at each
# corner with the capacitance unit that sign-off's SPEF carries there (1.12 pF
# at slow, 0.88 pF at fast). On the lane's record this gave the sign-off slack
# at its ten worst endpoints within a few ps.
proc extract_corners {base} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $base.spef

  set source [open $base.spef]
  set text [read $source]
  close $source
  foreach {corner unit} {slow 1.12 fast 0.88} {
    if {[lsearch -exact [sta::scenes] $corner] < 0} continue
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" scaled]} {
      error "extract_corners: no '*C_UNIT 1 PF' line in $base.spef"
    }
    set target [open ${base}_$corner.spef w]
    puts -nonewline $target $scaled
    close $target
    read_spef -corner $corner ${base}_$corner.spef
  }
}

# Reads what extract_corners wrote. A session that routes reads its input
# this way, from an extraction in a session of its own: after
# extract_parasitics, detailed routing stopped at wires that the extraction
# had left (DRT-1010).
proc read_corners {base} {
  foreach corner [sta::scenes] {
    if {![file readable ${base}_$corner.spef]} { error "read_corners: no ${base}_$corner.spef" }
    read_spef -corner $corner ${base}_$corner.spef
  }
}
