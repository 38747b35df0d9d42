# Port registers on a nearer leaf, on extracted wires
#
# The page port's budgets count from the mean clock arrival of the clk_core
# registers, and the specification's limits allow 5% of the period (55.6 ps)
# either way at every corner. The tree stage judges the port registers at the
# slow corner on the placement estimate (flow/port_clocks.tcl). On routed,
# extracted wires the fast corner can be the worse one: wire delay does not
# shrink with the cells, while the mean does (r24: u_page_engine
# read_data_valid 51.9 ps late at SS, 57.0 ps at FF, over a leaf net that
# adds 53.7 ps at FF). Here, in the timing ECO on the extracted routed
# database, each port register whose clock lies further than a limit from
# the mean at either corner is moved to the nearest leaf net of its own
# clock domain whose registers all lie within a goal of the mean at both
# corners. The ECO then unroutes the two leaf nets, and its reroute routes
# them again. Needs flow/port_clocks.tcl (jbd_port_register_pins,
# jbd_clock_domain_net).

# Return a dict pin -> scene -> clock arrival (ps) of the clk_core register
# clock pins, midway between the early and the late arrival of the rising
# edge at each corner.
proc jbd_pl_clock_arrivals {pins} {
    set found {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ clk_core \^ \(clock prop} [$path tag] -> scene]} {
                    continue
                }
                dict lappend times $scene [expr {[$path arrival] * 1e12}]
            }
            $paths finish
        }
        dict for {scene values} $times {
            dict set found $pin $scene [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
        }
    }
    return $found
}

# Return the mean of each scene's arrivals.
proc jbd_pl_means {arrivals scenes} {
    set means {}
    foreach scene $scenes {
        set sum 0.0
        set count 0
        dict for {pin times} $arrivals {
            if {[dict exists $times $scene]} {
                set sum [expr {$sum + [dict get $times $scene]}]
                incr count
            }
        }
        if {!$count} {
            error "port leaf: no clk_core register clock arrival at $scene"
        }
        dict set means $scene [expr {$sum / $count}]
    }
    return $means
}

# Return the largest offset from the mean over the scenes, signed.
proc jbd_pl_offset {times means} {
    set worst 0.0
    dict for {scene mean} $means {
        if {![dict exists $times $scene]} {
            continue
        }
        set offset [expr {[dict get $times $scene] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    return $worst
}

# Return {tap net, its driver, buffer master} for a chain from the net the
# given number of buffer levels above a leaf net, or an empty list where a
# driver on the way is no buffer.
proc jbd_pl_chain_tap {net levels} {
    set master ""
    for {set level 0} {$level < $levels} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return {}
        }
        if {$master eq ""} {
            set master [$driver getMaster]
        }
        set net [[$driver findITerm A] getNet]
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        return {}
    }
    return [list $net $driver $master]
}

# Move the port registers further than limit (ps) from the mean at a scene
# to the nearest leaf net within reach (um) of their clock domain whose
# registers all lie within goal (ps) of the mean at every scene, with fewer
# than max_sinks clock pins; where there is none and own_buffers is 1, give
# the register a chain of two clock buffers of its own (the master of its
# leaf buffer) from the net two levels above its leaf net. On the tree
# stage's database, one buffer beside the register fed from the net above
# its leaf buffer gained nothing (the long wire moved to that net), and 24
# such buffers on one net slowed it by 60 ps, so a tap net feeds at most
# three chains. A leaf takes at most two moved registers in a call, since
# each slows its buffer and its other registers: on the tree stage's
# database, with no such cap, one leaf took 28 and its registers came 79 ps
# late. Returns the number of registers moved or given a chain.
proc jbd_move_port_registers_to_near_leaves {limit goal reach max_sinks own_buffers tag} {
    set block [ord::get_db_block]
    set scenes {slow fast}
    # bring the arrivals up to date
    worst_slack -max
    set register_pins {}
    foreach pin [sta::all_registers -clock_pins] {
        if {![string match ICG* [[[$pin instance] cell] name]]} {
            lappend register_pins $pin
        }
    }
    set arrivals [jbd_pl_clock_arrivals $register_pins]
    set means [jbd_pl_means $arrivals $scenes]
    set offsets {}
    # keyed by the database's instance and pin names
    dict for {pin times} $arrivals {
        set iterm [sta::sta_to_db_pin $pin]
        dict set offsets [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $times
    }
    puts [format "%s: %d clk_core register clock pins, mean %.1f ps at slow, %.1f ps at fast" $tag \
              [dict size $arrivals] [dict get $means slow] [dict get $means fast]]

    # the leaf nets: driver place, domain, sinks and their spread per scene
    set leaves {}
    foreach net [$block getNets] {
        if {![string match clknet_leaf_* [$net getName]]} {
            continue
        }
        set driver ""
        set sinks 0
        set low {}
        set high {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            incr sinks
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {![dict exists $offsets $name]} {
                continue
            }
            foreach scene $scenes {
                set times [dict get $offsets $name]
                if {![dict exists $times $scene]} {
                    continue
                }
                set offset [expr {[dict get $times $scene] - [dict get $means $scene]}]
                if {![dict exists $low $scene] || $offset < [dict get $low $scene]} {
                    dict set low $scene $offset
                }
                if {![dict exists $high $scene] || $offset > [dict get $high $scene]} {
                    dict set high $scene $offset
                }
            }
        }
        if {$driver eq "" || [dict size $high] != [llength $scenes]} {
            continue
        }
        set fits 1
        foreach scene $scenes {
            if {[dict get $high $scene] > $goal || [dict get $low $scene] < -$goal} {
                set fits 0
            }
        }
        lassign [$driver getLocation] x y
        lappend leaves [list $net [jbd_clock_domain_net $net] $x $y $sinks $fits]
    }

    set moved 0
    set missed 0
    set ports 0
    set taken {}
    set buffered 0
    set chained {}
    set worst 0.0
    set worst_name ""
    set reach_dbu [ord::microns_to_dbu $reach]
    # the worst first, since chains per tap net are few
    set ranked {}
    foreach pin [jbd_port_register_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $offsets $name]} {
            continue
        }
        set offset [jbd_pl_offset [dict get $offsets $name] $means]
        lappend ranked [list $iterm $name $offset [expr {abs($offset)}]]
    }
    foreach entry [lsort -real -decreasing -index 3 $ranked] {
        lassign $entry iterm name offset
        incr ports
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_name $name
        }
        if {abs($offset) <= $limit} {
            continue
        }
        set net [$iterm getNet]
        set domain [jbd_clock_domain_net $net]
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance $reach_dbu
        foreach leaf $leaves {
            lassign $leaf leaf_net leaf_domain leaf_x leaf_y sinks fits
            if {!$fits || $leaf_domain ne $domain || $leaf_net eq $net || $sinks >= $max_sinks} {
                continue
            }
            set leaf_name [$leaf_net getName]
            if {[dict exists $taken $leaf_name] && [dict get $taken $leaf_name] >= 2} {
                continue
            }
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $leaf_net
                set best_distance $distance
            }
        }
        if {$best eq "" && $own_buffers} {
            # A chain of two clock buffers of the leaf buffer's kind from the
            # net two levels above the leaf net, spread evenly from that
            # net's driver to the register, the second beside it. It takes
            # the place of the leaf buffer and the one above it, which drive
            # long wires to many loads each.
            set chain [jbd_pl_chain_tap $net 2]
            if {$chain ne "" && [dict exists $chained [[lindex $chain 0] getName]] &&
                [dict get $chained [[lindex $chain 0] getName]] >= 3} {
                set chain {}
            }
            if {$chain ne ""} {
                dict incr chained [[lindex $chain 0] getName]
                lassign $chain tap tap_driver master
                lassign [$tap_driver getLocation] tap_x tap_y
                lassign [[$iterm getInst] getLocation] inst_x inst_y
                set input $tap
                set names {}
                for {set stage 1} {$stage <= 2} {incr stage} {
                    set buffer_name clkbuf_port_[incr ::jbd_pl_buffers]
                    while {[$block findInst $buffer_name] ne "NULL"} {
                        set buffer_name clkbuf_port_[incr ::jbd_pl_buffers]
                    }
                    set buffer [odb::dbInst_create $block $master $buffer_name]
                    set output [odb::dbNet_create $block ${buffer_name}_net]
                    $output setSigType CLOCK
                    [$buffer findITerm A] connect $input
                    [$buffer findITerm Y] connect $output
                    set share [expr {$stage / 2.0}]
                    $buffer setLocation [expr {round($tap_x + $share * ($inst_x - $tap_x))}] \
                        [expr {round($tap_y + $share * ($inst_y - $tap_y))}]
                    $buffer setPlacementStatus PLACED
                    lappend names $buffer_name
                    set input $output
                }
                $iterm disconnect
                $iterm connect $input
                puts [format "%s: %s %+.1f ps, no leaf within %.1f ps within %d um; buffers %s (%s) from %s, %.1f um away" \
                          $tag $name $offset $goal $reach [join $names {, }] [$master getName] [$tap getName] \
                          [ord::dbu_to_microns [expr {abs($tap_x - $inst_x) + abs($tap_y - $inst_y)}]]]
                incr buffered
                continue
            }
        }
        if {$best eq ""} {
            puts [format "%s: %s %+.1f ps, no leaf within %.1f ps within %d um" $tag $name $offset $goal $reach]
            incr missed
            continue
        }
        $iterm disconnect
        $iterm connect $best
        dict incr taken [$best getName]
        puts [format "%s: %s %+.1f ps, moved from %s to %s, its driver %.1f um away" $tag $name $offset \
                  [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
        incr moved
    }
    puts [format "%s: %d port registers, worst %+.1f ps at %s; %d moved to a nearer leaf, %d to a buffer of their own, %d further than %.1f ps left" \
              $tag $ports $worst $worst_name $moved $buffered $missed $limit]
    return [expr {$moved + $buffered}]
}
