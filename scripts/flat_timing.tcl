# Flat timing of tcm_bank with its four slices, one corner and mode a session.
# usage: CORNER=ss|ff MODE=func|shift sta -no_splash -threads 4 -exit scripts/flat_timing.tcl
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Every warning or error in a log of reading fails the run. Taps, fill and
# decaps have no Liberty view and link as black boxes, which is expected.
proc check_log {path what} {
  set faults {}
  set log [open $path]
  foreach line [split [read $log] \n] {
    if {[regexp {module (TAPCELL|FILLER|DECAP)\S*_ASAP7_75t_(L|R|SL) not found} $line]} {
      continue
    }
    if {[regexp {^(Warning|Error)|\[(WARNING|ERROR)} $line]} {
      lappend faults $line
    }
  }
  close $log
  if {[llength $faults]} {
    puts [join [lrange $faults 0 9] \n]
    fail "[llength $faults] warnings or errors in $what, see $path"
  }
}

set corner [setting CORNER ss]
set build [setting BUILD build]
set top_netlist [setting TOP_NETLIST $build/tcm_bank/final.v]
set slice_netlist [setting SLICE_NETLIST $build/tcm_slice/final.v]
set top_spef [setting TOP_SPEF $build/tcm_bank/final.spef]
set slice_spef [setting SLICE_SPEF $build/tcm_slice/final.spef]
set tech_dir [setting TECH_DIR $build/tech]
set mode [setting MODE func]
set sdc constraints/tcm_bank.$mode.sdc
set log_dir [setting LOG_DIR $build/tcm_bank/flat_timing]
if {$corner ni {ss ff} || $mode ni {func shift}} {
  fail "CORNER $corner and MODE $mode, not ss or ff and func or shift"
}

# The AXI address bits below the word carry no wire, since the slave never
# reads them.
set unannotated_allowed [setting UNANNOTATED_ALLOWED {axi_araddr[0] axi_araddr[1] axi_awaddr[0] axi_awaddr[1]}]

foreach file [list $tech_dir/tech.tcl $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
source $tech_dir/tech.tcl
foreach file $tech(libs,$corner) {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
file mkdir $log_dir
set prefix $log_dir/${corner}_$mode

# A slice netlist written with its bus bits as ports of their own
# (\tap_data[0]) and a SPEF that names them so do not match the top, which
# connects the slice by whole buses as its Liberty view has them. For such
# a netlist, copies of the top netlist with those connections split into
# bits and of the top SPEF with the pins escaped are read instead.
set netlist [open $slice_netlist]
set buses {}
foreach line [split [read $netlist] \n] {
  if {[regexp {^\s*(input|output|inout) \\([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\] ;} $line -> direction base index]} {
    dict lappend buses $base $index
  }
}
close $netlist

if {![dict size $buses]} {
  set top_copy $top_netlist
  set top_spef_copy $top_spef
  puts "flat: the slice netlist declares whole buses, both netlists and SPEF read as written"
} else {
  set netlist [open $top_netlist]
  set text [read $netlist]
  close $netlist
  set split_count 0
  set result {}
  set position 0
  while {[regexp -indices -start $position {\mtcm_slice\s+\S+\s*\(} $text instance]} {
    set close [string first ");" $text [lindex $instance 1]]
    append result [string range $text $position [lindex $instance 1]]
    set body [string range $text [expr {[lindex $instance 1] + 1}] [expr {$close - 1}]]
    foreach {match port members} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\(\{([^\}]*)\}\)} $body] {
      if {![dict exists $buses $port]} {
        fail "$top_netlist connects bus $port, which tcm_slice does not have"
      }
      set indices [lsort -integer -decreasing [dict get $buses $port]]
      set nets [lmap member [split $members ,] {string trim $member}]
      if {[llength $nets] != [llength $indices]} {
        fail "$top_netlist connects [llength $nets] bits to $port\[[llength $indices]\]"
      }
      set bits {}
      foreach index $indices net $nets {
        lappend bits ".\\$port\[$index\] ($net )"
      }
      set body [string map [list $match [join $bits ",\n    "]] $body]
      incr split_count
    }
    append result $body
    set position $close
  }
  append result [string range $text $position end]
  if {!$split_count} {
    fail "$top_netlist connects no tcm_slice bus"
  }
  set top_copy $log_dir/tcm_bank.v
  set netlist [open $top_copy w]
  puts -nonewline $netlist $result
  close $netlist

  # escaped slice pins in the top SPEF's copy
  set spef [open $top_spef]
  set text [read $spef]
  close $spef
  set pattern "((?:u_slice\\d+|\\*\\d+):)([join [dict keys $buses] |])\\\[(\\d+)\\\]"
  set escaped [regsub -all $pattern $text {\1\2\\[\3\\]} text]
  set top_spef_copy $log_dir/tcm_bank.spef
  set spef [open $top_spef_copy w]
  puts -nonewline $spef $text
  close $spef
  unset text
  puts "flat: $split_count slice buses split into bits, $escaped slice pins escaped in the top SPEF"
}

# The kit's cells carry timing groups on output pins, which OpenSTA skips
suppress_msg 1212

# cells, macros, both levels' netlists and parasitics
log_begin $prefix.read.log
foreach lib $tech(libs,$corner) {
  read_liberty $lib
}
read_verilog $slice_netlist
read_verilog $top_copy
link_design tcm_bank

set slices [get_cells -filter "ref_name == tcm_slice" *]
if {[llength $slices] != 4} {
  fail "[llength $slices] tcm_slice instances at the top, 4 expected"
}
read_spef $top_spef_copy
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}
log_end

check_log $prefix.read.log "the netlists and SPEF"

# Parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "no annotation count in report_parasitic_annotation"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> driver]} {
    lappend unannotated [string map {\\ ""} $driver]
  }
}
# A driver whose net has no load has no wire to extract: the top's three
# through-bus reset copies are kept by name in the RTL, and synthesis feeds
# the reset muxes from the flops' inverted outputs, leaving each named net on
# an inverter that drives nothing. Such drivers are listed, not failed.
set unexpected {}
foreach driver $unannotated {
  if {$driver in $unannotated_allowed} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {[llength $pin] == 1} {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
    if {![llength $loads] && ![llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
      puts "$corner: $driver drives nothing"
      continue
    }
  }
  lappend unexpected $driver
}
puts "$corner: [llength $unannotated] drivers without parasitics, [llength $unexpected] of them not listed"
if {[llength $unexpected]} {
  puts [join [lrange $unexpected 0 19] \n]
  fail "[llength $unexpected] nets without parasitics"
}

# Worst slack and total of the failing endpoints, for one group or all
proc slack_figures {delay group} {
  set options [list -path_delay $delay -sort_by_slack]
  if {$group ne ""} {
    lappend options -path_group $group
  }
  set worst [find_timing_paths {*}$options -group_path_count 1]
  if {![llength $worst]} {
    return {}
  }
  set wns [get_property [lindex $worst 0] slack]
  set failing [find_timing_paths {*}$options -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $wns $total [llength $failing]]
}

proc slack_line {label figures} {
  if {![llength $figures]} {
    return [format "%-40s no paths" $label]
  }
  lassign $figures wns total count
  return [format "%-40s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $label $wns $total $count]
}

set ::clock_tree_built 1
log_begin $prefix.sdc.log
read_sdc $sdc
log_end
check_log $prefix.sdc.log $sdc

# register endpoints of each slice
set slice_endpoints {}
foreach slice $slices {
  dict set slice_endpoints [get_full_name $slice] {}
}
foreach pin [all_registers -data_pins] {
  set slice [lindex [split [get_full_name $pin] /] 0]
  if {[dict exists $slice_endpoints $slice]} {
    dict lappend slice_endpoints $slice $pin
  }
}

set negative {}
foreach delay [expr {$corner eq "ss" ? {max min} : {min}}] {
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts [slack_line "$corner $mode $name $kind" [slack_figures $delay $name]]
  }
  set figures [slack_figures $delay ""]
  puts [slack_line "$corner $mode all groups $kind" $figures]
  if {![llength $figures]} {
    fail "$corner $mode: no $kind paths"
  }
  if {[lindex $figures 0] < 0} {
    lappend negative "$kind [format %.1f [lindex $figures 0]] ps"
  }

  # Each slice's own endpoints, to compare with the slice's own run. Hold
  # there reads 4 to 6 ps worse flat than in the slice alone, so the slice
  # needs that much hold slack to spare.
  foreach slice $slices {
    set name [get_full_name $slice]
    set pins [dict get $slice_endpoints $name]
    if {![llength $pins]} {
      fail "no register endpoints found in $name"
    }
    set worst [find_timing_paths -path_delay $delay -to $pins -group_path_count 1]
    if {[llength $worst]} {
      puts [format "%-40s WNS %8.1f ps" "$corner $mode $name $kind (its endpoints)" \
        [get_property [lindex $worst 0] slack]]
    }
  }
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay $delay -group_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $prefix.$kind.worst_path.txt
}

if {[llength $negative]} {
  fail "$corner $mode negative slack: [join $negative {, }]"
}
puts "PASS $corner $mode flat timing, no negative slack"
exit 0
