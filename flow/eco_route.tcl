# Legalising and routing after an ECO on a routed top, shared by eco_fix and
# eco_trim. The caller has removed fill, opened incremental global routing
# and made its edits; before is a dict of every instance's master from
# ahead of the edits. Only new and resized cells move, only the nets on
# their pins are routed again, and fill goes back after.
proc eco_legalise_and_route {stage before} {
  global build tech cfg
  set block [ord::get_db_block]

  # everything else is locked while the new and resized cells are legalised
  set new_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend new_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
      $inst setPlacementStatus PLACED
    }
  }

  # The wires of every net with a pin on a new or resized cell go; the others stay
  set touched {}
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$stage: [llength $new_cells] new or resized cells, wires of [dict size $touched] nets removed"
  global_route -end_incremental -congestion_report_file $build/reports/${stage}_congestion.rpt
  # Where routing among the kept wires does not converge (the slice's 92
  # nets stopped at 934 violations after 60 passes in
  # runs/022_bank_clock_balance.rst), every wire goes and the detailed
  # router follows the global routes of all nets
  if {[info exists cfg($stage,reroute_all)] && $cfg($stage,reroute_all)} {
    set destroyed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "$stage: wires of all $destroyed nets removed"
  }

  set fill_cells {}
  foreach cell $tech(fill_cells) {
    foreach vt {L R SL} {
      lappend fill_cells [regsub {_L$} $cell _$vt]
    }
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect

  set_routing_layers -signal $cfg(route,bottom_layer)-$cfg(place,max_layer) \
    -clock $cfg(place,clock_min_layer)-$cfg(place,max_layer)
  # An untouched pin can be left without an access point among the kept wires
  # (DRT-1231); its net's wires go too, and the router runs again.
  # The error that reaches Tcl is only the message's number, so the router's
  # output is kept to find the pin.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/reports/${stage}_drc.rpt -drc_report_iter_step 5 \
        -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} "$message\n$output" -> pin_name]} {
      error "$stage: detailed_route stopped: $message"
    }
    # the database keeps a register's escaped brackets in some names only
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set pin_name [string map {"\\" ""} $pin_name]
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    }
    if {$inst eq "NULL"} {
      error "$stage: detailed_route stopped on $pin_name, which names no instance: $message"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "$stage: attempt $attempt stopped at $pin_name without an access point; wires of [$net getName] removed"
  }

  if {![design_is_routed]} {
    error "$stage: nets are left unrouted"
  }
}
