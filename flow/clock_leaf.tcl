# Clock buffers at far clock sinks

# The tree's clustering can give a leaf buffer one sink that global
# placement left far from the rest (r15: a generic-context flop 117 um from
# its leaf buffer, 101 ps of clock slew at TT in the tree's estimate, against
# the sign-off's 60 ps). Each clock pin of a register or clock gate whose
# slew is over the limit (ps, the slowest corner loaded) gets a clock buffer
# of the tree's kind at the centre of the far pins of its net, fed from that
# net. The caller legalizes the new buffers.
proc jbd_pad_far_clock_sinks {limit tag} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set clock_cell [lindex $::env(CTS_BUF_LIST) 0]
    set far_sinks {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] > $limit} {
            dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    set count 0
    dict for {net pins} $far_sinks {
        set x 0.0
        set y 0.0
        set worst 0.0
        foreach pin $pins {
            set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        puts "$tag: [llength $pins] clock pins on $net over [format %.0f $limit] ps, worst [format %.1f $worst] ps"
        insert_buffer -buffer_cell $clock_cell -load_pins $pins \
            -location [list [expr {$x / $units}] [expr {$y / $units}]] \
            -buffer_name clock_leaf_pad_$count -net_name clock_leaf_pad_net_$count
        incr count
    }
    puts "$tag: $count clock buffers at far clock sinks"
    return $count
}
