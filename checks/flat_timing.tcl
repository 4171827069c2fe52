# Flat timing across the hierarchy

source [file join [file dirname [info script]] common.tcl]
set modes {func shift}
set work [file normalize [setting WORK [file join $root build/checks/flat_timing]]]

# Time one mode and corner in this session
if {[info exists ::env(FLAT_TIMING_SESSION)]} {
    lassign $::env(FLAT_TIMING_SESSION) mode corner
    set role [lindex [split $corner _] 0]
    set sram_corner [expr {$role eq "fast" ? "fast_1p32V_m55C" : $corner}]
    set top_spef [setting TOP_SPEF_[string toupper $role] $top_out/parasitics/$corner.spef]
    set channel_spef [setting CHANNEL_SPEF_[string toupper $role] $channel_out/parasitics/$corner.spef]
    set sdc [file join $root constraints/sarod_top.$mode.sdc]
    set libraries [list $cell_libraries/sg13g2_stdcell_$corner.lib \
                       $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_corner.lib \
                       $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib]
    foreach path [concat $libraries [list $top_netlist $channel_netlist $top_spef $channel_spef $sdc]] {
        if {![file isfile $path]} {
            item "inputs/$mode/$corner" 0 "$path does not exist"
            finish
        }
        puts "reading $path"
    }

    # Read the netlists and link the top
    foreach library $libraries { read_liberty $library }
    read_verilog $channel_netlist
    read_verilog $top_netlist
    if {[catch {link_design sarod_top} message]} {
        item "link/$mode/$corner" 0 $message
        finish
    }
    set instances [llength [get_cells -hierarchical *]]
    set flops [llength [all_registers -cells]]
    item "link/$mode/$corner" 1 "sarod_top with [llength [get_cells -quiet $partitions]] partitions, $instances instances, $flops registers"

    # Read the parasitics of the top and of each partition
    read_spef $top_spef
    foreach partition $partitions { read_spef -path $partition $channel_spef }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]

    # Drivers of nets without a load need no parasitics
    set loaded {}
    set unloaded 0
    foreach line [split $annotation "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set driver [get_pins -quiet $name]
        set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                          [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$net ne "" && [llength $loads] == 0} { incr unloaded } else { lappend loaded $name }
    }
    item "parasitics/$mode/$corner" [expr {[regexp {Found \d+ unannotated drivers} $annotation] && ![llength $loaded]}] \
        "[llength $loaded] loaded nets without parasitics[expr {[llength $loaded] ? " ([lrange $loaded 0 2])" : ""}], $unloaded drivers without a load left out"

    # Read the constraints with the tree built, so that port budgets follow the mean clock arrival
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Report slack, totals and worst paths
    set report [file join $work $mode.$corner.paths.rpt]
    foreach {check side} {setup max hold min} {
        set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
        puts "worst $check paths, $mode, $corner:"
        report_checks -path_delay $side -group_path_count 5 -format end -digits 3
        report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -digits 3 >> $report
        item "$check/$mode/$corner" [expr {$wns >= 0}] [format "WNS %.3f ns, TNS %.3f ns" $wns $tns]
    }
    puts "paths in $report"
    puts "session complete"
    finish
}

# Run every mode and corner in a session of its own
file mkdir $work
puts "flat timing of sarod_top: $top_netlist with $channel_netlist in $partitions, work $work"
foreach mode $modes {
    foreach corner $corners {
        set log [file join $work $mode.$corner.log]
        file delete -force [file join $work $mode.$corner.paths.rpt]
        puts "timing $mode at $corner, log $log"
        flush stdout
        set ::env(FLAT_TIMING_SESSION) [list $mode $corner]
        set ::env(WORK) $work
        set code [catch {exec sta -no_splash -threads 1 -exit [info script] > $log 2>@1} message]
        unset ::env(FLAT_TIMING_SESSION)
        set output ""
    if {[file exists $log]} {
        set handle [open $log]
        set output [read $handle]
        close $handle
    }
        foreach line [split $output "\n"] {
            if {[regexp {^(PASS|FAIL)  ([^:]+): (.*)$} $line -> verdict name detail]} {
                item $name [expr {$verdict eq "PASS"}] $detail
            } elseif {[regexp {^(Endpoint|-+$|\S+\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s*\(?|worst )} $line]} {
                puts "  $line"
            }
        }
        item "session/$mode/$corner" [regexp {\nsession complete\n} $output] \
            [expr {[regexp {\nsession complete\n} $output] ? "ran to the end" : "stopped: [lindex [split [string trim $message] \n] end]"}]
    }
}
finish
