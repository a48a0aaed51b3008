# ============================================================================
# tm_bank_shift.sdc : bank partition, scan shift mode (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clock clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode
# Scan shift: scan_en holds the SDFH flops on SI and opens the bank's
# clock gate, so every flop shifts on each clock.
set_case_analysis 1 [get_ports scan_en]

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

# As in the functional mode, a top register and its wire give every input
# at least 50 ps, so the data inputs, whose D pins keep their hold checks
# while scan_en selects SI, need no hold buffers in the bank.
set_input_delay  {*}$top_clock -max 3000 $bank_inputs
set_input_delay  {*}$top_clock -min 50   $bank_inputs
set_output_delay {*}$top_clock -max 3000 [all_outputs]
set_output_delay {*}$top_clock -min 0    [all_outputs]
