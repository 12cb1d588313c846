# ------------------------------------------------------------------------------
# route_trial.tcl : global route of a placed database, for judging
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/procs.tcl

source flow/$level.cfg.tcl
set_thread_count $::env(THREADS)

set trial_db     $::env(TRIAL_DB)
set trunk_layers [env_or TRUNK_LAYERS {M5 M6}]
set iterations   [env_or TRIAL_ITERATIONS 0]
set trial_dir    $build_dir/route_trial
file mkdir $trial_dir

load_design $trial_db

# On a database with a built tree the port budgets count from the mean clock
# arrival, as in the stages after the tree; read before it, the top's port
# paths were timed from the ideal edge, about 390 ps early (run 033).
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set ::clock_tree_built 1
    puts "Route trial: the database has a clock tree, so clocks are propagated"
    break
  }
}
read_constraints $sdc_func $trial_dir/route_trial.sdc.log

set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
# Placement's track reserves unless others are given (TRIAL_RESERVES, layer
# and share pairs), such as the route stage's.
set reserves [env_or TRIAL_RESERVES ""]
if {$reserves eq ""} {
  set_layer_adjustments $signal_layers
} else {
  foreach {name adjustment} $reserves {
    set_global_routing_layer_adjustment $name $adjustment
  }
}

# The route stage takes the trunk rule off at the top (ROUTE_TRUNK_RULE=0 in
# mk/route.mk). With TRIAL_RULES=0 the trial takes every non-default rule
# off, so that a tree database is judged as the top's route stage sees it
# and as the trials of runs 031 and 032 were.
if {![env_or TRIAL_RULES 1]} {
  set ruled 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ruled
    }
  }
  puts "Route trial: non-default rules taken off $ruled nets"
}

# The trial keeps going with overflow, since the overflow is what it measures.
global_route -congestion_iterations $iterations \
  -congestion_report_file $trial_dir/congestion.rpt \
  -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -digits 1

# The flow leaves the scan enable free, so the top's scan inputs, 420 um from
# the first slice, lead every setup report in the functional constraints,
# while sign-off's functional mode holds the enable low. The worst path that
# neither starts nor ends at a scan port is reported apart.
set functional ""
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  set from [get_full_name [get_property $path startpoint]]
  set to   [get_full_name [get_property $path endpoint]]
  if {[regexp {scan_(in|out)} "$from $to"]} {
    continue
  }
  set functional [format "%.1f ps from %s to %s" [get_property $path slack] $from $to]
  break
}
if {$functional eq ""} {
  set functional "not found among the 1,000 worst endpoints"
}
puts "Worst setup without the scan ports: $functional"

# Congestion map for the picture: each marker's box and its use in percent of
# its capacity (999 where the capacity is zero)
set report [open $trial_dir/congestion.rpt r]
set map [open $trial_dir/congestion_map.csv w]
set use ""
foreach line [split [read $report] "\n"] {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    set use [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 999.0}]
  } elseif {$use ne "" && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    puts $map [format "%.4f,%.4f,%.4f,%.4f,%.1f" $x0 $y0 $x1 $y1 $use]
    set use ""
  }
}
close $report
close $map
