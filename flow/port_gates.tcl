# Output gates beside their ports

# The page port's outputs have 358 ps inside the block. Global placement
# puts the gate that drives such a port beside the registers of its other
# inputs, far from the port: in r15 the gate of pm_wr_valid sat 115 um
# south of its pin, so the port reset's mask net ran down to it and its
# output ran back up, through seven wire buffers (-42 ps at SS, extracted).
# For each output whose setup slack is negative, the buffers between its
# driving gate and its output buffer go, the gate's output net takes their
# other loads, the gate's inputs are taken from the nets ahead of their
# buffer chains (the buffers are non-inverting), and the gate and the output
# buffer are placed at the port. Buffers left without loads are removed, and
# a buffer (JBD_ECO_PORT_BUFFER) drives each input of the gate from a driver
# more than 30 um away and the gate's loads more than 30 um away. The caller
# legalizes and reroutes the changed cells.

proc jbd_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc jbd_is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

# A buffer of JBD_ECO_PORT_BUFFER at (x, y) in database units between the
# loads' net and the loads.
proc jbd_buffer_loads {loads x y name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(JBD_ECO_PORT_BUFFER)]
    if {$master eq "NULL"} {
        error "no master $::env(JBD_ECO_PORT_BUFFER)"
    }
    set source [[lindex $loads 0] getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc jbd_pull_port_gates {tag} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set reach [ord::microns_to_dbu 30]
    set pulled 0
    set removed 0
    set buffered 0
    foreach port [get_ports -filter "direction==output"] {
        set slack [get_property $port slack_max]
        if {$slack eq "INF" || $slack >= 0} {
            continue
        }
        set bterm [$block findBTerm [get_name $port]]
        set net [$bterm getNet]

        # the buffers from the port back to the gate
        set chain {}
        set gate ""
        while {[set driver [jbd_net_driver $net]] ne ""} {
            set inst [$driver getInst]
            if {![jbd_is_buffer $inst]} {
                set gate $inst
                break
            }
            lappend chain $inst
            set net [[$inst findITerm A] getNet]
        }
        if {$gate eq "" || ![llength $chain]} {
            puts "$tag: [get_name $port] ([format %.1f $slack] ps): no gate behind output buffers, left"
            continue
        }
        set port_buffer [lindex $chain 0]
        set inner [lrange $chain 1 end]
        set gate_net [[jbd_net_driver_of_inst $gate] getNet]

        # the inner buffers' other loads and the output buffer move to the
        # gate's net
        set candidates $inner
        foreach buffer $inner {
            foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getInst] ni $inner} {
                    $iterm disconnect
                    $iterm connect $gate_net
                }
            }
        }

        # the gate's inputs from the nets ahead of their buffer chains
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [set input [$iterm getNet]] eq "NULL"} {
                continue
            }
            set root $input
            while {[set driver [jbd_net_driver $root]] ne "" && [jbd_is_buffer [$driver getInst]]} {
                lappend candidates [$driver getInst]
                set root [[[$driver getInst] findITerm A] getNet]
            }
            if {$root ne $input} {
                $iterm disconnect
                $iterm connect $root
            }
        }

        # remove the buffers that lost every load
        set again 1
        while {$again} {
            set again 0
            set kept {}
            foreach buffer [lsort -unique $candidates] {
                set output [[$buffer findITerm Y] getNet]
                set loads 0
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                    }
                }
                if {$loads == 0 && [llength [$output getBTerms]] == 0} {
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $output
                    incr removed
                    set again 1
                } else {
                    lappend kept $buffer
                }
            }
            set candidates $kept
        }

        # the gate and the output buffer at the port, inside the core
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - [[$gate getMaster] getWidth], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - 2 * $row_height, ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
        foreach inst [list $gate $port_buffer] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }

        # The gate's inputs and its other loads now cross the die on nets
        # that have no parasitics until they are routed, so repair cannot
        # see them: a buffer beside each far driver drives the gate's input,
        # and one beside the gate drives the far loads.
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
                [set driver [jbd_net_driver [$iterm getNet]]] eq ""} {
                continue
            }
            lassign [[$driver getInst] getLocation] dx dy
            if {abs($dx - $x) + abs($dy - $y) > $reach} {
                jbd_buffer_loads [list $iterm] $dx $dy port_gate_buffer_$buffered
                incr buffered
            }
        }
        set far {}
        foreach iterm [$gate_net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $port_buffer} {
                lassign [[$iterm getInst] getLocation] lx ly
                if {abs($lx - $x) + abs($ly - $y) > $reach} {
                    lappend far $iterm
                }
            }
        }
        if {[llength $far]} {
            jbd_buffer_loads $far $x $y port_gate_buffer_$buffered
            incr buffered
        }
        puts "$tag: [get_name $port] ([format %.1f $slack] ps): [$gate getName] ([[$gate getMaster] getName])\
            and [$port_buffer getName] moved to the port, [llength $inner] buffers between them taken out"
        incr pulled
    }
    puts "$tag: $pulled output gates moved to their ports, $removed buffers removed,\
        $buffered buffers for far drivers and loads"
    return $pulled
}

proc jbd_net_driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}
