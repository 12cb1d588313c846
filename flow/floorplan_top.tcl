# ------------------------------------------------------------------------------
# floorplan_top.tcl : outline, slices, cache macros, pins and taps of the top
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/procs.tcl

source flow/$level.cfg.tcl
set_thread_count $::env(THREADS)

load_design $build_dir/1_synth.v

read_constraints $sdc_func $build_dir/2_floorplan.sdc.log
check_constraints $build_dir/2_floorplan.check_setup.rpt $unconstrained_allowed

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

set site        [find_site $site]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set dbu         [[ord::get_db_block] getDbUnitsPerMicron]

set slice_area_file $slice_dir/4_2_place.area.tcl
if {![file exists $slice_area_file]} {
  flow_fail "$slice_area_file is missing: place the slice first"
}
source $slice_area_file

set slices [instances_of trs_slice]
if {[lmap inst $slices {$inst getName}] ne $slice_instances} {
  flow_fail "slice instances are [lmap inst $slices {$inst getName}], expected $slice_instances"
}

# The outline counts what the slices hold, not their outlines, so that 52%
# means the same as in the plan's area estimate.
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "trs_slice"} {
    set macro_area [expr {$macro_area + $slice_macro_area}]
    set cell_area  [expr {$cell_area + $slice_cell_area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } else {
    set cell_area [expr {$cell_area + [scan_area_of $master]}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization_target}]
puts [format "Areas: cells %.0f um2 with scan, macros %.0f um2, core %.0f um2 at %.0f%%" \
  $cell_area $macro_area $core_area [expr {100 * $utilization_target}]]

# ------------------------------------------------------------------------------
# Widths
# ------------------------------------------------------------------------------

# Slice pins must sit on the top's M3 and M5 tracks and the slice on a site,
# and its side pins on M4 and M6 tracks and a row.
set slice_pitch_x [common_pitch $site_width [layer_pitch M3] [layer_pitch M5]]
set slice_pitch_y [common_pitch $row_height [layer_pitch M4] [layer_pitch M6]]
set macro_pitch_y [common_pitch $row_height [layer_pitch M4]]

lassign [macro_size [lindex $slices 0]] slice_width slice_height
lassign $slice_channel channel_min channel_max
# The slice is not a whole number of pitches wide, so the step from one slice
# to the next is snapped, not the channel. Every copy then keeps its pins on
# the top's tracks (run 012).
set stride_min [expr {ceil(($slice_width + $channel_min) / $slice_pitch_x - 1e-6) * $slice_pitch_x}]
set stride_max [expr {floor(($slice_width + $channel_max) / $slice_pitch_x + 1e-6) * $slice_pitch_x}]
# One pitch more, since the row snaps to the pitch from the die origin.
set slices_width [expr {3 * $stride_min + $slice_width + $slice_pitch_x}]

set core_width [expr {sqrt($core_area / $aspect_ratio)}]
if {$core_width < $slices_width} {
  puts [format "Widths: %.1f um from the area, %.1f um for the slice row" $core_width $slices_width]
  set core_width $slices_width
}
set core_width [expr {ceil($core_width / $slice_pitch_x) * $slice_pitch_x}]
set core_x0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]

# Slice row, centred, channels within their limits
set stride [expr {floor(($core_width - $slice_width) / 3.0 / $slice_pitch_x + 1e-6) * $slice_pitch_x}]
set stride [expr {min($stride_max, $stride)}]
set channel [expr {$stride - $slice_width}]
set row_width [expr {3 * $stride + $slice_width}]
set slice_x [snap [expr {$core_x0 + ($core_width - $row_width) / 2.0 + $slice_pitch_x - 1e-6}] 0 $slice_pitch_x]
if {$slice_x + $row_width > $core_x1 + 1e-6} {
  flow_fail [format "slice row of %.3f um does not fit the core from x = %.3f um" $row_width $slice_x]
}
set slice_positions {}
foreach inst $slices {
  lappend slice_positions $slice_x
  set slice_x [expr {$slice_x + $stride}]
}

# Data macros: low halves in the west half and high halves in the east half,
# in bank order from the edges inwards, each pair facing a shared channel.
proc bank_of {inst} {
  if {![regexp $::bank_pattern [$inst getName] match bank]} {
    flow_fail "no bank number in [$inst getName]"
  }
  return $bank
}
proc by_bank {instances} {
  return [lsort -command {apply {{a b} {expr {[bank_of $a] - [bank_of $b]}}}} $instances]
}

set data_low  {}
set data_high {}
foreach inst [instances_of fakeram7_64x256] {
  if {[regexp $data_low_pattern [$inst getName]]} {
    lappend data_low $inst
  } elseif {[regexp $data_high_pattern [$inst getName]]} {
    lappend data_high $inst
  } else {
    flow_fail "[$inst getName] is neither a low nor a high data half"
  }
}
set data_low  [by_bank $data_low]
set data_high [by_bank $data_high]
set tags      [by_bank [instances_of fakeram7_64x28]]
set banks     [llength $tags]
if {$banks < 2 || $banks % 2 != 0 || [llength $data_low] != $banks || [llength $data_high] != $banks} {
  flow_fail "found $banks tag macros, [llength $data_low] low and [llength $data_high] high data macros"
}

lassign [macro_size [lindex $data_low 0]] data_width data_height
set pairs        [expr {$banks / 2}]
set closed       [expr {2 * $macro_halo}]
set pair_needed  [expr {max($row_min_width, 2 * [hold_depth [lindex $data_low 0]]) + 2 * $macro_halo}]

# The tags stand in the middle of the macro row, two columns facing one
# channel, so that the band above the row is free of macros and keeps all of
# its M2 and M4 tracks for the east-west wires. With the tags above the row
# (run 012) the band's middle lost M2 and M4 over the tag stack, and 56% of
# the global route's overflow lay there.
lassign [macro_size [lindex $tags 0]] tag_width tag_height
set tag_channel [expr {max($row_min_width, [hold_depth [lindex $tags 0]]) + 2 * $macro_halo}]
set middle [expr {2 * $closed + 2 * $tag_width + $tag_channel}]
set half_width   [expr {($core_width - $middle) / 2.0}]
set pair_channel [expr {($half_width - $banks * $data_width - ($pairs - 1) * $closed) / $pairs}]
if {$pair_channel < $pair_needed} {
  flow_fail [format "pair channels of %.1f um, %.1f um needed" $pair_channel $pair_needed]
}

set x $core_x0
set west_positions {}
for {set index 0} {$index < $banks} {incr index} {
  lappend west_positions [snap $x $core_x0 $site_width]
  set x [expr {$x + $data_width + ($index % 2 == 0 ? $pair_channel : $closed)}]
}
set west_end [expr {[lindex $west_positions end] + $data_width}]
set east_start [expr {$core_x0 + $core_x1 - $west_end}]
puts [format "Widths: core %.2f um, slice channels %.2f um, pair channels %.2f um, middle %.2f um" \
  $core_width $channel $pair_channel [expr {$east_start - $west_end}]]

# ------------------------------------------------------------------------------
# Band height from the wires that cross it
# ------------------------------------------------------------------------------

# Blocks take trial x positions so that the nets between them give a count of
# east-west wires at each cut. The south band must carry them on the M2, M4
# and M6 tracks that its macros leave free. Nets through the top's own cells
# are not counted here, so the placement report repeats the count on the
# placed nets.
foreach inst $slices x $slice_positions {
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] 0
}
foreach low $data_low high $data_high x $west_positions index [lsearch -all $west_positions *] {
  set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  $low setOrient $orient
  $low setLocation [expr {round($x * $dbu)}] 0
  $high setOrient [expr {$orient eq "MY" ? "R0" : "MY"}]
  $high setLocation [expr {round(($core_x0 + $core_x1 - $x - $data_width) * $dbu)}] 0
}

set spans {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getInst] getName] ni [lmap tag $tags {$tag getName}]} {
      set box [$iterm getBBox]
      lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  if {[llength $xs] > 1} {
    lappend spans [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
  }
}

set track_density [expr {1.0 / [layer_pitch M2] + 1.0 / [layer_pitch M4] + 1.0 / [layer_pitch M6]}]
set blocked_density [expr {1.0 / [layer_pitch M2] + 1.0 / [layer_pitch M4]}]
set band_needed 0.0
set busiest 0
for {set cut [expr {$core_x0 + 5}]} {$cut < $core_x1 - 5} {set cut [expr {$cut + 5}]} {
  set crossing 0
  foreach {low high} $spans {
    if {$low < $cut && $cut < $high} {
      incr crossing
    }
  }
  set under_macro 0.0
  foreach x [concat $west_positions [lmap x $west_positions {expr {$core_x0 + $core_x1 - $x - $data_width}}]] {
    if {$x < $cut && $cut < $x + $data_width} {
      set under_macro $data_height
    }
  }
  set height [expr {($crossing / $track_use_limit + $under_macro * $blocked_density) / $track_density}]
  if {$height > $band_needed} {
    set band_needed $height
    set busiest [list $cut $crossing]
  }
}
puts [format "Band: busiest cut at x = %.0f um with %d wires, %.1f um of band needed" \
  {*}$busiest $band_needed]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set band_least [expr {$data_height + $closed + $row_min_width}]
set band_height [expr {max($band_needed, $band_least)}]

set core_height [expr {max($core_width * $aspect_ratio, $north_margin + $slice_height + $slice_halo_y + $band_height)}]
set core_height [expr {ceil($core_height / $slice_pitch_y) * $slice_pitch_y}]
set core_y0 $core_margin
set core_y1 [expr {$core_y0 + $core_height}]
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: core %.2f x %.2f um, die %.2f x %.2f um, aspect %.2f" \
  $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site [$site getName]
source $tracks_tcl

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

set slice_y [snap [expr {$core_y1 - $north_margin - $slice_height}] 0 $slice_pitch_y]
foreach inst $slices x $slice_positions {
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0 -exact
}

# Slice pins on the top's tracks
# A copy whose pins fall between tracks leaves some of them without an access
# point, and the detailed router stops (DRT-0073, run 010).
set off_track {}
foreach grid [[ord::get_db_block] getTrackGrids] {
  set layer_name [[$grid getTechLayer] getName]
  if {[$grid getNumGridPatternsX] > 0} {
    set track_x($layer_name) [$grid getGridPatternX 0]
  }
  if {[$grid getNumGridPatternsY] > 0} {
    set track_y($layer_name) [$grid getGridPatternY 0]
  }
}
foreach inst $slices {
  lassign [$inst getLocation] origin_x origin_y
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer_name [[$box getTechLayer] getName]
        if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
          set centre [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]
          lassign $track_x($layer_name) start count step
        } else {
          set centre [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
          lassign $track_y($layer_name) start count step
        }
        if {($centre - $start) % $step != 0} {
          lappend off_track "[$inst getName]/[[$iterm getMTerm] getName] ($layer_name)"
        }
      }
    }
  }
}
if {[llength $off_track] > 0} {
  flow_fail "[llength $off_track] slice pins off the top's tracks, first [lindex $off_track 0]"
}
puts "Slice pins: all on the top's tracks"

# Keep-outs close the channels, and the gap to the core edge when it is too
# narrow for tapped rows. A keep-out is stored as a box, so it is the same on
# both sides of a slice.
set edge_gap [expr {[lindex $slice_positions 0] - $core_x0}]
set slice_halo_x [expr {$channel / 2.0}]
if {$edge_gap > $slice_halo_x && $edge_gap - $slice_halo_x < $row_min_width} {
  set slice_halo_x $edge_gap
}
foreach inst $slices {
  set_keepout $inst $slice_halo_x $slice_halo_y $slice_halo_x $slice_halo_y
}

# ------------------------------------------------------------------------------
# Cache macros
# ------------------------------------------------------------------------------

foreach low $data_low high $data_high x $west_positions index [lsearch -all $west_positions *] {
  set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$low getName] -location [list $x $core_y0] -orientation $orient -exact
  set mirror_x [snap [expr {$core_x0 + $core_x1 - $x - $data_width}] $core_x0 $site_width]
  place_macro -macro_name [$high getName] -location [list $mirror_x $core_y0] \
    -orientation [expr {$orient eq "MY" ? "R0" : "MY"}] -exact
}

# Tags in the middle of the data row, two columns facing one channel, the
# stack's top level with the data macros' top. A tag is shorter than the M6
# strap pitch, so each is set across a strap pair that its M5 straps can
# reach.
proc across_m6_strap {y} {
  global core_y0 macro_pitch_y straps
  set pitch  [dict get $straps(M6) pitch]
  set strap [expr {$core_y0 + [dict get $straps(M6) offset] + ceil(($y + 2.5 - $core_y0 - [dict get $straps(M6) offset]) / $pitch) * $pitch}]
  return [snap [expr {$strap - 2.5}] $core_y0 $macro_pitch_y]
}
set tag_x0 [snap [expr {($core_x0 + $core_x1) / 2.0 - $tag_channel / 2.0 - $tag_width}] $core_x0 $site_width]
set tag_x1 [snap [expr {($core_x0 + $core_x1) / 2.0 + $tag_channel / 2.0}] $core_x0 $site_width]
set tag_pitch [expr {ceil(($tag_height + $closed) / [dict get $straps(M6) pitch]) * [dict get $straps(M6) pitch]}]
set tag_y0 [expr {$core_y0 + $data_height - $tag_height - ($pairs - 1) * $tag_pitch - [dict get $straps(M6) pitch]}]
foreach inst $tags index [lsearch -all $tags *] {
  set column [expr {$index / $pairs}]
  if {$index % $pairs == 0} {
    set y [across_m6_strap $tag_y0]
  } else {
    set y [across_m6_strap [expr {$y + $tag_height + $closed}]]
  }
  if {$y + $tag_height > $core_y0 + $data_height + 1e-6} {
    flow_fail [format "tag [$inst getName] ends at %.2f um, above the data macros' top at %.2f um" \
      [expr {$y + $tag_height}] [expr {$core_y0 + $data_height}]]
  }
  place_macro -macro_name [$inst getName] -location [list [expr {$column == 0 ? $tag_x0 : $tag_x1}] $y] \
    -orientation [expr {$column == 0 ? "MY" : "R0"}] -exact
}

foreach inst [block_instances] {
  $inst setPlacementStatus FIRM
  if {[[$inst getMaster] getName] ne "trs_slice"} {
    set_keepout $inst $macro_halo $macro_halo $macro_halo $macro_halo
  }
}
check_macros $macro_orientations

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

set band_top [expr {$slice_y - $slice_halo_y}]
set slice_top [expr {$slice_y + $slice_height}]
save_regions [list \
  "north"        $core_x0 $slice_top $core_x1 $core_y1 \
  "slice row"    $core_x0 $band_top $core_x1 $slice_top \
  "band west"    $core_x0 $core_y0 $west_end $band_top \
  "band middle"  $west_end $core_y0 $east_start $band_top \
  "band east"    $east_start $core_y0 $core_x1 $band_top]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

place_io

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell \
  -distance $tap_distance \
  -tapcell_master $tapcell_master \
  -endcap_master $tapcell_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_db $build_dir/2_floorplan.odb
