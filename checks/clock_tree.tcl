# Clock insertion and skew across the hierarchy

source [file join [file dirname [info script]] common.tcl]
set insertion_limit 5.1
set skew_limit 0.8
set work [file normalize [setting WORK [file join $root build/checks/clock_tree]]]

# Time one corner in this session
if {[info exists ::env(CLOCK_TREE_CORNER)]} {
    set corner $::env(CLOCK_TREE_CORNER)
    set role [lindex [split $corner _] 0]
    set sram_corner [expr {$role eq "fast" ? "fast_1p32V_m55C" : $corner}]
    set top_spef [setting TOP_SPEF_[string toupper $role] $top_out/parasitics/$corner.spef]
    set channel_spef [setting CHANNEL_SPEF_[string toupper $role] $channel_out/parasitics/$corner.spef]
    set sdc [file join $root constraints/sarod_top.func.sdc]
    set libraries [list $cell_libraries/sg13g2_stdcell_$corner.lib \
                       $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_corner.lib \
                       $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib]
    foreach path [concat $libraries [list $top_netlist $channel_netlist $top_spef $channel_spef $sdc]] {
        if {![file isfile $path]} {
            item "inputs/$corner" 0 "$path does not exist"
            finish
        }
        puts "reading $path"
    }

    # Read the flat netlist, each level's parasitics and the functional clocks, propagated
    foreach library $libraries { read_liberty $library }
    read_verilog $channel_netlist
    read_verilog $top_netlist
    if {[catch {link_design sarod_top} message]} {
        item "link/$corner" 0 $message
        finish
    }
    read_spef $top_spef
    foreach partition $partitions { read_spef -path $partition $channel_spef }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Take the latency of each partition flop and SRAM midway between its early and late arrival, clock gates aside
    set table [open [file join $work $corner.latency.tsv] w]
    puts $table "pin\tearly_ns\tlate_ns\tlatency_ns"
    set missing {}
    set latencies {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set partition [lindex [split $name /] 0]
        if {$partition ni $partitions || [string match "sg13g2_*lgcp_*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            lappend missing $name
            continue
        }
        set latency [expr {($early + $late) / 2.0}]
        dict lappend latencies $partition [list $latency $name]
        puts $table [format "%s\t%.4f\t%.4f\t%.4f" $name $early $late $latency]
    }
    close $table
    set count [llength [concat {*}[dict values $latencies]]]
    set memories [llength [lsearch -all [lmap entry [concat {*}[dict values $latencies]] { get_property [get_cells -of_objects [get_pins [lindex $entry 1]]] ref_name }] RM_IHPSG13_*]]
    item "registers/$corner" [expr {$count > 0 && [dict size $latencies] == [llength $partitions] && ![llength $missing]}] \
        "$count partition clock pins, [expr {$count - $memories}] of flops and $memories of SRAMs, in [dict size $latencies] partitions, [llength $missing] without a clock arrival[expr {[llength $missing] ? " ([lrange $missing 0 2])" : ""}]"
    if {!$count} { finish }

    # Report the spread in each partition and over all four
    puts [format "%-12s %10s %12s %12s %10s" partition "clock pins" "earliest ns" "latest ns" "spread ns"]
    set all {}
    foreach partition [dict keys $latencies] {
        set sorted [lsort -real -index 0 [dict get $latencies $partition]]
        set all [concat $all $sorted]
        set first [lindex $sorted 0 0]
        set last [lindex $sorted end 0]
        puts [format "%-12s %10d %12.3f %12.3f %10.3f" $partition [llength $sorted] $first $last [expr {$last - $first}]]
    }
    set all [lsort -real -index 0 $all]
    lassign [lindex $all 0] earliest earliest_pin
    lassign [lindex $all end] latest latest_pin
    item "insertion/$corner" [expr {$latest <= $insertion_limit}] \
        [format "%.3f ns at %s, at most %.1f" $latest $latest_pin $insertion_limit]
    item "skew/$corner" [expr {$latest - $earliest <= $skew_limit}] \
        [format "%.3f ns from %s at %.3f to %s at %.3f, at most %.1f" [expr {$latest - $earliest}] $earliest_pin $earliest $latest_pin $latest $skew_limit]

    # Split each partition's insertion into the top's trunk to its clock pin and its own tree
    foreach partition $partitions {
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $partition/clk]] -filter "direction == output"]
        set trunk [get_property $driver arrival_max_rise]
        set sorted [lsort -real -index 0 [dict get $latencies $partition]]
        puts [format "trunk %-12s clock pin driver %.3f ns, tree within the partition %.3f ns to its latest register" \
                  $partition $trunk [expr {[lindex $sorted end 0] - $trunk}]]
    }
    puts [format "margin %.3f ns under %.1f" [expr {$insertion_limit - $latest}] $insertion_limit]

    # Report the insertion of flops that an ECO added and their skew to the registers they talk to
    foreach name [setting CLOCK_TREE_ECO_FLOPS ""] {
        set cells [get_cells -quiet $name]
        if {![llength $cells]} {
            item "eco flop $name/$corner" 0 "no such cell in the top netlist"
            continue
        }
        set clock_pin [get_pins $name/CLK]
        set arrival [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2.0}]
        set worst 0.0
        set worst_pin ""
        set peers [concat [get_fanout -from [get_pins $name/Q] -endpoints_only -flat] \
                       [get_fanin -to [get_pins $name/D] -startpoints_only -flat]]
        foreach peer $peers {
            if {[catch {get_cells -of_objects $peer} cell] || ![llength $cell]} continue
            set peer_clock [get_pins -quiet [get_full_name $cell]/CLK]
            if {![llength $peer_clock] || [get_full_name $cell] eq $name} continue

            # leave out the register port's reg_clk registers, which talk to the core through synchronizers
            if {[string match *reg_clk* [get_full_name [get_nets -of_objects $peer_clock]]]} continue
            set other [expr {([get_property $peer_clock arrival_min_rise] + [get_property $peer_clock arrival_max_rise]) / 2.0}]
            if {abs($other - $arrival) > abs($worst)} {
                set worst [expr {$other - $arrival}]
                set worst_pin [get_full_name $peer_clock]
            }
        }
        puts [format "eco flop %s: insertion %.3f ns, largest skew to a register it talks to %+.3f ns at %s" $name $arrival $worst $worst_pin]
    }
    puts "latencies in [file join $work $corner.latency.tsv]"
    puts "session complete"
    finish
}

# Run each corner in a session of its own
file mkdir $work
puts "clock tree of sarod_top: $top_netlist with $channel_netlist in $partitions, work $work"
foreach corner $corners {
    set log [file join $work $corner.log]
    puts "measuring $corner, log $log"
    flush stdout
    set ::env(CLOCK_TREE_CORNER) $corner
    set ::env(WORK) $work
    set code [catch {exec sta -no_splash -threads 1 -exit [info script] > $log 2>@1} message]
    unset ::env(CLOCK_TREE_CORNER)
    set output ""
    if {[file exists $log]} {
        set handle [open $log]
        set output [read $handle]
        close $handle
    }
    foreach line [split $output "\n"] {
        if {[regexp {^(PASS|FAIL)  ([^:]+): (.*)$} $line -> verdict name detail]} {
            item $name [expr {$verdict eq "PASS"}] $detail
        } elseif {[regexp {^(partition|u_channel\d|trunk|margin|eco flop) } $line]} {
            puts "  $line"
        }
    }
    item "session/$corner" [regexp {\nsession complete\n} $output] \
        [expr {[regexp {\nsession complete\n} $output] ? "ran to the end" : "stopped: [lindex [split [string trim $message] \n] end]"}]
}
finish
