# Port, reset and crossing constraints

# ports and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# page-memory port, clk_core
set page_inputs [get_ports pm_* -filter "direction == input"]
set page_outputs [get_ports pm_* -filter "direction == output"]
set_input_delay {*}[at_mean_arrival clk_core] -max 720 $page_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $page_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 720 $page_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $page_outputs

# code-stream input, clk_core
set stream_inputs [get_ports cs_* -filter "direction == input"]
set stream_outputs [get_ports cs_* -filter "direction == output"]
set_input_delay {*}[at_mean_arrival clk_core] -max 500 $stream_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $stream_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 500 $stream_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $stream_outputs

# register port and interrupts, clk_reg
set register_inputs [get_ports reg_* -filter "direction == input"]
set register_outputs [get_ports {reg_* irq_*} -filter "direction == output"]
set_input_delay {*}[at_mean_arrival clk_reg] -max 2000 $register_inputs
set_input_delay {*}[at_mean_arrival clk_reg] -min 0 $register_inputs
set_output_delay {*}[at_mean_arrival clk_reg] -max 2000 $register_outputs
set_output_delay {*}[at_mean_arrival clk_reg] -min 0 $register_outputs

# resets
# rst_core_n and rst_reg_n are asynchronous and pass a reset synchronizer. Each
# is given its own clock only so that the path is timed, and is bounded at one
# core period to its first stage, without hold.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# clock-domain crossings
# clk_reg and clk_core are asynchronous. Each crossing goes through a
# synchronizer or carries data held stable by the handshake, so both directions
# are bounded at one core period, without the clock trees and without hold.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical Liberty view, so their cells carry a 10%
# derate in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
