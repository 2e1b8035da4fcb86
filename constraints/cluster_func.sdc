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

# The bank macro has only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# DESIGN RULES
# The macros' tables end at 227 ps of input slew, and a limit can only be set for the whole
# design, so every pin takes it.
set_max_transition 227 [current_design]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every functional port joins a partition register at the spine edge to a top register in
# the spine beside it: the top's edge-2 distribution registers to the edge-3 request port,
# the engine's edge-3 write register to the edge-4 operation register, the engine's retire
# registers to the retire read register and back, and the edge-6 response port to the
# top's edge-7 half merge. The cycle less setup uncertainty is 861 ps. The top side needs
# about 160 ps (clock to output 60, up to 60 um of spine wire with a repeater 60, arrival
# within 40 of the mean) and the partition side about 180 ps (port buffer, hold buffers,
# setup, arrival within 44 of the mean), so the rest is split evenly at 430 ps outside.
# The copies are mirrored about the spine and about the channel, so every pin keeps its
# distance to the spine and the clock pin its distance to the die centre, and one budget
# holds for R0, MY, MX and R180.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set request_inputs [get_ports {req_valid* req_bank* req_index* req_plane* req_live*}]
set write_inputs [get_ports {wr_valid wr_copy wr_bank* wr_set wr_slot* wr_clear wr_clear_slot* wr_plane* wr_src_plane* wr_data*}]
set retire_inputs [get_ports {ret_valid ret_bank* ret_word* ret_plane_cur* ret_plane_next*}]
set functional_inputs [concat $request_inputs $write_inputs $retire_inputs]
set_input_delay {*}$outside -max 430 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs

set functional_outputs [get_ports {rsp_valid* rsp_hit* rsp_entry* ret_free_valid ret_free*}]
set_output_delay {*}$outside -max 430 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Reset fans out to every register and to the response and slot line gating, so the top
# keeps its own reset flop for this partition at the pin and takes 150 ps (clock to output
# 60, a few um of wire, arrival within 40 of the mean), which leaves 711 ps inside.
set_input_delay {*}$outside -max 150 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Sign-off holds scan_en at 0 in this mode. The flow times it at this clock all the same,
# so that its tree to every scan flop and clock gate stays short and shift paths get their
# hold repair.
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# A chain end comes from the top's scan pins, which have 485 ps outside the pool, and
# touches only the first or last scan flop, which the stitch puts next to the pin. A chain
# output of an east copy runs about 230 um to the top's scan pins at the west mouth, which
# took 603 ps outside in R11, so the outputs leave the partition 211 ps for its last flop.
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
