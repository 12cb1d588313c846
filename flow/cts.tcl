# ------------------------------------------------------------------------------
# cts.tcl : clock tree, post-tree timing repair and legalization
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/procs.tcl
source flow/regions.tcl

source flow/$level.cfg.tcl
set_thread_count $::env(THREADS)

set cts_input    [env_or CTS_INPUT 4_3_scan]
set trunk_layers [env_or TRUNK_LAYERS {M5 M6}]

load_design $build_dir/$cts_input.odb

# The south reserve's stripes make room for the hold cells at the pins.
if {[info exists south_reserve]} {
  set reserve_stripes 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
      odb::dbBlockage_destroy $blockage
      incr reserve_stripes
    }
  }
  puts "South reserve: $reserve_stripes stripes taken out"
}

read_constraints $sdc_func $build_dir/5_1_cts.sdc.log

# Scan enable is free here, as in placement, so that shift paths get hold repair.
foreach port [get_ports -quiet scan_en] {
  unset_case_analysis $port
}

set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# far from their flops. Their clock pins are taken off before the tree is
# built and hung on the register tree afterwards.
set macro_clock_pins {}
set slice_clock_pins {}
foreach inst [block_instances] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[[$inst getMaster] getName] eq "trs_slice"} {
      lappend slice_clock_pins $iterm [[$iterm getNet] getName]
    } else {
      lappend macro_clock_pins $iterm [[$iterm getNet] getName]
    }
    $iterm disconnect
  }
}
puts "Clock tree: [expr {[llength $macro_clock_pins] / 2}] SRAM and [expr {[llength $slice_clock_pins] / 2}] slice clock pins held off the tree"

# ------------------------------------------------------------------------------
# Clock gate cloning
# ------------------------------------------------------------------------------

# On a level with a clock gate master in its settings (the slice), each gate
# drives its registers without a tree of its own, so that a gated register
# sits one gate below the leaf level, as an ungated one sits one leaf buffer
# below it. With a tree under each gate, the gated registers came two buffers
# deeper, and the tree builder delayed every other branch by up to four
# buffers to match (run 022: 239.5 to 353.4 ps). A gate whose registers
# exceed a leaf cluster is cloned, one copy for each part.
proc split_by_location {pins size span} {
  set xs {}
  set ys {}
  set points {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    lappend points [list $iterm $x $y]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $pins]
  if {$count <= $size && $width + $height <= $span} {
    return [list $pins]
  }
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set first [expr {max(1, round($count * double($parts / 2) / $parts))}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
                 [split_by_location [lrange $sorted $first end] $size $span]]
}

set gate_nets   {}
set gate_clones 0
set dbu         [$block getDbUnitsPerMicron]
if {[info exists clock_gate_master]} {
  set gate_master [[ord::get_db] findMaster $clock_gate_master]
  foreach gate [instances_of ICG*] {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set index 0
    foreach part [split_by_location $loads $clock_gate_part_size [expr {$clock_gate_part_um * $dbu}]] {
      if {$index == 0} {
        set copy $gate
        set part_net $net
        $gate swapMaster $gate_master
      } else {
        set copy [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$index"]
        set part_net [odb::dbNet_create $block "[$net getName]_clone_$index"]
        $part_net setSigType CLOCK
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        [$copy findITerm GCLK] connect $part_net
        foreach iterm $part {
          $iterm disconnect
          $iterm connect $part_net
        }
        incr gate_clones
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $part {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
      $copy setPlacementStatus PLACED
      lappend gate_nets [$part_net getName]
      incr index
    }
  }
}
puts "Clock tree: [llength $gate_nets] gate nets, $gate_clones of them on clones"

# A cell that finds no site within the legalizer's default reach (about
# 27 um) after the tree's buffers joined its rows leaves its placement region,
# if it has one, and gets 100 um. On the top, fill_data[71] found no site
# beside the fill strips (DPL-0036, run 035).
proc legalize_or_release {args} {
  utl::teeStringBegin
  set failed [catch {legalize {*}$args} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set block [ord::get_db_block]
  set released 0
  foreach line [split $text "\n"] {
    if {![regexp {DPL-0035\]\s+(\S+)} $line -> name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst ne "NULL" && [$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
      incr released
    }
  }
  puts "Legalization: $released cells released from their full regions, legalized again within 100 um"
  legalize -max_displacement {100 100}
}

# Trunk wires are estimated on the lower trunk layer, since the platform's
# average clock wire is almost three times as resistive as M5.
set_wire_rc -clock -layer [lindex $trunk_layers 0]
estimate_parasitics -placement

# Leaf clusters of up to 16 registers within 20 um, unless the level's
# settings in mk/route.mk say otherwise (CTS_LEAF_SIZE, CTS_LEAF_UM).
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set leaf_cluster_size   [env_or CTS_LEAF_SIZE 16]
set leaf_cluster_um     [env_or CTS_LEAF_UM 20]

# With CTS_LEAF_CLUSTERS=0 the tree builder splits the sinks by region
# alone, down to its own leaf size, instead of clustering them first.
set cts_arguments [list -root_buf $clock_root_buffer -buf_list $clock_buffers]
if {[env_or CTS_LEAF_CLUSTERS 1]} {
  lappend cts_arguments -sink_clustering_enable -sink_clustering_size $leaf_cluster_size \
    -sink_clustering_max_diameter $leaf_cluster_um
}
if {[info exists clock_tree_buffer]} {
  lappend cts_arguments -tree_buf $clock_tree_buffer -sink_clustering_buffer $clock_leaf_buffer
}

# The tree builder puts the gates on a tree apart from the ungated registers
# and clusters them as it does macros, four within 50 um unless told.
if {[llength $gate_nets] > 0} {
  set_cts_config -skip_nets $gate_nets -macro_clustering_size $clock_gate_leaf_size \
    -macro_clustering_max_diameter $leaf_cluster_um
}
clock_tree_synthesis {*}$cts_arguments -balance_levels -apply_ndr none

repair_clock_nets
join_regions
if {[info exists tree_legalize_reach_um]} {
  legalize_or_release -max_displacement [list $tree_legalize_reach_um $tree_legalize_reach_um]
} else {
  legalize_or_release
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Repeaters between the clock port and a net
proc tree_depth {net} {
  set depth 0
  set driver [driver_of $net]
  while {$driver ne "" && [is_repeater $driver]} {
    incr depth
    set driver [driver_of [input_net $driver]]
  }
  return $depth
}

# Tree buffers include the delay buffers that balance the branches.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc driven_by_tree {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "" && [is_repeater $driver]}]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DLL)} [[$inst getMaster] getName]]
}

# Leaf nets reached from a net through tree buffers alone. Gated branches are
# left out, since the SRAMs are clocked without a gate.
proc ungated_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[is_register $inst] && [driven_by_tree $net] && $net ni $leaves} {
        lappend leaves $net
      }
    }
  }
  return $leaves
}

# A new buffer between a net and some of its loads, placed for the legalizer
proc add_clock_buffer {name master_name input_net loads x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $output_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

set sram_clock_buffer [expr {[info exists clock_sram_buffer] ? $clock_sram_buffer : "BUFx12_ASAP7_75t_L"}]

# Each SRAM clock pin gets a buffer of its own, fed from the input net of the
# nearest ungated leaf buffer. A regfile's two clock pins add 50 fF: on a leaf
# net they broke the clock transition limit and put the SRAM 45 ps behind the
# latest flop, and on one buffer they still put it 12 ps behind. On the slice
# (a level with an SRAM buffer in its settings) the buffer stands beside the
# leaf buffer and drives the wire to the pin. At the pin, its wire slowed the
# whole input net, and beside the input net's driver it drove 40 um to the
# state regfile (52 ps behind).
set sram_leaf_reach_um 20.0
set clock_leaf_master [expr {[info exists clock_leaf_buffer] ? $clock_leaf_buffer : "BUFx12_ASAP7_75t_L"}]
set sram_index 0
foreach {pin old_net} $macro_clock_pins {
  set inst [$pin getInst]
  set candidates [ungated_leaf_nets [$block findNet $old_net]]
  if {[llength $candidates] == 0} {
    flow_fail "no ungated leaf net below $old_net for [$inst getName]"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $candidates {
    set location [[driver_of $net] getLocation]
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [input_net [driver_of $best]]

  # On the slice the buffer is fed one level above the leaf buffer, beside
  # the buffer of that level. Fed from the leaf buffer's input, the state
  # regfile was clocked 76 ps after the clock gates that its read data
  # enables, which missed setup by 9.5 ps, and the SRAMs were the tree's
  # latest sinks (run 027). A level higher they come about 40 ps earlier,
  # ahead of the flops, as the plan allows. Beside the leaf buffer the wires
  # of the upper level's net ran to each SRAM and slowed that net's flops.
  if {[info exists clock_sram_buffer]} {
    set upper [driver_of $parent]
    lassign [[driver_of $best] getLocation] pin_x pin_y
    if {$upper ne "" && [is_repeater $upper] && [input_net $upper] ne ""} {
      set parent [input_net $upper]
      lassign [$upper getLocation] pin_x pin_y
    }
  }
  set sram_buffer [add_clock_buffer clkbuf_sram_$sram_index $sram_clock_buffer $parent [list $pin] $pin_x $pin_y]
  puts [format "Clock tree: %s/%s clocked from %s, beside %s" [$inst getName] [[$pin getMTerm] getName] \
    [$parent getName] [[driver_of $best] getName]]

  # A pin far from that buffer gets a leaf buffer of its own at the macro.
  # The regfile clock pins (25 fF) read 61 and 87 ps at the end of 48 um of
  # wire against the 60 ps limit on clock nets (run 035).
  lassign [$pin getAvgXY] found macro_pin_x macro_pin_y
  set reach [expr {abs($macro_pin_x - $pin_x) + abs($macro_pin_y - $pin_y)}]
  if {$reach > $sram_leaf_reach_um * $dbu} {
    set sram_net [[$sram_buffer findITerm Y] getNet]
    add_clock_buffer clkbuf_sram_${sram_index}_leaf $clock_leaf_master $sram_net [list $pin] $macro_pin_x $macro_pin_y
    puts [format "Clock tree: %s/%s gets a leaf buffer, %.1f um from its SRAM buffer" [$inst getName] \
      [[$pin getMTerm] getName] [expr {double($reach) / $dbu}]]
  }
  incr sram_index
}

# The port net reaches the root buffers across half the slice, which gives
# 97 ps of transition at the aged corner. A buffer at the pin takes that wire.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set core [$block getCoreArea]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set port_buffer [add_clock_buffer clkbuf_port_[$bterm getName] $clock_root_buffer [$bterm getNet] $loads $x $y]
  }
}

# The tree builder starts the gate tree and the register tree each with a
# root buffer of its own, behind the buffer at the pin and the register
# tree's head. Where the gates drive their registers directly, each root
# buffer is taken out and its loads joined to its input net, which takes one
# stage off every branch and keeps the two trees at the same depth. A level
# with partitions keeps its root buffers: at the top the joined loads left
# the port buffer's net so slow that the slice pins were clocked 631 ps after
# the root (run 029).
if {[llength $gate_nets] > 0 && [llength $slice_clock_pins] == 0} {
  foreach root [$block getInsts] {
    if {![string match clkbuf_0_* [$root getName]] || ![is_repeater $root]} {
      continue
    }
    set input_net  [[$root findITerm A] getNet]
    set output_net [[$root findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    puts "Clock tree: root buffer [$root getName] taken out"
    odb::dbInst_destroy $root
    odb::dbNet_destroy $output_net
  }

  # The register tree's head stands at the centre of its loads, the branch
  # buffers of the south and north halves. The tree builder put it in the
  # middle of the registers, from where the southern branches ran to the
  # middle and back (the latest ungated register came 50 um round). Beside
  # the buffer at the pin it drove a 75 um wire to the northern branch
  # buffers, whose inputs then stood at 92 ps of transition on the extracted
  # wires against 90 ps (run 030), and at 96.7 ps once the head was SLVT
  # (run 032). At the centre each of its wires is about 22 um long, and the
  # port net, which reaches the gate tree's northern branch buffers anyway,
  # passes it on its way.
  foreach head [$block getInsts] {
    if {[string match clkbuf_regs_* [$head getName]]} {
      set sum_x 0
      set sum_y 0
      set loads 0
      foreach iterm [[[$head findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr loads
        }
      }
      if {$loads == 0} {
        flow_fail "the register tree's head [$head getName] drives nothing"
      }
      $head setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
      puts [format "Clock tree: head %s at the centre of its %d loads (%.2f, %.2f) um" [$head getName] $loads \
        [expr {$sum_x / $loads / double($dbu)}] [expr {$sum_y / $loads / double($dbu)}]]
    }
  }

  # The buffer at the pin stays there and drives one root buffer at the
  # centre of the head and the gate tree's branch buffers. Moved two thirds
  # of the way to its nearest load, it left the port's own wire (driven by
  # the constraints' BUFx2) at 63.7 ps on the extracted wires and its far
  # inputs near 60 ps on single-width wire, against the 60 ps limit (run 035
  # and global routes of run 036's trials).
  set sum_x 0
  set sum_y 0
  set loads {}
  foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    flow_fail "the buffer at the clock pin drives nothing"
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  set spine [add_clock_buffer clkbuf_spine_[[[$port_buffer findITerm A] getNet] getName] $clock_tree_buffer \
    [[$port_buffer findITerm Y] getNet] $loads $x $y]
  puts [format "Clock tree: %s at the centre of its %d loads (%.2f, %.2f) um" [$spine getName] [llength $loads] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

  # The tree builder can hang a gate on a branch buffer instead of a leaf
  # buffer. One gate of 778 sat a level higher than the rest, and its eight
  # registers came 30 ps before any other sink (pick_done at 166.7 ps, run
  # 027). Such a gate gets a leaf buffer of its own beside it.
  set gate_depths [dict create]
  foreach gate [instances_of ICG*] {
    dict set gate_depths $gate [tree_depth [[$gate findITerm CLK] getNet]]
  }
  set deepest [tcl::mathfunc::max {*}[dict values $gate_depths]]
  dict for {gate depth} $gate_depths {
    if {$depth < $deepest} {
      set pin [$gate findITerm CLK]
      lassign [$gate getLocation] x y
      add_clock_buffer clkbuf_gate_[$gate getName] $clock_leaf_buffer [$pin getNet] [list $pin] $x $y
      puts "Clock tree: gate [$gate getName] at depth $depth of $deepest gets a leaf buffer"
    }
  }
}

join_regions
legalize_or_release
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Slice branches
# ------------------------------------------------------------------------------

# The top's slices get branches of their own (flow/cts_slices.tcl).
if {[llength $slice_clock_pins] > 0} {
  source flow/cts_slices.tcl
}

# Nets of the tree, from the clock ports through repeaters and clock gates
set tree_nets {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [[$block findBTerm [get_full_name $source]] getNet]
  }
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net in $tree_nets} {
    continue
  }
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([is_repeater $inst] || [string match ICG* [[$inst getMaster] getName]])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Propagated clocks
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc_func $build_dir/5_1_cts.sdc2.log
foreach port [get_ports -quiet scan_en] {
  unset_case_analysis $port
}
estimate_parasitics -placement

set report $build_dir/5_1_cts.rpt
file delete $report
tee -file $report -append -quiet {puts "Before repair"}
tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

set reach {60 60}

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
join_regions
legalize_or_release -max_displacement $reach
estimate_parasitics -placement

# The fakeram inputs need about 50 ps of hold, and the kit's delay cells fix
# that in a fraction of the area of buffer chains. The dont_use list bars every
# *xp* cell, so the delay cells are freed for this step only. HB4xp67 is left
# out because its output broke the 90 ps transition limit on 2,290 nets, and
# the slew repair after each pass buffers the long nets behind the others.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
set instances_before_hold [llength [$block getInsts]]
set hold_margin_ps 10
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 30
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 30
set_dont_use $delay_cells
repair_design -slew_margin 10 -cap_margin 10
set hold_buffers [expr {[llength [$block getInsts]] - $instances_before_hold}]

join_regions
legalize_or_release -max_displacement $reach
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffering
join_regions
legalize_or_release -max_displacement $reach

check_legal_placement $build_dir/5_1_cts.check_placement.rpt
check_macros $macro_orientations

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------

# Trunk nets get double spacing on their layers. The rule is attached after
# repair, because timing repair on a tree built with rules can stop on ODB-0445.
set tech [ord::get_db_tech]
set spacing {}
foreach name $trunk_layers {
  set layer [$tech findLayer $name]
  lappend spacing $name [microns [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -spacing $spacing
set trunk_rule [$block findNonDefaultRule clock_trunk]

set trunk_nets 0
foreach net $tree_nets {
  if {![driven_by_tree $net]} {
    continue
  }
  set loads 0
  set buffer_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[is_repeater [$iterm getInst]]} {
        incr buffer_loads
      }
    }
  }
  if {$loads > 0 && $loads == $buffer_loads} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "Clock tree: rule clock_trunk on $trunk_nets trunk nets"

# The root nets (the port buffer's and the register tree's head's) keep the
# trunk rule. A wider wire is legal only at the LEF's width-table steps
# (0.12 um on M5, 0.16 um on M6) with 0.072 um of spacing; at three times the
# minimum width the router left rect-only errors and spacing markers on them,
# and the port buffer's net was open after the repairs (run 035).

global_connect
check_supplies {VDD VSS}

write_db $build_dir/5_1_cts.odb

# The top balances its own registers to this figure.
if {$level eq "trs_slice"} {
  set channel [open $build_dir/5_1_cts.latency.tcl w]
  puts $channel [format "set slice_mean_latency_ps %.1f" [mean_clock_arrival core_clk SS_aged]]
  close $channel
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set channel [open $report a]
puts $channel "\nAfter repair"
puts $channel "hold cells      $hold_buffers (delay cells, buffers and slew repair after hold)"
puts $channel "trunk nets      $trunk_nets"
puts $channel [format "SLVT cells      %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $channel

tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}
tee -file $report -append -quiet {report_tns -min -digits 1}
tee -file $report -append -quiet {report_clock_latency -scenes SS_aged -digits 1}
tee -file $report -append -quiet {report_clock_skew -setup -scenes SS_aged -digits 1}
tee -file $report -append -quiet {report_clock_skew -hold -scenes FF -digits 1}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20}
tee -file $report -append -quiet {report_checks -corner SS_aged -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
tee -file $report -append -quiet {report_checks -corner FF -path_delay min -group_path_count 5 -digits 1}
