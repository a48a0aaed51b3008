# ============================================================================
# tm_slice_shift.sdc : slice top level, scan shift mode (ps, fF)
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
# Scan shift: scan_en holds the SDFH flops on SI and opens every clock
# gate, the AXI4-Lite one included, so clk_axi is clk and is not declared.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM macros are seen only in flat timing across the banks. Their
# typical-only view carries 10% there.
set sram_cells [get_lib_cells -quiet */fakeram_256x*]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- every port on clk
# AXI4-Lite ports included, since clk_axi does not exist while scan shifts.
set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max 3000 [all_inputs -no_clocks]
set_input_delay  {*}$core_clock -min 0    [all_inputs -no_clocks]
set_output_delay {*}$core_clock -max 3000 [all_outputs]
set_output_delay {*}$core_clock -min 0    [all_outputs]
