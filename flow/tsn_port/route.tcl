source [file dirname [info script]]/../lib.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../route.tcl
