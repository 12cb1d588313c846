# ------------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ------------------------------------------------------------------------------
# With the wires of the repaired nets alone destroyed, the detailed router
# counted 1,100,255 violations at 60% of its first pass (run 012) and, with the
# guides of the unchanged nets removed, 682,274 at 30% (run 013), against
# 15,954 after the first pass of the full route: it assigns tracks to every
# net as in a full route, over the wires still in the database. So after the
# repair every signal wire is destroyed and the router starts from the guides
# (the incremental global route keeps those of the unchanged nets), as the
# route stage's does, with the same number of passes.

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

proc router_violations {path} {
  set count 0
  if {[file exists $path]} {
    set channel [open $path r]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

proc destroy_signal_wires {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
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
set destroyed [destroy_signal_wires $block]
set tech [ord::get_db_tech]
set bottom_number [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top_number    [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
foreach {name adjustment} {M2 0.15 M3 0.15 M4 0.10 M5 0.10 M6 0.05 M7 0.10} {
  set number [[$tech findLayer $name] getRoutingLevel]
  if {$number >= $bottom_number && $number <= $top_number} {
    set_global_routing_layer_adjustment $name $adjustment
  }
}
global_route -guide_file $build_dir/5_3_eco.guide -congestion_iterations 60 \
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
# resizer their parasitics.
global_route -start_incremental

# Margins: the router moves wires again after the repair, and flat timing
# read hold inside the slice a few picoseconds worse than the slice alone
# (run 013), so hold gets 8 ps and setup 5 ps.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_*}]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 200
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 5
set_dont_use $delay_cells
repair_design -slew_margin 10 -cap_margin 10

# Only new and resized cells move, so the wiring of the rest stays valid.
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
check_legal_placement $build_dir/5_3_eco.check_placement.rpt
global_connect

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
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
estimate_parasitics -global_routing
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
set violations [router_violations $drc_report]

set channel [open $report a]
puts $channel "\nDetailed route"
puts $channel "router violations  $violations"
close $channel
write_db $build_dir/5_3_eco.odb

if {$violations > 0} {
  puts "WARNING: detailed route left $violations violations (see $drc_report)"
}
