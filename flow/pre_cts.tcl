# Macro clock pins before the tree

# ORFS sources this file inside a procedure, and post_cts.tcl reads what it
# leaves here.
global macro_clock_nets

# Detach the SRAM clock pins, so that the tree builder balances the registers
# alone rather than giving the macros a tree of their own; post_cts.tcl hangs
# each macro on the register tree beside it.
set macro_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    dict set macro_clock_nets [$inst getName] [[$clock_pin getNet] getName]
    $clock_pin disconnect
}
puts "Detached the clock pins of [dict size $macro_clock_nets] macros"
