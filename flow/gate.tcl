# Placement gate

set failures 0

proc verdict {name passed detail} {
    global failures
    puts [format "%-5s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [lsort [glob $library_dir/asap7sc7p5t_*VT_SS_nldm_*.lib* $library_dir/fakeram*.lib]] {
    if {[string match *DFFHQN* $library]} {
        continue
    }
    read_liberty $library
}
read_db $::env(JBD_ODB)
set block [ord::get_db_block]
puts "Read [llength [$block getInsts]] instances from $::env(JBD_ODB)"

# read each constraint file, catching names that match nothing
# Only the flow's own file is held to constrained endpoints here, since later
# files add to the constraints of the earlier ones in this session.
set sdc_files [list flow/jbd_flow.sdc constraints/jbd_func.sdc constraints/jbd_shift.sdc constraints/jbd_bist.sdc]
foreach sdc $sdc_files {
    puts "Reading $sdc"
    sta::redirect_string_begin
    set read_error [catch {read_sdc $sdc} message]
    if {$sdc eq "flow/jbd_flow.sdc"} {
        check_setup -unconstrained_endpoints
    }
    set text [sta::redirect_string_end]
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $text]
    verdict "matches $sdc" [expr {!$read_error && !$unmatched}] \
        [expr {$read_error ? $message : "$unmatched names match nothing"}]
    if {$unmatched} {
        puts [join [regexp -all -line -inline {^\[WARNING STA-\d+\].*not found.*$} $text] "\n"]
    }
    if {$sdc eq "flow/jbd_flow.sdc"} {
        set unconstrained 0
        regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
        verdict "constrained endpoints" [expr {$unconstrained == 0}] "$unconstrained unconstrained"
    }
}

# check the macros
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal {}
foreach macro $macros {
    set box [$macro getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    lassign [$macro getLocation] x y
    set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
    set fixed [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {!($inside && $on_grid && $fixed)} {
        lappend illegal "[$macro getName] (inside $inside, grid $on_grid, fixed $fixed)"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        set width [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        set height [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        if {$other ne $macro && $width > 0 && $height > 0} {
            lappend illegal "[$macro getName] overlaps [$other getName]"
        }
    }
}
verdict "macros legal" [expr {[llength $macros] > 0 && ![llength $illegal]}] \
    "[llength $macros] macros[expr {[llength $illegal] ? ": [join $illegal {, }]" : ""}]"

# check the supplies
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict "supply pins connected" [expr {![llength $unconnected]}] \
    "[llength $unconnected] unconnected[expr {[llength $unconnected] ? ": [join [lrange $unconnected 0 9] {, }]" : ""}]"

# Cells are not yet legal after global placement, so only fixed instances
# (macros and taps) are held to the grid here.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set grid_error [catch {check_power_grid -net [$net getName] -floorplanning} message]
    verdict "grid [$net getName]" [expr {!$grid_error}] [expr {$grid_error ? $message : "connected"}]
}

if {$failures} {
    puts "GATE FAIL: $failures checks failed"
    exit 1
}
puts "GATE PASS"
