# ============================================================================
# eqcheck_job.tcl : reference, netlist copy and job for eqcheck
# ============================================================================

lassign $argv level_dir top stage

# eqcheck refuses paths through a link and inputs in its own folder.
set work [file join [exec realpath $level_dir] eqcheck]
set inputs $work/inputs
file delete -force $inputs
file mkdir $inputs

# ---------------------------------------------------------------- netlist
# The scan outputs and their port buffers go, since the RTL ties them low
# until stitching.
set file [open $level_dir/$stage.v]
set text [read $file]
close $file
regsub -all -line {^\s*scan_out,\n} $text {} text
regsub -all -line {,\s*\n\s*scan_out\);} $text {);} text
regsub -all -line {^\s*output \[[0-9]+:0\] scan_out;\n} $text {} text
regsub -all -line {^\s*assign scan_out\[[0-9]+\] = .*;\n} $text {} text
regsub -all -line {^ *\S+ \S+ \(\.A\([^)]*\),\n *\.Y\(scan_out\[[0-9]+\]\)\);\n} $text {} text
set file [open $inputs/net.v w]
puts -nonewline $file $text
close $file

# ---------------------------------------------------------------- reference
set libraries [concat $::env(LIB_SS) $::env(MACRO_LIB)]
set command [list gatesyn ref --top $top -o $inputs/ref.v --remove-port scan_out]
foreach lib $libraries {
  lappend command --lib $lib
}
foreach module $::env(EQ_BLACKBOX) {
  lappend command --blackbox $module
}
exec {*}$command {*}$::env(RTL) >@ stdout 2>@ stderr

file copy $level_dir/stages $inputs/stages

# ---------------------------------------------------------------- job
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/ref.v', 'inputs/ref.v.boxes'\]"
puts $job "  - \['inputs/net.v', 'inputs/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libraries {string cat '$lib'}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
# The scan lockup latches have no partner in the RTL and trip the pulse
# rule, so it is off. Scan is held off by the constant on scan_en.
puts $job "control_rule: off"
puts $job "ignored_cells: \['TAPCELL_ASAP7_75t_R'\]"
puts $job "hints: \['inputs/stages'\]"
puts $job "report_json: report.json"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: $::env(EQ_BUDGET_S)"
close $job
