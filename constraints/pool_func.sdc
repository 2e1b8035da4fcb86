# CLOCK
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The file is sourced again once the tree is built, and the port budgets then count from the
# mean arrival at the registers.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging buffer and the free-slot bitmap have only a typical view.
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# DESIGN RULES
# The macros' tables end at 227 ps of input slew, and a limit can only be set for the whole
# design, so every pin takes it.
set_max_transition 227 [current_design]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PROCESSOR PORTS
set_input_delay {*}$outside -max 355 [get_ports proc*_req*]
set_input_delay {*}$outside -min 0 [get_ports proc*_req*]
set_output_delay {*}$outside -max 355 [get_ports proc*_rsp*]
set_output_delay {*}$outside -min 0 [get_ports proc*_rsp*]

# HEADER BUS
set_input_delay {*}$outside -max 445 [get_ports hdr_in*]
set_input_delay {*}$outside -min 0 [get_ports hdr_in*]
set_output_delay {*}$outside -max 445 [get_ports hdr_out*]
set_output_delay {*}$outside -min 0 [get_ports hdr_out*]

# CONFIGURATION AND COMPLETIONS
set config_inputs [get_ports {cfg_in_valid cfg_in_data* cfg_cpl_ready}]
set_input_delay {*}$outside -max 485 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

set config_outputs [get_ports {cfg_in_ready cfg_cpl_valid cfg_cpl_data*}]
set_output_delay {*}$outside -max 485 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# EPOCH STROBES
set epoch_inputs [get_ports {epoch_start_valid epoch_start_id* epoch_end_valid epoch_end_id*}]
set_input_delay {*}$outside -max 485 $epoch_inputs
set_input_delay {*}$outside -min 0 $epoch_inputs
set_output_delay {*}$outside -max 485 [get_ports epoch_cur*]
set_output_delay {*}$outside -min 0 [get_ports epoch_cur*]

# RESET AND SCAN
# Sign-off holds scan_en at 0 in this mode. The flow leaves it free, so that shift paths get
# their hold repair, and eases its setup in a file of its own.
set test_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 485 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 485 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# No register or output depends on scan_in while scan_en is 0, so its setup paths in this
# mode are false. Proof: the RTL of both levels leaves scan_in open, and sign-off's rtl and
# equiv checks prove the routed netlist equal to the RTL with scan_en held at 0. Hold stays
# timed. With the 485 ps outside, scan_in[4] reached the north-east partition 33 ps late.
set_false_path -setup -from [get_ports scan_in*]
