# Shared settings of the hierarchical checks

set root [file normalize [file join [file dirname [info script]] ..]]
set kit [file join [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}] ihp-sg13g2 libs.ref]

# Read the standard cells' Liberty from the flow's platform, as the flow and sign-off do. The kit's own copy is a
# later revision with other figures.
set cell_libraries [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms ihp-sg13g2 lib]
set corners {slow_1p08V_125C fast_1p32V_m40C}
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
set passed 0
set failed 0

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc item {name ok detail} {
    puts [format "%s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    flush stdout
    if {$ok} { incr ::passed } else { incr ::failed }
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed || !$::passed}]
}

set top_out [setting TOP_OUT [file join $root build/signoff/sarod_top]]
set channel_out [setting CHANNEL_OUT [file join $root build/signoff/sarod_channel]]
set top_netlist [setting TOP_NETLIST $top_out/layout/final.v]
set channel_netlist [setting CHANNEL_NETLIST $channel_out/layout/final.v]
