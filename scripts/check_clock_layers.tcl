# ------------------------------------------------------------------------------
# check_clock_layers.tcl : clock trunk wires against their assigned layers
# ------------------------------------------------------------------------------

proc fail {message} {
  puts "FAIL: $message"
  puts "CLOCK LAYER CHECK FAILED"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set database     [setting DB]
set trunk_layers [setting TRUNK_LAYERS]
set clock_ports  [setting CLOCK_PORTS]
set access_um    [setting PIN_ACCESS_UM]
set report       [setting REPORT]

if {![file exists $database]} {
  fail "database $database not found"
}
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set lowest ""
foreach name $trunk_layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    fail "no routing layer $name"
  }
  set number [$layer getRoutingLevel]
  if {$lowest eq "" || $number < $lowest} {
    set lowest $number
  }
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

proc is_repeater {inst} {
  return [regexp {^(BUF|CKINV|INV|HB[0-9])} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Every net reached from each clock port through repeaters and clock gates
set clock_nets [dict create]
set port_nets [dict create]
foreach name $clock_ports {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $name not found"
  }
  set queue [list [$bterm getNet]]
  set reached [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $reached [$net getName]]} {
      continue
    }
    dict set reached [$net getName] 1
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_repeater $inst] || [is_clock_gate $inst])} {
        set next [output_net $inst]
        if {$next ne ""} {
          lappend queue $next
        }
      }
    }
  }
  dict set port_nets $name [dict keys $reached]
}

# Trunk nets: driven by a repeater, with repeaters as every load
set trunk_nets {}
set trunk_names [dict create]
set leaf_count 0
dict for {name net} $clock_nets {
  set driver ""
  set loads 0
  set repeater_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
      if {[is_repeater [$iterm getInst]]} {
        incr repeater_loads
      }
    }
  }
  if {$driver ne "" && [is_repeater $driver] && $loads > 0 && $loads == $repeater_loads} {
    lappend trunk_nets $net
    dict set trunk_names $name 1
  } else {
    incr leaf_count
  }
}
set port_trunks [dict create]
dict for {name nets} $port_nets {
  dict set port_trunks $name 0
  foreach net $nets {
    if {[dict exists $trunk_names $net]} {
      dict incr port_trunks $name
    }
  }
}
if {[llength $trunk_nets] == 0} {
  fail "no clock trunk nets below [join $clock_ports {, }]"
}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# Pin access is the via stack and its landing pads above each pin, so a shape
# below the trunk layers passes only inside the pin's box grown by the access
# distance.
proc access_boxes {net margin} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

proc inside_any {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
      return 1
    }
  }
  return 0
}

set margin [expr {round($access_um * $dbu)}]
set unrouted {}
set findings {}
set checked_um 0.0
set layer_um [dict create]
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set boxes [access_boxes $net $margin]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set step  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via eq "NULL" || [$via getBottomLayer] eq "NULL"} {
          fail "unreadable via on [$net getName]"
        }
        set layer [[$via getBottomLayer] getRoutingLevel]
        set name  "via [$via getName]"
      } else {
        set layer [[$shape getTechLayer] getRoutingLevel]
        set name  [[$shape getTechLayer] getName]
        set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
        set checked_um [expr {$checked_um + $length}]
        if {![dict exists $layer_um $name]} {
          dict set layer_um $name 0.0
        }
        dict set layer_um $name [expr {[dict get $layer_um $name] + $length}]
      }
      if {$layer >= $lowest} {
        continue
      }
      if {[inside_any [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $boxes]} {
        continue
      }
      lappend findings [format "%s: %s from (%.3f, %.3f) to (%.3f, %.3f) outside pin access" \
        [$net getName] $name [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
        [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set channel [open $report w]
puts $channel "Clock trunk layers of [$block getName] in $database"
puts $channel "Assigned layers $trunk_layers, pin access within $access_um um of each pin"
puts $channel [format "%-22s %8d" "clock nets" [dict size $clock_nets]]
puts $channel [format "%-22s %8d" "trunk nets" [llength $trunk_nets]]
puts $channel [format "%-22s %8d" "leaf and root nets" $leaf_count]
puts $channel [format "%-22s %8d" "unrouted trunk nets" [llength $unrouted]]
puts $channel [format "%-22s %8d" "shapes below" [llength $findings]]
puts $channel "\nNets by clock port"
foreach name $clock_ports {
  puts $channel [format "%-12s %8d clock nets %8d trunk nets" $name [llength [dict get $port_nets $name]] [dict get $port_trunks $name]]
}
puts $channel "\nTrunk wire by layer"
foreach name [lsort [dict keys $layer_um]] {
  puts $channel [format "%-8s %10.1f um" $name [dict get $layer_um $name]]
}
if {[llength $findings] > 0} {
  puts $channel "\nShapes below the assigned layers"
  puts $channel [join $findings "\n"]
}
close $channel

foreach name $clock_ports {
  puts [format "NOTE: %s reaches %d clock nets, %d of them trunk nets" $name [llength [dict get $port_nets $name]] [dict get $port_trunks $name]]
}
puts [format "NOTE: %d trunk nets, %.1f um of trunk wire checked" [llength $trunk_nets] $checked_um]
if {[llength $unrouted] > 0} {
  fail "[llength $unrouted] trunk nets have no wires: [lrange $unrouted 0 9]"
}
if {[llength $findings] > 0} {
  foreach line [lrange $findings 0 9] {
    puts "FAIL: $line"
  }
  fail "[llength $findings] trunk shapes run below [lindex $trunk_layers 0] outside pin access (see $report)"
}
puts "PASS: every trunk wire is on [join $trunk_layers { or }] outside pin access"
puts "CLOCK LAYER CHECK PASSED"
