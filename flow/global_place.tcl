# ------------------------------------------------------------------------------
# global_place.tcl : pin assignment and timing-driven global placement
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/procs.tcl

source flow/$level.cfg.tcl
set_thread_count $::env(THREADS)

load_design $build_dir/3_pdn.odb

read_constraints $sdc_func $build_dir/4_1_gpl.sdc.log
check_constraints $build_dir/4_1_gpl.check_setup.rpt $unconstrained_allowed

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ------------------------------------------------------------------------------
# South reserve
# ------------------------------------------------------------------------------

if {[info exists south_reserve]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set reserve_top [expr {[$core yMin] + round([dict get $south_reserve height] * $dbu)}]
  set pitch [expr {round([dict get $south_reserve pitch] * $dbu)}]
  set width [expr {round([dict get $south_reserve width] * $dbu)}]
  # A stripe steps east past any tap cell, which must keep its row.
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      if {[$box yMin] < $reserve_top} {
        lappend taps [list [$box xMin] [$box xMax]]
      }
    }
  }
  set stripes 0
  for {set x [expr {[$core xMin] + $pitch - $width}]} {$x + $width <= [$core xMax]} {incr x $pitch} {
    set x0 $x
    foreach tap [lsort -integer -index 0 $taps] {
      lassign $tap tap_x0 tap_x1
      if {$x0 < $tap_x1 && $x0 + $width > $tap_x0} {
        set x0 $tap_x1
      }
    }
    if {$x0 + $width <= [$core xMax]} {
      odb::dbBlockage_create $block $x0 [$core yMin] [expr {$x0 + $width}] $reserve_top
      incr stripes
    }
  }
  puts "South reserve: $stripes stripes"
}

# ------------------------------------------------------------------------------
# Pins from a first placement
# ------------------------------------------------------------------------------

# The floorplan pins only follow the edge rules. A placement without pins gives
# the cells a position, and the pins are then assigned against it.
set pin_pass_options {}
if {[info exists pin_pass_overflow]} {
  lappend pin_pass_options -overflow $pin_pass_overflow
}
global_placement -skip_io -density $place_density {*}$pin_pass_options
place_io

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# A level whose global route overflows in a dense cluster spreads it by the
# router's own congestion estimate (settings in its configuration).
set gpl_options {}
if {[info exists place_routability_driven] && $place_routability_driven} {
  lappend gpl_options -routability_driven
}
# A level may pad its cells by whole sites on either side (its configuration
# sets the same padding for the legalizer).
if {[info exists place_padding_sites] && $place_padding_sites > 0} {
  lappend gpl_options -pad_left $place_padding_sites -pad_right $place_padding_sites
}
global_placement -timing_driven {*}$gpl_options -density $place_density

# Repair buffers from the timing-driven passes join the supply nets here.
global_connect
check_supplies {VDD VSS} 0

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build_dir/4_1_gpl.odb
