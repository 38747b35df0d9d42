# Pin sides

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Return the names of the ports that match a pattern, bit by bit.
proc port_names {pattern} {
    return [lmap port [get_ports $pattern] {get_full_name $port}]
}

# page-memory port across the north edge
set_io_pin_constraint -region top:* -pin_names [port_names pm_*]

# code stream on the west edge, above the context band
set_io_pin_constraint -region left:[expr {int($die_height * 0.55)}]-[expr {int($die_height)}] \
    -pin_names [port_names cs_*]

# register port, interrupts, their clock and reset on the south edge, west half
set_io_pin_constraint -region bottom:0-[expr {int($die_width * 0.45)}] \
    -pin_names [port_names {reg_* irq_* clk_reg rst_reg_n}]

# core clock, core reset and test ports on the east edge
set_io_pin_constraint -region right:* \
    -pin_names [port_names {clk_core rst_core_n scan_* test_mode}]

# The page write request's pins side by side, its valid and ready in the
# middle of the data: pm_wr_ready enables all 156 output registers of the
# write request within the port's 0.36 ns, and the placer had put it and the
# address pins 40 to 85 um east of those registers (r19: -67.5 ps from
# pm_wr_ready at placement; r20, with the group: +67.2 ps).
set write_port [concat \
    [lrange [lsort -dictionary [port_names pm_wr_data*]] 0 63] \
    pm_wr_valid pm_wr_ready [lsort -dictionary [port_names pm_wr_addr*]] \
    [lrange [lsort -dictionary [port_names pm_wr_data*]] 64 end]]
set_io_pin_constraint -group -order -pin_names $write_port
