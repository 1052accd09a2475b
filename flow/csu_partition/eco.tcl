# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed csu_partition
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common backend.tcl]
source [file join [file dirname [info script]] .. common vt_swap.tcl]
source [file join [file dirname [info script]] .. common eco_mend.tcl]
source [file join [file dirname [info script]] .. common hold_cells.tcl]
source [setting TECH_SETUP build/tech/asap7.tcl]
set build_dir [setting BUILD_DIR build/csu_partition]
set_thread_count [setting NUM_CORES 4]

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------
read_corners {slow fast}
read_db [setting ROUTE_ODB $build_dir/6_2_route.odb]
set_routing_layers -signal M2-M5 -clock M4-M5
set_flow_rc
set_dont_use [lsearch -all -inline -not -regexp $::dont_use_cells {^(SDF|ICG)}]

# No padding here: with every other cell held, a padded legalization can
# leave an ECO buffer overlapping its neighbour (DPL-0033), whose pin the
# router then cannot reach (DRT-1231).

# The extracted parasitics come before the SDC, which chooses the register
# that its port budgets count from on the parasitics loaded, as sign-off's
# reading does.
set spef [setting ROUTE_SPEF $build_dir/6_2_route.spef]
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_flow_constraints [setting FUNC_SDC constraints/csu_partition_func.sdc]
set_propagated_clock [all_clocks]
report_corner_slack "routed"

set block [ord::get_db_block]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# Violations that the router left
# The route stage's router can end its passes on a violation that it cannot
# mend under the tree's non-default rule, such as an M4 spacing marker
# between a clock net of double width and spacing and an SRAM beside it,
# which sign-off's routing check fails. Every net that the router's report
# names is routed again here, without that rule, like the nets that the ECO
# touches.
set route_report [setting ROUTE_DRC $build_dir/6_2_route.drc.rpt]
if {![file exists $route_report]} {
  utl::error FLW 337 "$route_report is missing"
}
set file [open $route_report]
set text [read $file]
close $file
set route_violations [regexp -all {violation type:} $text]
set violation_nets {}
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 338 "net $name of $route_report is not in the database"
  }
  dict set violation_nets $name $net
}
utl::info FLW 339 "$route_violations violations left by the router, on [dict size $violation_nets] nets"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Setup that Vt swaps alone repair needs no placement or routing change,
# while after any other repair the router can stall on the touched nets.
set held_delays [hold_hold_cells]
if {$setup < 0 && $hold >= 0 && $electrical == 0} {
  swap_vt_on_worst_paths 200
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
}
set swaps 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set electrical 1
    continue
  }
  set master_name [lindex [dict get $before [$inst getName]] 0]
  if {[[$inst getMaster] getName] ne $master_name} {
    if {[[[ord::get_db] findMaster $master_name] getWidth] != [[$inst getMaster] getWidth]} {
      utl::error FLW 334 "[$inst getName] changed from $master_name to a cell of another width"
    }
    incr swaps
  }
}

if {$setup >= 0 && $hold >= 0 && $electrical == 0 && $route_violations == 0} {
  release_hold_cells $held_delays
  utl::info FLW 330 [format "nothing to route again after %d Vt swaps: worst setup %.1f ps, worst hold %.1f ps" \
    $swaps $setup $hold]
} else {

  # Setup is repaired by sizing alone, and the electrical limits and hold
  # only where they fail: a margin on the limits rebuffers wide nets that
  # meet them, and the router can stall on the new nets.
  global_route -start_incremental
  # Nets over the slew limit on the extracted wires get their buffers
  # first, while the extraction is still what the timer reads.
  if {$electrical > 0} {
    utl::info FLW 336 "[mend_slew] buffers put on nets over the slew limit"
    repair_design
  }
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  # Hold is judged after the setup repair, which can take delay from a path
  # even with the hold cells held (hold_cells.tcl).
  release_hold_cells $held_delays
  if {[sta::worst_slack -min] < 0} {
    repair_hold [setting HOLD_MARGIN 5]
    if {[sta::worst_slack -min] < 0} {
      utl::info FLW 335 "[mend_hold] delay cells put at hold endpoints that repair left"
    }
  }

  # Cells that kept their master and place are held while the new and
  # resized ones are legalized. A resized cell held where it stood can
  # overlap its neighbour, so it is free to move.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # An overlap left here would only show after routing.
  check_placement -verbose

  # Wires of every net on a new, resized or moved cell are routed again,
  # and those of the nets that the router left in violation.
  set touched $violation_nets
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 331 "[dict size $touched] nets routed again"

  global_route -end_incremental

  # The router run again on a routed database holds the tree's non-default
  # rules against wires that it laid under them, and its passes end on
  # hundreds of violations, most of them M2 spacing between clock nets and
  # the rails. The rules are cleared here; sign-off holds those nets to the
  # LEF's spacing.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }

  # The router can stop on a pin without an access point (DRT-1231) on a net
  # that the ECO did not touch. That net's wires go too, and it runs again.
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build_dir/6_3_eco.drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0 || $attempt == 4} {
      error $message
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::info FLW 332 "[$net getName] routed again for $pin"
    }
  }
  global_connect
  check_placement -verbose
}

write_stage $build_dir/6_3_eco
