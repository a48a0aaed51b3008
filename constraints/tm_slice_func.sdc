# ============================================================================
# tm_slice_func.sdc : slice top level, functional mode (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clock clk
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ---------------------------------------------------------------- clock clk_axi
# The AXI4-Lite clock is clk gated by axi_phase registered, so the gate
# passes every second rising edge of clk: high for 625 ps every 2500 ps.
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_axi_clock_gate/u_icg/GCLK]
set_clock_uncertainty -setup 40 [get_clocks clk_axi]
set_clock_uncertainty -hold  10 [get_clocks clk_axi]

# The AXI4-Lite registers are clocked by clk_axi alone. Without a stop at the
# gate's loads clk would reach them too, and the port budgets' reference
# register, taken nearest the mean arrival, could be one of them, which
# leaves every port's delay without its latency. The stop stands past the
# gate's output, so that clk_axi keeps its way from clk.
set axi_clock_loads [get_pins -of_objects [get_nets -of_objects [get_pins u_axi_clock_gate/u_icg/GCLK]] \
                       -filter "direction == input"]
set_sense -type clock -stop_propagation -clocks [get_clocks clk] $axi_clock_loads

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode
# Scan shift is off in this mode: scan_en holds the SDFH flops on D and
# leaves every clock gate to its functional enable.
set_case_analysis 0 [get_ports scan_en]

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

# ---------------------------------------------------------------- ports on clk
set core_clock [at_mean_arrival clk]

# cell streams from the ingress crossbar
set_input_delay  {*}$core_clock -max 625 [get_ports {in0_* in1_*} -filter "direction == input"]
set_input_delay  {*}$core_clock -min 0   [get_ports {in0_* in1_*} -filter "direction == input"]
set_output_delay {*}$core_clock -max 625 [get_ports {in0_* in1_*} -filter "direction == output"]
set_output_delay {*}$core_clock -min 0   [get_ports {in0_* in1_*} -filter "direction == output"]

# egress streams to the packet editor in the notch
set_input_delay  {*}$core_clock -max 450 [get_ports {out0_* out1_*} -filter "direction == input"]
set_input_delay  {*}$core_clock -min 0   [get_ports {out0_* out1_*} -filter "direction == input"]
set_output_delay {*}$core_clock -max 450 [get_ports {out0_* out1_*} -filter "direction == output"]
set_output_delay {*}$core_clock -min 0   [get_ports {out0_* out1_*} -filter "direction == output"]

# resets, phase and scan from the chip's controllers
set control_inputs [get_ports {rst_n axi_phase scan_en scan_in*}]
set_input_delay  {*}$core_clock -max 625 $control_inputs
set_input_delay  {*}$core_clock -min 0   $control_inputs
set_output_delay {*}$core_clock -max 625 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out*]

# ---------------------------------------------------------------- ports on clk_axi
set axi_clock [at_mean_arrival clk_axi]

set_input_delay  {*}$axi_clock -max 1100 [get_ports s_axi_* -filter "direction == input"]
set_input_delay  {*}$axi_clock -min 0    [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$axi_clock -max 1100 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$axi_clock -min 0    [get_ports s_axi_* -filter "direction == output"]
