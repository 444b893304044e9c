# Floorplan: outline, rows and tracks; macros and pins follow in floorplan.py
source [file dirname [info script]]/common.tcl

read_kit
read_corners $tech(slow)
read_verilog $build/synth.v
link_design $top
read_sdc $cfg(design,sdc_func)

# Synthesis buffers go; repair puts back what placement needs
remove_buffers

# The top's outline follows from its partitions' size and is drawn by
# floorplan_top.py
if {[info exists cfg(floorplan,core_width)]} {
  set margin $cfg(floorplan,core_margin)
  set core_width $cfg(floorplan,core_width)
  set core_height $cfg(floorplan,core_height)
  initialize_floorplan -site $tech(site) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
  source $tech(make_tracks)
}

write_db $build/floorplan_outline.odb
