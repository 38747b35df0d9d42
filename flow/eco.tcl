# Timing ECO on the detailed-routed database
#
# Reads the router's database (5_2_route_drt.odb), extracts its wires with the
# platform's rules, repairs setup and then hold on the extracted parasitics at
# both corners, legalizes the new and resized cells, reroutes the nets whose
# pins changed and writes 5_2_route.odb, from which the flow places the
# fillers and finishes. Run by 'make flow-eco' through ORFS's run target.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

proc jbd_extract {tag} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_2_route_$tag.spef
    write_spef $spef
    read_spef $spef
}

proc jbd_slack {tag} {
    puts "ECO $tag: setup WNS [format %.1f [worst_slack -max]] ps,\
 TNS [format %.1f [total_negative_slack -max]] ps;\
 hold WNS [format %.1f [worst_slack -min]] ps"
}

jbd_extract before
jbd_slack "before repair"

# Each cell's master before the repair: cells that keep theirs keep their
# place and wires; new and resized cells are legalized and rerouted.
array set master_before {}
foreach inst [[ord::get_db_block] getInsts] {
    set master_before([$inst getId]) [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $::env(JBD_REPAIR_PASSES) -verbose
repair_timing -hold -hold_margin 0 -verbose
jbd_slack "after repair, extracted wires kept"

array set changed_inst {}
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set id [$inst getId]
    if {![info exists master_before($id)] ||
        $master_before($id) ne [[$inst getMaster] getName]} {
        set changed_inst($id) 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "ECO: [array size changed_inst] new or resized cells"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets on a new or resized cell lose their wires and are routed again.
set changed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[info exists changed_inst([[$iterm getInst] getId])]} {
            odb::dbWire_destroy $wire
            incr changed
            break
        }
    }
}
puts "ECO: $changed nets lose their wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

jbd_extract after
jbd_slack "after the ECO's route"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
