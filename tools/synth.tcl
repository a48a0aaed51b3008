# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set rtl_files $::env(SYNTH_RTL)

file mkdir $out_dir/reports
set_thread_count $::env(SYNTH_THREADS)

# Flat names keep the RTL's hierarchy with the layout tools' divider, so
# that constraints name inner pins as u_block/u_cell/PIN.
set_flatten_separator /

# ---------------------------------------------------------------- libraries
# Standard cells at SS in every Vt, macros last.
foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}

set_dont_use [concat $::env(DONT_USE) $::env(SYNTH_DONT_USE)]

# ---------------------------------------------------------------- sources
set read_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options $rtl_files

# ---------------------------------------------------------------- register and polarity rules
# Every register keeps its name and its stored value, so that the RTL
# check pairs them and the scan swap finds a DFFHQN for each.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# A leakier Vt twin counts as this share larger than its cell. The SLVT
# share that follows is counted after the run and held under a quarter.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# ---------------------------------------------------------------- constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A clock whose source pin is not found is dropped with a warning only, so
# the clocks that the level names in SYNTH_CLOCKS must each be there.
set clock_report [open $out_dir/reports/synth_clocks.txt w]
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] { get_full_name $source }]
  puts $clock_report [format "%-12s %-10s %s" [get_name $clock] \
    [expr {[get_property $clock is_generated] ? "generated" : "port"}] $sources]
}
close $clock_report
if {[info exists ::env(SYNTH_CLOCKS)]} {
  foreach name $::env(SYNTH_CLOCKS) {
    if {![llength [get_clocks -quiet $name]]} {
      error "clock $name is not defined by $::env(SYNTH_SDC)"
    }
  }
}

# ---------------------------------------------------------------- build
synthesize -stages $out_dir/stages

report_results                  > $out_dir/reports/synth_results.txt
report_estimate -path_count 4   > $out_dir/reports/synth_estimate.txt
report_checks -path_count 20    > $out_dir/reports/synth_paths.txt
report_cell_usage -flat         > $out_dir/reports/synth_cells.txt
report_self_check               > $out_dir/reports/synth_self_check.txt

write_netlist $out_dir/synth.v
write_register_record -flat $out_dir/reports/synth_registers.tsv
