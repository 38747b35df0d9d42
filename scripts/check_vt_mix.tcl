# Threshold voltage mix of placed standard cells

set slvt_limit_percent 32

# read the database
if {![info exists ::env(JBD_ODB)] || ![file exists $::env(JBD_ODB)]} {
    puts "check_vt_mix: FAIL: JBD_ODB names no database"
    exit 1
}
puts "Checking $::env(JBD_ODB)"
read_db $::env(JBD_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "check_vt_mix: FAIL: the database holds no block"
    exit 1
}

# count cells by flavour
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set physical 0
set macros 0
set unplaced 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
        incr physical
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
        dict set unknown $name 1
        continue
    }
    dict incr counts $flavour
}

# print the counts
set total 0
dict for {flavour count} $counts {
    incr total $count
}
puts "Left out: $macros macros, $physical fill, tap and decap cells, $unplaced unplaced cells"
puts [format "%-6s %8s %8s" flavour cells percent]
dict for {flavour count} $counts {
    puts [format "%-6s %8d %7.2f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
}
puts [format "%-6s %8d" total $total]

# judge
if {$total == 0 || $unplaced} {
    puts "check_vt_mix: FAIL: $unplaced of [expr {$total + $unplaced}] standard cells are not placed"
    exit 1
}
if {[dict size $unknown]} {
    puts "check_vt_mix: FAIL: masters of no known flavour: [lrange [dict keys $unknown] 0 9]"
    exit 1
}
set slvt_percent [expr {100.0 * [dict get $counts SL] / $total}]
if {$slvt_percent > $slvt_limit_percent} {
    puts [format "check_vt_mix: FAIL: SLVT is %.2f%% of cells, over %d%%" $slvt_percent $slvt_limit_percent]
    exit 1
}
puts [format "check_vt_mix: PASS: SLVT is %.2f%% of cells, within %d%%" $slvt_percent $slvt_limit_percent]
exit 0
