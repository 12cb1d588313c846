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
# The outline was fixed at RTL freeze from the contents of that netlist. The
# present contents are reported against it.
set core_area [expr {$frozen_area / $utilization_target}]
puts [format "Areas: cells %.0f um2 with scan, macros %.0f um2, core %.0f um2 at %.0f%% of the frozen %.0f um2" \
  $cell_area $macro_area $core_area [expr {100 * $utilization_target}] $frozen_area]

# ------------------------------------------------------------------------------
# Widths
# ------------------------------------------------------------------------------

# Slice pins must sit on the top's tracks and the slice on a site and a row.
# The layers are those of the slice's own pins.
set pin_layers {}
foreach mterm [[[lindex $slices 0] getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      dict set pin_layers [$layer getDirection] [$layer getName] 1
    }
  }
}
set pitches_x [lmap name [dict keys [dict get $pin_layers VERTICAL]] {layer_pitch $name}]
set pitches_y [lmap name [dict keys [dict get $pin_layers HORIZONTAL]] {layer_pitch $name}]
set slice_pitch_x [common_pitch $site_width {*}$pitches_x]
set slice_pitch_y [common_pitch $row_height {*}$pitches_y]
set macro_pitch_y [common_pitch $row_height [layer_pitch M4]]
puts [format "Slice pins: vertical on %s, horizontal on %s, row step %.3f um, height step %.3f um" \
  [dict keys [dict get $pin_layers VERTICAL]] [dict keys [dict get $pin_layers HORIZONTAL]] $slice_pitch_x $slice_pitch_y]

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

# A pair channel serves the pins of the two macros that face it. Its rows hold
# their hold buffers, and its vertical tracks carry their wires. The fill
# buffer lies under the macro row and the crossbar above it, so at any height
# the channel carries about half of the wires of its pins.
proc signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}
set facing [lrange $data_low 0 1]
set hold_width  [expr {[hold_depth [lindex $facing 0]] + [hold_depth [lindex $facing 1]]}]
set pins_served [expr {[signal_pins [lindex $facing 0]] + [signal_pins [lindex $facing 1]]}]
set vertical_density [expr {1.0 / [layer_pitch M3] + 1.0 / [layer_pitch M5] + 1.0 / [layer_pitch M7]}]
set wire_width  [expr {$pins_served / 2.0 / $track_use_limit / $vertical_density}]
set pair_needed [expr {max($row_min_width, $hold_width, $wire_width) + 2 * $macro_halo}]
puts [format "Channels: %d pins served, %.1f um of hold buffers, %.1f um of wires, %.1f um needed with keep-outs" \
  $pins_served $hold_width $wire_width $pair_needed]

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
# Placement groups
# ------------------------------------------------------------------------------

# Each group's instances are found by their name patterns. A gated group is
# split by the clock gate that drives its registers, so that every gated leaf
# stays compact, and each part takes a share of the group's area.
proc clock_gate_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# A relay register belongs to the slice whose pin it wires, directly or
# through a few gates (the answer relay is decoded on its way, and a reset
# gate stands before the valid relay).
proc slice_of {inst {depth 3}} {
  set next {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked]} {
      continue
    }
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$master getName] eq "trs_slice"} {
        return [[$other getInst] getName]
      }
      if {[$master isBlock] || [$master isSequential] || [$other getInst] eq $inst} {
        continue
      }
      if {([$iterm isOutputSignal] && [$other isInputSignal]) || ([$iterm isInputSignal] && [$other isOutputSignal])} {
        lappend next [$other getInst]
      }
    }
  }
  if {$depth > 0} {
    foreach gate $next {
      set slice [slice_of $gate [expr {$depth - 1}]]
      if {$slice ne ""} {
        return $slice
      }
    }
  }
  return ""
}

set group_parts {}
set group_area [dict create]
set grouped [dict create]
foreach {name patterns area_name split} $placement_groups {
  if {[llength $patterns] == 0} {
    puts "Groups: $name has no instance patterns yet, so it is not placed by region"
    continue
  }
  set parts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $grouped [$inst getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        switch $split {
          gated   { set key [clock_gate_of $inst] }
          slice   { set key [slice_of $inst] }
          default { set key all }
        }
        if {$key eq "" && $split eq "slice"} {
          flow_fail "group $name: [$inst getName] wires no slice pin"
        }
        dict lappend parts $key $inst
        dict set grouped [$inst getName] 1
        break
      }
    }
  }
  if {[dict size $parts] == 0} {
    flow_fail "group $name: no instance matches $patterns"
  }
  set total 0.0
  dict for {key members} $parts {
    set area 0.0
    foreach inst $members {
      set area [expr {$area + [scan_area_of [$inst getMaster]]}]
    }
    lappend group_parts [list $name $key $area_name $area $members]
    set total [expr {$total + $area}]
  }
  if {![dict exists $group_area $area_name]} {
    dict set group_area $area_name 0.0
  }
  dict set group_area $area_name [expr {[dict get $group_area $area_name] + $total}]
  puts [format "Groups: %s, %d instances in %d parts, %.0f um2, in the %s" \
    $name [llength [concat {*}[dict values $parts]]] [dict size $parts] $total $area_name]
}

# The south strip under the macro row holds the fill buffer and the port
# buffers of the south pins, so that those pins spread along the whole edge.
# With the macros on the edge (run 018) the pins could only land in the pair
# channels, and their buffers and registers filled the channels' south ends.
set port_buffer_area [area_of [[ord::get_db] findMaster $port_buffer_cell]]
set south_buffers [expr {[llength [ports_matching $pin_sides(south)]] * $port_buffer_area / 2.0}]
set strip_area 0.0
foreach side {west east} {
  if {[dict exists $group_area "strip $side"]} {
    set strip_area [expr {max($strip_area, [dict get $group_area "strip $side"])}]
  }
}
set strip_width [expr {$west_end - $core_x0}]
set strip_height [expr {ceil(($strip_area + $south_buffers) / $strip_density / $strip_width / $row_height) * $row_height}]
set core_y0 $core_margin
set macro_y [expr {$core_y0 + ceil(($strip_height + $macro_halo) / $macro_pitch_y - 1e-6) * $macro_pitch_y}]
puts [format "Strip: %.0f um2 of groups and %.0f um2 of port buffers a side, %.2f um tall, macros from y = %.2f um" \
  $strip_area $south_buffers $strip_height $macro_y]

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

# The outline is fixed by the area, so the core is rounded down to a row.
set core_height [expr {floor($core_width * $aspect_ratio / $row_height + 1e-6) * $row_height}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: core %.2f x %.2f um, die %.2f x %.2f um (%.0f um2), aspect %.3f" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_height / $die_width}]]

# The north margin holds the port buffers of the north pins alone.
set north_ports [llength [ports_matching $pin_sides(north)]]
set north_margin [expr {ceil($north_ports * $port_buffer_area / $port_buffer_density / $core_width / $row_height) * $row_height}]
set slice_y [snap [expr {$core_y1 - $north_margin - $slice_height}] 0 $slice_pitch_y]
set band_top [expr {$slice_y - $slice_halo_y}]
set band_height [expr {$band_top - $core_y0}]
set band_least [expr {$macro_y - $core_y0 + $data_height + $closed + $row_min_width}]
puts [format "Outline: north margin %.2f um for %d port buffers (%.2f um left above the slices), band %.2f um" \
  $north_margin $north_ports [expr {$core_y1 - $slice_y - $slice_height}] $band_height]
if {$band_height < $band_needed || $band_height < $band_least} {
  flow_fail [format "band of %.2f um below the slices, %.2f um needed for its wires and %.2f um for its macros" \
    $band_height $band_needed $band_least]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site [$site getName]
source $tracks_tcl

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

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
  place_macro -macro_name [$low getName] -location [list $x $macro_y] -orientation $orient -exact
  set mirror_x [snap [expr {$core_x0 + $core_x1 - $x - $data_width}] $core_x0 $site_width]
  place_macro -macro_name [$high getName] -location [list $mirror_x $macro_y] \
    -orientation [expr {$orient eq "MY" ? "R0" : "MY"}] -exact
}

set slice_top [expr {$slice_y + $slice_height}]

# No cell stands above the slices. The box-test pins are wired straight to the
# slice pins below them, and with rows there the placer spread band logic into
# the margin, which repair then buffered back over 100 um (run 024).
foreach row [[ord::get_db_block] getRows] {
  if {[[$row getBBox] yMin] >= round($slice_top * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# The nets of those pins are kept as they are, so that no port buffer or
# repair buffer is put on them.
set direct_nets 0
foreach {prefix instance block_prefix} $pins_over_blocks {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[string match $prefix* [$bterm getName]] && [llength [$net getITerms]] == 1} {
      $net setDoNotTouch 1
      incr direct_nets
    }
  }
}
puts "Pins: $direct_nets box-test nets wired straight to their slice pins"

dict set straps(M6) offset [north_m6_offset $core_y0 $slice_top $core_y1]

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
set tag_y0 [expr {$macro_y + $data_height - $tag_height - ($pairs - 1) * $tag_pitch - [dict get $straps(M6) pitch]}]
foreach inst $tags index [lsearch -all $tags *] {
  set column [expr {$index / $pairs}]
  if {$index % $pairs == 0} {
    set y [across_m6_strap $tag_y0]
  } else {
    set y [across_m6_strap [expr {$y + $tag_height + $closed}]]
  }
  if {$y + $tag_height > $macro_y + $data_height + 1e-6} {
    flow_fail [format "tag [$inst getName] ends at %.2f um, above the data macros' top at %.2f um" \
      [expr {$y + $tag_height}] [expr {$macro_y + $data_height}]]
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

set strip_top [expr {$core_y0 + $strip_height}]
save_regions [list \
  "north"        $core_x0 $slice_top $core_x1 $core_y1 \
  "slice row"    $core_x0 $band_top $core_x1 $slice_top \
  "band west"    $core_x0 $strip_top $west_end $band_top \
  "band middle"  $west_end $strip_top $east_start $band_top \
  "band east"    $east_start $strip_top $core_x1 $band_top \
  "south strip"  $core_x0 $core_y0 $core_x1 $strip_top]

# Placement groups
# Parts of one area are stacked as stripes of whole rows, each as tall as its
# share of the area. The band centre lies above the tags, midway between the
# slices and the banks.
set strip_x1 [snap $west_end $core_x0 $site_width]
set strip_x0 [expr {$core_x0 + ceil(($east_start - $core_x0) / $site_width - 1e-6) * $site_width}]
set row_box [dict create \
  "strip west"   [list $core_x0 $core_y0 $strip_x1 $strip_top] \
  "strip east"   [list $strip_x0 $core_y0 $core_x1 $strip_top]]
set centre_y0 [expr {$macro_y + $data_height + $macro_halo}]
if {[dict exists $group_area "band centre"]} {
  set centre_width [expr {[dict get $group_area "band centre"] / $strip_density / ($band_top - $centre_y0)}]
  set centre_x0 [snap [expr {($core_x0 + $core_x1 - $centre_width) / 2.0}] $core_x0 $site_width]
  dict set row_box "band centre" [list $centre_x0 $centre_y0 [expr {$core_x0 + $core_x1 - $centre_x0}] $band_top]
}

# The band top is a strip of whole rows under the slices, split by slice, so
# that each relay register stands under its own slice's pins.
set slice_x [dict create]
foreach inst $slices {
  lassign [$inst getLocation] origin_x origin_y
  dict set slice_x [$inst getName] [list [microns $origin_x] [expr {[microns $origin_x] + $slice_width}]]
}
if {[dict exists $group_area "band top"]} {
  set top_height [expr {ceil([dict get $group_area "band top"] / $relay_density / $row_width / $row_height) * $row_height}]
  dict set row_box "band top" [list $core_x0 [expr {$band_top - $top_height}] $core_x1 $band_top]
}
if {[dict exists $group_area "band centre"] && [dict exists $row_box "band top"]} {
  lassign [dict get $row_box "band centre"] x0 y0 x1 y1
  dict set row_box "band centre" [list $x0 $y0 $x1 [lindex [dict get $row_box "band top"] 1]]
}

set block [ord::get_db_block]
set filled [dict create]
foreach part $group_parts {
  lassign $part name key area_name area members
  lassign [dict get $row_box $area_name] x0 y0 x1 y1
  if {[dict exists $slice_x $key]} {
    lassign [dict get $slice_x $key] x0 x1
    set x0 [snap $x0 $core_x0 $site_width]
    set x1 [expr {$core_x0 + floor(($x1 - $core_x0) / $site_width + 1e-6) * $site_width}]
    set region_name [string map {" " _} $name]_$key
    set region [odb::dbRegion_create $block $region_name]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $region_name]
    foreach inst $members {
      $group addInst $inst
    }
    puts [format "Groups: %s %d instances at %.2f %.2f %.2f %.2f um, %.0f%% of its rows" \
      $region_name [llength $members] $x0 $y0 $x1 $y1 [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
    continue
  }
  set rows [expr {round(($y1 - $y0) / $row_height)}]
  set before [expr {[dict exists $filled $area_name] ? [dict get $filled $area_name] : 0.0}]
  dict set filled $area_name [expr {$before + $area}]
  set share_low  [expr {$before / [dict get $group_area $area_name]}]
  set share_high [expr {($before + $area) / [dict get $group_area $area_name]}]
  set part_y0 [expr {$y0 + round($share_low * $rows) * $row_height}]
  set part_y1 [expr {$y0 + round($share_high * $rows) * $row_height}]
  set region_name [string map {" " _} $name]_[llength [$block getRegions]]
  set region [odb::dbRegion_create $block $region_name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($part_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($part_y1 * $dbu)}]
  set group [odb::dbGroup_create $region $region_name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Groups: %s (%s) %d instances at %.2f %.2f %.2f %.2f um" \
    $region_name $key [llength $members] $x0 $part_y0 $x1 $part_y1]
}

# ------------------------------------------------------------------------------
# Crossbar rows
# ------------------------------------------------------------------------------

# Each half of the line crossbar is split by bit into as many parts as the
# half has data macros, stacked as stripes of rows above the channel of the
# half's inner macro pair. Each bit's four slice multiplexers then stand
# between the inner pair's faces: at the band's busiest cuts, which cross the
# inner macros, a bit crosses three times (two banks' line outputs from the
# outer pair and the line to the slice on the far side) instead of up to five
# with the parts side by side across the half, where those cuts carried 2,636
# nets on 3,483 free tracks after the tree and the route trials' overflow
# gathered over them (run 034). Left to the placer without rows, the
# multiplexers piled up unevenly above the inner macros (run 027). The cone
# of each output bit is taken back to the banks' line outputs and the select
# registers; drivers shared by many bits (select buffers) stay free.
proc crossbar_cone {net depth} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] > 5} {
      continue
    }
    lappend cells $inst
    if {$depth == 0} {
      continue
    }
    foreach input [$inst getITerms] {
      set source [$input getNet]
      if {![$input isInputSignal] || $source eq "NULL" || [$source getSigType] ne "SIGNAL"} {
        continue
      }
      if {[string match $::bank_line_pattern [$source getName]]} {
        continue
      }
      lappend cells {*}[crossbar_cone $source [expr {$depth - 1}]]
    }
  }
  return $cells
}

set crossbar_nets {}
foreach net [$block getNets] {
  if {[regexp $crossbar_line_pattern [$net getName] -> index]} {
    lappend crossbar_nets [list $index $net]
  }
}
if {[llength $crossbar_nets] == 0} {
  flow_fail "no crossbar line nets match $crossbar_line_pattern"
}
set line_bits [expr {[llength $crossbar_nets] / [llength $slices]}]
set half_bits [expr {$line_bits / 2}]
set crossbar_parts [dict create]
set crossbar_area [dict create low 0.0 high 0.0]
foreach pair [lsort -integer -index 0 $crossbar_nets] {
  lassign $pair index net
  set bit  [expr {$index % $line_bits}]
  set half [expr {$bit < $half_bits ? "low" : "high"}]
  set part [expr {($bit % $half_bits) * $banks / $half_bits}]
  foreach inst [crossbar_cone $net 4] {
    if {[$inst getGroup] ne "NULL" || [dict exists $crossbar_parts member [$inst getName]]} {
      continue
    }
    dict set crossbar_parts member [$inst getName] 1
    dict lappend crossbar_parts "$half $part" $inst
    dict set crossbar_area $half [expr {[dict get $crossbar_area $half] + [area_of [$inst getMaster]]}]
  }
}

set crossbar_y0 [expr {$macro_y + $data_height + $macro_halo}]
set inner_channel_x [expr {([lindex $west_positions 2] + $data_width + [lindex $west_positions 3]) / 2.0}]
foreach half {low high} x0 [list $core_x0 $strip_x0] x1 [list $strip_x1 $core_x1] \
    centre [list $inner_channel_x [expr {$core_x0 + $core_x1 - $inner_channel_x}]] {
  set width [expr {($x1 - $x0) / $banks}]
  set height [expr {ceil([dict get $crossbar_area $half] / $crossbar_density / $width / $banks / $row_height) * $row_height}]
  set part_x0 [snap [expr {$centre - $width / 2.0}] $core_x0 $site_width]
  set part_x1 [snap [expr {$centre + $width / 2.0}] $core_x0 $site_width]
  for {set part 0} {$part < $banks} {incr part} {
    if {![dict exists $crossbar_parts "$half $part"]} {
      flow_fail "crossbar part $half $part has no cells"
    }
    set members [dict get $crossbar_parts "$half $part"]
    set part_y0 [expr {$crossbar_y0 + $part * $height}]
    set part_y1 [expr {$part_y0 + $height}]
    set region_name crossbar_${half}_$part
    set region [odb::dbRegion_create $block $region_name]
    odb::dbBox_create $region [expr {round($part_x0 * $dbu)}] [expr {round($part_y0 * $dbu)}] \
      [expr {round($part_x1 * $dbu)}] [expr {round($part_y1 * $dbu)}]
    set group [odb::dbGroup_create $region $region_name]
    set area 0.0
    foreach inst $members {
      $group addInst $inst
      set area [expr {$area + [area_of [$inst getMaster]]}]
    }
    puts [format "Groups: %s %d instances at %.2f %.2f %.2f %.2f um, %.0f%% of its rows" \
      $region_name [llength $members] $part_x0 $part_y0 $part_x1 $part_y1 \
      [expr {100.0 * $area / (($part_x1 - $part_x0) * $height)}]]
  }
}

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
