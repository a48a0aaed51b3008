# ============================================================================
# scan_chains.tcl : scan chain lengths and inversions from a netlist
# ============================================================================

lassign $argv output netlist bank_netlist
set bank_master tm_bank

# One netlist: its module, ports, instances with their pins' nets, and the
# nets that assignments join.
proc read_netlist {path} {
  if {![file exists $path]} {
    error "missing netlist $path"
  }
  set file [open $path]
  set design ""
  set ports [dict create]
  set instances [dict create]
  set aliases [dict create]
  set statement ""
  while {[gets $file line] >= 0} {
    regsub {//.*$} $line {} line
    regsub -all {/\*.*?\*/} $line {} line
    set line [string trim $line]
    if {$line eq "endmodule" || $line eq ""} continue
    append statement " " $line
    if {[string index $line end] ne ";"} continue
    set statement [string trim $statement]

    if {[regexp {^module\s+([^\s(]+)} $statement -> name]} {
      set design $name
    } elseif {[regexp {^(input|output)\s+(?:\[([0-9]+):([0-9]+)\]\s+)?(\S+)\s*;$} $statement -> direction msb lsb name]} {
      dict set ports $name [list $direction $msb $lsb]
    } elseif {[regexp {^assign\s+(\S+)\s*=\s*(\S+)\s*;$} $statement -> left right]} {
      dict set aliases $left $right
    } elseif {[regexp {^(wire|inout|supply0|supply1)\M} $statement]} {
    } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*;$} $statement -> master name body]} {
      set pins [dict create]
      foreach {all pin value} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(([^()]*)\)} $body] {
        dict set pins $pin [string trim $value]
      }
      dict set instances $name [list $master $pins]
    } else {
      close $file
      error "$path: not understood: [string range $statement 0 80]"
    }
    set statement ""
  }
  close $file
  if {$design eq ""} {
    error "$path holds no module"
  }
  return [list $design $ports $instances $aliases]
}

# Nets of a bus connection, least significant bit first.
proc bus_nets {value} {
  if {[regexp {^\{(.*)\}$} $value -> inner]} {
    return [lreverse [lmap net [split $inner ,] {string trim $net}]]
  }
  return [list $value]
}

# Sinks of every net: which instance pins read it. Only the pins that a
# chain can pass are kept.
proc chain_sinks {instances bank_ports} {
  set sinks [dict create]
  dict for {name instance} $instances {
    lassign $instance master pins
    dict for {pin value} $pins {
      if {[regexp {^(SDFH|SDFL)} $master] && $pin eq "SI"} {
        dict lappend sinks $value [list $name flop]
      } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
        dict lappend sinks $value [list $name latch]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        dict lappend sinks $value [list $name buffer]
      } elseif {[regexp {^INV} $master] && $pin eq "A"} {
        dict lappend sinks $value [list $name inverter]
      } elseif {$master eq $::bank_master && $pin eq "scan_in"} {
        set index 0
        foreach net [bus_nets $value] {
          dict lappend sinks $net [list $name bank $index]
          incr index
        }
      }
    }
  }
  return $sinks
}

# Follows one chain. Buffers and inverters are searched through, since
# repair may put them on any net, and exactly one next element must show.
proc follow {start end_net instances sinks banks} {
  set length 0
  set inversions 0
  set net $start
  set visited [dict create]
  while {1} {
    if {$net eq $end_net} {
      return [list $length $inversions]
    }
    set found {}
    set pending [list [list $net 0]]
    set searched [dict create]
    while {[llength $pending]} {
      set pending [lassign $pending item]
      lassign $item current flips
      if {[dict exists $searched $current]} continue
      dict set searched $current 1
      if {$current eq $end_net && $current ne $net} {
        lappend found [list end "" $flips]
      }
      if {![dict exists $sinks $current]} continue
      foreach sink [dict get $sinks $current] {
        lassign $sink name kind index
        lassign [dict get $instances $name] master pins
        switch -- $kind {
          buffer {
            lappend pending [list [dict get $pins Y] $flips]
          }
          inverter {
            lappend pending [list [dict get $pins Y] [expr {$flips + 1}]]
          }
          default {
            lappend found [list $kind $name $flips $index]
          }
        }
      }
    }
    if {![llength $found] && $length == 0} {
      error "$start reaches no scan flop, so the chain is not stitched"
    }
    if {[llength $found] != 1} {
      error "[llength $found] next elements after $length flops, at net $net"
    }
    lassign [lindex $found 0] kind name flips index
    incr inversions $flips
    if {$kind eq "end"} {
      return [list $length $inversions]
    }
    if {[dict exists $visited $name]} {
      error "a loop at $name"
    }
    dict set visited $name 1
    lassign [dict get $instances $name] master pins
    switch -- $kind {
      flop {
        incr length
        incr inversions
        set net [dict get $pins QN]
      }
      latch {
        set net [dict get $pins Q]
      }
      bank {
        lassign [lindex [dict get $banks chains] $index] bank_length bank_inversions
        incr length $bank_length
        incr inversions $bank_inversions
        set net [lindex [bus_nets [dict get $pins scan_out]] $index]
      }
    }
  }
}

# Chains of one level, in index order, each from its scan_in port to the
# scan_out port of the same index.
proc level_chains {netlist banks} {
  lassign $netlist design ports instances aliases
  if {![dict exists $ports scan_in] || ![dict exists $ports scan_out]} {
    error "$design has no scan_in and scan_out buses"
  }
  lassign [dict get $ports scan_in] direction msb lsb
  set sinks [chain_sinks $instances $ports]
  set chains {}
  for {set index $lsb} {$index <= $msb} {incr index} {
    set out "scan_out\[$index\]"
    set end_net [expr {[dict exists $aliases $out] ? [dict get $aliases $out] : $out}]
    if {[regexp {^1'b} $end_net]} {
      error "$out is tied to $end_net: the chain is not stitched"
    }
    if {[catch {follow "scan_in\[$index\]" $end_net $instances $sinks $banks} result]} {
      error "chain $index of $design: $result"
    }
    lappend chains $result
  }
  return $chains
}

# ---------------------------------------------------------------- chains
if {[catch {
  set level [read_netlist $netlist]
  set banks [dict create chains {}]
  if {$bank_netlist ne ""} {
    dict set banks chains [level_chains [read_netlist $bank_netlist] {}]
  }
  set chains [level_chains $level $banks]
} message]} {
  puts "scan chains: $message"
  exit 1
}

set design [lindex $level 0]
set lengths [lmap chain $chains {lindex $chain 0}]
set inverts [lmap chain $chains {expr {[lindex $chain 1] % 2}}]
set out [open $output w]
puts $out "localparam int CHAIN_COUNT = [llength $chains];"
puts $out "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $out "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $inverts {, }]};"
close $out

set index 0
foreach chain $chains {
  puts [format "scan chain %2d of %s: %5d flops, %s" $index $design [lindex $chain 0] \
          [expr {[lindex $chain 1] % 2 ? "inverting" : "not inverting"}]]
  incr index
}
