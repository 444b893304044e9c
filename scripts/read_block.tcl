# A level's hand-off netlist, SPEF and SDC of one mode read back in sta at SS
source $::env(TECH_DIR)/tech.tcl
set build [file dirname $::env(BUILD_DIR)]
set level $::env(LEVEL)
set mode $::env(MODE)
set handoff $build/$level/handoff

# Runs a read and fails on any warning but the allowed ones, because a
# name that fails to match is only warned about
proc read_strictly {label command {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set messages [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $messages
    error "read_block: $label: $result"
  }
  set skipped 0
  foreach line [split $messages \n] {
    if {$allowed ne "" && [regexp $allowed $line]} {
      incr skipped
    } elseif {[regexp {^(Warning|Error)} $line]} {
      error "read_block: $label: $line"
    } elseif {$line ne ""} {
      puts $line
    }
  }
  puts "read_block: $label read[expr {$skipped ? ", $skipped allowed warnings" : ""}]"
}

# cells and macros of the kit, and the partition's model under the top
suppress_msg 1212
foreach lib $tech(libs,ss) {
  read_liberty $lib
}
if {$level eq "tcm_bank"} {
  read_strictly "tcm_slice Liberty" [list read_liberty $build/tcm_slice/handoff/tcm_slice_SS.lib]
}

# Fill, decap and tap cells have no Liberty and are linked as black boxes
read_strictly "$level netlist" [list read_verilog $handoff/$level.v]
read_strictly "$level link" [list link_design $level] \
  {^Warning 198: .* module (FILLER|DECAP|TAPCELL)\w* not found\.}
read_strictly "$level SPEF" [list read_spef $handoff/$level.spef]
read_strictly "$level $mode SDC" [list read_sdc $handoff/${level}_$mode.sdc]

report_parasitic_annotation
report_wns
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
