# Timing ECO on the detailed-routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Give the cut layers the platform's via resistances. The technology LEF has
# none, so extraction would leave every via at zero ohms.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $rc_file

proc jbd_extract {tag} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_2_eco_$tag.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc jbd_report {tag} {
    puts "ECO $tag: setup WNS [format %.1f [worst_slack -max]] ps,\
        TNS [format %.1f [total_negative_slack -max]] ps;\
        hold WNS [format %.1f [worst_slack -min]] ps,\
        TNS [format %.1f [total_negative_slack -min]] ps"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

jbd_extract before
jbd_report "before repair, extracted"

# Keep each cell's master and place, so that only new, resized and moved
# cells are legalized and rerouted.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Register clock pins far down a leaf net get a clock buffer beside them.
source $::env(JBD_FLOW)/clock_leaf.tcl
jbd_pad_far_clock_sinks $::env(JBD_ECO_CLOCK_SLEW) ECO

# Output gates of failing outputs beside their ports.
source $::env(JBD_FLOW)/port_gates.tcl
jbd_pull_port_gates ECO

# Repair slew and capacitance first, test_mode's net included, which the
# flow SDC holds at 0.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(JBD_ECO_SLEW_MARGIN) -cap_margin $::env(JBD_ECO_CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports test_mode]

# Repair setup, then hold at both corners on the extracted wires.
repair_timing -setup -setup_margin $::env(JBD_ECO_SETUP_MARGIN) -repair_tns 100 \
    -max_passes $::env(JBD_REPAIR_PASSES) -max_iterations $::env(JBD_ECO_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(JBD_ECO_HOLD_MARGIN) -verbose

# Pad the hold misses that repair_timing leaves (RSZ-0064) with a buffer at
# each endpoint. In the trial on r12 it left the write request's data flops,
# whose inputs come from pm_wr_ready through a shared buffer tree.
set padded 0
for {set round 0} {$round < 4} {incr round} {
    set misses [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1]
    if {![llength $misses]} {
        break
    }
    foreach path $misses {
        set pin [get_property $path endpoint]
        set name [string map {/ _ [ _ ] _ $ _ \\ {}} [get_full_name $pin]]
        insert_buffer -buffer_cell $::env(JBD_ECO_HOLD_CELL) -load_pins $pin \
            -buffer_name hold_pad_${round}_$name -net_name hold_pad_net_${round}_$name
        incr padded
    }
}
puts "ECO: $padded hold pads at endpoints"
global_connect
jbd_report "after repair, before rerouting"

# Legalize with the unchanged cells locked: new, resized and moved cells
# are placed again.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
        dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        dict set changed $name 1
    }
}
puts "ECO: [dict size $changed] new, resized or moved cells"

# Reroute every net on a changed cell.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
            break
        }
    }
}
puts "ECO: $rerouted nets lose their wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_unrouted.odb

# The router can stop in its first iteration on a pin without an access
# point (DRT-1231), on a net beside a changed cell whose wires were kept.
# Its message names the pin: that net loses its wires too, and the route
# runs again, at most four times. Any other error, or a repeated pin, stops
# the ECO.
proc jbd_pins_without_access {} {
    set log [open $::env(LOG_DIR)/5_2_eco.log]
    set text [read $log]
    close $log
    set pins {}
    foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        dict set pins $pin 1
    }
    return [dict keys $pins]
}
set done_pins {}
for {set attempt 1} {1} {incr attempt} {
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
        -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1} message]
    if {!$failed} {
        break
    }
    set pins {}
    foreach pin [jbd_pins_without_access] {
        if {$pin ni $done_pins} {
            lappend pins $pin
        }
    }
    if {![llength $pins] || $attempt >= 4} {
        error "ECO: detailed_route failed on attempt $attempt: $message"
    }
    foreach pin $pins {
        lappend done_pins $pin
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ECO: DRT-1231 names $pin, which is no instance pin"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "ECO: attempt $attempt stopped at $pin; net [$net getName] loses its wires"
    }
}

jbd_extract after
jbd_report "after rerouting, extracted"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
