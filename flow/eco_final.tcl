# Final ECO on the routed database with its fillers
#
# Runs after the route stage (the timing ECO, its reroute, the flavour ECO
# and the fillers) and writes 5_route.odb, which the GDS stage reads. No cell
# is added, moved or resized, and no signal wire moves, so nothing needs the
# router again:
#  1. threshold-flavour swaps (R, L and SL cells have the same layout) for
#     hold at both corners, for pins over the slew limit, and for port
#     registers whose clock comes late against the registers' mean;
#  2. metal on the supply mesh where an M8 strap ends beside an M8 pad of its
#     own net closer than the rule deck's M8.S.5 allows (80 nm from an edge
#     80 to 120 nm long, such as a strap's end);
#  3. the wire edits listed below for this layout's router check, each
#     applied only where the database still holds the wire it was written
#     for, and checked by the router's own rule checker afterwards.
# Timing reads the reroute's extraction, since extracting here would drop the
# router's patches from the database written below (see flow/eco_route.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(JBD_FLOW)/eco_common.tcl
source $::env(JBD_FLOW)/port_clocks.tcl
jbd_read_spef after
set start_time [clock seconds]

# settings (ps, as the flow SDC)
set setup_margin 5.0
if {[info exists ::env(JBD_ECO_FINAL_SETUP_MARGIN)]} {
    set setup_margin $::env(JBD_ECO_FINAL_SETUP_MARGIN)
}
set hold_margin 1.0
if {[info exists ::env(JBD_ECO_FINAL_HOLD_MARGIN)]} {
    set hold_margin $::env(JBD_ECO_FINAL_HOLD_MARGIN)
}
# the port registers' clock, against 5% of the period (55.6 ps) in the
# specification's limits
set port_target 50.0
if {[info exists ::env(JBD_ECO_FINAL_PORT_TARGET)]} {
    set port_target $::env(JBD_ECO_FINAL_PORT_TARGET)
}
set rounds 10
set slvt_limit_percent 32

# ---------------------------------------------------------------------------
# Timing helpers

# Worst slack by path search; worst_slack can keep stale required times
# between swaps (see flow/eco_vt.tcl).
proc jbd_fx_worst {delay scene} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 \
                      -endpoint_path_count 1 -sort_by_slack] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Total negative hold or setup slack over both corners, by path search
proc jbd_fx_tns {delay} {
    set total 0.0
    foreach scene {slow fast} {
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set total [expr {$total + [get_property $path slack]}]
        }
    }
    return $total
}

proc jbd_fx_state {} {
    return [list [jbd_fx_worst max slow] [expr {min([jbd_fx_worst min slow], [jbd_fx_worst min fast])}] \
                [jbd_fx_tns min]]
}

proc jbd_fx_report {tag} {
    foreach scene {slow fast} {
        puts [format "ECO final %s, %s: setup WNS %.1f ps, hold WNS %.1f ps" $tag $scene \
                  [jbd_fx_worst max $scene] [jbd_fx_worst min $scene]]
    }
    puts [format "ECO final %s: hold TNS %.1f ps over both corners, setup TNS %.1f ps" $tag \
              [jbd_fx_tns min] [jbd_fx_tns max]]
}

# Pins over the slew limit at the slow corner, as {pin slack} pairs
proc jbd_fx_slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scene slow
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
            lappend found [list $pin $slack]
        } elseif {[string match *VIOLATED* $line]} {
            error "ECO final: slew report line not understood: $line"
        }
    }
    return $found
}

# The worst setup and hold slack on a cell's pins
proc jbd_fx_through {inst} {
    set setup 1e30
    set hold 1e30
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_pwr_gnd]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set setup [expr {min($setup, $slack)}]
        }
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
            set hold [expr {min($hold, $slack)}]
        }
    }
    $iterator finish
    return [list $setup $hold]
}

# ---------------------------------------------------------------------------
# Flavours

proc jbd_fx_footprint {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        lappend pins [$mterm getName]/[$mterm getIoType]/[$mterm getSigType]
    }
    return [list [$master getWidth] [$master getHeight] [lsort $pins]]
}

# The twin one flavour faster (step 1) or slower (step -1), or "" with the reason
proc jbd_fx_twin {master step} {
    set flavours {R L SL}
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour]} {
        return {{} "no flavour"}
    }
    set index [expr {[lsearch $flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $flavours]} {
        return {{} "no twin"}
    }
    set name ${base}_ASAP7_75t_[lindex $flavours $index]
    set twin [[ord::get_db] findMaster $name]
    if {$twin eq "NULL" || ![llength [get_lib_cells -quiet */$name]]} {
        return {{} "no twin"}
    }
    foreach pattern [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}] {
        if {[string match $pattern $name]} {
            return {{} "dont use"}
        }
    }
    if {[jbd_fx_footprint $twin] ne [jbd_fx_footprint $master]} {
        return {{} "other footprint"}
    }
    return [list $twin {}]
}

proc jbd_fx_swap {inst master} {
    replace_cell $inst [lindex [get_lib_cells */[$master getName]] 0]
}

proc jbd_fx_slvt_share {block} {
    set counts [dict create R 0 L 0 SL 0 SRAM 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
            || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    return [list $counts [expr {100.0 * [dict get $counts SL] / $total}]]
}

# A cell that drives part of a clock network
proc jbd_fx_is_clock_cell {inst} {
    if {[string match ICG* [get_name [$inst cell]]]} {
        return 1
    }
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set swaps {}
proc jbd_fx_note {name old new why} {
    dict lappend ::swaps $why "$name [$old getName]>[$new getName]"
    puts "ECO final $why: $name [$old getName] -> [$new getName]"
}

# ---------------------------------------------------------------------------
# Port register clock arrivals, at each corner midway between the early and
# the late arrival of the clock's rising edge, against the mean of all
# clk_core register clock pins (the port budgets count from that mean).

proc jbd_fx_clock_arrivals {pins} {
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

proc jbd_fx_register_clock_pins {} {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[string match ICG* [[[$pin instance] cell] name]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# {worst offset, its pin, its scene} over the port registers at both corners
proc jbd_fx_port_skew {} {
    # the vertices' paths are read directly, so bring the timing up to date
    jbd_fx_worst max slow
    set mean {}
    set all [jbd_fx_clock_arrivals $::fx_register_pins]
    foreach scene {slow fast} {
        set sum 0.0
        set count 0
        dict for {pin scenes} $all {
            if {[dict exists $scenes $scene]} {
                set sum [expr {$sum + [dict get $scenes $scene]}]
                incr count
            }
        }
        dict set mean $scene [expr {$sum / $count}]
    }
    set worst [list -1e30 "" ""]
    foreach pin $::fx_port_pins {
        dict for {scene time} [dict get $all $pin] {
            set offset [expr {abs($time - [dict get $mean $scene])}]
            if {$offset > [lindex $worst 0]} {
                set worst [list $offset $pin $scene]
            }
        }
    }
    return $worst
}

# ---------------------------------------------------------------------------
# Keep every cell's master and every net's wire shapes for the final checks

proc jbd_fx_wire_shapes {block} {
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set count 0
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $shape]} {
                incr count
            }
        }
        dict set shapes [$net getName] [list $count [$wire count] [$wire length]]
    }
    return $shapes
}

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}
set shapes [jbd_fx_wire_shapes $block]
lassign [jbd_fx_slvt_share $block] mix slvt_before
puts [format "ECO final: %d cells, %d routed nets; flavours %s, SLVT %.2f%%" [dict size $masters] \
          [dict size $shapes] $mix $slvt_before]

set fx_register_pins [jbd_fx_register_clock_pins]
set fx_port_pins [jbd_port_register_pins]
jbd_fx_report "before"
puts "ECO final before: [llength [jbd_fx_slew_violators]] pins over the slew limit at the slow corner"
lassign [jbd_fx_port_skew] offset pin scene
puts [format "ECO final before: %d port registers of %d, worst clock %.1f ps from the mean at %s, %s" \
          [llength $fx_port_pins] [llength $fx_register_pins] $offset $scene [get_full_name $pin]]

# ---------------------------------------------------------------------------
# 1a. Slew: a faster flavour on the driver of each net with a pin over the limit

set tried {}
foreach violation [jbd_fx_slew_violators] {
    lassign $violation pin_name slack
    set net [get_nets -of_objects [get_pins $pin_name]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        puts "ECO final slew: $pin_name: no single driver"
        continue
    }
    set inst [$driver instance]
    set dbinst [sta::sta_to_db_inst $inst]
    if {[dict exists $tried [$dbinst getName]]} {
        continue
    }
    dict set tried [$dbinst getName] 1
    if {[jbd_fx_is_clock_cell $inst]} {
        puts "ECO final slew: $pin_name: driven by a clock cell, left"
        continue
    }
    for {set step 0} {$step < 2} {incr step} {
        set old [$dbinst getMaster]
        lassign [jbd_fx_twin $old 1] twin reason
        if {$twin eq ""} {
            puts "ECO final slew: [$dbinst getName]: $reason"
            break
        }
        set net_slack_before [get_property [get_pins $pin_name] slew_max]
        lassign [jbd_fx_state] setup hold hold_tns
        lassign [jbd_fx_through $inst] setup_through hold_through
        jbd_fx_swap $inst $twin
        lassign [jbd_fx_state] setup_after hold_after hold_tns_after
        lassign [jbd_fx_through $inst] setup_through_after hold_through_after
        set slew_after [get_property [get_pins $pin_name] slew_max]
        set fault ""
        if {$slew_after >= $net_slack_before - 0.01} {
            set fault "no gain"
        } elseif {$hold_through_after < min($hold_margin, $hold_through)} {
            set fault [format "hold through the cell %.1f -> %.1f ps" $hold_through $hold_through_after]
        } elseif {$hold_after < $hold - 0.01 || $hold_tns_after < $hold_tns - 0.01} {
            set fault [format "hold WNS %.2f -> %.2f ps, TNS %.2f -> %.2f ps" $hold $hold_after $hold_tns $hold_tns_after]
        } elseif {$setup_after < $setup - 0.01} {
            set fault [format "setup WNS %.2f -> %.2f ps" $setup $setup_after]
        }
        puts [format "ECO final slew: %s at %s %.1f -> %.1f ps%s" [$dbinst getName] $pin_name \
                  $net_slack_before $slew_after [expr {$fault eq "" ? "" : ", undone: $fault"}]]
        if {$fault ne ""} {
            jbd_fx_swap $inst $old
            break
        }
        jbd_fx_note [$dbinst getName] $old $twin slew
        if {[get_property [get_pins $pin_name] slew_max] <= 320.0 - 10.0} {
            break
        }
    }
}

# ---------------------------------------------------------------------------
# 1b. Port registers: a faster flavour on the clock buffers above the one
# furthest from the mean, kept when the worst offset over both corners falls
# and neither setup nor hold gets worse.

proc jbd_fx_sta_cell {dbinst} {
    return [get_cells [$dbinst getName]]
}

for {set round 1} {$round <= $rounds} {incr round} {
    lassign [jbd_fx_port_skew] offset pin scene
    puts [format "ECO final port clocks round %d: worst %.1f ps from the mean at %s, %s" $round $offset $scene \
              [get_full_name $pin]]
    if {$offset <= $port_target} {
        break
    }
    set accepted 0
    foreach buffer [jbd_clock_path_buffers $pin 0] {
        set inst [jbd_fx_sta_cell $buffer]
        set old [$buffer getMaster]
        if {[dict exists $tried [$buffer getName]/clock/[$old getName]]} {
            continue
        }
        dict set tried [$buffer getName]/clock/[$old getName] 1
        lassign [jbd_fx_twin $old 1] twin reason
        if {$twin eq ""} {
            continue
        }
        lassign [jbd_fx_state] setup hold hold_tns
        jbd_fx_swap $inst $twin
        lassign [jbd_fx_port_skew] offset_after pin_after scene_after
        lassign [jbd_fx_state] setup_after hold_after hold_tns_after
        set fault ""
        if {$offset_after >= $offset - 0.1} {
            set fault "no gain"
        } elseif {$setup_after < min($setup, $setup_margin) - 0.01} {
            set fault [format "setup WNS %.2f -> %.2f ps" $setup $setup_after]
        } elseif {$hold_after < $hold - 0.05 || $hold_tns_after < $hold_tns - 0.05} {
            set fault [format "hold WNS %.2f -> %.2f ps, TNS %.2f -> %.2f ps" $hold $hold_after $hold_tns $hold_tns_after]
        }
        puts [format "ECO final port clocks: %s [$old getName] -> [$twin getName]: worst %.1f -> %.1f ps%s" \
                  [$buffer getName] $offset $offset_after [expr {$fault eq "" ? "" : ", undone: $fault"}]]
        if {$fault ne ""} {
            jbd_fx_swap $inst $old
            continue
        }
        jbd_fx_note [$buffer getName] $old $twin "port clock"
        incr accepted
        break
    }
    if {!$accepted} {
        break
    }
}
set port_limit [expr {max([lindex [jbd_fx_port_skew] 0], $port_target)}]

# ---------------------------------------------------------------------------
# 1c. Hold: for each failing hold path, a slower flavour on its cells, the
# launching flop first and the capturing flop last; then a faster flavour on
# the leaf buffer that clocks the capturing flop, or a slower one on the
# launching flop's. A swap is kept when its endpoint gains, setup keeps its
# margin, the port registers' clocks stay within the limit above, and the
# hold TNS over both corners and the worst hold slack move by 0.05 ps at
# most the wrong way: a flop's new clock pin load shifts its neighbours'
# clock by hundredths of a picosecond.

# The buffer that drives a flop's clock pin (a db ITerm, or NULL)
proc jbd_fx_leaf {clock_iterm} {
    if {$clock_iterm eq "NULL" || [set net [$clock_iterm getNet]] eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

foreach scene {fast slow} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set worst [jbd_fx_worst min $scene]
        if {$worst >= $hold_margin} {
            break
        }
        # Collect the paths' candidates first: a swap re-times the graph, and
        # the path objects found before it are no longer valid. Each is
        # {sta instance, db instance, step, order, clock buffer}.
        set items {}
        foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_margin \
                          -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
            set cells {}
            set previous ""
            set launch_clock NULL
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {[$pin is_driver] && ![$pin is_top_level_port] && ![sta::is_clock $pin]} {
                    set inst [$pin instance]
                    set order [expr {$previous eq "" ? 1e9 : $arrival - $previous}]
                    lappend cells [list $inst [sta::sta_to_db_inst $inst] -1 $order 0]
                    if {$previous eq ""} {
                        set launch_clock [[sta::sta_to_db_inst $inst] findITerm CLK]
                    }
                }
                set previous $arrival
            }
            set cells [lsort -real -decreasing -index 3 $cells]
            set endpoint [get_property $path endpoint]
            if {![$endpoint is_top_level_port]} {
                set capture [$endpoint instance]
                lappend cells [list $capture [sta::sta_to_db_inst $capture] -1 -1 0]
                if {[set leaf [jbd_fx_leaf [[sta::sta_to_db_inst $capture] findITerm CLK]]] ne ""} {
                    lappend cells [list [jbd_fx_sta_cell $leaf] $leaf 1 -2 1]
                }
            }
            if {[set leaf [jbd_fx_leaf $launch_clock]] ne ""} {
                lappend cells [list [jbd_fx_sta_cell $leaf] $leaf -1 -3 1]
            }
            lappend items [list $endpoint $cells]
        }
        puts [format "ECO final hold round %d at %s: WNS %.1f ps, %d endpoints below %.1f ps" \
                  $round $scene $worst [llength $items] $hold_margin]
        set accepted 0
        foreach item $items {
            lassign $item endpoint cells
            foreach cell $cells {
                lassign $cell inst dbinst step order clock
                set slack [get_property $endpoint slack_min]
                if {$slack >= $hold_margin} {
                    break
                }
                set old [$dbinst getMaster]
                set key [$dbinst getName]/hold/[$old getName]/$step
                if {[dict exists $tried $key] || (!$clock && [jbd_fx_is_clock_cell $inst])} {
                    continue
                }
                dict set tried $key 1
                lassign [jbd_fx_twin $old $step] twin reason
                if {$twin eq ""} {
                    continue
                }
                lassign [jbd_fx_state] setup hold hold_tns
                jbd_fx_swap $inst $twin
                set slack_after [get_property $endpoint slack_min]
                lassign [jbd_fx_through $inst] setup_through_after hold_through_after
                lassign [jbd_fx_state] setup_after hold_after hold_tns_after
                set fault ""
                if {$slack_after <= $slack + 0.01} {
                    set fault "no gain"
                } elseif {!$clock && $setup_through_after < $setup_margin} {
                    set fault [format "setup through the cell %.1f ps" $setup_through_after]
                } elseif {$setup_after < min($setup, $setup_margin) - 0.01} {
                    set fault [format "setup WNS %.2f -> %.2f ps" $setup $setup_after]
                } elseif {$hold_tns_after < $hold_tns - 0.05 || $hold_after < $hold - 0.05} {
                    set fault [format "hold WNS %.2f -> %.2f ps, TNS %.2f -> %.2f ps" $hold $hold_after \
                                   $hold_tns $hold_tns_after]
                } elseif {$clock && [lindex [jbd_fx_port_skew] 0] > $port_limit + 0.01} {
                    set fault "port register clocks past [format %.1f $port_limit] ps"
                }
                puts [format "ECO final hold at %s: %s [$old getName] -> [$twin getName]: endpoint %.1f -> %.1f ps%s" \
                          $scene [$dbinst getName] $slack $slack_after [expr {$fault eq "" ? "" : ", undone: $fault"}]]
                if {$fault ne ""} {
                    jbd_fx_swap $inst $old
                    # A swap that gained but cost another endpoint is tried
                    # again in the next round, once that endpoint may have
                    # been mended: on run r25's database the capturing leaf
                    # of the worst FF hold path (-1.5 to +2.4 ps) was undone
                    # in the first round for another endpoint at -4.7 ps and
                    # never tried again.
                    if {$fault ne "no gain"} {
                        dict unset tried $key
                    }
                    continue
                }
                jbd_fx_note [$dbinst getName] $old $twin [expr {$clock ? "hold, clock" : "hold"}]
                incr accepted
            }
        }
        if {!$accepted} {
            break
        }
    }
}

# ---------------------------------------------------------------------------
# Re-time from scratch and report

sta::arrivals_invalid
jbd_fx_report "after flavour swaps"
puts "ECO final after: [llength [jbd_fx_slew_violators]] pins over the slew limit at the slow corner"
lassign [jbd_fx_port_skew] offset pin scene
puts [format "ECO final after: worst port register clock %.1f ps from the mean at %s, %s" $offset $scene \
          [get_full_name $pin]]
dict for {why list} $swaps {
    puts "ECO final: [llength $list] swaps for $why"
}
lassign [jbd_fx_slvt_share $block] mix slvt_after
puts [format "ECO final: flavours after %s, SLVT %.2f%%" $mix $slvt_after]
if {$slvt_after >= $slvt_limit_percent} {
    error "ECO final: SLVT is [format %.2f $slvt_after]% of cells, not under $slvt_limit_percent%"
}
puts "ECO final: flavours done in [expr {[clock seconds] - $start_time}] s"

# ---------------------------------------------------------------------------
# 2. Supply mesh: join an M8 strap's end to a same-net M8 pad beside it
#
# Where a strap stops at a macro's halo, a rail-to-mesh stack can stand just
# below or above the strap's last 80 nm, 75 nm from its end edge (r23's rule
# deck run: M8.S.5 at (158.71, 319.74) and (158.71, 342.42), VSS pads of the
# M2-to-M9 stacks under the VSS strap at x 158.3 to 158.8). The gap between
# pad and strap is filled on the same net, so the two become one shape.

proc jbd_fx_m8_boxes {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                lassign [$sbox getViaXY] vx vy
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] eq $layer} {
                        lappend boxes [list [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
                                           [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}] via $swire]
                    }
                }
            } elseif {[$sbox getTechLayer] eq $layer} {
                lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType] $swire]
            }
        }
    }
    return $boxes
}

set m8 [$tech findLayer M8]
set m8_space [ord::microns_to_dbu 0.080]
set joined 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set boxes [jbd_fx_m8_boxes $net $m8]
    foreach strap [lsearch -all -inline -index 4 $boxes STRIPE] {
        lassign $strap sx1 sy1 sx2 sy2 type swire
        if {$sx2 - $sx1 < 10 * ($sy2 - $sy1)} {
            continue
        }
        # pads below (-1) and above (1) the strap within the spacing of
        # either end edge
        foreach side {-1 1} {
            set near {}
            foreach pad $boxes {
                lassign $pad px1 py1 px2 py2
                if {$px2 <= $sx1 || $px1 >= $sx2} {
                    continue
                }
                if {$px1 > $sx1 + $m8_space && $px2 < $sx2 - $m8_space} {
                    continue
                }
                if {$side < 0 && $py2 < $sy1 && $sy1 - $py2 < $m8_space} {
                    lappend near $pad
                } elseif {$side > 0 && $py1 > $sy2 && $py1 - $sy2 < $m8_space} {
                    lappend near $pad
                }
            }
            if {![llength $near]} {
                continue
            }
            # Fill over the pads' width, from the nearest pad edge to the
            # strap's far edge, so that a pad reaching past the strap's end
            # leaves no step.
            set fx1 [tcl::mathfunc::min {*}[lmap pad $near {lindex $pad 0}]]
            set fx2 [tcl::mathfunc::max {*}[lmap pad $near {lindex $pad 2}]]
            if {$side < 0} {
                set fy1 [tcl::mathfunc::min {*}[lmap pad $near {lindex $pad 3}]]
                set fy2 $sy2
            } else {
                set fy1 $sy1
                set fy2 [tcl::mathfunc::max {*}[lmap pad $near {lindex $pad 1}]]
            }
            odb::dbSBox_create $swire $m8 $fx1 $fy1 $fx2 $fy2 DRCFILL
            puts [format "ECO final M8: %s strap (%.3f %.3f)-(%.3f %.3f) joined to %d pad shapes %s by (%.3f %.3f)-(%.3f %.3f)" \
                      $net_name [ord::dbu_to_microns $sx1] [ord::dbu_to_microns $sy1] [ord::dbu_to_microns $sx2] \
                      [ord::dbu_to_microns $sy2] [llength $near] [expr {$side < 0 ? "below" : "above"}] \
                      [ord::dbu_to_microns $fx1] [ord::dbu_to_microns $fy1] [ord::dbu_to_microns $fx2] \
                      [ord::dbu_to_microns $fy2]]
            incr joined
        }
    }
}
puts "ECO final M8: $joined strap ends joined to their pads"

# Report pads of the other net as near a strap's end, which no metal can join
set other_net 0
foreach {strap_net pad_net} {VDD VSS VSS VDD} {
    set pads [jbd_fx_m8_boxes [$block findNet $pad_net] $m8]
    foreach strap [lsearch -all -inline -index 4 [jbd_fx_m8_boxes [$block findNet $strap_net] $m8] STRIPE] {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sx2 - $sx1 < 10 * ($sy2 - $sy1)} {
            continue
        }
        foreach pad $pads {
            lassign $pad px1 py1 px2 py2
            if {$px2 <= $sx1 || $px1 >= $sx2 || ($px1 > $sx1 + $m8_space && $px2 < $sx2 - $m8_space)} {
                continue
            }
            if {($py2 < $sy1 && $sy1 - $py2 < $m8_space) || ($py1 > $sy2 && $py1 - $sy2 < $m8_space)} {
                incr other_net
                puts [format "ECO final M8: %s pad (%.3f %.3f)-(%.3f %.3f) within 80 nm of a %s strap's end, left" \
                          $pad_net [ord::dbu_to_microns $px1] [ord::dbu_to_microns $py1] \
                          [ord::dbu_to_microns $px2] [ord::dbu_to_microns $py2] $strap_net]
            }
        }
    }
}
puts "ECO final M8: $other_net pads of the other net near a strap's end"

# ---------------------------------------------------------------------------
# 3. Wire edits for this layout's router check
#
# Each edit extends a net's wire along its own track: {net layer x y1 y2}
# (um) adds a minimum-width segment from (x, y1) to (x, y2), ends extended
# by half the width as the router's own. It is applied only where the net
# has a shape of that layer at (x, y1); otherwise it is reported as not
# applied, and the router check below shows what is left.
#
# The list is empty for the layout of the current RTL. The edit of the
# earlier layout is kept in eco/r25/wire_edits.tcl.
set wire_edits {}
set edited {}
foreach edit $wire_edits {
    lassign $edit net_name layer_name x y1 y2
    set net [$block findNet $net_name]
    set layer [$tech findLayer $layer_name]
    set dx [ord::microns_to_dbu $x]
    set dy1 [ord::microns_to_dbu $y1]
    set dy2 [ord::microns_to_dbu $y2]
    set found 0
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        $iterator begin [$net getWire]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $shape]} {
                set box [[$shape cget -shape] getBox]
                set shape_layer [$shape cget -layer]
                if {[[$shape cget -shape] isVia]} {
                    set via [[$shape cget -shape] getTechVia]
                    if {$via eq "NULL" || [$via getTopLayer] ne $layer} {
                        continue
                    }
                } elseif {$shape_layer ne $layer} {
                    continue
                }
                if {[$box xMin] <= $dx && $dx <= [$box xMax] && [$box yMin] <= $dy1 && $dy1 <= [$box yMax]} {
                    set found 1
                }
            }
        }
    }
    if {!$found} {
        puts "ECO final wire edit NOT APPLIED: $edit, no $layer_name shape of $net_name at ($x, $y1)"
        continue
    }
    set scratch [odb::dbNet_create $block jbd_eco_final_scratch]
    set wire [odb::dbWire_create $scratch]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $dx $dy1
    $encoder addPoint $dx $dy2
    $encoder end
    [$net getWire] append $wire
    odb::dbNet_destroy $scratch
    lappend edited $net_name
    puts "ECO final wire edit: $edit"
}

# ---------------------------------------------------------------------------
# Final checks: every changed cell kept its function, pins and size; no cell
# came or went; no other net's wire changed.

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "ECO final: $name is a new cell"
    }
    set old [dict get $masters $name]
    set new [$inst getMaster]
    if {$new eq $old} {
        continue
    }
    incr changed
    regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$old getName] -> old_base
    regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$new getName] -> new_base
    if {$old_base ne $new_base || [jbd_fx_footprint $old] ne [jbd_fx_footprint $new]} {
        error "ECO final: $name went from [$old getName] to [$new getName], which differs in function, pins or size"
    }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
    error "ECO final: the number of cells changed"
}
puts "ECO final: $changed cells changed flavour, each with the same pins and size"
set shapes_after [jbd_fx_wire_shapes $block]
set differ {}
dict for {net shape} $shapes {
    if {$net in $edited} {
        continue
    }
    if {![dict exists $shapes_after $net] || [dict get $shapes_after $net] ne $shape} {
        lappend differ $net
    }
}
if {[llength $differ] || [dict size $shapes_after] != [dict size $shapes]} {
    error "ECO final: the wires of [llength $differ] nets changed, among them [lrange $differ 0 4]"
}
puts "ECO final: the wires of [expr {[dict size $shapes] - [llength $edited]}] routed nets are unchanged, [llength $edited] edited"

set output $::env(RESULTS_DIR)/5_route.odb
if {[info exists ::env(JBD_ECO_FINAL_OUTPUT)]} {
    set output $::env(JBD_ECO_FINAL_OUTPUT)
}
write_db $output
puts "ECO final: wrote $output in [expr {[clock seconds] - $start_time}] s"

# The router's rule check over every edited wire. It runs after the write,
# since its set-up reads the database into the router, and a miss stops the
# stage before its results are recorded.
set misses 0
foreach edit $wire_edits {
    lassign $edit net_name layer_name x y1 y2
    set report $::env(REPORTS_DIR)/5_4_eco_final_drc_$net_name.rpt
    set margin 1.0
    drt::check_drc -box [lmap v [list [expr {$x - $margin}] [expr {min($y1, $y2) - $margin}] \
                                      [expr {$x + $margin}] [expr {max($y1, $y2) + $margin}]] {ord::microns_to_dbu $v}] \
        -output_file $report
    set count [regexp -all {violation type:} [read [set stream [open $report]]]]
    close $stream
    puts "ECO final router check around $net_name: $count violations ($report)"
    incr misses $count
}
if {$misses} {
    error "ECO final: $misses router violations around the edited wires"
}
