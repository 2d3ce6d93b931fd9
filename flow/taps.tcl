# Tap cells of xpic_tx
source [file join [file dirname [info script]] common.tcl]
read_stage pins

# Place taps every 14 um, so that every cell lies within 7 um of one
tapcell -distance 14 -tapcell_master $tap_master

write_stage taps
