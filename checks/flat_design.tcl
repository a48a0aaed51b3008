# ============================================================================
# flat_design.tcl : slice and bank netlists linked flat for timing
# ============================================================================

set report_file $::env(CHECK_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures 0

proc say {text} {
  puts $text
  puts $::report $text
}

proc finish {} {
  say [expr {$::failures ? "FAIL" : "PASS"}]
  close $::report
  exit [expr {$::failures ? 1 : 0}]
}

proc fail {text} {
  say $text
  incr ::failures
  finish
}

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- inputs
set top_netlist  $::env(FLAT_TOP_NETLIST)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set bank_spef    $::env(FLAT_BANK_SPEF)
set estimated    [expr {$::env(FLAT_PARASITICS) eq "estimated"}]
set clock_tree   $::env(FLAT_CLOCK_TREE)
set modes        {func shift}
set bank_master  tm_bank

foreach path [list $top_netlist $bank_netlist $top_spef $bank_spef] {
  if {![file exists $path]} {
    fail "missing input $path"
  }
}
foreach mode $modes {
  if {![file exists $::env(FLOW_ROOT)/constraints/tm_slice_$mode.sdc]} {
    fail "missing constraints of mode $mode"
  }
}

say "netlists   $top_netlist"
say "           $bank_netlist"
say [format "parasitics %s" [expr {$estimated ? "estimated from placement, not extracted" : "extracted"}]]
say "           $top_spef"
say "           $bank_spef"
say [format "clocks     %s" [expr {$clock_tree ? "propagated through the built trees" : "ideal, no clock tree built yet"}]]

# ---------------------------------------------------------------- libraries
# Cells link to the slow libraries, read first. The fast ones serve only
# the scenes that name them. The SRAMs have one view for both.
set slow [concat $::env(LIB_SS) $::env(SRAM_LIB)]
set fast [concat $::env(LIB_FF) $::env(SRAM_LIB)]
foreach lib [concat $slow $::env(LIB_FF)] {
  if {![file exists $lib]} {
    fail "missing library $lib"
  }
  read_liberty $lib
}

# ---------------------------------------------------------------- netlists
read_verilog $top_netlist
read_verilog $bank_netlist
if {![link_design tm_slice]} {
  fail "the netlists do not link"
}
set banks [lsort [lmap cell [get_cells -filter "ref_name == $bank_master" *] {get_full_name $cell}]]
set expected [lmap index {0 1 2 3 4 5 6 7} {string cat u_bank_ $index}]
if {$banks ne $expected} {
  fail "bank instances are [list $banks], not u_bank_0 to u_bank_7"
}
if {![llength [get_cells -quiet -filter "ref_name =~ SDFH*" u_bank_0/*]]} {
  fail "u_bank_0 holds no scan flops: the bank netlist is not linked under it"
}

# ---------------------------------------------------------------- constraints and scenes
# The top's SDC names top ports only, and the banks' paths are timed flat
# under it. Each mode is timed at the slow and the fast corner.
set ::clock_tree_built $clock_tree
foreach mode $modes {
  read_sdc -mode $mode $::env(FLOW_ROOT)/constraints/tm_slice_$mode.sdc
}
set scenes {}
foreach mode $modes {
  define_scene ss_$mode -mode $mode -liberty $slow
  define_scene ff_$mode -mode $mode -liberty $fast
  lappend scenes ss_$mode ff_$mode
}

# ---------------------------------------------------------------- parasitics
read_spef $top_spef
foreach bank $banks {
  read_spef -path $bank $bank_spef
}
