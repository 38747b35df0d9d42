# Memory BIST mode

# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty 120 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# BIST runs with scan and the test bypasses off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# collar select
# The collars pass the BIST sequencer to the macros in this mode.
set_case_analysis 1 [get_pins u_bist/u_select_buffer/Y]

source constraints/jbd_common.tcl

# scan ports, clk_core
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}[at_mean_arrival clk_core] -max 4000 $scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 4000 $scan_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $scan_outputs

# The chains do not shift in this mode: with scan_en low, scan_in reaches no
# register, and scan_out only repeats the last flop of a chain, so it keeps
# its hold check and drops setup.
set_false_path -setup -to $scan_outputs

# With scan_en low every scan flop selects D, so scan_in reaches SI pins that
# capture nothing in this mode. The SI setup checks are dropped and their hold
# checks kept.
set_false_path -setup -from $scan_inputs
