# Before the top's tree: legalization off the partitions, then the shared steps

source [file join [file dirname [info script]] off_blocks_top.tcl]
source [file join [file dirname [info script]] cts_pre.tcl]
