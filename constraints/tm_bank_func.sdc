# ============================================================================
# tm_bank_func.sdc : bank partition, functional mode (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clock clk
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode
# Scan shift is off in this mode: scan_en holds the SDFH flops on D and
# leaves the bank's clock gate to its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# ---------------------------------------------------------------- drivers and loads
# The bank's timing views are written with ::timing_view set, which leaves
# the port driver out, because the top times its own drivers into the bank.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ---------------------------------------------------------------- interface to the top
set top_clock [at_mean_arrival clk]
set bank_inputs [all_inputs -no_clocks]

# Every input is driven by a top register over at least 50 ps of
# clock-to-output and wire at FF, which the top's hold repair holds, so the
# bank's input registers need no hold buffers for the rest of the tree.
set_input_delay {*}$top_clock -max 700 $bank_inputs
set_input_delay {*}$top_clock -min 50  $bank_inputs

set registered_outputs [get_ports {rd_valid rd_port_out rd_data* rd_hdr* rd_err rd_fixed
                                   free_valid* free_index* lw_done scan_out*}]
set_output_delay {*}$top_clock -max 750 $registered_outputs
set_output_delay {*}$top_clock -min 0   $registered_outputs

# lk_data leaves the link SRAM without a register. The top's head register
# closes the chain loop, so its 810 ps share leaves 400 ps in the bank.
set_output_delay {*}$top_clock -max 810 [get_ports lk_data*]
set_output_delay {*}$top_clock -min 0   [get_ports lk_data*]
