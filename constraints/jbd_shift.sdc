# Scan shift mode

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty 120 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# Shift mode holds scan_en and test_mode high: every scan flop takes SI, the
# clock gates are open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# resets
# The resets stay released while the chains shift. With test_mode high they
# bypass the synchronizers and would otherwise reach every flop and the port
# valids combinationally, paths that carry nothing during shift.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_reg_n]

source constraints/jbd_common.tcl

# scan ports, clk_core
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}[at_mean_arrival clk_core] -max 4000 $scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 4000 $scan_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $scan_outputs
