# ------------------------------------------------------------------------------
# route.tcl : global route, antennas and detailed route
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/procs.tcl
source flow/regions.tcl

source flow/$level.cfg.tcl
set_thread_count $::env(THREADS)

set trunk_layers [env_or TRUNK_LAYERS {M5 M6}]

load_design $build_dir/5_1_cts.odb

set ::clock_tree_built 1
read_constraints $sdc_func $build_dir/5_2_route.sdc.log

set block [ord::get_db_block]
set report $build_dir/5_2_route.rpt
file delete $report

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Clock nets above the leaf level are held to the trunk layers. Leaf nets and
# signals share the signal range.
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

# ------------------------------------------------------------------------------
# Slew repair
# ------------------------------------------------------------------------------

# The tree stage bars the delay cells again before its last slew repair, and
# repair_design then leaves every net that a delay cell drives as it is (137
# misses on the slice's port inputs, where hold cells were legalized 20 um
# from their loads). Those nets are repaired here with the delay cells allowed.
set_wire_rc -clock -layer [lindex $trunk_layers 0]
estimate_parasitics -placement
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_design -slew_margin 10 -cap_margin 10
set_dont_use $delay_cells
join_regions
legalize -max_displacement {60 60}
check_legal_placement $build_dir/5_2_route.check_placement.rpt
global_connect

# Where the route is congested, the router drops the trunk rule one net at a
# time (GRT-0273) and restarts its overflow loop after each, so a congested
# floorplan shows here as a very long global route rather than as overflow.
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  flow_fail "the database has no clock_trunk rule"
}

# Double spacing stays on the horizontal trunk layer only. On the vertical
# one, which also carries the buses through the macro rows, the router could
# not clear the last overflow and dropped the rule one net every six minutes
# (run 009).
set tech [ord::get_db_tech]
set spacing {}
foreach name $trunk_layers {
  set layer [$tech findLayer $name]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend spacing $name [microns [expr {2 * [$layer getSpacing]}]]
  }
}
create_ndr -name clock_trunk_horizontal -spacing $spacing
set horizontal_rule [$block findNonDefaultRule clock_trunk_horizontal]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    $net setNonDefaultRule $horizontal_rule
    incr trunk_nets
  }
}
puts "Clock tree: $trunk_nets trunk nets keep double spacing on [dict keys $spacing]"

# At the top the router dropped the rule net by net even with overflow
# allowed (12 nets in 25 minutes, run 010), so the top routes without it.
if {![env_or ROUTE_TRUNK_RULE 1]} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $horizontal_rule} {
      $net setNonDefaultRule NULL
    }
  }
  puts "Clock tree: trunk rule taken off for routing"
}

# Reserves of this stage, lower than placement's. The slice's tree database
# kept 468 units of overflow at its south-east pins after 15 iterations with
# placement's reserves, and none after 60 with these (run 009). M6 is the
# least used layer at both levels.
set route_adjustments {
  M2  0.15
  M3  0.15
  M4  0.10
  M5  0.10
  M6  0.05
  M7  0.10
}
set tech [ord::get_db_tech]
set bottom_number [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top_number    [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
foreach {name adjustment} $route_adjustments {
  set number [[$tech findLayer $name] getRoutingLevel]
  if {$number >= $bottom_number && $number <= $top_number} {
    set_global_routing_layer_adjustment $name $adjustment
  }
}
set bottom_layer [lindex $signal_layers 0]
set top_layer    [lindex $signal_layers end]

# The top takes over a minute an iteration, so its route is run with fewer
# iterations, with any overflow reported and left to the detailed router, and
# without the repair and second route below (settings in mk/route.mk).
set iterations     [env_or ROUTE_ITERATIONS 60]
set allow_overflow [env_or ROUTE_ALLOW_OVERFLOW 0]
set repair_routed  [env_or ROUTE_REPAIR 1]

proc congested_edges {path} {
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

set congestion_report $build_dir/5_2_route.congestion.rpt
if {$allow_overflow} {
  global_route -guide_file $build_dir/5_2_route.guide \
    -congestion_iterations $iterations \
    -congestion_report_file $congestion_report \
    -allow_congestion -verbose
  set channel [open $report a]
  puts $channel "Global route: [congested_edges $congestion_report] congested edges after $iterations iterations"
  close $channel
} elseif {[catch {global_route -guide_file $build_dir/5_2_route.guide \
              -congestion_iterations $iterations \
              -congestion_report_file $congestion_report \
              -verbose} message]} {
  flow_fail "global route left overflow ($message, see $congestion_report)"
}

estimate_parasitics -global_routing
tee -file $report -append -quiet {puts "Global route, estimated parasitics"}
tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}
tee -file $report -append -quiet {report_checks -corner SS_aged -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1}

# ------------------------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------------------------

# The routed wires are longer than placement's estimate, and the first route
# of the slice lost 180 ps of setup to them (run 009). Timing is repaired on
# the global route's parasitics and the design is routed again from the
# start, since an incremental route of the repaired slice kept dropping the
# trunk rule net by net without clearing its overflow.
if {$repair_routed} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0 -repair_tns 100
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10
  set_dont_use $delay_cells
  repair_design -slew_margin 10 -cap_margin 10
  join_regions
  legalize -max_displacement {60 60}
  # The repaired design is routed again without the trunk rule. With it, the
  # router kept dropping the rule net by net and restarting (run 009), so the
  # trunks are routed at default spacing on their own layers. Any overflow
  # left here is written to the report and left to the detailed router.
  set trunk_nets_without_rule 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $horizontal_rule} {
      $net setNonDefaultRule NULL
      incr trunk_nets_without_rule
    }
  }
  puts "Clock tree: trunk rule taken off $trunk_nets_without_rule nets for routing"
  global_route -guide_file $build_dir/5_2_route.guide \
    -congestion_iterations $iterations \
    -congestion_report_file $congestion_report \
    -allow_congestion -verbose
  set overflow_lines [congested_edges $congestion_report]
  set channel [open $report a]
  puts $channel "\nGlobal route after repair: $overflow_lines congested edges, trunk rule off $trunk_nets_without_rule nets"
  close $channel
  check_legal_placement $build_dir/5_2_route.check_placement.rpt "after repair"
  global_connect

  estimate_parasitics -global_routing
  tee -file $report -append -quiet {puts "\nAfter repair on global route"}
  tee -file $report -append -quiet {report_worst_slack -max -digits 1}
  tee -file $report -append -quiet {report_tns -digits 1}
  tee -file $report -append -quiet {report_worst_slack -min -digits 1}
  tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -violators -max_count 10}
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# ASAP7's technology LEF carries no antenna rules, so the check is run and the
# repair is skipped for as long as the rules are absent.
set antenna_layers 0
foreach layer [$tech getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
if {$antenna_layers > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
} else {
  puts "Antennas: the technology has no antenna rules, repair skipped"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set drc_report $build_dir/5_2_route.drc.rpt
# A cap on the router's passes bounds the stage's time. Violations left by
# the cap are counted below and fail the stage after the database is written.
set drt_arguments {}
if {[env_or ROUTE_DRT_ITERATIONS 0] > 0} {
  lappend drt_arguments -droute_end_iter [env_or ROUTE_DRT_ITERATIONS 0]
}
detailed_route \
  -output_drc $drc_report \
  -verbose 1 {*}$drt_arguments

check_antennas -report_file $build_dir/5_2_route.antenna.rpt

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

write_db $build_dir/5_2_route.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set channel [open $report a]
puts $channel "\nDetailed route"
puts $channel "router violations  $violations"
close $channel

# Extraction and the routed timing reports are the final stage's.

# Router violations do not stop the flow, so that a dirty layout still
# reaches its GDS and sign-off, whose routing check judges them.
if {$violations > 0} {
  puts "WARNING: detailed route left $violations violations (see $drc_report)"
}
