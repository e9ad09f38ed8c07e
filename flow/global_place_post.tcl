# AFTER GLOBAL PLACEMENT
source [file join [file dirname [info script]] pin_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
