source [file join [file dirname [info script]] .. albion_ade spares.tcl]
