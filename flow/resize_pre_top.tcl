# Before the repair at placement: the top's scan chains, then the port buffers beside their pins
source [file join [file dirname [info script]] scan_stitch_top.tcl]
source [file join [file dirname [info script]] port_buffers_top.tcl]
