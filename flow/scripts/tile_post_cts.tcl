source [file join [file dirname [info script]] gate_balance.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
