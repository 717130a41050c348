#!/usr/bin/env tclsh
# Run-time copy of a platform without the withdrawn memory shapes
# usage: release_memories.tcl SOURCE_PLATFORM TARGET_PLATFORM SHAPE...

if {[llength $argv] < 3} {
    puts stderr "usage: release_memories.tcl SOURCE TARGET SHAPE..."
    exit 2
}
lassign $argv source target
set shapes [lrange $argv 2 end]
if {![file isdirectory $source]} {
    puts stderr "release_memories: no platform at $source"
    exit 1
}

proc withdrawn {text} {
    foreach shape $::shapes {
        if {[string first $shape $text] >= 0} { return 1 }
    }
    return 0
}

proc is_text {path} {
    set channel [open $path rb]
    set head [read $channel 4096]
    close $channel
    return [expr {[string first "\x00" $head] < 0}]
}

# Copy file by file
file delete -force $target
set removed {}
set edited {}
set pending [list $source]
while {[llength $pending]} {
    set folder [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach path [lsort [glob -nocomplain -directory $folder -types {f d l} *]] {
        set relative [string range $path [string length $source]+1 end]
        set destination [file join $target $relative]
        if {[withdrawn [file tail $path]]} {
            lappend removed $relative
            continue
        }
        if {[file isdirectory $path]} {
            file mkdir $destination
            lappend pending $path
            continue
        }
        file mkdir [file dirname $destination]
        file copy $path $destination
        if {[file type $path] ne "link"} {
            file attributes $destination -permissions u+w
        }
    }
}

# Drop every line that names a withdrawn shape from text files (configs, scripts, lists)
set pending [list $target]
while {[llength $pending]} {
    set folder [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach path [glob -nocomplain -directory $folder -types {f d} *] {
        if {[file isdirectory $path]} {
            lappend pending $path
            continue
        }
        if {[file type $path] eq "link" || [file extension $path] in {.gz .gds .oas}} continue
        if {![is_text $path]} continue
        set channel [open $path r]
        set lines [split [read $channel] "\n"]
        close $channel
        set kept {}
        foreach line $lines {
            if {![withdrawn $line]} { lappend kept $line }
        }
        if {[llength $kept] != [llength $lines]} {
            set channel [open $path w]
            puts -nonewline $channel [join $kept "\n"]
            close $channel
            lappend edited [string range $path [string length $target]+1 end]
        }
    }
}

if {[llength $removed] == 0} {
    puts stderr "release_memories: none of $shapes found in $source"
    exit 1
}
foreach relative $removed { puts "withdrawn: $relative" }
foreach relative $edited { puts "edited: $relative" }
