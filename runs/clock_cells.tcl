# Clock cells of a level's database, traced from its clock ports, for runs/clock_figures.py

if {![info exists env(ZLS_ODB)] || ![file exists $env(ZLS_ODB)]} {
    puts "FAIL ZLS_ODB: no database"
    exit 1
}
read_db $env(ZLS_ODB)
set block [ord::get_db_block]
set ports [expr {[info exists env(ZLS_CLOCK_PORTS)] ? $env(ZLS_CLOCK_PORTS) : "clk"}]

# trace through buffers, inverters and clock gates
# Any other cell on a clock net is a sink. A gate passes the clock only through its CLK pin, so a
# clock net on an enable would show up as a sink.
proc plain {object} {
    string map {\\ {}} [$object getName]
}
foreach name $ports {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "FAIL [$block getName] has no connected port $name"
        exit 1
    }
    set nets [list [$port getNet]]
    set seen [dict create [[$port getNet] getName] 1]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set instance [$iterm getInst]
            set master [[$instance getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set kind buffer
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                set kind gate
            } else {
                puts "SINK $name $master $pin [plain $instance]"
                continue
            }
            set loads 0
            foreach output [$instance getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set next [$output getNet]
                incr loads [expr {[llength [$next getITerms]] - 1}]
                if {![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend nets $next
                }
            }
            puts "CELL $name $kind $master [plain $instance] $loads"
        }
    }
    puts "TRACED $name [dict size $seen] nets"
}
