# ------------------------------------------------------------------------------
# cts_slices.tcl : slice clock branches balanced to the top's registers
# ------------------------------------------------------------------------------

# Each slice's clock pin gets a branch of its own off the root, and the top's
# register tree is then delayed, or the branches are, until the slices' flops
# (pin arrival plus the slice's own mean insertion) meet the top's mean
# register arrival at SS_aged.

source $slice_dir/5_1_cts.latency.tcl
set root_net [$block findNet clknet_port_core_clk]

# Loads of the root net that lead to the top's own registers
set register_entry {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_entry $iterm
  }
}
set register_feed $root_net
set branch_feed $root_net

set slice_index 0
foreach {iterm net_name} $slice_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  add_clock_buffer clkbuf_slice_$slice_index $clock_root_buffer $root_net [list $iterm] $pin_x $pin_y
  incr slice_index
}
join_regions
legalize
estimate_parasitics -placement
repair_clock_nets
join_regions
legalize
estimate_parasitics -placement

# A delay buffer beside the feed's driver takes the given loads.
proc insert_delay {feed_net name loads} {
  set location [[driver_of $feed_net] getLocation]
  set inst [add_clock_buffer $name $::clock_root_buffer $feed_net $loads {*}$location]
  return [list [[ord::get_db_block] findNet [string map {clkbuf clknet} $name]] [$inst findITerm A]]
}

proc input_loads {net {except {}}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $except} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The arrival helper answers in seconds, mean_clock_arrival in the session's ps.
proc pin_arrival_ps {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [expr {1e12 * [dict get $times core_clk SS_aged]}]
}

set ::clock_tree_built 1
set delay_index 0
for {set round 0} {$round < 24} {incr round} {
  estimate_parasitics -placement
  set top_mean [mean_clock_arrival core_clk SS_aged]
  set slice_sum 0.0
  foreach inst_name $slice_instances {
    set slice_sum [expr {$slice_sum + [pin_arrival_ps $inst_name/core_clk]}]
  }
  set slice_mean [expr {$slice_sum / [llength $slice_instances] + $slice_mean_latency_ps}]
  set difference [expr {$slice_mean - $top_mean}]
  puts [format "Clock tree: top registers at %.1f ps, slice registers at %.1f ps (%.1f ps inside the slice)" \
    $top_mean $slice_mean $slice_mean_latency_ps]
  if {abs($difference) < $balance_tolerance_ps || ($round > 0 && $difference * $last_difference < 0)} {
    break
  }
  set last_difference $difference
  if {$difference > 0} {
    if {$register_feed eq $root_net} {
      lassign [insert_delay $root_net clkbuf_delay_$delay_index $register_entry] register_feed input
      set register_entry [list $input]
    } else {
      lassign [insert_delay $register_feed clkbuf_delay_$delay_index [input_loads $register_feed]] register_feed input
    }
  } else {
    if {$branch_feed eq $root_net} {
      set loads [input_loads $root_net $register_entry]
    } else {
      set loads [input_loads $branch_feed]
    }
    lassign [insert_delay $branch_feed clkbuf_delay_$delay_index $loads] branch_feed input
  }
  incr delay_index
}
join_regions
legalize
estimate_parasitics -placement
puts "Clock tree: $delay_index delay buffers balance the slices"
