# ============================================================================
# ir_estimate.tcl : the top's static drop by laypnr's own grid analysis
# ============================================================================
# A diagnostic, not a check: it solves the top grid of a stage's database
# with each bank drawing BANK_MW (the bank's sign-off power) through its
# supply pins and the top's cells their default activity at TT, fed at the
# bumps of reports/bumps.txt. It prints the worst drop of each net and
# writes each instance pin's voltage, so that a grid change can be judged in
# minutes from the floorplan on. Its figures are estimates: the sign-off
# command's ir check is the measure.

source [file dirname [info script]]/setup.tcl

foreach lib [concat $::env(LIB_TT) $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $::env(LEVEL_DIR)/$::env(IR_STAGE).odb
read_sdc $sdc_func
# Layer and via resistances: the platform's, and for M8 and M9, which it
# leaves out, the minimum-width values of the kit's extraction rules.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1e-10

set volts 0.70
set out $::env(IR_OUT)
file mkdir $out
foreach bank [macros_of $bank_master] {
  set_pdnsim_inst_power -inst [$bank getName] -power [expr {$::env(BANK_MW) / 1000.0}]
}

# Each bump is a 16 um square source on the M9 strap of its rail.
foreach net {VDD VSS} {
  set file [open $::env(LEVEL_DIR)/reports/bumps.txt]
  set sources [open $out/$net.vsrc w]
  gets $file
  while {[gets $file line] >= 0} {
    lassign $line rail x y
    if {$rail eq $net} {
      puts $sources "$x, $y, $bump_size, [expr {$net eq "VDD" ? $volts : 0.0}]"
    }
  }
  close $file
  close $sources
}

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
    -enable_em -em_outfile $out/$net.em.csv
}
