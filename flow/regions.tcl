# ------------------------------------------------------------------------------
# regions.tcl : new cells join the placement region they stand in
# ------------------------------------------------------------------------------

# The legalizer keeps every cell that is not a member out of a region's rows.
# Clock buffers, gate clones and repair buffers that a stage puts among a
# region's registers therefore join that region's group before legalization;
# left out, they pushed 20 to 24 fill buffer registers out of their rows
# (run 029, DPL-0036).
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  if {[llength $boxes] == 0} {
    return
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "Regions: $joined new cells joined the region they stand in"
}
