# ------------------------------------------------------------------------------
# scan_trace.tcl : scan chains of a later database against the scan stage
# ------------------------------------------------------------------------------

proc fail {message} {
  puts "scan-sim: FAIL, $message"
  exit 1
}

foreach name {DB CHAIN_LIST OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(DB) $::env(CHAIN_LIST)] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}
read_db $::env(DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Hold and repair cells on a scan net are buffers, delay cells or inverters.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [master_of $inst]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [master_of $inst]]
}

proc signal_pin {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [master_of $inst]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[lindex [signal_pin $inst INPUT] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Each successor comes with its inversion and the repeaters passed on the way.
proc scan_successors {net inverted {passed 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list $bterm port $inverted $passed]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [master_of $inst]] && $pin eq "SI"} {
      lappend found [list $iterm flop $inverted $passed]
    } elseif {[string match DLL* [master_of $inst]] && $pin eq "D"} {
      lappend found [list $iterm latch $inverted $passed]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list $iterm block $inverted $passed]
    } elseif {[is_repeater $inst]} {
      set output [[lindex [signal_pin $inst OUTPUT] 0] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_successors $output [expr {$inverted ^ [is_inverter $inst]}] [expr {$passed + 1}]]
      }
    }
  }
  return $found
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

set traced {}
set repeaters 0
for {set chain 0} 1 {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    break
  }
  set net [$port getNet]
  set rows [list [list $chain 0 port [$port getName] - 0]]
  set first ""
  while 1 {
    set next [scan_successors $net 0]
    if {[llength $next] != 1} {
      fail "chain $chain: [llength $next] scan successors on net [$net getName]"
    }
    lassign [lindex $next 0] object kind inverted passed
    incr repeaters $passed
    set position [llength $rows]
    if {$kind eq "port"} {
      lappend rows [list $chain $position port [$object getName] - $inverted]
      break
    }
    set inst [$object getInst]
    switch $kind {
      flop {
        if {$first eq ""} {
          set first $inst
        }
        lappend rows [list $chain $position flop [plain_name $inst] [master_of $inst] [expr {$inverted + 1}]]
        set net [[$inst findITerm QN] getNet]
      }
      latch {
        lappend rows [list $chain $position latch [plain_name $inst] [master_of $inst] $inverted]
        set net [[$inst findITerm Q] getNet]
      }
      block {
        set pin [[$object getMTerm] getName]
        if {![regexp {^scan_in\[([0-9]+)\]$} $pin -> block_chain]} {
          fail "chain $chain enters [$inst getName] at $pin"
        }
        lappend rows [list $chain $position block [plain_name $inst] "[master_of $inst]:$block_chain" $inverted]
        set net [[$inst findITerm "scan_out\[$block_chain\]"] getNet]
      }
    }
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$inst getName]"
    }
  }
  if {$first eq ""} {
    fail "chain $chain holds no flop"
  }
  set root [clock_root [[$first findITerm CLK] getNet]]
  foreach row $rows {
    lappend traced [concat $row [list $root]]
  }
}

set channel [open $::env(OUT) w]
puts $channel [join {chain position kind name cell inversions clock} "\t"]
foreach row $traced {
  puts $channel [join $row "\t"]
}
close $channel

# ------------------------------------------------------------------------------
# Comparison with the scan stage
# ------------------------------------------------------------------------------

# Order, kind, name, inversions and clock must match row by row. The cell may
# differ, since later repairs resize flops and swap their threshold voltage.
set channel [open $::env(CHAIN_LIST) r]
set expected [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel

set differences {}
set resized 0
set count [expr {max([llength $expected], [llength $traced])}]
for {set index 0} {$index < $count} {incr index} {
  set want [split [lindex $expected $index] "\t"]
  set have [lindex $traced $index]
  if {$want eq "" || $have eq ""} {
    lappend differences "row $index: [expr {$want eq "" ? "no row in the scan stage's list" : "no row traced"}] ([join [expr {$want eq "" ? $have : $want}] { }])"
    continue
  }
  lassign $want chain position kind name cell inversions clock
  lassign $have chain_now position_now kind_now name_now cell_now inversions_now clock_now
  if {[list $chain $position $kind $name $clock] ne [list $chain_now $position_now $kind_now $name_now $clock_now]} {
    lappend differences "chain $chain position $position: $kind $name on $clock in the scan stage, $kind_now $name_now on $clock_now now"
  } elseif {$inversions != $inversions_now} {
    lappend differences "chain $chain position $position: $inversions inversions before $name in the scan stage, $inversions_now now"
  } elseif {$cell ne $cell_now} {
    incr resized
  }
}

set chains [lsort -unique -integer [lmap row $traced {lindex $row 0}]]
puts "scan-sim: [llength $chains] chains traced in $::env(DB) through $repeaters buffers, delay cells and inverters, $resized chain cells resized or swapped since the scan stage"
if {[llength $differences] > 0} {
  foreach line [lrange $differences 0 9] {
    puts "scan-sim: $line"
  }
  fail "[llength $differences] rows of the chains in $::env(DB) differ from $::env(CHAIN_LIST)"
}
puts "scan-sim: every chain keeps the scan stage's order"
