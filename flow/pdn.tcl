# ------------------------------------------------------------------------------
# pdn.tcl : power grid of the slice and the top
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/procs.tcl

source flow/$level.cfg.tcl
set_thread_count $::env(THREADS)

load_design $build_dir/2_floorplan.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

# The slice exports its M6 straps as supply pins, and the top's M7 straps land
# on them. The top exports its M9 mesh, where the bumps will sit.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

# The north margin of the top is narrower than the M6 pitch. One M6 strap
# runs through it, clear of the slices' halo, or its rails reach no M7 strap.
if {$level eq "trs_top"} {
  foreach {name x0 y0 x1 y1} [load_regions] {
    if {$name eq "north"} {
      dict set straps(M6) offset [north_m6_offset [microns [[[ord::get_db_block] getCoreArea] yMin]] $y0 $y1]
    }
  }
}

proc add_straps {layer} {
  set strap $::straps($layer)
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_straps M5
add_straps M6

# Edge pair on M5
if {[info exists edge_straps(M5)]} {
  set core [[ord::get_db_block] getCoreArea]
  set strap $straps(M5)
  set pair [expr {2 * [dict get $strap width] + [dict get $strap spacing]}]
  set offset [expr {[microns [$core dx]] - $pair - [dict get $edge_straps(M5) margin]}]
  add_pdn_stripe -grid core -layer M5 -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset $offset -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Above M6 the default via arrays break the V6 and V8 spacing rules, so the
# cut pitch is set on those connections.
if {$level eq "trs_top"} {
  add_straps M7
  add_straps M8
  add_straps M9
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# SRAM supply pins are M4 bars. A regfile is narrower than the core strap
# pitch, so every macro gets its own M5 straps, tied to the core M6 straps.
# Masters with settings of their own in macro_straps get a grid of their own.
# The grid's halo below a macro is half the placement halo. With the full
# halo the core M5 straps stopped short of the top rail of the last row under
# the macro, which then had no via over its whole length.
set sram_grids [dict create]
foreach inst [block_instances] {
  set name [[$inst getMaster] getName]
  if {$name eq "trs_slice"} {
    continue
  }
  set strap $macro_straps(default)
  if {[info exists macro_straps($name)]} {
    set strap $macro_straps($name)
  }
  if {![dict exists $sram_grids $strap] || $name ni [dict get $sram_grids $strap]} {
    dict lappend sram_grids $strap $name
  }
}

set grid_index 0
dict for {strap cells} $sram_grids {
  set grid sram$grid_index
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $cells \
    -halo [list $macro_halo [expr {$macro_halo / 2}] $macro_halo $macro_halo] -grid_over_boundary
  add_pdn_stripe -grid $grid -layer M5 -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  incr grid_index
}

if {$level eq "trs_top"} {
  define_pdn_grid -name slice -voltage_domains CORE -macro -cells trs_slice \
    -halo [list $slice_halo_y $slice_halo_y $slice_halo_y 0]
  add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
}

pdngen

check_supplies {VDD VSS}

write_db $build_dir/3_pdn.odb
