# ------------------------------------------------------------------------------
# scan.tcl : scan flop swap, chain stitching and lockup latches
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/procs.tcl

source flow/$level.cfg.tcl
set_thread_count $::env(THREADS)

load_design $build_dir/4_2_place.odb

read_constraints $sdc_func $build_dir/4_3_scan.sdc.log
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [master_of $inst]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [master_of $inst]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [master_of $inst]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc signal_pin {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_xy {object} {
  if {[string match "*dbBTerm*" $object]} {
    lassign [$object getFirstPinLocation] found x y
  } else {
    lassign [$object getAvgXY] found x y
  }
  return [list $x $y]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock root of a net: the input port reached back through repeaters and
# clock gates, or "" for a net that logic drives.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [master_of $inst]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[lindex [signal_pin $inst INPUT] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A flop receives a crossing when a flop of another clock domain lies in the
# logic cone of its D input. A cone too large to search counts as one.
proc receives_crossing {flop domain} {
  set queue [list [[$flop findITerm D] getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    if {[dict size $seen] > 50000} {
      return 1
    }
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      if {[clock_root [[$inst findITerm CLK] getNet]] ne $domain} {
        return 1
      }
    } elseif {![[$inst getMaster] isBlock]} {
      foreach iterm [signal_pin $inst INPUT] {
        lappend queue [$iterm getNet]
      }
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------

# Each DFFHQN becomes the SDFH of the same drive and flavor, under the same
# name and on the same D, CLK and QN nets. Flops with an asynchronous reset
# have no scan twin and stay out of the chains.
set db [ord::get_db]
set flops {}
set swap_count [dict create]
foreach inst [instances_of DFFHQNx*] {
  set name [$inst getName]
  set plain [master_of $inst]
  regsub {^DFFHQN} $plain SDFH twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    flow_fail "$name: no scan twin $twin_name for $plain"
  }
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set group [$inst getGroup]

  # The twin keeps the flop's placement group. Without it the fill buffer's
  # registers left their rows at the next legalization (run 029).
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  lappend flops $flop
  dict incr swap_count "$plain -> $twin_name"
}
if {[llength $flops] == 0} {
  flow_fail "no DFFHQN flops to swap"
}
set unswapped [llength [instances_of DFF*]]
puts "Swapped [llength $flops] flops, [llength [instances_of DFFASRHQN*]] with asynchronous reset kept"

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  flow_fail "no scan_en port"
}
set scan_en_net [$scan_en_port getNet]

foreach flop $flops {
  [$flop findITerm SE] connect $scan_en_net
}

# Synthesis ties each clock gate's test enable low, and the tie cell goes
# with the last pin that it holds.
set ties_removed 0
set clock_gates [instances_of ICG*]
foreach gate $clock_gates {
  set pin [$gate findITerm SE]
  set tie_net [$pin getNet]
  $pin disconnect
  $pin connect $scan_en_net
  if {$tie_net eq "NULL" || [llength [$tie_net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $tie_net]
  if {$driver ne "" && [string match TIE* [master_of [$driver getInst]]] && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tie_net
    incr ties_removed
  }
}
puts "Scan enable on [llength $flops] flops and [llength $clock_gates] clock gates, $ties_removed tie cells removed"

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

set domains [dict create]
foreach flop $flops {
  set root [clock_root [[$flop findITerm CLK] getNet]]
  if {$root eq ""} {
    flow_fail "[$flop getName] has no clock from a port"
  }
  dict lappend domains $root $flop
}
dict for {root members} $domains {
  puts "Domain $root: [llength $members] flops"
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

# A chain starts at its scan_in port. Where the netlist already takes the port
# to a hardened block's scan input, the port's repeaters are removed and the
# segment ends at that pin. Otherwise it ends at the scan_out port, whose tie
# cell is removed and which the last flop drives through its port buffer.
#
# With scan_segment_after_blocks set (the top), the segment of a chain that
# runs through blocks follows the last block instead: it starts at the net
# that the block's scan output drives and ends at the first load of that net
# on its way to the scan_out port. The first block's scan input then stays on
# its scan_in port, as in the RTL, which the equivalence check compares (the
# top of run 018 had the segment ahead of u_slice0 and 8 of its macro inputs
# differed).
proc block_of_scan_out {out_port} {
  set driver [lindex [scan_out_source $out_port] 0]
  if {$driver ne "" && [[[$driver getInst] getMaster] isBlock]} {
    return $driver
  }
  return ""
}

proc block_domain {block_inst domains} {
  foreach iterm [$block_inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $domains [clock_root [$iterm getNet]]]} {
      return [clock_root [$iterm getNet]]
    }
  }
  flow_fail "[$block_inst getName] has no clock of a scan domain"
}

set after_blocks [expr {[info exists scan_segment_after_blocks] && $scan_segment_after_blocks}]
set segments {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    flow_fail "chain $chain has no scan_in or scan_out port"
  }

  set exit [expr {$after_blocks ? [block_of_scan_out $out_port] : ""}]
  if {$exit ne ""} {
    set block_net [$exit getNet]
    set loads [net_loads $block_net]
    if {[llength $loads] > 1} {
      flow_fail "[[$exit getInst] getName]/[[$exit getMTerm] getName] fans out to [llength $loads] pins"
    }
    if {[llength $loads] == 1} {
      set end_pin [lindex $loads 0]
    } else {
      # The block drives the port itself.
      set end_pin $out_port
    }
    $end_pin disconnect
    set block_inst [$exit getInst]
    lappend segments [dict create chain $chain domain [block_domain $block_inst $domains] start $block_net \
      start_xy [pin_xy $exit] end_pin $end_pin end_xy [pin_xy $out_port] tie ""]
    puts "Chain $chain: [$block_inst getName]/[[$exit getMTerm] getName] to scan_out\[$chain\]"
    continue
  }

  set repeaters {}
  set net [$in_port getNet]
  set entry ""
  while {[llength [net_loads $net]] > 0} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} {
      flow_fail "scan_in\[$chain\] fans out to [llength $loads] pins"
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isBlock]} {
      set entry [lindex $loads 0]
      break
    }
    if {![is_repeater $inst] || [is_inverter $inst]} {
      flow_fail "scan_in\[$chain\] reaches [$inst getName] ([master_of $inst])"
    }
    lappend repeaters $inst
    set net [[lindex [signal_pin $inst OUTPUT] 0] getNet]
  }

  if {$entry ne ""} {
    $entry disconnect
    foreach repeater $repeaters {
      set output [[lindex [signal_pin $repeater OUTPUT] 0] getNet]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $output
    }
    set block_inst [$entry getInst]
    set domain [block_domain $block_inst $domains]
    lappend segments [dict create chain $chain domain $domain start [$in_port getNet] \
      start_xy [pin_xy $in_port] end_pin $entry end_xy [pin_xy $entry] tie ""]
    puts "Chain $chain: scan_in\[$chain\] to [$block_inst getName]/[[$entry getMTerm] getName], [llength $repeaters] repeaters removed"
    continue
  }

  lassign [scan_out_source $out_port] driver net
  if {$driver eq ""} {
    flow_fail "scan_out\[$chain\] has no driver"
  }
  set inst [$driver getInst]
  if {![string match TIE* [master_of $inst]]} {
    flow_fail "scan_out\[$chain\] is driven by [$inst getName] ([master_of $inst]), not by a tie cell"
  }
  if {[llength [net_loads $net]] != 1} {
    flow_fail "the tie cell of scan_out\[$chain\] drives [llength [net_loads $net]] pins"
  }
  lappend segments [dict create chain $chain domain "" start [$in_port getNet] \
    start_xy [pin_xy $in_port] end_pin [lindex [net_loads $net] 0] end_xy [pin_xy $out_port] tie $inst]
}

# Segments that enter a block scan the block's own domain. The others share
# the one domain that no block takes.
set used {}
foreach segment $segments {
  lappend used [dict get $segment domain]
}
set remaining {}
foreach root [dict keys $domains] {
  if {$root ni $used} {
    lappend remaining $root
  }
}
if {"" in $used && [llength $remaining] != 1} {
  flow_fail "the chains that end at a port need exactly one domain of their own, found [llength $remaining] ($remaining)"
}
set assigned {}
foreach segment $segments {
  if {[dict get $segment domain] eq ""} {
    dict set segment domain [lindex $remaining 0]
  }
  lappend assigned $segment
}
set segments $assigned

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Each domain's flops are cut into one horizontal stripe per chain, equal in
# count. A chain crosses its stripe in bands of eight rows, alternating in
# direction, from the side of its start pin towards its end pin. An odd band
# count leaves it on the far side.
set band_height [expr {round(2.16 * [$block getDbUnitsPerMicron])}]

# Points given as {id x y} in the stripe's order: bands alternating in
# direction, the first from the start pin's side and the last towards the end
# pin's, so that the count of bands is odd when the pins stand on opposite
# sides and even when on the same side. The top's own segment starts at slice
# 3 and ends at the east edge, and with the first band always run from the
# west it began with 400 um of wire to the ray distribution (run 029).
proc serpentine_order {placed start_xy end_xy band_height} {
  set placed [lsort -integer -index 2 $placed]
  set y_low [lindex $placed 0 2]
  set y_high [lindex $placed end 2]
  set xs [lmap entry $placed {lindex $entry 1}]
  set x_middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set start_east [expr {[lindex $start_xy 0] > $x_middle}]
  set end_east [expr {[lindex $end_xy 0] > $x_middle}]
  set bands [expr {max(1, round(double($y_high - $y_low) / $band_height))}]
  if {($bands % 2 == 0) != ($start_east == $end_east)} {
    incr bands
  }
  set height [expr {double($y_high - $y_low + 1) / $bands}]
  for {set band 0} {$band < $bands} {incr band} {
    set rows($band) {}
  }
  foreach entry $placed {
    set band [expr {min($bands - 1, int(([lindex $entry 2] - $y_low) / $height))}]
    lappend rows($band) $entry
  }

  set from_top [expr {[lindex $start_xy 1] > ($y_low + $y_high) / 2}]
  set order {}
  for {set step 0} {$step < $bands} {incr step} {
    set band [expr {$from_top ? $bands - 1 - $step : $step}]
    set direction [expr {($step % 2 == 0) != $start_east ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 1 $rows($band)] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

proc stripe_order {members start_xy end_xy band_height} {
  set placed {}
  foreach flop $members {
    lappend placed [list $flop {*}[center_of $flop]]
  }
  return [serpentine_order $placed $start_xy $end_xy $band_height]
}

# Clock gate of a flop: the clock gate reached back from its clock pin
# through repeaters, or "" for a flop on the ungated tree.
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [master_of $inst]]} {
      return [$inst getName]
    } elseif {[is_repeater $inst]} {
      set net [[lindex [signal_pin $inst INPUT] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops behind different clock gates see the skew between the gates' branches,
# and a scan hop between two of them needed a hold cell four times in five,
# against none between flops on one leaf (3,005 of 3,826 and 0 of 2,009 hops
# in the slice's tree of run 012). A stripe is therefore crossed gate group by
# gate group: the groups follow each other in the stripe's order of their
# centres, and each group is crossed in bands of its own.
# Where the level's settings give scan_group_tile_um, a gate group is cut
# into square tiles of that size, so that no hop runs the width of a group
# that spreads across the band (run 031: 387 hops over 20 um, about 22 mm of
# wire and 2,736 repair buffers on the top's scan flops).
proc gated_stripe_order {members start_xy end_xy band_height} {
  global scan_group_tile_um
  set tile 0
  if {[info exists scan_group_tile_um]} {
    set tile [expr {round($scan_group_tile_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  set groups [dict create]
  foreach flop $members {
    set key [clock_gate_of $flop]
    if {$tile > 0} {
      lassign [center_of $flop] x y
      lappend key [expr {$x / $tile}] [expr {$y / $tile}]
    }
    dict lappend groups $key $flop
  }
  set centres {}
  dict for {gate flops} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      lassign [center_of $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend centres [list $gate [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  }
  set order {}
  foreach gate [serpentine_order $centres $start_xy $end_xy $band_height] {
    lappend order {*}[stripe_order [dict get $groups $gate] $start_xy $end_xy $band_height]
  }
  return $order
}

set orders [dict create]
dict for {root members} $domains {
  set chains {}
  foreach segment $segments {
    if {[dict get $segment domain] eq $root} {
      lappend chains [list [dict get $segment chain] [lindex [dict get $segment start_xy] 1]]
    }
  }
  if {[llength $chains] == 0} {
    flow_fail "no chain for the [llength $members] flops of $root"
  }

  # Stripes from north to south go to the chains whose start pins lie
  # furthest north.
  set chains [lsort -integer -decreasing -index 1 $chains]
  set by_y {}
  foreach flop $members {
    lappend by_y [list $flop [lindex [center_of $flop] 1]]
  }
  set by_y [lsort -integer -decreasing -index 1 $by_y]
  set count [llength $chains]
  set total [llength $by_y]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    set stripe_flops {}
    foreach entry [lrange $by_y $first $last] {
      lappend stripe_flops [lindex $entry 0]
    }
    set chain [lindex $chains $stripe 0]
    foreach segment $segments {
      if {[dict get $segment chain] == $chain} {
        dict set orders $chain [gated_stripe_order $stripe_flops [dict get $segment start_xy] [dict get $segment end_xy] $band_height]
      }
    }
  }
}

# The flop that ends a segment drives a port, a latch or another block, so it
# must not be the first flop behind a crossing. Such a flop trades places
# with the nearest one that is not.
foreach segment $segments {
  set chain [dict get $segment chain]
  set order [dict get $orders $chain]
  set root [dict get $segment domain]
  set position [expr {[llength $order] - 1}]
  while {$position >= 0 && [receives_crossing [lindex $order $position] $root]} {
    incr position -1
  }
  if {$position < 0} {
    flow_fail "chain $chain holds only flops that receive a crossing"
  }
  if {$position < [llength $order] - 1} {
    set moved [lindex $order $position]
    puts "Chain $chain: [[lindex $order end] getName] receives a crossing, [$moved getName] ends the chain"
    set order [concat [lreplace $order $position $position] [list $moved]]
    dict set orders $chain $order
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# The slice is placed four times, and the hop from one placement to the next
# sees the skew of two tree branches. A latch open while the clock is low
# holds each scan_out for the half cycle after the edge.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups {}
foreach segment $segments {
  set chain [dict get $segment chain]
  set net [dict get $segment start]
  set link 0
  foreach flop [dict get $orders $chain] {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_link$link"]
      [$flop findITerm QN] connect $net
      incr link
    }
  }

  set end_pin [dict get $segment end_pin]
  set tie [dict get $segment tie]
  if {$tie eq ""} {
    $end_pin connect $net
    continue
  }
  set tie_net [$end_pin getNet]
  odb::dbInst_destroy $tie
  if {$level eq "trs_slice"} {
    set root_net [[$block findBTerm [dict get $segment domain]] getNet]
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    lassign [[$end_pin getInst] getLocation] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    [$lockup findITerm D] connect $net
    [$lockup findITerm CLK] connect $root_net
    [$lockup findITerm Q] connect $tie_net
    lappend lockups $lockup
  } else {
    $end_pin disconnect
    $end_pin connect $net
    odb::dbNet_destroy $tie_net
  }
}
puts "Stitched [llength $segments] chains with [llength $lockups] lockup latches"

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Repair alone gives the enable about one buffer for every two pins, because
# it does not cluster the loads by place. The tree is built here from compact
# clusters of equal count, and repair only finishes it.
proc clusters {pins size} {
  set placed {}
  foreach pin $pins {
    lappend placed [list $pin {*}[pin_xy $pin]]
  }
  set groups [expr {($size - 1 + [llength $placed]) / $size}]
  set columns [expr {max(1, round(sqrt($groups)))}]
  set placed [lsort -integer -index 1 $placed]
  set result {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $placed] / $columns}]
    set last [expr {($column + 1) * [llength $placed] / $columns - 1}]
    set stack [lsort -integer -index 2 [lrange $placed $first $last]]
    for {set start 0} {$start < [llength $stack]} {incr start $size} {
      set group {}
      foreach entry [lrange $stack $start [expr {$start + $size - 1}]] {
        lappend group [lindex $entry 0]
      }
      lappend result $group
    }
  }
  return $result
}

proc buffer_group {net loads master tree_level index} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach load $loads {
    lassign [pin_xy $load] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${tree_level}_$index"]
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "scan_enable_${tree_level}_$index"]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [lindex [signal_pin $buffer INPUT] 0] connect $net
  [lindex [signal_pin $buffer OUTPUT] 0] connect $output
  return [lindex [signal_pin $buffer INPUT] 0]
}

set loads {}
foreach iterm [net_loads $scan_en_net] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend loads $iterm
  }
}
set enable_buffers 0
set tree_level 0
foreach {master_name size} {BUFx6f_ASAP7_75t_L 20 BUFx8_ASAP7_75t_L 8 BUFx8_ASAP7_75t_L 8 BUFx8_ASAP7_75t_L 8} {
  if {[llength $loads] <= $size} {
    break
  }
  set inputs {}
  set index 0
  foreach group [clusters $loads $size] {
    lappend inputs [buffer_group $scan_en_net $group [$db findMaster $master_name] $tree_level $index]
    incr index
  }
  incr enable_buffers $index
  set loads $inputs
  incr tree_level
}
puts "Scan enable tree: $enable_buffers buffers in $tree_level levels"

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

# The enable is held by case analysis in both modes, and repair leaves a
# constant net unbuffered, so the hold is lifted while its tree is finished.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# The scan twins are wider than the flops they replace. Where the rows are
# already full, as in the corners of the slice's port band, legalization
# pushes cells out by up to 40 um, and improve_placement pulls the stretched
# nets back in. On the top it spreads the repeaters of long nets instead, so
# its result is kept only where it lowers the count of slew violations. A
# second round of repair and legalization only moves more cells out again.
detailed_placement -max_displacement {60 60}
estimate_parasitics -placement
set legal_slew [sta::max_slew_violation_count]
set legal_places {}
foreach inst [$block getInsts] {
  lappend legal_places $inst [$inst getOrient] [$inst getLocation]
}

improve_placement
estimate_parasitics -placement
set improved_slew [sta::max_slew_violation_count]
if {$improved_slew > $legal_slew} {
  foreach {inst orient location} $legal_places {
    $inst setOrient $orient
    $inst setLocation {*}$location
  }
  puts "improve_placement undone: $improved_slew slew violations against $legal_slew after legalization"
} else {
  puts "improve_placement kept: $improved_slew slew violations against $legal_slew after legalization"
}
check_legal_placement $build_dir/4_3_scan.check_placement.rpt
global_connect
check_supplies {VDD VSS}

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

# Each chain is traced again from the netlist, through the repeaters that
# repair added and through the blocks, so that the lists below show what was
# built rather than what was intended.
proc scan_successors {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list $bterm port $inverted]
    }
  }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [master_of $inst]] && $pin eq "SI"} {
      lappend found [list $iterm flop $inverted]
    } elseif {[string match DLL* [master_of $inst]] && $pin eq "D"} {
      lappend found [list $iterm latch $inverted]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list $iterm block $inverted]
    } elseif {[is_repeater $inst]} {
      set output [[lindex [signal_pin $inst OUTPUT] 0] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_successors $output [expr {$inverted ^ [is_inverter $inst]}]]
      }
    }
  }
  return $found
}

# Names are written without the database's escapes, as simulators read them.
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

set list_file [open $build_dir/4_3_scan.chain_list w]
puts $list_file [join {chain position kind name cell inversions clock} "\t"]
set traced 0
set chain_rows {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set rows [list [list $chain 0 port [$port getName] - 0]]
  set flop_count 0
  set latch_count 0
  set inversions 0
  set blocks {}
  set first ""
  set last ""
  while 1 {
    set next [scan_successors $net 0]
    if {[llength $next] != 1} {
      flow_fail "chain $chain: [llength $next] scan successors on net [$net getName]"
    }
    lassign [lindex $next 0] object kind inverted
    set position [llength $rows]
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        flow_fail "chain $chain ends at [$object getName]"
      }
      lappend rows [list $chain $position port [$object getName] - $inverted]
      incr inversions $inverted
      break
    }
    set inst [$object getInst]
    switch $kind {
      flop {
        incr flop_count
        incr inversions [expr {$inverted + 1}]
        if {$first eq ""} {
          set first $inst
        }
        set last $inst
        lappend rows [list $chain $position flop [plain_name $inst] [master_of $inst] [expr {$inverted + 1}]]
        set net [[$inst findITerm QN] getNet]
      }
      latch {
        incr latch_count
        incr inversions $inverted
        lappend rows [list $chain $position latch [plain_name $inst] [master_of $inst] $inverted]
        set net [[$inst findITerm Q] getNet]
      }
      block {
        set pin [[$object getMTerm] getName]
        if {![regexp {^scan_in\[([0-9]+)\]$} $pin -> block_chain]} {
          flow_fail "chain $chain enters [$inst getName] at $pin"
        }
        incr inversions $inverted
        lappend blocks "[$inst getName]:$block_chain"
        lappend rows [list $chain $position block [plain_name $inst] "[master_of $inst]:$block_chain" $inverted]
        set net [[$inst findITerm "scan_out\[$block_chain\]"] getNet]
      }
    }
    if {$net eq "NULL"} {
      flow_fail "chain $chain stops at [$inst getName]"
    }
  }
  if {$first eq ""} {
    flow_fail "chain $chain holds no flop"
  }
  set root [clock_root [[$first findITerm CLK] getNet]]
  foreach row $rows {
    puts $list_file [join [concat $row [list $root]] "\t"]
  }
  incr traced $flop_count
  lappend chain_rows [list $chain $root $flop_count $latch_count $inversions [join $blocks " "] [plain_name $first] [plain_name $last]]
}
close $list_file

if {$traced != [llength $flops]} {
  flow_fail "the chains hold $traced flops of [llength $flops] swapped"
}

# ------------------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------------------

set report [open $build_dir/4_3_scan.chains w]
puts $report "Scan chains of $level"
puts $report ""
puts $report [format "%-5s %-8s %6s %7s %10s  %-40s %-40s %s" chain clock flops latches inversions "first flop" "last flop" "through blocks"]
foreach row $chain_rows {
  lassign $row chain root flop_count latch_count inversions blocks first last
  puts $report [format "%-5s %-8s %6d %7d %10d  %-40s %-40s %s" $chain $root $flop_count $latch_count $inversions $first $last [expr {$blocks eq "" ? "-" : $blocks}]]
}
puts $report ""
puts $report "Flops swapped: [llength $flops]"
dict for {swap count} $swap_count {
  puts $report [format "  %-50s %6d" $swap $count]
}
puts $report "Flops left out of the chains: $unswapped (no scan twin)"
puts $report "Clock gates on scan_en: [llength $clock_gates]"
puts $report "Lockup latches: [llength $lockups]"
close $report
puts [exec cat $build_dir/4_3_scan.chains]

write_db $build_dir/4_3_scan.odb
