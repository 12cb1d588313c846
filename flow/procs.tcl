# ------------------------------------------------------------------------------
# procs.tcl : shared procedures and checks of the placement stages
# ------------------------------------------------------------------------------

proc flow_fail {message} {
  puts stderr "FLOW FAILED: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# An SDC name that matches nothing is only a warning in OpenSTA, so the
# messages of read_sdc are captured and every such warning stops the run.
proc read_constraints {sdc log} {
  if {![file exists $sdc]} {
    flow_fail "constraints $sdc not found"
  }
  tee -file $log -quiet [list read_sdc $sdc]
  set unmatched {}
  set channel [open $log r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {not found|no valid objects|ERROR} $line]} {
      lappend unmatched $line
    }
  }
  close $channel
  if {[llength $unmatched] > 0} {
    puts stderr [join $unmatched "\n"]
    flow_fail "[llength $unmatched] constraint lines of $sdc match nothing (see $log)"
  }
}

# Endpoints named in allowed may stay unconstrained. Any other finding of
# check_setup stops the run.
proc check_constraints {report {allowed {}}} {
  check_setup -verbose -unconstrained_endpoints > $report
  set channel [open $report r]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set findings {}
  set category ""
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![string match " *" $line]} {
      set category $line
      if {![string match "*unconstrained endpoints*" $line]} {
        lappend findings $line
      }
      continue
    }
    set name [string trim $line]
    set excused 0
    foreach pattern $allowed {
      if {[string match $pattern $name]} {
        set excused 1
      }
    }
    if {!$excused} {
      lappend findings "$category $name"
    }
  }
  if {[llength $findings] > 0} {
    puts stderr [join [lrange $findings 0 20] "\n"]
    flow_fail "check_setup found [llength $findings] unconstrained or unclocked items (see $report)"
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc block_instances {} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks $inst
    }
  }
  return $blocks
}

proc check_macros {orientations} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set errors {}
  set boxes {}
  foreach inst [block_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend errors "$name has orientation [$inst getOrient], allowed $orientations"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    if {($x0 - [$core xMin]) % $site_width != 0 || ($y0 - [$core yMin]) % $row_height != 0} {
      lappend errors "$name at ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}]) is off the placement grid"
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend errors "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {[llength $errors] > 0} {
    puts stderr [join $errors "\n"]
    flow_fail "[llength $errors] illegal macro placements"
  }
  puts "Macros: [llength $boxes] placed legally"
}

# Keep-out of a macro or block: the halo stored on the instance, else the
# level's macro halo.
proc keepout {inst} {
  set halo [$inst getHalo]
  if {$halo ne "NULL" && $halo ne ""} {
    return [list [microns [$halo xMin]] [microns [$halo yMin]] [microns [$halo xMax]] [microns [$halo yMax]]]
  }
  return [lrepeat 4 $::macro_halo]
}

# The database keeps a halo as a box, which orders its corners, so a halo
# whose left side exceeds its right reads back swapped.
proc set_keepout {inst left bottom right top} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBox_create $inst [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# The grid is traced only where every cell sits on a row; before legal
# placement the check covers the netlist connections alone.
proc check_supplies {nets {trace_grid 1}} {
  set errors {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      } elseif {[$net getName] ni $nets} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {[llength $errors] > 0} {
    puts stderr [join [lrange $errors 0 20] "\n"]
    flow_fail "[llength $errors] supply pins without their supply net"
  }
  if {!$trace_grid} {
    puts "Supplies: every supply pin on $nets"
    return
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message] || $message == 0} {
      flow_fail "supply net $net does not reach every instance: $message"
    }
  }
  puts "Supplies: every supply pin on $nets, and both grids reach every pin"
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc find_site {name} {
  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  flow_fail "no site $name"
}

proc layer_pitch {name} {
  return [microns [[[[ord::get_db] getTech] findLayer $name] getPitch]]
}

# Smallest multiple of the first pitch that is also a multiple of the others
proc common_pitch {base args} {
  set pitch $base
  foreach other $args {
    while {abs($pitch / $other - round($pitch / $other)) > 1e-6} {
      set pitch [expr {$pitch + $base}]
    }
  }
  return $pitch
}

proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Every flop becomes its SDFH twin at scan insertion, so outlines are sized
# for the scan flops rather than the plain ones in the netlist.
proc scan_area_of {master} {
  if {[regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL"} {
      return [area_of $twin]
    }
  }
  return [area_of $master]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Depth of free rows that holds the hold buffers of a macro's input pins,
# spread along its pin edge.
proc hold_depth {inst} {
  global hold_buffers_per_pin hold_buffer_density
  set hold_cell [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  lassign [macro_size $inst] width height
  return [expr {$inputs * $hold_buffers_per_pin * [area_of $hold_cell] / $hold_buffer_density / $height}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_name [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Regions are kept in the database, so that later stages and the floorplan
# check report them without repeating the floorplan arithmetic.
proc save_regions {regions} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block floorplan_regions]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
  }
  odb::dbStringProperty_create $block floorplan_regions $regions
}

proc load_regions {} {
  set property [odb::dbStringProperty_find [ord::get_db_block] floorplan_regions]
  if {$property eq "NULL"} {
    flow_fail "the database holds no floorplan regions"
  }
  return [$property getValue]
}

# Offset of the top's M6 straps that runs one of them through the middle of
# the north margin, whose rails reach M7 only through an M6 strap inside it.
proc north_m6_offset {core_y0 margin_y0 margin_y1} {
  global straps
  set pitch [dict get $straps(M6) pitch]
  set edge [expr {($margin_y0 + $margin_y1 - [dict get $straps(M6) width]) / 2.0 - $core_y0}]
  return [format %.3f [expr {$edge - floor($edge / $pitch) * $pitch}]]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every port group goes to its own edge. Pins over a hardened block follow that
# block's own pin, and no pin lands beside a macro that touches the edge.
proc place_io {} {
  global pin_sides pin_layers_vertical pin_layers_horizontal pins_at_middle
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_x1 [microns [$die xMax]]
  set die_y1 [microns [$die yMax]]
  set fixed {}

  # Pins above hardened blocks
  if {[info exists ::pins_over_blocks]} {
    foreach {prefix inst_name block_prefix} $::pins_over_blocks {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        flow_fail "no instance $inst_name for the $prefix pins"
      }
      foreach name [ports_matching [list $prefix*]] {
        set inner $block_prefix[string range $name [string length $prefix] end]
        set iterm [$inst findITerm $inner]
        if {$iterm eq "NULL"} {
          flow_fail "$inst_name has no pin $inner for port $name"
        }
        set box [$iterm getBBox]
        set layer [[[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] getTechLayer]
        set width [microns [expr {[$box xMax] - [$box xMin]}]]
        set x [microns [expr {([$box xMax] + [$box xMin]) / 2}]]
        place_pin -pin_name $name -layer [$layer getName] -location [list $x $die_y1] \
          -pin_size [list $width [expr {2 * $width}]] -force_to_die_boundary
        lappend fixed $name
      }
    }
  }

  # Clock and reset at the middle of the south edge
  set m5_pitch [microns [[[[ord::get_db] getTech] findLayer M5] getPitch]]
  set x [expr {(floor($die_x1 / 2.0 / $m5_pitch) + 0.25) * $m5_pitch}]
  foreach name $pins_at_middle {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.48} -force_to_die_boundary
    set x [expr {$x + 20 * $m5_pitch}]
    lappend fixed $name
  }

  # Edges beside macros
  set exclusions {}
  set margin [microns [[$block getCoreArea] xMin]]
  foreach inst [block_instances] {
    set box [$inst getBBox]
    lassign [keepout $inst] left bottom right top
    set x0 [expr {[microns [$box xMin]] - $left}]
    set y0 [expr {[microns [$box yMin]] - $bottom}]
    set x1 [expr {[microns [$box xMax]] + $right}]
    set y1 [expr {[microns [$box yMax]] + $top}]
    set span_y [format "%.2f-%.2f" [expr {max(0, $y0)}] [expr {min($die_y1, $y1)}]]
    set span_x [format "%.2f-%.2f" [expr {max(0, $x0)}] [expr {min($die_x1, $x1)}]]
    if {$x0 < 2 * $margin} {
      lappend exclusions -exclude left:$span_y
    }
    if {$die_x1 - $x1 < 2 * $margin} {
      lappend exclusions -exclude right:$span_y
    }
    if {$y0 < 2 * $margin} {
      lappend exclusions -exclude bottom:$span_x
    }
    if {$die_y1 - $y1 < 2 * $margin} {
      lappend exclusions -exclude top:$span_x
    }
  }

  # Port groups
  set edge_names {north top south bottom west left east right}

  # Groups held to a span of their edge, kept in the database by the floorplan
  set spans_property [odb::dbStringProperty_find $block pin_spans]
  if {$spans_property ne "NULL"} {
    foreach {patterns side x0 x1} [$spans_property getValue] {
      set names {}
      foreach name [ports_matching $patterns] {
        if {$name ni $fixed} {
          lappend names $name
        }
      }
      if {[llength $names] == 0} {
        flow_fail "no port matches $patterns"
      }
      set_io_pin_constraint -pin_names $names -region [dict get $edge_names $side]:[format "%.2f-%.2f" $x0 $x1]
      lappend fixed {*}$names
      puts [format "Pins: %d of %s placed on the %s edge between %.2f and %.2f um" [llength $names] $patterns $side $x0 $x1]
    }
  }
  set assigned $fixed
  foreach side {north south west east} {
    set names {}
    foreach name [ports_matching $pin_sides($side)] {
      if {$name ni $fixed} {
        lappend names $name
      }
    }
    if {[llength $names] > 0} {
      set_io_pin_constraint -pin_names $names -region [dict get $edge_names $side]:*
    }
    lappend assigned {*}$names
    puts "Pins: [llength $names] placed on the $side edge"
  }
  set unassigned {}
  foreach name [ports_matching {*}] {
    if {$name ni $assigned} {
      lappend unassigned $name
    }
  }
  if {[llength $unassigned] > 0} {
    flow_fail "ports without an edge: $unassigned"
  }

  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance 2 -min_distance_in_tracks {*}$exclusions
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Track reserve of each layer for the detailed router. The vertical layers
# carry the buses through the macro rows (a macro blocks M1 to M4), so their
# reserve is the smaller.
proc set_layer_adjustments {signal_layers} {
  set adjustments {
    M2  0.30
    M3  0.20
    M4  0.25
    M5  0.15
    M6  0.25
    M7  0.15
  }
  set tech [ord::get_db_tech]
  set bottom [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
  set top    [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
  foreach {name adjustment} $adjustments {
    set number [[$tech findLayer $name] getRoutingLevel]
    if {$number >= $bottom && $number <= $top} {
      set_global_routing_layer_adjustment $name $adjustment
    }
  }
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# A level whose cells are padded (the top) places them padded, but from the
# tree on it legalizes them without the padding: with it, the full channels
# between data macros at the south pins had no legal site for 7 cells after
# the tree (run 022, DPL-0036), and with a wider reach the legalizer left 6
# of them overlapping. A level without padding legalizes as before.
proc legalize {args} {
  if {[info exists ::place_padding_sites] && $::place_padding_sites > 0} {
    set_placement_padding -global -left 0 -right 0
  }
  detailed_placement {*}$args
}

# check_placement writes its report only when it finds a violation, so the
# report of an earlier run is removed first. A failed run's report once
# stood in for the next run's, which had found none, and stopped its stage.
proc check_legal_placement {report {when ""}} {
  file delete -force $report
  check_placement -verbose -report_file_name $report
  if {[file exists $report] && [file size $report] > 0} {
    flow_fail "check_placement found violations[expr {$when eq "" ? "" : " $when"}] (see $report)"
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Source of a scan_out port, reached back through buffers and delay cells:
# the first driver pin of any other cell and the net that it drives. The pin
# is "" where a net on the way has no driver.
proc scan_out_source {port} {
  set net [$port getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list "" $net]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} {
      return [list $driver $net]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        set input $iterm
        break
      }
    }
    set net [$input getNet]
  }
}
