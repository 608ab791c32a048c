source [file join [file dirname [info script]] .. albion_ade capture_eco.tcl]
