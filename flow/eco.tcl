# ------------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ------------------------------------------------------------------------------
# With the wires of the repaired nets alone destroyed, the detailed router
# counted 1,100,255 violations at 60% of its first pass (run 012) and, with the
# guides of the unchanged nets removed, 682,274 at 30% (run 013), against
# 15,954 after the first pass of the full route: it assigns tracks to every
# net as in a full route, over the wires still in the database. So every
# signal wire is destroyed first, the design is routed globally again and
# repaired on those parasitics, and the router starts from the new guides
# with the route stage's number of passes (run 017).
#
# Settings from the environment (mk/route.mk):
#   ECO_GR_ITERATIONS   congestion iterations of the global route (60)
#   ECO_LEAF_SPAN_UM    clock leaf nets whose loads spread wider than this are
#                       split before the global route; 0 leaves them (0)
#   ECO_INCR_ITERATIONS congestion iterations of the incremental route during
#                       the repair, with overflow allowed; 0 keeps the
#                       router's default (0)
#   ECO_DRT_ITERATIONS  last pass of the detailed router; 0 runs to its end (0)

source flow/common.tcl
source flow/procs.tcl

source flow/$level.cfg.tcl
set_thread_count $::env(THREADS)

set trunk_layers [env_or TRUNK_LAYERS {M5 M6}]

load_design $build_dir/5_2_route.odb

set ::clock_tree_built 1
read_constraints $sdc_func $build_dir/5_3_eco.sdc.log

set block [ord::get_db_block]
set report $build_dir/5_3_eco.rpt
file delete $report

set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_wire_rc -clock -layer [lindex $trunk_layers 0]

# ------------------------------------------------------------------------------
# Extracted timing before the repair
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.before.spef
foreach corner {SS_aged TT FF} {
  read_spef -corner $corner $build_dir/5_3_eco.before.spef
}
tee -file $report -append -quiet {puts "Before repair, extracted parasitics"}
tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}
# Counts only: a list of violators runs to over a thousand pins.
set channel [open $report a]
puts $channel "max slew violations  [sta::max_slew_violation_count]"
puts $channel "max cap violations   [sta::max_capacitance_violation_count]"
close $channel

# ------------------------------------------------------------------------------
# Cells and nets before the repair
# ------------------------------------------------------------------------------

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# ------------------------------------------------------------------------------
# Global route and its parasitics
# ------------------------------------------------------------------------------

# The repair is timed on global-route parasitics, not on the extracted ones:
# with the SPEF loaded, the nets that the repair made had no parasitics, and
# the hold cells that it put at the line inputs drove 22 fF through 535 ps
# slews, unseen, for -207.1 ps of extracted setup after the route (first
# attempt of run 017). On the slice the global route's estimate read -7.4 ps
# where extraction read -9.5 ps (run 014). The reserves are the route
# stage's.
# The global router missed pins of nets that still had their detailed wires
# (EST-0026, then RSZ-0074 in the repair), so every signal wire goes first.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------

# At the top the tree builder gave gated leaf nets loads on both sides of a
# data macro: clknet_leaf_34__36833_ drives fill-buffer flops at x = 39 to
# 54 um and at x = 137 to 145 um from x = 57 um, and on the routed wires the
# far flops saw a 507 ps transition and 168 ps of wire delay (run 018). 146
# of the top's 1,288 clock nets spread over more than 50 um, 12 of the slice's
# 989. Loads that lie within link_um of each other form a group; the group
# nearest the driver stays on the net, and each other group gets a buffer of
# the driver's own cell at its centroid, on a new leaf net.
proc split_clock_leaves {span_um link_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split_nets 0
  set new_buffers 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver ""
    set loads {}
    set has_register 0
    set has_block 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {[$master isBlock]} {
        set has_block 1
      }
      if {[regexp {^(DFF|SDF|DLL)} [$master getName]]} {
        set has_register 1
      }
      set box [$inst getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    # Leaf nets of the tree only: a buffer drives registers, no port and no
    # slice clock pin.
    if {$driver eq "" || !$has_register || $has_block || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver_master [[$driver getInst] getMaster]
    if {![regexp {^BUF} [$driver_master getName]]} {
      continue
    }
    set xs [lsort -real [lmap load $loads {lindex $load 1}]]
    set ys [lsort -real [lmap load $loads {lindex $load 2}]]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= $span_um} {
      continue
    }
    # Single-linkage groups of the loads.
    set count [llength $loads]
    set group [lrepeat $count -1]
    set groups 0
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $group $i] >= 0} {
        continue
      }
      lset group $i $groups
      set queue [list $i]
      while {[llength $queue] > 0} {
        set a [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lassign [lindex $loads $a] - ax ay
        for {set j 0} {$j < $count} {incr j} {
          if {[lindex $group $j] >= 0} {
            continue
          }
          lassign [lindex $loads $j] - bx by
          if {abs($ax - $bx) + abs($ay - $by) <= $link_um} {
            lset group $j $groups
            lappend queue $j
          }
        }
      }
      incr groups
    }
    if {$groups < 2} {
      continue
    }
    set driver_box [[$driver getInst] getBBox]
    set dx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0 / $dbu}]
    set dy [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0 / $dbu}]
    set nearest -1
    set best 1e9
    for {set g 0} {$g < $groups} {incr g} {
      set sx 0.0
      set sy 0.0
      set members 0
      for {set i 0} {$i < $count} {incr i} {
        if {[lindex $group $i] == $g} {
          lassign [lindex $loads $i] - x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          incr members
        }
      }
      set cx($g) [expr {$sx / $members}]
      set cy($g) [expr {$sy / $members}]
      set distance [expr {abs($cx($g) - $dx) + abs($cy($g) - $dy)}]
      if {$distance < $best} {
        set best $distance
        set nearest $g
      }
    }
    set net_name [$net getName]
    for {set g 0} {$g < $groups} {incr g} {
      if {$g == $nearest} {
        continue
      }
      set pins {}
      for {set i 0} {$i < $count} {incr i} {
        if {[lindex $group $i] == $g} {
          set iterm [lindex $loads $i 0]
          lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      set net_argument [expr {[llength $pins] > 1 ? [list -net $net_name] : {}}]
      insert_buffer -buffer_cell [$driver_master getName] {*}$net_argument -load_pins $pins \
        -location [list $cx($g) $cy($g)] -buffer_name clkleaf_split -net_name clkleaf_split_net
      incr new_buffers
    }
    incr split_nets
  }
  return [list $split_nets $new_buffers]
}

# Only new and resized cells move, so the wiring of the rest stays valid.
proc legalize_changed_cells {cells_before report_file} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement -max_displacement {30 30}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $report_file
  if {[file exists $report_file] && [file size $report_file] > 0} {
    flow_fail "check_placement found violations (see $report_file)"
  }
  global_connect
}

set leaf_span [env_or ECO_LEAF_SPAN_UM 0]
if {$leaf_span > 0} {
  lassign [split_clock_leaves $leaf_span 12.0] split_nets split_buffers
  legalize_changed_cells $cells_before $build_dir/5_3_eco.check_placement.rpt
  set channel [open $report a]
  puts $channel "\nClock leaves: $split_nets nets spread over $leaf_span um split, $split_buffers buffers added"
  close $channel
}

set tech [ord::get_db_tech]
set bottom_number [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top_number    [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
foreach {name adjustment} {M2 0.15 M3 0.15 M4 0.10 M5 0.10 M6 0.05 M7 0.10} {
  set number [[$tech findLayer $name] getRoutingLevel]
  if {$number >= $bottom_number && $number <= $top_number} {
    set_global_routing_layer_adjustment $name $adjustment
  }
}
global_route -guide_file $build_dir/5_3_eco.guide -congestion_iterations [env_or ECO_GR_ITERATIONS 60] \
  -congestion_report_file $build_dir/5_3_eco.congestion.before.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
tee -file $report -append -quiet {puts "\nBefore repair, global-route parasitics"}
tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}
set channel [open $report a]
puts $channel "max slew violations  [sta::max_slew_violation_count]"
puts $channel "max cap violations   [sta::max_capacitance_violation_count]"
close $channel

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The incremental global route gives the repaired nets new guides and the
# resizer their parasitics. Each repeater that the repair inserts reroutes
# its nets at once, and global_route -start_incremental sets the router's
# overflow loop back to its default of 50 iterations: on the top, whose band
# keeps some overflow, every such update ran that loop over the congested
# edges, and repair_design had not finished after 55 minutes (a stack taken
# then showed FastRouteCore::mazeRouteMSMD under updateDirtyRoutes, called
# from resizeToTargetSlew). ECO_INCR_ITERATIONS sets the loop's length there,
# with the overflow allowed; the slice, whose route has none, keeps the
# default.
# The route that closes the incremental mode gets the first global route's
# iterations there.
set incremental_arguments {}
set end_arguments {}
if {[env_or ECO_INCR_ITERATIONS 0] > 0} {
  set incremental_arguments [list -congestion_iterations [env_or ECO_INCR_ITERATIONS 0] -allow_congestion]
  set end_arguments [list -congestion_iterations [env_or ECO_GR_ITERATIONS 60]]
}
global_route -start_incremental {*}$incremental_arguments

# Margins: the router moves wires again after the repair, and flat timing
# read hold inside the slice a few picoseconds worse than the slice alone
# (run 013), so hold gets 8 ps. Setup got 5 ps in run 017 and the slice's
# extracted slack came out at -2.6 ps where the global route read +5.2 ps, so
# setup gets 12 ps. The first slew repair gets a 20% margin, since the slice's
# sign-off found 203 pins over the limit at SS_aged where this estimate had
# none (run 017). A 20% margin on the last slew repair, after the timing
# repair, added 569 buffers in 303 nets of the slice and left setup at -14.4 ps
# and hold at -12.3 ps (first attempt of run 019), so that one keeps 10%, and
# setup and hold are repaired once more after it.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_*}]
proc repair_setup_and_hold {delay_cells} {
  repair_timing -setup -setup_margin 12 -repair_tns 100 -max_passes 200
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 8 -max_buffer_percent 5
  set_dont_use $delay_cells
}
repair_design -slew_margin 20 -cap_margin 10
repair_setup_and_hold $delay_cells
repair_design -slew_margin 10 -cap_margin 10
repair_setup_and_hold $delay_cells

legalize_changed_cells $cells_before $build_dir/5_3_eco.check_placement.rpt

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

# A net is routed again when a pin was added or removed, or when one of its
# cells was added, resized or moved.
set changed_cells [dict create]
set new_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set changed_cells $name 1
    incr new_cells
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed_cells $name 1
    incr resized_cells
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    incr rerouted
  }
}

tee -file $report -append -quiet {puts "\nAfter repair, global-route parasitics before the incremental route"}
tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}
set channel [open $report a]
puts $channel "max slew violations  [sta::max_slew_violation_count]"
puts $channel "max cap violations   [sta::max_capacitance_violation_count]"
close $channel
set channel [open $report a]
puts $channel "\nRepair: $new_cells new cells, $resized_cells resized or moved, $rerouted nets changed, $destroyed wires destroyed"
close $channel

set congestion_report $build_dir/5_3_eco.congestion.rpt
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion {*}$end_arguments
estimate_parasitics -global_routing

# The incremental route gives some repaired nets longer wires than the repair
# counted on: 65 slew misses on the slice after it, none before (run 017).
# Those nets are repaired once more on their new wires and routed again.
set slew_misses [sta::max_slew_violation_count]
if {$slew_misses > 0} {
  set channel [open $report a]
  puts $channel "\nAfter the incremental route: $slew_misses slew misses, repaired again"
  close $channel
  global_route -start_incremental {*}$incremental_arguments
  repair_design -slew_margin 10 -cap_margin 10
  legalize_changed_cells $cells_before $build_dir/5_3_eco.check_placement.rpt
  global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion {*}$end_arguments
  estimate_parasitics -global_routing
}
tee -file $report -append -quiet {puts "\nAfter the incremental route, global-route parasitics"}
tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}
set channel [open $report a]
puts $channel "max slew violations  [sta::max_slew_violation_count]"
puts $channel "max cap violations   [sta::max_capacitance_violation_count]"
close $channel

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set drc_report $build_dir/5_3_eco.drc.rpt
set drt_arguments {}
if {[env_or ECO_DRT_ITERATIONS 0] > 0} {
  lappend drt_arguments -droute_end_iter [env_or ECO_DRT_ITERATIONS 0]
}
detailed_route -output_drc $drc_report -verbose 1 {*}$drt_arguments

set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report r]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $channel
}

write_db $build_dir/5_3_eco.odb

set channel [open $report a]
puts $channel "\nDetailed route"
puts $channel "router violations  $violations"
close $channel
if {$violations > 0} {
  puts "WARNING: detailed route left $violations violations (see $drc_report)"
}
