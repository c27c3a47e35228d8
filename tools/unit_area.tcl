# synth.tcl with every module kept and logic still optimised across their borders, for the area of each unit
set_keep_hierarchy -all -across
source [file join [file dirname [info script]] synth.tcl]
