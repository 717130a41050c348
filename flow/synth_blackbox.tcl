# Hardened blocks stay black boxes without parameters
#
# The slang frontend copies a black box's localparams onto its instances, and the netlist reader of
# OpenROAD rejects a parameterized instance of a macro, so the parameters are dropped here.
foreach block $::env(SYNTH_BLACKBOXES) {
    set text [tee -q -s result.string dump t:$block]
    set names {}
    foreach {match name} [regexp -all -inline -line {^\s+parameter \\(\S+)} $text] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$block
    }
}
