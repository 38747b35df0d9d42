# Scan chain stitching

# ORFS sources this file inside a procedure, so what the procedures below
# share is declared global.
global block

set block [ord::get_db_block]

# Return the driving instance terminal of a net, or NULL.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Return the port that a clock pin's net comes from, through buffers and clock
# gates, or an empty string.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Follow a port's net through the port buffer to the net that the logic sees.
proc port_inner_net {name} {
    global block
    set net [[$block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# Return the flop that drives a pin through buffers and inverters, or NULL.
proc source_flop {iterm} {
    set driver [net_driver [$iterm getNet]]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return NULL
        }
        set driver [net_driver [[$inst findITerm A] getNet]]
    }
    return NULL
}

# Return the output net of a flop, creating one if the output is unused.
proc output_net {flop pin} {
    global block
    set iterm [$flop findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops by nearest neighbour from a starting point.
proc nearest_order {flops x y} {
    set left {}
    foreach flop $flops {
        lappend left [list $flop {*}[location $flop]]
    }
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance inf
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] flop x y
        lappend order $flop
        set left [lreplace $left $best $best]
    }
    return $order
}

# collect the scan flops by clock domain
set domains {}
set unknown 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        incr unknown
        continue
    }
    dict lappend domains $root $inst
}
if {$unknown} {
    utl::error FLW 911 "$unknown scan flops have a clock that is not traced to a port."
}

set chain_count [llength [get_ports scan_in*]]
set flop_count 0
dict for {root flops} $domains {
    incr flop_count [llength $flops]
    puts "Scan flops on $root: [llength $flops]"
}
if {$flop_count < $chain_count} {
    puts "Only $flop_count scan flops: chains are not stitched"
    return
}

# Put the register-clock flops first, so that they fall in the first chain,
# then the rest from south to north.
set ordered {}
foreach root [lsort -decreasing [dict keys $domains]] {
    set flops [dict get $domains $root]
    set by_height [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [location $flop] 1]}]]
    lappend ordered {*}[lmap entry $by_height {lindex $entry 0}]
}

# find first synchronizer stages, which no chain may end on
set first_stages {}
foreach flop $ordered {
    set source [source_flop [$flop findITerm D]]
    if {$source ne "NULL" && [clock_root [$source findITerm CLK]] ne [clock_root [$flop findITerm CLK]]} {
        dict set first_stages $flop 1
    }
}

# stitch each chain
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# cells in shift order from each scan_in; every scan flop inverts (QN), a lockup latch does not"
set start 0
set lockups 0
set db [ord::get_db]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {($flop_count * ($chain + 1)) / $chain_count - $start}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # order the chain domain by domain, from its scan input
    # Both ends of a chain stay on clk_core, the clock that times the scan
    # ports, so another domain's flops go in the middle between two halves.
    set input_bterm [$block findBTerm scan_in\[$chain\]]
    set input_net [port_inner_net scan_in\[$chain\]]
    set box [$input_bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set groups {}
    foreach flop $members {
        dict lappend groups [clock_root [$flop findITerm CLK]] $flop
    }
    set parts {}
    if {[dict exists $groups clk_core] && [dict size $groups] > 1} {
        set core_flops [dict get $groups clk_core]
        set half [expr {[llength $core_flops] / 2}]
        lappend parts [lrange $core_flops 0 [expr {$half - 1}]]
        dict for {root flops} $groups {
            if {$root ne "clk_core"} {
                lappend parts $flops
            }
        }
        lappend parts [lrange $core_flops $half end]
    } else {
        set parts [dict values $groups]
    }
    set order {}
    foreach part $parts {
        set part [nearest_order $part $x $y]
        lassign [location [lindex $part end]] x y
        lappend order {*}$part
    }

    # keep the last cell off a synchronizer's first stage
    if {[dict exists $first_stages [lindex $order end]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    # connect scan inputs, with a lockup latch where the clock changes
    set previous_net $input_net
    set previous_flop ""
    foreach flop $order {
        if {$previous_flop ne "" && [clock_root [$previous_flop findITerm CLK]] ne [clock_root [$flop findITerm CLK]]} {
            regexp {_([A-Z]+)$} [[$previous_flop getMaster] getName] -> vt
            set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] "scan_lockup_${chain}_$lockups"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            set previous_net [odb::dbNet_create $block "[$latch getName]_q"]
            [$latch findITerm Q] connect $previous_net
            lassign [location $previous_flop] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            puts $report "chain $chain lockup [$latch getName]"
            incr lockups
        }
        [$flop findITerm SI] connect $previous_net
        set previous_net [output_net $flop QN]
        set previous_flop $flop
        puts $report "chain $chain cell [$flop getName]"
    }

    # drive the scan output from the last flop in place of its tie cell
    set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set sink $port_net
    set driver [net_driver $sink]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set sink [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $sink]
    }
    if {$driver ne "NULL"} {
        set tie [$driver getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            utl::error FLW 912 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell."
        }
        odb::dbInst_destroy $tie
    }
    if {$sink ne $port_net} {
        foreach iterm [$sink getITerms] {
            $iterm disconnect
            $iterm connect $previous_net
        }
        odb::dbNet_destroy $sink
    } else {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm Y] connect $port_net
        lassign [location $previous_flop] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    puts "Chain $chain: $length flops"
}
close $report
puts "Stitched $flop_count flops into $chain_count chains with $lockups lockup latches"

# connect the supplies of the new cells
global_connect
