# Hand-off views read back as the chip reads them, in openroad or sta
source $::env(TECH_DIR)/tech.tcl
set build [file dirname $::env(BUILD_DIR)]
set cases [file dirname [file dirname [file normalize [info script]]]]/tests/cases
set levels {tcm_slice tcm_bank}
set corners {ss tt ff}
set in_openroad [expr {[info commands ord::get_db] ne ""}]
set tool [expr {$in_openroad ? "openroad" : "sta"}]

proc view {level suffix} {
  global build
  return $build/$level/handoff/$level$suffix
}

# every view of both levels
set missing {}
foreach level $levels {
  foreach suffix {.gds .lef .v .spef _func.sdc _shift.sdc _SS.lib _TT.lib _FF.lib} {
    set path [view $level $suffix]
    if {![file isfile $path] || [file size $path] == 0} {
      lappend missing $path
    }
  }
}
if {[llength $missing]} {
  error "read_views: missing or empty: [join $missing {, }]"
}

# Liberty of both levels, one library per corner
define_corners {*}$corners
foreach corner $corners {
  foreach level $levels {
    read_liberty -corner $corner [view $level _[string toupper $corner].lib]
  }
}

# Abstract pins against Liberty ports, supplies against pg_pins
if {$in_openroad} {
  read_lef $tech(tech_lef)
  foreach level $levels {
    read_lef [view $level .lef]
    set master [[ord::get_db] findMaster $level]
    set cell [sta::find_liberty_cell $level]
    set abstract_pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
      } else {
        lappend abstract_pins [$mterm getName]
      }
    }
    foreach corner $corners {
      set library ${level}_[string toupper $corner]
      set liberty_pins {}
      foreach port [get_lib_pins $library/$level/*] {
        if {![$port is_bus]} {
          lappend liberty_pins [get_name $port]
        }
      }
      set abstract_only [lmap name $abstract_pins {expr {$name in $liberty_pins ? [continue] : $name}}]
      set liberty_only [lmap name $liberty_pins {expr {$name in $abstract_pins ? [continue] : $name}}]
      if {[llength $abstract_only] || [llength $liberty_only]} {
        error "read_views: $level pins only in the LEF: $abstract_only; only in $library: $liberty_only"
      }
    }
    foreach supply $supplies {
      set port [$cell find_liberty_port $supply]
      if {$port eq "NULL" || ![$port is_pwr_gnd]} {
        error "read_views: $level supply $supply is no pg_pin of its Liberty"
      }
    }
    puts [format "read_views: %s abstract %.3f x %.3f um, %d signal pins and %s match its Liberty" $level \
      [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $abstract_pins] $supplies]
  }
}

# The chip's view: a wrapper around the top, every pin connected
read_verilog $cases/chip_wrapper.v
link_design chip_wrapper
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] 1
}
set pins [get_pins u_bank/*]
foreach pin $pins {
  set name [string range [get_full_name $pin] [string length u_bank/] end]
  if {![dict exists $ports $name] || [$pin net] eq "NULL"} {
    error "read_views: tcm_bank pin $name is not connected in chip_wrapper"
  }
}
if {[llength $pins] != [dict size $ports]} {
  error "read_views: tcm_bank has [llength $pins] pins for [dict size $ports] wrapper ports"
}
puts "read_views: $tool linked chip_wrapper, [llength $pins] pins of u_bank connected"
read_sdc $cases/chip_wrapper.sdc

# Slack of a few arcs at each corner. A clock-to-output arc must be slower
# at each corner than at the next, which catches a model written with
# several corners loaded.
puts [format "%-34s %9s %9s %9s" "slack (ps)" SS TT FF]
foreach {label delay kind name ordered} {
  "cfg_clk to irq" max port irq 1
  "fabric_clk to through_out[0]" max port through_out[0] 1
  "tap0_data[0] setup at core_clk" max pin u_bank/tap0_data[0] 0
  "through_in[0] hold at fabric_clk" min pin u_bank/through_in[0] 0
} {
  set endpoint [get_${kind}s $name]
  set slacks {}
  foreach corner $corners {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -to $endpoint] 0]
    if {$path eq ""} {
      error "read_views: no path for $label at $corner"
    }
    lappend slacks [get_property $path slack]
  }
  puts [format "%-34s %9.1f %9.1f %9.1f" $label {*}$slacks]
  lassign $slacks slow typical fast
  if {$ordered && !($slow < $typical && $typical < $fast)} {
    error "read_views: $label is not slowest at SS and fastest at FF"
  }
}

report_checks -path_delay max -scenes ss -through [get_pins u_bank/irq]
report_checks -path_delay max -scenes ss -group_path_count 1 -format end
report_checks -path_delay min -scenes ff -group_path_count 1 -format end
puts "read_views: $tool read every view"
