# Clock tree joins and repair

# ORFS sources this file inside a procedure; pre_cts.tcl left the macros'
# clock nets here.
global macro_clock_nets clock_tree_built

set block [ord::get_db_block]

# Return the clock port behind a clock pin, or an empty string where a clock
# gate lies on the way.
proc ungated_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|CLKBUF|HB|INV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# collect the leaf buffers of each clock with their places
set leaf_buffers {}
foreach net [$block getNets] {
    if {![string match clknet_leaf* [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set buffer [$iterm getInst]
        set root [ungated_root [$buffer findITerm A]]
        if {$root ne ""} {
            lassign [$buffer getLocation] x y
            dict lappend leaf_buffers $root [list $buffer $x $y]
        }
    }
}

# Hang each macro on the register tree through a chain of buffers as deep as
# the registers' own path below the tap: one buffer from the net that feeds
# the nearest leaf buffer, and one more for each level that the tap is moved
# up, until the chain's buffers stand at most 60 um apart. The buffers are
# spread evenly from the tap's driver to the clock pin, the last beside the
# pin, so that no register net carries more than one such step.
set reach [ord::microns_to_dbu 60]
dict for {macro_name net_name} $macro_clock_nets {
    set macro [$block findInst $macro_name]
    set net [$block findNet $net_name]
    set root $net_name
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    set clock_pin [$macro findITerm clk]
    set pin_box [$clock_pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance inf
    foreach leaf [dict get $leaf_buffers $root] {
        lassign $leaf buffer buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }

    # move the tap up while the chain would be stretched
    set tap [[$best findITerm A] getNet]
    set depth 1
    while 1 {
        set driver ""
        foreach iterm [$tap getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance <= $reach * $depth} {
            break
        }
        set upper [[$driver findITerm A] getNet]
        set upper_driver ""
        foreach iterm [$upper getITerms] {
            if {[$iterm isOutputSignal]} {
                set upper_driver [$iterm getInst]
            }
        }
        if {$upper_driver eq "" || ![string match clkbuf_* [$upper_driver getName]]} {
            break
        }
        set tap $upper
        incr depth
    }

    # build the chain from the tap to the clock pin
    set name "clkbuf_macro_[string map [list "\\/" _ / _] $macro_name]"
    set input $tap
    for {set stage 1} {$stage <= $depth} {incr stage} {
        set buffer [odb::dbInst_create $block [$best getMaster] ${name}_$stage]
        set output [odb::dbNet_create $block "${name}_${stage}_net"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        set share [expr {double($stage) / $depth}]
        $buffer setLocation [expr {round($driver_x + $share * ($x - $driver_x))}] [expr {round($driver_y + $share * ($y - $driver_y))}]
        $buffer setPlacementStatus PLACED
        set input $output
    }
    $clock_pin connect $input
    puts "Joined $macro_name to [$tap getName] through $depth buffers, [format %.1f [ord::dbu_to_microns $distance]] um from the tap's driver"
}
global_connect
detailed_placement

# time with the built tree
set clock_tree_built 1
source $::env(JBD_SDC)
estimate_parasitics -placement

# Bring the port registers' clocks towards the registers' mean: give the
# late ones' leaf buffers their own branch from higher in the tree, speed up
# the buffers above those still late, then move those still late to an
# early leaf close by, first within 40 um and then within 90 um.
source $::env(JBD_FLOW)/port_clocks.tcl
set port_target $::env(JBD_PORT_CLOCK_TARGET)

# Buffer the tree's long clock nets first. The tree builder's own repair
# takes 173 um as the longest wire, and in r28 it left clknet_6_52 with 15
# leaf buffers over 33 x 127 um unbuffered: 402 ps of slew at their inputs
# on the placement estimate and 384 ps routed, against 320 ps at SS. At
# 100 um, 18 buffers on 17 nets took those inputs to 129 ps (r28's tree,
# placement estimate).
repair_clock_nets -max_wire_length $::env(JBD_CLOCK_WIRE_LENGTH)
estimate_parasitics -placement
jbd_redrive_port_leaves $port_target 0 10 35 4 4 "Port branches"
detailed_placement
estimate_parasitics -placement
jbd_advance_port_clocks $port_target 4 3 "Port clocks"
detailed_placement
estimate_parasitics -placement
foreach reach {40 90} {
    jbd_rehome_port_registers [expr {$port_target + 10}] $reach 2 $::env(JBD_ECO_PORT_CLOCK_SINKS) "Port clocks"
    estimate_parasitics -placement
}
jbd_advance_port_clocks $port_target 0 3 "Port clocks"
report_clock_skew

# repair setup at both corners
set ::env(TNS_END_PERCENT) $::env(JBD_REPAIR_TNS)
repair_timing_helper -setup -max_passes $::env(JBD_REPAIR_PASSES)

# Hold the nets at the macro inputs while hold is repaired, so that the
# macros' hold padding goes ahead of the collar multiplexers, on the BIST
# branch and on the functional branch each as it needs. The functional
# branch needs its own since the bank ports come straight from registers.
set held {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {![$pin isInputSignal] || $net eq "NULL" || [[$pin getMTerm] getName] eq "clk"} {
            continue
        }
        lappend held $net
    }
}
set held [lsort -unique $held]
foreach net $held {
    $net setDoNotTouch 1
}
puts "Held [llength $held] nets at the macro inputs during hold repair"

# repair hold at both corners
repair_timing_helper -hold
foreach net $held {
    $net setDoNotTouch 0
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
