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

# Return a point outside every macro (and its 2 um margin), nearest to x, y
# (database units), so that a new clock buffer does not land on a macro.
proc jbd_free_point {x y} {
    set margin [ord::microns_to_dbu 2]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        set best [list [expr {$x - $x0}] $x0 $y]
        foreach candidate [list [list [expr {$x1 - $x}] $x1 $y] [list [expr {$y - $y0}] $x $y0] \
                               [list [expr {$y1 - $y}] $x $y1]] {
            if {[lindex $candidate 0] < [lindex $best 0]} {
                set best $candidate
            }
        }
        lassign $best -> x y
    }
    return [list $x $y]
}

# Return the number of chain buffers that a branch group needs from a tap
# net to its driver, at most reach (database units) apart.
proc jbd_port_branch_stages {tap driver reach} {
    lassign [[jbd_net_driver $tap] getLocation] tx ty
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $tx) + abs($dy - $ty)}]
    return [expr {max(0, int(ceil(double($distance) / $reach)) - 1)}]
}

# Return the chain length that the timing model asks for from a tap net (its
# driver's arrival, with stage ps for each chain buffer, the group's driver
# and the leaf buffer), and the least that the distance allows.
proc jbd_port_branch_plan {tap driver reach goal stage mean} {
    set up [jbd_net_driver $tap]
    set arrival [expr {[get_property [get_pins [$up getName]/Y] arrival_max_rise] - $mean}]
    set wanted [expr {int(round(($goal - $arrival) / $stage)) - 2}]
    return [list $wanted [jbd_port_branch_stages $tap $driver $reach]]
}

# (Re)build the chain of a port branch group: stages buffers of the driver's
# kind, evenly spread from the tap net's driver to the group's driver. state
# is the caller's group table.
proc jbd_build_port_branch {state_name index} {
    upvar 1 $state_name state
    set block [ord::get_db_block]
    lassign [dict get $state $index] driver tap stages chain buffers parent taps level
    set old_nets {}
    foreach inst $chain {
        lappend old_nets [[$inst findITerm Y] getNet]
    }
    [$driver findITerm A] disconnect
    foreach inst $chain {
        odb::dbInst_destroy $inst
    }
    foreach net $old_nets {
        odb::dbNet_destroy $net
    }
    lassign [[jbd_net_driver $tap] getLocation] tx ty
    lassign [$driver getLocation] dx dy
    set chain {}
    set input $tap
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set share [expr {double($stage) / ($stages + 1)}]
        lassign [jbd_free_point [expr {round($tx + $share * ($dx - $tx))}] \
                     [expr {round($ty + $share * ($dy - $ty))}]] sx sy
        set name "clkbuf_port_branch_${index}_${stages}_$stage"
        set inst [odb::dbInst_create $block [$driver getMaster] $name]
        set net [odb::dbNet_create $block "clknet_port_branch_${index}_${stages}_$stage"]
        $net setSigType CLOCK
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $net
        $inst setLocation $sx $sy
        $inst setPlacementStatus PLACED
        lappend chain $inst
        set input $net
    }
    [$driver findITerm A] connect $input
    dict set state $index [list $driver $tap $stages $chain $buffers $parent $taps $level]
}

# Return the net's driving instance, or an empty string.
proc jbd_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The page port's registers line the north edge, above the macro rows, and
# the tree reaches them through its last branch points 60 to 110 um south of
# them, each driving up to ten leaf buffers over that distance (r27, after
# the tree: port registers up to 66.6 ps after the registers' mean on the
# placement estimate, 296 of them over 30 ps). Here the leaves that carry a
# port register later than target (ps from the mean) get a last branch of
# their own: they are gathered into groups of at most max_group leaf
# buffers within 40 um of each other under the same feed, and each group
# gets a driver 8 um south of it, fed by a chain of clock buffers at most
# 45 um apart from a net higher in the tree. The tap is the nearest net
# above the old feed from which the model (stage ps for each buffer on the
# way, group driver and leaf buffer included) reaches the goal (ps from the
# mean). Then, round by round, a group whose registers lie further than the
# window from the goal has its chain lengthened or shortened, and one that
# is late with the shortest chain takes its tap one level higher. Taps are
# otherwise kept, since a chain loads its tap net and so every group on it.
# Returns the number of leaf buffers re-driven.
proc jbd_redrive_port_leaves {target goal window stage max_group rounds tag} {
    set block [ord::get_db_block]
    set mean [jbd_register_clock_mean]

    # the port registers' leaf nets and their latest port register
    set late_leaves {}
    foreach pin [jbd_port_register_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {![string match clknet_leaf_* [$net getName]]} {
            continue
        }
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        if {$offset > $target} {
            dict set late_leaves [$net getName] $net
        }
    }

    # gather the late leaves' buffers by the net that feeds them, then into
    # groups along x
    set by_parent {}
    dict for {name net} $late_leaves {
        set buffer [jbd_net_driver $net]
        set parent [[$buffer findITerm A] getNet]
        lassign [$buffer getLocation] x y
        dict lappend by_parent [$parent getName] [list $x $y $buffer]
    }
    set span [ord::microns_to_dbu 40]
    set groups {}
    dict for {parent_name members} $by_parent {
        set group {}
        set first_x ""
        foreach member [lsort -integer -index 0 $members] {
            lassign $member x y buffer
            if {[llength $group] >= $max_group || ($first_x ne "" && $x - $first_x > $span)} {
                lappend groups [list $parent_name $group]
                set group {}
                set first_x ""
            }
            if {$first_x eq ""} {
                set first_x $x
            }
            lappend group $buffer
        }
        if {[llength $group]} {
            lappend groups [list $parent_name $group]
        }
    }
    puts "$tag: [dict size $late_leaves] late port leaves under [dict size $by_parent] nets, [llength $groups] groups"

    # Each group's tap is the nearest net above its old feed from which a
    # chain can bring the registers to the goal, at stage (ps) a buffer; the
    # chain's length then sets the arrival. Taps are chosen once, on the
    # arrivals before any change, since a chain loads its tap and every
    # group on the same tap; later rounds change only the chains' lengths.
    set reach [ord::microns_to_dbu 45]
    set index 0
    set state {}
    foreach group $groups {
        lassign $group parent_name buffers
        set parent [$block findNet $parent_name]
        set sum_x 0
        set sum_y 0
        foreach buffer $buffers {
            lassign [$buffer getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set n [llength $buffers]
        # the driver stands 8 um south of the group's centre, towards the tree
        lassign [jbd_free_point [expr {$sum_x / $n}] [expr {$sum_y / $n - [ord::microns_to_dbu 8]}]] cx cy
        set master [[lindex $buffers 0] getMaster]
        set driver [odb::dbInst_create $block $master "clkbuf_port_branch_$index"]
        $driver setLocation $cx $cy
        $driver setPlacementStatus PLACED
        # the nets above the old feed, nearest first
        set taps {}
        set net $parent
        while 1 {
            set up [jbd_net_driver $net]
            if {$up eq "" || ![regexp {^(BUF|CLKBUF)} [[$up getMaster] getName]] ||
                [string match clkbuf_regs_* [$up getName]]} {
                break
            }
            set net [[$up findITerm A] getNet]
            if {[jbd_net_driver $net] eq ""} {
                break
            }
            lappend taps $net
        }
        set tap ""
        set stages 0
        set level 0
        foreach net $taps {
            lassign [jbd_port_branch_plan $net $driver $reach $goal $stage $mean] wanted least
            if {$wanted >= $least} {
                set tap $net
                set stages $wanted
                break
            }
            incr level
        }
        if {$tap eq ""} {
            puts "$tag: group $index under $parent_name has no tap early enough, left as it was"
            odb::dbInst_destroy $driver
            incr index
            continue
        }
        set output [odb::dbNet_create $block "clknet_port_branch_$index"]
        $output setSigType CLOCK
        [$driver findITerm Y] connect $output
        foreach buffer $buffers {
            set input [$buffer findITerm A]
            $input disconnect
            $input connect $output
        }
        dict set state $index [list $driver $tap $stages {} $buffers $parent $taps $level]
        incr index
    }

    # build the chains, then lengthen or shorten those off the goal
    set open [dict keys $state]
    for {set round 0} {[llength $open]} {incr round} {
        foreach index $open {
            jbd_build_port_branch state $index
        }
        estimate_parasitics -placement
        set mean [jbd_register_clock_mean]
        set next {}
        foreach index [dict keys $state] {
            lassign [dict get $state $index] driver tap stages chain buffers parent taps level
            set sum 0.0
            set count 0
            set worst -inf
            foreach buffer $buffers {
                foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        continue
                    }
                    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                    if {$pin eq ""} {
                        continue
                    }
                    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
                    set sum [expr {$sum + $offset}]
                    incr count
                    set worst [expr {max($worst, $offset)}]
                }
            }
            set average [expr {$sum / $count}]
            puts [format "%s: round %d, group %d (%d leaves under %s) from %s through %d buffers: sinks %+.1f ps on average, latest %+.1f ps" \
                $tag $round $index [llength $buffers] [$parent getName] [$tap getName] [llength $chain] $average $worst]
            if {$round >= $rounds || abs($average - $goal) <= $window} {
                continue
            }
            set least [jbd_port_branch_stages $tap $driver $reach]
            set change [expr {int(round(($goal - $average) / $stage))}]
            set new_stages [expr {max($least, $stages + $change)}]
            if {$stages + $change < $least && $level + 1 < [llength $taps]} {
                # too late even with the shortest chain: a tap one level up
                incr level
                set tap [lindex $taps $level]
                lassign [jbd_port_branch_plan $tap $driver $reach $goal $stage $mean] wanted least
                set new_stages [expr {max($least, $wanted)}]
            }
            if {$new_stages != $stages || $tap ne [lindex [dict get $state $index] 1]} {
                dict set state $index [list $driver $tap $new_stages $chain $buffers $parent $taps $level]
                lappend next $index
            }
        }
        set open $next
    }
    return [llength [dict keys $late_leaves]]
}
