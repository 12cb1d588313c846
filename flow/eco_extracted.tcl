# ------------------------------------------------------------------------------
# eco_extracted.tcl : repair on extracted parasitics and a new route
# ------------------------------------------------------------------------------
# The detailed router detours nets round the crowded corridor by up to twice
# their global route, so 369 pins broke the transition limit on the extracted
# wires where the global route's estimate showed 32, and setup read 16 ps
# worse (run 027). This stage repairs the routed slice again on its extracted
# parasitics and routes every wire again. It runs in a session of its own:
# in the session of the first route, the hold repair's first buffer stopped
# OpenROAD in the router's pin access (signal 11, run 028).

source flow/common.tcl
source flow/procs.tcl

source flow/$level.cfg.tcl
set_thread_count $::env(THREADS)

set trunk_layers [env_or TRUNK_LAYERS {M5 M6}]

load_design $build_dir/5_3_eco.odb

set ::clock_tree_built 1
read_constraints $sdc_func $build_dir/5_4_eco.sdc.log

# Scan enable is free here, as in placement and the tree stage. Held by case
# analysis, its tree was left alone, and 41 of its pins read 90 to 102 ps on
# the extracted wires of the first route (run 028).
foreach port [get_ports -quiet scan_en] {
  unset_case_analysis $port
}

set block [ord::get_db_block]
set report $build_dir/5_4_eco.rpt
file delete $report

set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_wire_rc -clock -layer [lindex $trunk_layers 0]

proc report_state {title} {
  global report
  tee -file $report -append -quiet [list puts "\n$title"]
  tee -file $report -append -quiet {report_worst_slack -max -digits 1}
  tee -file $report -append -quiet {report_tns -digits 1}
  tee -file $report -append -quiet {report_worst_slack -min -digits 1}
  set channel [open $report a]
  puts $channel "max slew violations  [sta::max_slew_violation_count]"
  puts $channel "max cap violations   [sta::max_capacitance_violation_count]"
  close $channel
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Extraction and global route
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_4_eco.before.spef

# The global router misses pins of nets that still have their detailed wires
# (EST-0026), so every signal wire goes before it. Its estimate serves the
# nets that the repair changes. The other nets keep their extracted
# parasitics, read after it.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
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
global_route -guide_file $build_dir/5_4_eco.guide -congestion_iterations 60 \
  -congestion_report_file $build_dir/5_4_eco.congestion.before.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

foreach corner {SS_aged TT FF} {
  read_spef -corner $corner $build_dir/5_4_eco.before.spef
}
report_state "Before repair, extracted parasitics"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# Transition to 72 ps, setup with 10 ps against the new route's changes,
# and hold with the repair stage's 8 ps.
global_route -start_incremental
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_*}]
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 200
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 5
set_dont_use $delay_cells
repair_design -slew_margin 20 -cap_margin 10

# Only new and resized cells move.
proc legalize_new_cells {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}
legalize_new_cells $cells_before

# The legalizer put delay cells 29 to 43 um from their loads in the full
# rows at the south pins, and a delay cell breaks the transition limit at
# about 5 fF (280 slow pins on run 034's route). The resizer does not see
# those moves, so a new delay cell whose net spans more than 10 um after
# legalization drives a buffer beside it, which drives the wire.
set wire_buffer [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
set wire_buffer_index 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span <= 10.0 || [llength $loads] == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $wire_buffer -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_wire_$wire_buffer_index -net_name eco_wire_net_$wire_buffer_index
  incr wire_buffer_index
}
if {$wire_buffer_index > 0} {
  legalize_new_cells $cells_before
}
set channel [open $report a]
puts $channel "Delay cells that drive a buffer after legalization: $wire_buffer_index"
close $channel
check_legal_placement $build_dir/5_4_eco.check_placement.rpt
global_connect

set new_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr new_cells
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    incr resized_cells
  }
}

global_route -end_incremental -congestion_report_file $build_dir/5_4_eco.congestion.rpt -allow_congestion
report_state "After repair, extracted and incremental global-route parasitics"
set channel [open $report a]
puts $channel "Repair: $new_cells new cells, $resized_cells resized or moved"
close $channel
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -violators -max_count 20}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set drc_report $build_dir/5_4_eco.drc.rpt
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

write_db $build_dir/5_4_eco.odb

set channel [open $report a]
puts $channel "\nDetailed route"
puts $channel "router violations  $violations"
close $channel
if {$violations > 0} {
  puts "WARNING: detailed route left $violations violations (see $drc_report)"
}
