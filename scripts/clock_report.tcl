# Clock insertion delay and skew of a level's final database with its SPEF, one corner a session.
# usage: LEVEL=tcm_slice|tcm_bank CORNER=ss|ff openroad -no_splash -no_init -threads 4 -exit scripts/clock_report.tcl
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

set level [setting LEVEL tcm_slice]
set corner [setting CORNER ss]
set build [setting BUILD build]
set database [setting DB $build/$level/final.odb]
set spef [setting SPEF $build/$level/final.spef]
set tech_dir [setting TECH_DIR $build/tech]
set settings [setting SETTINGS $build/$level/settings.tcl]
set max_skew [setting MAX_SKEW ""]
if {$corner ni {ss ff}} {
  fail "CORNER is $corner, not ss or ff"
}

foreach file [list $database $spef $tech_dir/tech.tcl $settings] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
source $tech_dir/tech.tcl
source $settings
set partitions {}
if {[info exists cfg(design,partitions)]} {
  set partitions $cfg(design,partitions)
}
set libs $tech(libs,$corner)
foreach partition $partitions {
  lappend libs [file dirname [file dirname $database]]/$partition/views/${partition}_[string toupper $corner].lib
}
foreach file [concat $libs $cfg(design,sdc_func)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# The kit's cells carry timing groups on output pins, which OpenSTA skips
suppress_message STA 1212

set log_file [file tempfile log_path]
close $log_file
log_begin $log_path
read_db $database
foreach lib $libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $cfg(design,sdc_func)
read_spef $spef
log_end
set log [open $log_path]
set faults [lsearch -all -inline -regexp [split [read $log] \n] {\[(WARNING|ERROR)}]
close $log
file delete $log_path
if {[llength $faults]} {
  puts [join [lrange $faults 0 9] \n]
  fail "[llength $faults] warnings or errors while reading"
}

# Insertion delay is the late arrival at SS and the early one at FF, the
# sides on which setup and hold are closed.
set side [expr {$corner eq "ss" ? "max" : "min"}]
set sinks {}
foreach pin [all_registers -clock_pins] {
  set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macros" : "registers"}]
  set arrival [get_property $pin arrival_${side}_rise]
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $kind $arrival
  }
}

puts [format "%s %s: clock insertion delay (%s arrival) and its spread, ps" $level $corner $side]
puts [format "%-12s %-10s %7s %8s %8s %8s %8s" clock sinks count least mean most spread]
set failures {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $sinks $name]} {
    fail "$name reaches no register or macro clock pin"
  }
  set groups [dict create registers {} macros {} all {}]
  foreach {kind arrival} [dict get $sinks $name] {
    dict lappend groups $kind $arrival
    dict lappend groups all $arrival
  }
  dict for {kind times} $groups {
    if {![llength $times]} {
      continue
    }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    puts [format "%-12s %-10s %7d %8.1f %8.1f %8.1f %8.1f" $name $kind [llength $times] $least \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $most [expr {$most - $least}]]
    if {$kind eq "all" && $max_skew ne "" && $most - $least > $max_skew} {
      lappend failures "$name spread [format %.1f [expr {$most - $least}]] ps over $max_skew ps"
    }
  }
}

report_clock_skew -[expr {$corner eq "ss" ? "setup" : "hold"}] -digits 1

# A partition's timing views take its clock pins' slew from its settings
# ([views] clock_slew, flow/views.tcl); the top's tree has to keep each
# partition's clock pins within that figure, or the views' constraints are
# read at a slew that the layout does not have.
foreach partition $partitions {
  set partition_settings [setting PARTITION_SETTINGS_$partition \
    [file dirname [file dirname $database]]/$partition/settings.tcl]
  if {![file readable $partition_settings]} {
    fail "$partition_settings is missing"
  }
  set reader [interp create -safe]
  set handle [open $partition_settings]
  $reader eval [read $handle]
  close $handle
  set budgets [$reader eval {array get cfg views,clock_slew}]
  set clocks [$reader eval {set cfg(design,clocks)}]
  interp delete $reader
  if {![llength $budgets] || ![dict exists [lindex $budgets 1] $corner]} {
    fail "$partition_settings gives no \[views\] clock_slew at $corner"
  }
  set budget [dict get [lindex $budgets 1] $corner]
  set instances [get_cells -quiet -filter "ref_name == $partition" *]
  if {![llength $instances]} {
    fail "no instance of $partition"
  }
  set worst 0.0
  set count 0
  foreach instance $instances {
    foreach clock_port $clocks {
      set pin [get_pins [get_full_name $instance]/$clock_port]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set worst [expr {max($worst, $slew)}]
      incr count
      puts [format "%s slew %.1f ps, views' figure %.1f ps" [get_full_name $pin] $slew $budget]
      if {$slew > $budget} {
        lappend failures [format "%s slew %.1f ps over its views' %.1f ps" [get_full_name $pin] $slew $budget]
      }
    }
  }
  puts [format "%s: %d clock pins, worst slew %.1f ps against %.1f ps" $partition $count $worst $budget]
}

if {[llength $failures]} {
  fail [join $failures {, }]
}
puts "PASS $level $corner clock report[expr {$max_skew eq "" ? "" : ", spread within $max_skew ps"}]"
exit 0
