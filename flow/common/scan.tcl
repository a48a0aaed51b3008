# ============================================================================
# scan.tcl : scan flop swap and stitching by location
# ============================================================================

# The kit's SDFH flops have QN only, so a DFFHQN of the same drive and Vt is
# the only master that has a scan twin.
proc scan_twin {master} {
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
    return SDFH${drive}_${flavour}
  }
  return ""
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------- swap
# Each flop is made again under its own name, because swapMaster refuses
# masters with other pins. SE joins scan_en. Until stitching, SI takes the
# flop's own output, so that no data pin is left open and untimed.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set swapped 0

  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue

    set name [$inst getName]
    set pins {}
    foreach pin {CLK D QN} {
      dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $pins {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    set output [dict get $pins QN]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "${name}_scan"]
      [$flop findITerm QN] connect $output
    }
    [$flop findITerm SI] connect $output
    incr swapped
  }

  set left 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr left
    }
  }
  if {$left} {
    error "$left flops have no scan twin"
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# ---------------------------------------------------------------- chains
# A chain runs from a scan_in port that drives nothing to the scan_out port of
# the same index, which the RTL ties to a constant until it is stitched.
proc open_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} continue
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$out eq "NULL"} {
      error "scan_in\[$index\] has no scan_out"
    }
    lappend chains $index
  }
  return [lsort -integer $chains]
}

proc clock_branch {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "[$flop getName] has no clock"
  }
  return [$net getName]
}

# Flops in horizontal bands of the given height, each band run the other way
# from the one below it, so that neighbours on a chain stand close.
proc serpentine_order {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# A chain that ends on a flop that already drives a port gets a buffer of its own.
proc insert_port_buffer {net bterm near} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block [$db findMaster $::scan_port_buffer] "scan_buffer_$name"]
  [$buffer findITerm A] connect $net
  set driven [odb::dbNet_create $block "scan_buffer_${name}_y"]
  [$buffer findITerm Y] connect $driven
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  return $driven
}

# The port leaves the constant net. Where that net still ties other pins, it
# is renamed so that no net keeps the port's name.
proc drop_constant_driver {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex $pins 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      return
    }
  }
  if {[$net getName] eq [$bterm getName]} {
    $net rename [[ord::get_db_block] makeNewNetName]
  }
}

# Flops of one clock branch stay together. A lockup latch, clocked by the
# branch that launches, is put where a chain passes from one branch to the next.
proc stitch_scan_chains {lockup_master band} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set chains [open_chains]
  set count [llength $chains]
  if {!$count} {
    error "no open scan chain"
  }

  set branches {}
  foreach flop [scan_flops] {
    dict lappend branches [clock_branch $flop] $flop
  }
  set ordered {}
  foreach branch [lsort [dict keys $branches]] {
    lappend ordered {*}[serpentine_order [dict get $branches $branch] [dbu $band]]
  }

  set total [llength $ordered]
  set lockups 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [lindex $chains $chain]
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]

    set previous [port_net "scan_in\[$index\]"]
    set previous_branch ""
    set flop ""
    foreach flop [lrange $ordered $first $last] {
      set branch [clock_branch $flop]
      if {$previous_branch ne "" && $branch ne $previous_branch} {
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] \
                     "scan_lockup_${index}_$lockups"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [$block findNet $previous_branch]
        $latch setLocation {*}[$flop getLocation]
        $latch setPlacementStatus PLACED
        set previous [odb::dbNet_create $block "scan_lockup_${index}_${lockups}_q"]
        [$latch findITerm Q] connect $previous
        incr lockups
      }
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
      set previous_branch $branch
    }

    set out [$block findBTerm "scan_out\[$index\]"]
    drop_constant_driver $out
    if {[llength [$previous getBTerms]]} {
      set previous [insert_port_buffer $previous $out $flop]
    }
    $out connect $previous
  }
  puts "scan: $total flops on $count chains, $lockups lockup latches"
  return $lockups
}

# ---------------------------------------------------------------- scan enable
# Buffers and inverters that timing-driven placement put on the enable are
# taken out, and their loads go back on the port's net. A load behind an odd
# count of inverters would change the logic, so it stops the stage.
proc collapse_repeaters {net} {
  set block [ord::get_db_block]
  set front [list $net 0]
  set loads {}
  set repeaters {}
  while {[llength $front]} {
    set front [lassign $front current parity]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master -> kind]} {
        lappend repeaters $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend front $output [expr {$kind eq "INV" ? !$parity : $parity}]
        }
      } elseif {$parity} {
        error "[$inst getName]/[[$iterm getMTerm] getName] takes the inverted $net"
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach inst $repeaters {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $output
    }
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  return [llength $repeaters]
}

# The enable is held by case analysis in both modes, so repairs leave its
# net alone. It gets a tree of its own: loads in serpentine order are cut
# into groups of at most fanout that span at most span um along a band,
# each driven by a buffer at its centre. The groups' buffers are grouped
# again, in bands and spans twice as large at each level, until the port
# drives few enough.
proc buffer_scan_enable {port master fanout band span {single_root 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set net [port_net $port]
  set removed [collapse_repeaters $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set sinks [llength $loads]

  set level 0
  set buffers 0
  # With single_root the tree goes on to one buffer at its root, so that the
  # port never drives the upper level's buffers across the die itself.
  while {[llength $loads] > $fanout || ($single_root && [llength $loads] > 1)} {
    set scale [expr {1 << $level}]
    set keyed {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set row [expr {int($y / [dbu [expr {$band * $scale}]])}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
    }
    set groups {}
    set members {}
    set start ""
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lassign $entry row along iterm
      if {[llength $members] == $fanout || ($start ne "" && ($row != [lindex $start 0]
          || abs($along - [lindex $start 1]) > [dbu [expr {$span * $scale}]]))} {
        lappend groups $members
        set members {}
        set start ""
      }
      if {$start eq ""} {
        set start [list $row $along]
      }
      lappend members $iterm
    }
    lappend groups $members

    set inputs {}
    set group 0
    foreach members $groups {
      set name "scan_enable_${level}_$group"
      set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
      set driven [odb::dbNet_create $block "${name}_y"]
      [$buffer findITerm Y] connect $driven
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $driven
      }
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr buffers
      incr group
    }
    set loads $inputs
    incr level
  }
  puts "scan: $port reaches $sinks pins through $buffers buffers in $level levels, $removed repeaters of placement taken out"
  return $buffers
}
