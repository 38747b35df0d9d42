# Port register clocks

# The page port's registers line the north edge, where the tree's lowest
# levels drive up to 16 leaf buffers each over long wires (r22, after the
# tree: 60 to 72 ps of slew at those buffers). Their clock then came 50 ps
# after the registers' mean on average and 103 ps at worst, where port
# budgets count from that mean and allow 5% of the period either way. The
# buffers on the clock paths of the late port registers are made faster
# here, round by round: a loaded buffer is sized up, and the others take the
# fastest threshold. The caller legalizes afterwards.

# Return the clk_core register clock pins on port paths.
proc jbd_port_register_pins {} {
    set pins {}
    foreach pin [get_fanout -from [get_ports {pm_* cs_* reg_*}] -flat -endpoints_only -trace_arcs timing] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
            lappend pins [get_full_name $cell]
        }
    }
    foreach pin [get_fanin -to [get_ports {pm_* cs_* reg_* irq_*} -filter "direction==output"] -flat -startpoints_only -trace_arcs timing] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
            lappend pins [get_full_name $cell]
        }
    }
    set clock_pins {}
    foreach name [lsort -unique $pins] {
        set clock_pin [get_pins -quiet $name/CLK]
        if {$clock_pin eq ""} {
            continue
        }
        if {[get_full_name [get_property $clock_pin clocks]] ne "clk_core"} {
            continue
        }
        lappend clock_pins $clock_pin
    }
    return $clock_pins
}

# Return the mean late clock arrival of the clk_core registers, in ps.
proc jbd_register_clock_mean {} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk_core"} {
            continue
        }
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Return the clock buffers from a clock pin up to the tree's lower levels.
proc jbd_clock_path_buffers {clock_pin depth} {
    set buffers {}
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set name [$driver getName]
        if {[regexp {^clkbuf_(\d+)_} $name -> level] && $level < $depth} {
            break
        }
        if {[string match clkbuf_regs_* $name]} {
            break
        }
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    return $buffers
}

# Return the net above a clock net's chain of buffers: a clock gate's output
# or the clock port's net.
proc jbd_clock_domain_net {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Move each port register still later than the target to the nearest leaf
# net of its own clock domain that is early enough, within reach (um). A leaf
# takes at most max_moves of them and only while it drives fewer than
# max_sinks pins, since each move loads it and makes all its registers later.
proc jbd_rehome_port_registers {target reach max_moves max_sinks tag} {
    set block [ord::get_db_block]
    set mean [jbd_register_clock_mean]
    set leaves {}
    foreach net [$block getNets] {
        if {![string match clknet_leaf_* [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
                lassign [$buffer getLocation] x y
                set output [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction==output"]
                lappend leaves [list $net [jbd_clock_domain_net $net] $x $y [get_property $output arrival_max_rise]]
            }
        }
    }
    set moved 0
    set moves {}
    foreach pin [jbd_port_register_pins] {
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        if {$offset <= $target} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set domain [jbd_clock_domain_net $net]
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_distance [ord::microns_to_dbu $reach]
        foreach leaf $leaves {
            lassign $leaf leaf_net leaf_domain leaf_x leaf_y leaf_arrival
            if {$leaf_domain ne $domain || $leaf_net eq $net} {
                continue
            }
            if {$leaf_arrival - $mean > $target - 15.0} {
                continue
            }
            set leaf_name [$leaf_net getName]
            if {[dict exists $moves $leaf_name] && [dict get $moves $leaf_name] >= $max_moves} {
                continue
            }
            if {[llength [$leaf_net getITerms]] > $max_sinks} {
                continue
            }
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $leaf_net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts [format "%s: %s %+.1f ps, no early leaf within %d um" $tag [get_full_name $pin] $offset $reach]
            continue
        }
        $iterm disconnect
        $iterm connect $best
        dict incr moves [$best getName]
        puts [format "%s: %s %+.1f ps, moved from %s to %s, %.1f um away" $tag [get_full_name $pin] $offset \
            [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
        incr moved
    }
    return $moved
}

proc jbd_advance_port_clocks {target rounds depth tag} {
    set block [ord::get_db_block]
    set pins [jbd_port_register_pins]
    set changed 0
    for {set round 0} {$round <= $rounds} {incr round} {
        set mean [jbd_register_clock_mean]
        set late {}
        set worst -inf
        set worst_pin ""
        foreach pin $pins {
            set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
            if {$offset > $worst} {
                set worst $offset
                set worst_pin [get_full_name $pin]
            }
            if {$offset > $target} {
                lappend late $pin
            }
        }
        puts [format "%s: round %d, %d port registers, mean clock %.1f ps, worst %+.1f ps at %s, %d over %+.0f ps" \
            $tag $round [llength $pins] $mean $worst $worst_pin [llength $late] $target]
        if {![llength $late] || $round == $rounds} {
            break
        }

        # collect the buffers above the late registers
        set buffers {}
        foreach pin $late {
            foreach buffer [jbd_clock_path_buffers $pin $depth] {
                dict set buffers [$buffer getName] $buffer
            }
        }

        # size up loaded buffers, speed up the rest
        set resized 0
        dict for {name buffer} $buffers {
            set master [[$buffer getMaster] getName]
            set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
            set slew [get_property $output slew_max]
            regexp {^(BUF\w+)_ASAP7_75t_(\w+)$} $master -> size flavour
            set new_size $size
            set larger {BUFx12f BUFx16f BUFx16f BUFx24}
            if {$slew > 40.0 && [dict exists $larger $size]} {
                set new_size [dict get $larger $size]
            }
            set new_master ${new_size}_ASAP7_75t_SL
            if {$new_master ne $master} {
                replace_cell [get_cells $name] [lindex [get_lib_cells $new_master] 0]
                incr resized
            }
        }
        puts "$tag: [dict size $buffers] clock buffers above them, $resized changed"
        if {!$resized} {
            break
        }
        incr changed $resized
        estimate_parasitics -placement
    }
    return $changed
}
