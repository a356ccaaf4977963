source [file join [file dirname [info script]] sram_clock_detach.tcl]
source [file join [file dirname [info script]] .. spares.tcl]
