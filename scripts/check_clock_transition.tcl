# ------------------------------------------------------------------------------
# check_clock_transition.tcl : clock-net transition at the aged corner
# ------------------------------------------------------------------------------

proc fail {message} {
  puts "FAIL: $message"
  puts "CLOCK TRANSITION CHECK FAILED"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# OpenSTA only warns about a name that matches nothing or a net that a SPEF
# does not hold, so the messages of each step are kept and judged.
proc logged {step log script} {
  if {[catch {tee -file $log -quiet $script} message]} {
    fail "$step: $message"
  }
  set channel [open $log r]
  set lines {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {not found|no valid objects|ERROR|WARNING} $line]} {
      lappend lines $line
    }
  }
  close $channel
  if {[llength $lines] > 0} {
    puts [join [lrange $lines 0 9] "\n"]
    fail "[llength $lines] messages while $step (see $log)"
  }
}

set database     [setting DB]
set sdc          [setting SDC]
set kit_dir      [setting KIT_DIR]
set platform_dir [setting PLATFORM_DIR]
set report       [setting REPORT]
set limit_ps     [setting LIMIT_PS 60]
set list_count   [setting LIST_COUNT 20]
set placement    [setting PLACEMENT_PARASITICS 0]
set spef         [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set extra_libs   [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]
set work_dir     [file dirname $report]

foreach file [list $database $sdc $kit_dir/kit.tcl {*}$extra_libs] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}
if {$placement ne "1" && ($spef eq "" || ![file readable $spef])} {
  fail "SPEF '$spef' cannot be read (PLACEMENT_PARASITICS=1 times placement's estimate instead)"
}
file mkdir $work_dir

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

suppress_message STA 1212
source $kit_dir/kit.tcl

define_corners SS_aged
foreach vt {LVT RVT SLVT} {
  foreach file $kit_cells(SS_aged,$vt) {
    read_liberty -corner SS_aged $file
  }
}
foreach macro [lsort [array names kit_macro]] {
  read_liberty -corner SS_aged $kit_macro($macro)
}
foreach file $extra_libs {
  read_liberty -corner SS_aged $file
}

if {[catch {read_db $database} message]} {
  fail "$database cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}

# A master with signal pins and no Liberty view would time as a bare load.
set unmodelled {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals > 0 && [get_lib_cells -quiet */[$master getName]] eq ""} {
    lappend unmodelled [$master getName]
  }
}
if {[llength $unmodelled] > 0} {
  fail "no Liberty view of [llength $unmodelled] masters: [lrange $unmodelled 0 9]"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
logged "reading $sdc" $work_dir/clock_transition.sdc.log [list read_sdc $sdc]

set clocks [all_clocks]
if {[llength $clocks] == 0} {
  fail "$sdc defines no clock"
}
foreach clock $clocks {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# Every pin that a clock reaches through buffers, inverters and clock gates,
# the clock ports among them
set clock_pins {}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
if {[llength $clock_pins] == 0} {
  fail "no pin on the network of [join [lmap clock $clocks {get_name $clock}] {, }]"
}

# A sink is a clock input of a cell that passes no clock on: a register,
# latch, macro or block clock pin.
proc is_sink {pin} {
  if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
    return 0
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other direction] eq "output" && [sta::is_clock $other]} {
      return 0
    }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Sinks of each clock
# ------------------------------------------------------------------------------

set sinks [dict create]
set pins_of [dict create]
foreach clock $clocks {
  dict set sinks [get_name $clock] 0
  dict set pins_of [get_name $clock] 0
}
set clocks_at [dict create]
foreach pin $clock_pins {
  set names [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  dict set clocks_at $pin [join $names ,]
  set sink [is_sink $pin]
  foreach name $names {
    dict incr pins_of $name
    if {$sink} {
      dict incr sinks $name
    }
  }
}
dict for {name count} $pins_of {
  puts [format "NOTE: %s reaches %d pins, %d of them register, latch, macro or block clock pins" \
    $name $count [dict get $sinks $name]]
}
dict for {name count} $sinks {
  if {$count == 0} {
    fail "clock $name reaches no register, latch, macro or block clock pin"
  }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$placement eq "1"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate (no SPEF read)"
  puts "NOTE: PLACEMENT_PARASITICS=1, so the wires are placement's estimate and no SPEF is read"
} else {
  logged "reading $spef" $work_dir/clock_transition.spef.log [list read_spef -corner SS_aged $spef]
  set parasitics $spef
}

# Every driver on the network whose net has a load must be annotated.
if {$placement ne "1"} {
  sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set unannotated [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      dict set unannotated $name 1
    }
  }
  set missing {}
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    if {[dict exists $unannotated $name] && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] clock net drivers have no parasitics in $spef: [lrange $missing 0 9]"
  }
}

# ------------------------------------------------------------------------------
# Transitions
# ------------------------------------------------------------------------------

set rows {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set cell [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
  lappend rows [list $name [get_property $pin slew_max] $cell [dict get $clocks_at $pin]]
}
set rows [lsort -real -decreasing -index 1 $rows]
set over_count 0
foreach row $rows {
  if {[lindex $row 1] > $limit_ps} {
    incr over_count
  }
}
lassign [lindex $rows 0] worst_pin worst_ps worst_cell

set channel [open $report w]
puts $channel "Clock-net transition of [$block getName] at SS_aged, limit $limit_ps ps"
puts $channel "Database    $database"
puts $channel "Parasitics  $parasitics"
puts $channel "Constraints $sdc"
puts $channel "Each slew is in the thresholds of its pin's own Liberty, as the timer reports it (the SRAM models use 20 to 80%)."
puts $channel ""
puts $channel [format "%-12s %8s %8s" clock pins sinks]
dict for {name count} $pins_of {
  puts $channel [format "%-12s %8d %8d" $name $count [dict get $sinks $name]]
}
puts $channel ""
puts $channel [format "%-12s %8d" "clock pins" [llength $rows]]
puts $channel [format "%-12s %8d" "over limit" $over_count]
puts $channel ""
puts $channel [format "%-60s %10s  %-24s %s" pin "slew (ps)" cell clocks]
foreach row [lrange $rows 0 [expr {max($list_count, $over_count) - 1}]] {
  lassign $row name slew cell names
  puts $channel [format "%-60s %10.1f  %-24s %s" $name $slew $cell $names]
}
close $channel

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts [format "NOTE: worst %.1f ps at %s (%s), %d clock pins checked" $worst_ps $worst_pin $worst_cell [llength $rows]]
puts "NOTE: parasitics $parasitics"
if {$over_count > 0} {
  foreach row [lrange $rows 0 [expr {min($over_count, 10) - 1}]] {
    lassign $row name slew cell
    puts [format "FAIL: %s %.1f ps (%s)" $name $slew $cell]
  }
  fail "$over_count clock pins over $limit_ps ps, worst [format %.1f $worst_ps] ps at $worst_pin (see $report)"
}
puts "PASS: every clock pin is at or under $limit_ps ps"
puts "CLOCK TRANSITION CHECK PASSED"
