# The south tap inputs' first loads onto their ports' columns, sourced by
# flow/eco_reroute.tcl and flow/eco_taps.tcl after fill is removed and
# incremental global routing has started. The caller sets tap_section (its
# settings' section), block, dbu, die, and movable, a dict of the cells that
# it has changed itself; this file leaves south (each south M7 input port's
# track centre, name and loads), slices (the south slices' boxes) and moving
# (the first loads), and adds the first loads that find no site to movable.
proc tap_setting {name default} {
  global cfg tap_section
  if {[info exists cfg($tap_section,$name)]} {
    return $cfg($tap_section,$name)
  }
  return $default
}

# the south slices and the lowest row above them
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < 10 * $dbu} {
    lappend slices [$inst getBBox]
  }
}
if {![llength $slices]} {
  error "$tap_section: no slice on the south edge"
}
set slice_top 0
foreach box $slices {
  set slice_top [expr {max($slice_top, [$box yMax])}]
}

# south input ports, each with its port's track centre and its one load
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set box [$bterm getBBox]
  if {[$box yMin] != [$die yMin] || [[lindex [$bterm getBPins] 0] getBoxes] eq ""} continue
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getName] ne "M7"} continue
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend south [list $x [$bterm getName] $loads]
}
set south [lsort -integer -index 0 $south]
puts "$tap_section: [llength $south] south input ports on M7"

# first loads onto their ports' columns
set rows {}
set lowest_load {}
foreach entry $south {
  foreach iterm [lindex $entry 2] {
    set y [lindex [[$iterm getInst] getLocation] 1]
    if {$lowest_load eq "" || $y < $lowest_load} {
      set lowest_load $y
    }
  }
}
foreach row [$block getRows] {
  lassign [$row getOrigin] rx ry
  if {$ry >= $lowest_load} {
    lappend rows [list $ry $row]
  }
}
set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {[tap_setting rows 12] - 1}]]
set moving {}
foreach entry $south {
  set iterms [lindex $entry 2]
  if {[llength $iterms] == 1 && ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
    dict set moving [[[lindex $iterms 0] getInst] getName] 1
  }
}
# sites taken on those rows by every other instance, in site units per row
set taken {}
foreach item $rows {
  lassign $item ry row
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  lassign [$row getOrigin] rx
  dict set taken $ry {}
}
foreach inst [$block getInsts] {
  if {[dict exists $moving [$inst getName]] || [dict exists $movable [$inst getName]]} continue
  set box [$inst getBBox]
  foreach item $rows {
    lassign $item ry row
    if {[$box yMax] <= $ry || [$box yMin] >= $ry + $row_height} continue
    dict lappend taken $ry [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach item $rows {
    lassign $item ry row
    if {[$box yMax] <= $ry || [$box yMin] >= $ry + $row_height} continue
    dict lappend taken $ry [list [$box xMin] [$box xMax]]
  }
}
proc site_free {taken ry x0 x1} {
  foreach span [dict get $taken $ry] {
    lassign $span a b
    if {$x0 < $b && $x1 > $a} {
      return 0
    }
  }
  return 1
}
# the first free site on the lowest of the rows whose input pin falls within
# tolerance of the port's track; the cell moves there and 1 is returned
proc place_on_column {inst iterm port_x tolerance} {
  global rows taken shifts dbu
  lassign [$inst getLocation] old_x old_y
  set pin_box [$iterm getBBox]
  set offset [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $old_x}]
  set width [[$inst getMaster] getWidth]
  foreach item $rows {
    lassign $item ry row
    lassign [$row getOrigin] rx
    set site_width [[$row getSite] getWidth]
    set base [expr {$rx + round(double($port_x - $offset - $rx) / $site_width) * $site_width}]
    set reach [expr {int(ceil(double($tolerance) / $site_width))}]
    for {set step 0} {$step <= 2 * $reach} {incr step} {
      # 0, -1, +1, -2, +2, ... sites from the column
      set x [expr {$base + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
      if {abs($x + $offset - $port_x) > $tolerance} continue
      if {![site_free $taken $ry $x [expr {$x + $width}]]} continue
      # rows flip in y only, so the pin's offset holds in the row's orientation
      $inst setOrient [$row getOrient]
      $inst setLocation $x $ry
      $inst setPlacementStatus PLACED
      dict lappend taken $ry [list $x [expr {$x + $width}]]
      set pin_box [$iterm getBBox]
      lappend shifts [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $port_x) / double($dbu)}]
      return 1
    }
  }
  return 0
}
set tolerance [expr {round([tap_setting column_tolerance 0.054] * $dbu)}]
set fallback [expr {round([tap_setting fallback_tolerance 0.5] * $dbu)}]
set aligned 0
set near 0
set left {}
set shifts {}
set second {}
foreach entry $south {
  lassign $entry port_x port_name iterms
  if {[llength $iterms] != 1} {
    lappend left "$port_name ([llength $iterms] loads)"
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend left "$port_name (slice pin)"
    continue
  }
  if {[place_on_column $inst $iterm $port_x $tolerance]} {
    incr aligned
  } else {
    lappend second $entry
  }
}
# those that found no site on their column take the nearest within the
# fallback tolerance, once every other has its site
foreach entry $second {
  lassign $entry port_x port_name iterms
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {[place_on_column $inst $iterm $port_x $fallback]} {
    incr near
  } else {
    # another first load may have taken its old site: legalised below
    lassign [$inst getLocation] old_x old_y
    lappend left "$port_name ([$inst getName] from [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}])"
    dict set movable [$inst getName] 1
  }
}
set worst_shift 0.0
foreach shift $shifts {
  set worst_shift [expr {max($worst_shift, $shift)}]
}
puts [format "$tap_section: %d of %d first loads on their port's column, %d more within %.3f um of it (worst input pin %.3f um from the track), on %d rows from %.3f um" \
  $aligned [llength $south] $near [expr {$fallback / double($dbu)}] $worst_shift [llength $rows] [expr {[lindex $rows 0 0] / double($dbu)}]]
foreach item $left {
  puts "$tap_section: left off its column: $item"
}
if {[llength $left] > [tap_setting max_left 0]} {
  error "$tap_section: [llength $left] first loads left off their port's column"
}

