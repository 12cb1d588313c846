# ------------------------------------------------------------------------------
# final.tcl : fill, final views, GDS and extracted timing
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/procs.tcl

source flow/$level.cfg.tcl
set_thread_count $::env(THREADS)

# The slice's routed database goes through the timing repair first.
load_design $build_dir/[env_or FINAL_INPUT 5_2_route].odb

set ::clock_tree_built 1
read_constraints $sdc_func $build_dir/6_final.sdc.log

set block [ord::get_db_block]

# The top pads its cells by one site in placement (its configuration sets the
# padding before each stage loads its database). The fill closes every gap,
# so the padding is taken off here, as from the tree on: with it, the
# placement check after the fill failed its padding check on 11,151 cells.
if {[info exists place_padding_sites] && $place_padding_sites > 0} {
  set_placement_padding -global -left 0 -right 0
}

# ------------------------------------------------------------------------------
# Threshold-voltage swaps
# ------------------------------------------------------------------------------

# Cells keep their footprint and pins, so the wires stay as routed. After the
# slice's second route, extraction read setup -16.6 ps on 12 slot-table
# state registers and hold -5.6 ps at the line registers (run 028), where the
# repair had left +11.2 and +8.0 ps on its estimate. Cells on missing setup
# paths go to SLVT, and cells on hold paths under 3 ps with 20 ps of
# setup slack go to RVT. The repair's swaps on routed wires stopped in the global
# router's callback (signal 11), so the swaps are made here by name.
# Extraction rewrites the wires and drops the router's patches, and with the
# extraction in this session the GDS of run 028 lost them (V1.M2.EN.2 and
# M2.S.6 markers, M2 wires missing), so the wires for the swaps are extracted
# from the input database in a session of its own.
define_process_corner -ext_model_index 0 X
if {$level eq "trs_slice"} {
  if {[catch {exec env EXTRACT_DB=$build_dir/[env_or FINAL_INPUT 5_2_route].odb \
                EXTRACT_SPEF=$build_dir/6_final.before.spef \
                [info nameofexecutable] -no_init -exit flow/extract_spef.tcl \
                > $build_dir/6_final.before.log 2>@1} message]} {
    flow_fail "extraction before the swaps failed: $message"
  }
  foreach corner {SS_aged TT FF} {
    read_spef -corner $corner $build_dir/6_final.before.spef
  }

  proc flavor_master {inst flavor} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem old] || $old eq $flavor} {
      return NULL
    }
    return [[ord::get_db] findMaster $stem$flavor]
  }

  # Logic cells of the paths under a slack in ps, collected before any swap
  proc missing_path_cells {min_max slack} {
    set cells {}
    foreach path [find_timing_paths -path_delay $min_max -group_path_count 100 -slack_max $slack] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![regexp {^(DFF|SDF|DLL|ICG)} [[$inst getMaster] getName]]} {
          lappend cells $inst
        }
      }
    }
    return [lsort -unique $cells]
  }

  set faster 0
  for {set round 0} {$round < 6} {incr round} {
    set count 0
    foreach inst [missing_path_cells max 0] {
      set master [flavor_master $inst SL]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr count
      }
    }
    incr faster $count
    if {$count == 0} {
      break
    }
  }
  # Drivers of pins over the transition limit, which the route of the last
  # repair's nets can leave a few ps over (run 032). Clock buffers keep their
  # flavour, as in the last repair.
  set sharper {}
  sta::with_output_to_variable text {report_check_types -max_slew -violators -max_count 1000}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    # A port over the limit is driven by the constraints' cell, outside.
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver $iterm
    if {![$iterm isOutputSignal]} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
    }
    if {[[$driver getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set inst [$driver getInst]
    set master [flavor_master $inst SL]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      lappend sharper $inst
    }
  }

  set slower 0
  for {set round 0} {$round < 6} {incr round} {
    set count 0
    foreach inst [missing_path_cells min 3] {
      set pin [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] 0]
      set master [flavor_master $inst R]
      if {$master ne "NULL" && [get_property $pin slack_max] > 20 && $inst ni $sharper} {
        $inst swapMaster $master
        incr count
      }
    }
    incr slower $count
    if {$count == 0} {
      break
    }
  }
  puts "Swaps: $faster cells to SLVT for setup, [llength $sharper] for transition, $slower to RVT for hold"
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# The half-site filler closes every gap, and the taps stay where they are.
set taps_before [llength [instances_of TAPCELL*]]
set fillers {}
foreach vt $vt_list {
  set tag [string map {SLVT SL LVT L RVT R} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers

if {[llength [instances_of TAPCELL*]] != $taps_before} {
  flow_fail "fill changed the tap count from $taps_before"
}
check_legal_placement $build_dir/6_final.check_placement.rpt

# Every row must be covered from end to end.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set covered [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $rows_at $y]} {
      continue
    }
    foreach row [dict get $rows_at $y] {
      set row_box [$row getBBox]
      set overlap [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin])}]
      if {$overlap > 0} {
        dict incr covered [$row getName] $overlap
      }
    }
  }
}
set gaps {}
foreach row [$block getRows] {
  set filled [expr {[dict exists $covered [$row getName]] ? [dict get $covered [$row getName]] : 0}]
  if {$filled < [[$row getBBox] dx]} {
    lappend gaps [$row getName]
  }
}
if {[llength $gaps] > 0} {
  flow_fail "[llength $gaps] rows are not filled: [lrange $gaps 0 9]"
}
puts "Fill: [llength [$block getRows]] rows filled, $taps_before taps kept"

global_connect
check_supplies {VDD VSS}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so every view is written before it.
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [list {*}$fillers TAPCELL*] $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc

# The KLayout reader finds the LEF files by absolute path, since the
# technology file's own paths count from the DEF's folder. A macro without a
# layout in the kit stays an empty cell, which sign-off reads as a black box.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $vt_list {
  set tag [string map {SLVT SL LVT L RVT R} $vt]
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
foreach macro $macros($level) {
  lappend lefs $platform_dir/lef/$macro.lef
  set macro_gds $platform_dir/gds/$macro.gds
  if {[file exists $macro_gds]} {
    lappend gds_files $macro_gds
  }
}
# The top streams the routed slice's abstract and layout, the ones that its
# sign-off reads. Without them the slice had no layout and the stream
# stopped (run 013). The slice's own SRAMs stay empty in its layout.
set empty_macros $macros($level)
if {$level eq "trs_top"} {
  lappend empty_macros {*}$macros(trs_slice)
  foreach file [list $slice_dir/trs_slice.lef $slice_dir/6_final.gds] {
    if {![file exists $file]} {
      flow_fail "$file is missing: run make abstract LEVEL=trs_slice first"
    }
  }
  lappend lefs $slice_dir/trs_slice.lef
  lappend gds_files $slice_dir/6_final.gds
}
set python [env_or PYTHON python3]
if {[catch {exec $python flow/stream.py \
              --def $build_dir/6_final.def \
              --tech $platform_dir/KLayout/asap7.lyt \
              --lef {*}$lefs \
              --gds {*}$gds_files \
              --empty [join $empty_macros |] \
              --out $build_dir/6_final.gds >@ stdout 2>@ stderr} message]} {
  flow_fail "GDS stream failed: $message"
}

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {SS_aged TT FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}

set report $build_dir/6_final.rpt
file delete $report
tee -file $report -append -quiet {puts "Final, extracted parasitics"}
tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}
tee -file $report -append -quiet {report_tns -min -digits 1}
tee -file $report -append -quiet {report_clock_latency -scenes SS_aged -digits 1}
tee -file $report -append -quiet {report_clock_skew -setup -scenes SS_aged -digits 1}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20}
tee -file $report -append -quiet {report_design_area}
