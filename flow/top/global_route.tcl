# ANTENNAS
# Detailed routing lengthens the top's long nets beyond their global routes,
# so antennas are repaired here with a margin of 30% on the ratio. Without it
# a reset net of the sequencer kept a Metal2 ratio of 1,300 after detailed
# routing. Nets across a lane's edge already have their diodes from
# block_diodes.tcl, ahead of global routing.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

source $::env(TOP_FLOW)/check_clock_chain.tcl
