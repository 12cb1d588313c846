# ------------------------------------------------------------------------------
# scan_hops.tcl : hold cells by what they feed, and scan hops by clock branch
# ------------------------------------------------------------------------------
# A report, not a check: it judges nothing and always ends with its counts.
#
#   DB=build/trs_slice/5_1_cts.odb openroad -no_init -exit scripts/scan_hops.tcl
#
# Hold cells are the instances named hold* that the tree stage inserts. Each is
# followed forward through further delay cells and buffers to what it feeds: a
# flop's SI or D pin, a macro, other logic or a port.
#
# A scan hop is a flop's SI pin and the flop that drives it, reached back
# through delay cells and buffers. The hop is on one leaf when both clock pins
# share a net, behind one clock gate when both trees lead back to the same
# gate (or both to none), and between gates otherwise.

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts "ERROR  no database: set DB to a tree-stage database"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]

proc master_name {inst} {
  return [[$inst getMaster] getName]
}
proc is_delay_or_buffer {inst} {
  return [expr {[string match hold* [$inst getName]] || [regexp {^(HB[0-9]|BUF)} [master_name $inst]]}]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [master_name $driver]]} {
      return [$driver getName]
    }
    set net [input_net $driver]
  }
  return ""
}

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------

set kinds [dict create flop_SI 0 flop_D 0 macro 0 logic 0 port 0 open 0]
set hold_cells 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_cells
  set kind open
  set current $inst
  for {set depth 0} {$depth < 32 && $kind eq "open"} {incr depth} {
    set net [output_net $current]
    if {$net eq "NULL"} {
      break
    }
    if {[llength [$net getBTerms]] > 0} {
      set kind port
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_delay_or_buffer $load]} {
        set next $load
      } elseif {[[$load getMaster] isBlock]} {
        set kind macro
      } elseif {[regexp {^(SDF|DFF)} [master_name $load]]} {
        set kind [expr {[[$iterm getMTerm] getName] eq "SI" ? "flop_SI" : "flop_D"}]
      } else {
        set kind logic
      }
    }
    if {$kind ne "open" || $next eq ""} {
      break
    }
    set current $next
  }
  dict incr kinds $kind
}
puts "HOLD  cells $hold_cells"
dict for {kind count} $kinds {
  puts [format "HOLD  %-8s %6d" $kind $count]
}

# ------------------------------------------------------------------------------
# Scan hops
# ------------------------------------------------------------------------------

set hops [dict create leaf {0 0} gate {0 0} between {0 0}]
foreach inst [$block getInsts] {
  if {![string match SDF* [master_name $inst]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set held 0
  set driver ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_delay_or_buffer $driver]} {
      break
    }
    if {[string match hold* [$driver getName]]} {
      set held 1
    }
    set net [input_net $driver]
  }
  if {$driver eq "" || ![regexp {^(SDF|DFF)} [master_name $driver]]} {
    continue
  }
  set launch [[$driver findITerm CLK] getNet]
  set capture [[$inst findITerm CLK] getNet]
  if {$launch eq $capture} {
    set kind leaf
  } elseif {[clock_gate_of $launch] eq [clock_gate_of $capture]} {
    set kind gate
  } else {
    set kind between
  }
  lassign [dict get $hops $kind] count with_hold
  dict set hops $kind [list [incr count] [incr with_hold $held]]
}
puts "HOPS  kind     hops  with_hold_cell"
dict for {kind counts} $hops {
  puts [format "HOPS  %-8s %6d %6d" $kind {*}$counts]
}
