# Scan flop swap

# Swap each plain flop for its mux-D scan twin of the same size and Vt before
# the core is sized, so that the utilization counts the scan area. The reset
# synchronizers stay plain, because test_mode bypasses them.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach flop [$block getInsts] {
    set name [$flop getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> size vt]} {
        continue
    }
    if {[string match *reset_sync* $name]} {
        continue
    }

    # keep the flop's nets and rebuild it on the scan master
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "Swapped $swapped flops for scan flops"
