# Macro placement

# ORFS sources this file inside a procedure, so what the procedures below
# share is declared global.
global core_x core_y site_width row_height tracks_per_um shortest_channel

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Return the instances of a master whose names match a pattern, in name order.
proc find_macro_instances {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        utl::error FLW 901 "No instance of $master_name matches $pattern."
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Place one macro with its lower-left corner at x, y (microns, from the core
# origin) on the placement grid, and fix it there. place_macro then puts the
# pins on their tracks, which can move the macro back by a site, so it steps on
# until it is clear of the macros placed before it.
proc place_on_grid {inst x y orientation} {
    global core_x core_y site_width row_height
    set column [expr {int(ceil($x / $site_width - 1e-6))}]
    set y [expr {$core_y + round($y / $row_height) * $row_height}]
    while {1} {
        set x [expr {$core_x + $column * $site_width}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        if {[ord::dbu_to_microns [[$inst getBBox] xMin]] >= $x - 0.0005} {
            break
        }
        incr column
    }
    $inst setPlacementStatus FIRM
    return [expr {[ord::dbu_to_microns [[$inst getBBox] xMax]] - $core_x}]
}

proc macro_width {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc signal_pin_count {inst} {
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr count
        }
    }
    return $count
}

# Size a shared channel from the pins that face into it. Each pin takes one
# vertical track out of the channel, on M3, M5 or M7, with half the tracks left
# for the collars and other logic. A channel is never narrower than a tapped
# row (14 um) plus the row halo on both sides.
set halo $::env(MACRO_ROWS_HALO_X)
set tracks_per_um [expr {0.5 * (1 / 0.036 + 1 / 0.048 + 1 / 0.064)}]
set shortest_channel [expr {14.0 + 2 * $halo}]

proc channel_width {facing_pins} {
    global tracks_per_um shortest_channel site_width
    set width [expr {max($shortest_channel, $facing_pins / $tracks_per_um)}]
    return [expr {ceil($width / $site_width) * $site_width}]
}

# Place macros as pairs from x, facing across their channel: the left one of
# each pair has its pins on the east edge, the right one on the west. Every
# SRAM has its signal pins on one side edge, so a pair shares one channel, and
# the backs of neighbouring pairs abut.
proc place_pairs {macros x y left_orientation right_orientation} {
    foreach {left right} $macros {
        set channel [channel_width [expr {[signal_pin_count $left] + [signal_pin_count $right]}]]
        set x [place_on_grid $left $x $y $left_orientation]
        set x [place_on_grid $right [expr {$x + $channel}] $y $right_orientation]
        puts "Placed [$left getName] and [$right getName] across a [format %.2f $channel] um channel"
    }
    return $x
}

proc pairs_width {macros} {
    set width 0
    foreach {left right} $macros {
        set pins [expr {[signal_pin_count $left] + [signal_pin_count $right]}]
        set width [expr {$width + [macro_width $left] + [macro_width $right] + [channel_width $pins]}]
    }
    return $width
}

set context_banks [find_macro_instances fakeram7_2048x39 ctx_bank*]
set aux_banks [find_macro_instances fakeram_256x128 aux_bank*]
set symbol_banks [find_macro_instances fakeram_256x128 sym_bank*]
set line_buffers [find_macro_instances fakeram_256x64 line*]
set symbol_directory [find_macro_instances fakeram7_256x34 sym_dir*]
set huffman_table [find_macro_instances fakeram7_256x32 huff_table*]

# Leave a strip for the page-port registers under the north pins, and a gap
# between abutting macro halos.
set port_strip 12.0
set halo_gap [expr {2 * $halo}]

# place the context banks
# R180 and MX put the read-data pins at the top of the band, nearest the
# decision stage above it.
set band_width [pairs_width $context_banks]
set band_x [expr {($core_width - $band_width) / 2}]
place_pairs $context_banks $band_x 0 R180 MX
set band_top [macro_height [lindex $context_banks 0]]

# Each step onto the tracks can cost a site, so a row that ends on the east
# edge starts one site further west for each of its macros.

# place the line buffers in the north-west
# MY and R0 put their read data at the bottom, towards the context formers.
set north_top [expr {$core_height - $port_strip}]
set line_height [macro_height [lindex $line_buffers 0]]
set line_y [expr {$north_top - $line_height}]
set line_right [place_pairs $line_buffers 0 $line_y MY R0]

# place the symbol banks in the north-east
# R180 and MX put their read data at the top, towards the compositor and the
# page port.
set symbol_height [macro_height [lindex $symbol_banks 0]]
set symbol_x [expr {$core_width - [pairs_width $symbol_banks] - [llength $symbol_banks] * $site_width}]
set symbol_y [expr {$north_top - $symbol_height}]
place_pairs $symbol_banks $symbol_x $symbol_y R180 MX

# place the auxiliary banks in the centre
# They sit under the line buffers and west of the symbol banks, with their
# read data at the bottom, towards the decision stage.
set aux_height [macro_height [lindex $aux_banks 0]]
set aux_width [pairs_width $aux_banks]
set aux_y [expr {$line_y - $halo_gap - $aux_height}]
set aux_x [expr {min(($core_width - $aux_width) / 2, $symbol_x - $halo_gap - $aux_width)}]
place_pairs $aux_banks $aux_x $aux_y MY R0

# place the symbol directory under the symbol banks, on the east edge
set directory [lindex $symbol_directory 0]
set directory_y [expr {$symbol_y - $halo_gap - [macro_height $directory]}]
place_on_grid $directory [expr {$core_width - [macro_width $directory] - $site_width}] $directory_y R0

# place the Huffman table on the west edge, between the band and the line buffers
set table [lindex $huffman_table 0]
set table_y [expr {($band_top + $line_y - [macro_height $table]) / 2}]
place_on_grid $table 0 $table_y MY

puts "Core [format %.2f $core_width] x [format %.2f $core_height] um, band from x [format %.2f $band_x], centre gap [format %.2f [expr {$aux_y - $band_top}]] um"
