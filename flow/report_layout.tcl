# Placed design: outline, utilisation, cells by Vt, and a picture
source [file dirname [info script]]/common.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area [expr {$core_width * $core_height}]

# areas and counts; taps count as cells, fill and decap as nothing
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set macros 0
array set by_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    incr by_vt($vt)
  }
}
set all_vt [expr {$by_vt(L) + $by_vt(R) + $by_vt(SL)}]
set utilisation [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]

set summary [open $build/reports/${stage}_layout.txt w]
puts $summary [format "outline     core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um" $core_width $core_height \
  $core_area [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]
puts $summary [format "cells       %d standard cells, %.0f um2; %d macros, %.0f um2; taps and endcaps %.0f um2" \
  $cells $cell_area $macros $macro_area $tap_area]
puts $summary [format "utilisation %.1f%% (cells, taps and macros over the core)" $utilisation]
puts $summary [format "Vt          LVT %d, RVT %d, SLVT %d of %d instances (SLVT %.1f%%)" \
  $by_vt(L) $by_vt(R) $by_vt(SL) $all_vt [expr {100.0 * $by_vt(SL) / $all_vt}]]
close $summary
puts [exec cat $build/reports/${stage}_layout.txt]

# picture, headless
if {[gui::enabled]} {
  set die [$block getDieArea]
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1200 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $build/reports/${::env(LEVEL)}_$stage.png
} else {
  puts "report: no GUI in this session, no picture"
  exit 1
}
