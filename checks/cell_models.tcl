# ============================================================================
# cell_models.tcl : gate-level cell models for every threshold flavour
# ============================================================================

# The kit ships RVT models only. This writes one run-time file with each
# primitive once and each cell module for the R, L and SL flavours, which
# share their function. Flop outputs get a small delay, because clock
# buffers have none in these models and a flop downstream of more of them
# would otherwise take the new value of its neighbour in the same edge.

lassign $argv output
set sources [lrange $argv 1 end]
set flop_delay 0.1
set flavours {R L SL}

set primitives [dict create]
set modules [dict create]
foreach path $sources {
  if {![file exists $path]} {
    puts "missing cell model $path"
    exit 1
  }
  set file [open $path]
  set block ""
  set kind ""
  set name ""
  while {[gets $file line] >= 0} {
    if {$kind eq ""} {
      if {[regexp {^\s*(primitive|module)\s+([A-Za-z0-9_]+)} $line -> kind name]} {
        set block "$line\n"
      }
      continue
    }
    append block "$line\n"
    if {[regexp "^\\s*end$kind\\M" $line]} {
      if {$kind eq "primitive"} {
        if {![dict exists $primitives $name]} {
          dict set primitives $name $block
        }
      } else {
        dict set modules $name $block
      }
      set kind ""
    }
  }
  close $file
  if {$kind ne ""} {
    puts "$path ends inside $kind $name"
    exit 1
  }
}

# Physical cells have no function and need only a name.
foreach cell {TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  if {![dict exists $modules ${cell}_ASAP7_75t_R]} {
    dict set modules ${cell}_ASAP7_75t_R "module ${cell}_ASAP7_75t_R;\nendmodule\n"
  }
}

set out [open $output w]
puts $out "`timescale 1ns/10ps"
dict for {name block} $primitives {
  puts $out $block
}
set flops 0
dict for {name block} $modules {
  if {![regexp {^(.*)_ASAP7_75t_R$} $name -> cell]} continue
  if {[regexp {^(DFF|SDF)} $cell]} {
    if {![regsub -all {\mbuf\s*\((QN?),} $block "buf #$flop_delay (\\1," block]} {
      puts "no output buffer found in $name"
      exit 1
    }
    incr flops
  }
  foreach flavour $flavours {
    regsub "\\m${cell}_ASAP7_75t_R\\M" $block "${cell}_ASAP7_75t_$flavour" copy
    puts $out $copy
  }
}
close $out
puts "cell models: [dict size $modules] cells, $flops flops, [dict size $primitives] primitives, flavours $flavours"
