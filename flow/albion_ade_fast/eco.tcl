source [file join [file dirname [info script]] .. albion_ade eco.tcl]
