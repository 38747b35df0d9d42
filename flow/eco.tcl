# Timing ECO on the detailed-routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Keep the flow's unusable cells out of the repair. ORFS's stage scripts set
# them, a script run on its own does not: in r22 the ECO's repair_design
# buffered long wires with HB1xp67, and after the reroute those nets had
# the block's worst slews (up to 0.42 ns at SS against 0.32).
set_dont_use $::env(DONT_USE_CELLS)

source $::env(JBD_FLOW)/eco_common.tcl

jbd_extract before
jbd_report "before repair, extracted"

# Keep each cell's master and place, so that only new, resized and moved
# cells are legalized and rerouted.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Keep each routed net's pins as well: a net whose pins change without a
# changed cell on it (a buffer removed between two kept cells, a load moved
# to another net) must lose its wires too.
proc jbd_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set net_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set net_pins [$net getName] [jbd_net_pins $net]
    }
}

# The global router of this process gets the flow's capacity adjustments
# (flow/pre_route.tcl), which live in the router and not in the database.
foreach {layer adjustment} $::env(JBD_GRT_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Port registers whose clock lies far from the registers' mean at either
# corner go to a leaf net within 30 um whose registers lie near the mean, or
# else get a clock buffer of their own (flow/port_leaf.tcl).
source $::env(JBD_FLOW)/port_clocks.tcl
source $::env(JBD_FLOW)/port_leaf.tcl
jbd_move_port_registers_to_near_leaves $::env(JBD_ECO_PORT_CLOCK_LIMIT) \
    $::env(JBD_ECO_PORT_CLOCK_GOAL) 30 $::env(JBD_ECO_PORT_CLOCK_SINKS) 1 ECO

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

# Pad scan inputs with little hold slack. They are fed straight from a
# neighbour's output, often across a gated and an ungated branch of the
# tree, and the reroute moved their hold by up to 12 ps (r22: -11.4 ps at FF
# on SI pins after a repair to +0.6 ps). At FF, 1,919 of r22's 15,600 scan
# inputs had under 15 ps and 12,539 under 25 ps after its reroute.
set scan_pads 0
set scan_margin $::env(JBD_ECO_SCAN_HOLD_MARGIN)
foreach path [find_timing_paths -path_delay min -slack_max $scan_margin -group_path_count 20000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "SI"} {
        continue
    }
    set name [string map {/ _ [ _ ] _ $ _ \\ {}} [get_full_name $pin]]
    insert_buffer -buffer_cell $::env(JBD_ECO_HOLD_CELL) -load_pins $pin \
        -buffer_name scan_pad_$name -net_name scan_pad_net_$name
    incr scan_pads
}
puts "ECO: $scan_pads scan inputs padded below [format %.0f $scan_margin] ps of hold slack"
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

# Reroute every net on a changed cell, and every net whose pins changed.
set rerouted 0
set repinned 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set touched 0
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
            set touched 1
            break
        }
    }
    if {!$touched && (![dict exists $net_pins [$net getName]] ||
                      [dict get $net_pins [$net getName]] ne [jbd_net_pins $net])} {
        set touched 1
        incr repinned
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: $rerouted nets lose their wires, $repinned of them for changed pins alone"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_unrouted.odb

# The reroute runs in a process of its own (flow/eco_route.tcl): in this one
# the extraction, timing and global-route data came on top of the router's
# 38 GB, and the machine stopped the process (r15).
