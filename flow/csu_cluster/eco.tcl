# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed csu_cluster
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common backend.tcl]
source [file join [file dirname [info script]] .. common vt_swap.tcl]
source [file join [file dirname [info script]] .. common eco_mend.tcl]
source [file join [file dirname [info script]] .. common hold_cells.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] notch.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] port_budgets.tcl]
source [setting TECH_SETUP build/tech/asap7.tcl]
set build_dir [setting BUILD_DIR build/csu_cluster]
set views [setting PARTITION_VIEWS build/csu_partition/views]
set_thread_count [setting NUM_CORES 4]

# ============================================================================
# Design, constraints and parasitics
# ============================================================================
read_corners {slow fast}
read_liberty -corner slow $views/csu_partition_slow.lib
read_liberty -corner fast $views/csu_partition_fast.lib
read_db [setting ROUTE_ODB $build_dir/6_2_route.odb]
set_routing_layers -signal M2-M7 -clock M4-M7
set_cluster_rc
set_dont_use [lsearch -all -inline -not -regexp $::dont_use_cells {^(SDF|ICG)}]

# No padding here: with every other cell held, a padded legalization can
# leave an ECO buffer overlapping its neighbour (DPL-0033).

# The extracted parasitics come before the SDC, which chooses the port
# budgets' registers on them (port_budgets.tcl).
set spef [setting ROUTE_SPEF $build_dir/6_2_route.spef]
read_spef -corner slow $spef
read_spef -corner fast $spef
set func_sdc [setting FUNC_SDC constraints/csu_cluster_func.sdc]
set ::clock_tree_built 1
read_flow_constraints $func_sdc
set_propagated_clock [all_clocks]
report_port_references
report_corner_slack "routed"

set block [ord::get_db_block]
notch_geometry
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Partition clock balance
# The tree stage balances the partitions on placement estimates, and the
# routed extraction moves each column by a different amount
# (clock_balance.tcl).
set insertion [read_partition_insertion [setting PARTITION_INSERTION $build_dir/partition_insertion.txt]]
set balance_target [setting CLOCK_BALANCE_TARGET 15.0]
set added [balance_partition_clocks $insertion $balance_target [setting CLOCK_DELAY_CELL BUFx4_ASAP7_75t_L]]
utl::info FLW 565 "$added delay buffers balance the partitions within $balance_target ps at SS"
if {$added > 0} {
  array unset ::clock_arrival::chosen
  read_flow_constraints $func_sdc
  set_propagated_clock [all_clocks]
  report_port_references
  report_corner_slack "balanced"
}

# Setup margin
# Sign-off's extraction can read a path about 15 ps worse than this stage's
# on the same layout, so setup is repaired against 15 ps more uncertainty.
# Hold keeps the SDC's.
set setup_margin [setting SETUP_MARGIN 15]
set_clock_uncertainty -setup [expr {30 + $setup_margin}] [get_clocks core_clk]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# Violations that the router left
# The route stage's router can end its passes on a violation that it cannot
# mend, such as an M4 spacing marker between a net and a blockage at the
# notch's face, which sign-off's routing check fails. Every net that the
# router's report names is routed again here, like the nets that the ECO
# touches.
set route_report [setting ROUTE_DRC $build_dir/6_2_route.drc.rpt]
if {![file exists $route_report]} {
  utl::error FLW 537 "$route_report is missing"
}
set file [open $route_report]
set text [read $file]
close $file
set route_violations [regexp -all {violation type:} $text]
set violation_nets {}
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 538 "net $name of $route_report is not in the database"
  }
  dict set violation_nets $name $net
}
utl::info FLW 539 "$route_violations violations left by the router, on [dict size $violation_nets] nets"

# ============================================================================
# Repair
# ============================================================================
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
      utl::error FLW 544 "[$inst getName] changed from $master_name to a cell of another width"
    }
    incr swaps
  }
}

if {$setup >= 0 && $hold >= 0 && $electrical == 0 && $route_violations == 0} {
  release_hold_cells $held_delays
  utl::info FLW 540 [format "nothing to route again after %d Vt swaps: worst setup %.1f ps, worst hold %.1f ps" \
    $swaps $setup $hold]
} else {

  # Setup is repaired by sizing alone, and the electrical limits and hold
  # only where they fail: a margin on the limits rebuffers wide nets that
  # meet them, and the router can stall on the new nets.
  global_route -start_incremental
  # The drivers of nets over the slew limit are taken here, before the
  # mends below. After them the timer keeps each extracted wire on the
  # driver's side of a new buffer, so a net whose only load the mend has
  # buffered shows no violation to the driver step. Drivers come from the
  # timer's pins, since odb keeps the brackets of bus names escaped.
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set slew_drivers {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && $pin ne "" && [$pin net] ne "NULL" && [$pin net] ne ""} {
        foreach driver [sta::net_driver_pins [$pin net]] {
          dict set slew_drivers [get_full_name $driver] 1
        }
      }
    }
  }
  # Sign-off's extraction reads these wires a little heavier than the
  # flow's, so a net can meet the limit here and miss it in sign-off.
  # Two-pin nets whose standard-cell
  # load lies at least DRIVER_BUFFER_DISTANCE from the driver and reads
  # over DRIVER_BUFFER_SLEW (288 ps, 90% of the 320 ps limit) are taken
  # too. Partition inputs are left out: the views give them no limit, and a
  # buffer at the driver does not shorten their wires (signoff/pending).
  set near [ord::microns_to_dbu [setting DRIVER_BUFFER_DISTANCE 40]]
  set slew_margin [setting DRIVER_BUFFER_SLEW 288]
  foreach db_net [$block getNets] {
    if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"
        || [llength [$db_net getBTerms]] != 0 || [llength [$db_net getITerms]] != 2} {
      continue
    }
    lassign [$db_net getITerms] driver load
    if {![$driver isOutputSignal]} {
      lassign [list $load $driver] driver load
    }
    if {![$driver isOutputSignal] || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    lassign [$load getAvgXY] found load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) < $near} {
      continue
    }
    set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq "" || [get_property $pin slew_max] <= $slew_margin} {
      continue
    }
    foreach driver_pin [sta::net_driver_pins [$pin net]] {
      dict set slew_drivers [get_full_name $driver_pin] 1
    }
  }
  utl::info FLW 549 "[dict size $slew_drivers] drivers of nets over the slew limit or near it on long two-pin routes"
  # The worst setup slack through each such driver, on the extracted wires
  # and with the setup margin, for the choice below.
  dict for {name value} $slew_drivers {
    dict set slew_drivers $name [get_property [sta::find_pin $name] slack_max]
  }

  # A buffer on a net moves the net into a new route, and the incremental
  # router, with the rest of the wiring held, can take it round partition
  # 3 or 7 at several times its length, which can cost a path over 100 ps
  # of setup. A net whose driver has less than SLEW_MEND_SETUP of setup
  # through it (with the margin above) therefore keeps its wire: the slew
  # mend, repair_design and the driver buffers below leave it (dont_touch),
  # and the slew limit on that net stays open.
  set setup_floor [setting SLEW_MEND_SETUP 150]
  set kept_nets {}
  dict for {name slack} $slew_drivers {
    if {$slack < $setup_floor} {
      set db_net [sta::sta_to_db_net [[sta::find_pin $name] net]]
      if {![$db_net isDoNotTouch]} {
        $db_net setDoNotTouch 1
        lappend kept_nets $db_net
      }
    }
  }
  utl::info FLW 536 "[llength $kept_nets] nets over the slew limit or near it keep their wires for setup"

  # Nets over the slew limit on the extracted wires get their buffers
  # first, while the extraction is still what the timer reads.
  if {$electrical > 0} {
    utl::info FLW 546 "[mend_slew] buffers put on nets over the slew limit"
    repair_design
  }
  foreach db_net $kept_nets {
    $db_net setDoNotTouch 0
  }
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  # Hold is judged after the setup repair, which can take delay from a path
  # even with the hold cells held (hold_cells.tcl).
  release_hold_cells $held_delays
  # The east partitions' inputs get more margin, as in the global-route
  # stage: the final extraction reads their hold up to about 10 ps below
  # this stage's prediction, since column 3's clock runs round the notch.
  set east_pins [get_pins {u_partition_3/core_clk u_partition_7/core_clk}]
  set_clock_uncertainty -hold [expr {8 + [setting EAST_HOLD_MARGIN 15]}] $east_pins
  if {[sta::worst_slack -min] < 0} {
    repair_hold [setting HOLD_MARGIN 5]
    if {[sta::worst_slack -min] < 0} {
      utl::info FLW 545 "[mend_hold] delay cells put at hold endpoints that repair left"
    }
  }
  unset_clock_uncertainty -hold $east_pins

  # Single distant loads
  # A buffer at the load, as the mend above puts it, leaves the long wire on
  # the weak driver, still over the slew limit. A net that was
  # over the limit and, after the mends, has one load at least 40 um
  # (DRIVER_BUFFER_DISTANCE) from its driver therefore gets a BUFx6f beside
  # the driver. 40 um of wire is about 8 fF on M4 to M6 (0.18 to 0.2 fF/um),
  # inside the 10 fF that the partition outputs are sized for; a nearer
  # load is one that the mend or repair has buffered already. This runs
  # last, because the timer keeps the extracted wire on the driver's side
  # until the net is routed again.
  # Partition outputs get one too, since partitions 3 and 7 drive column
  # 3's stage and the status counters over 28 to 49 fF of wire, behind
  # output buffers sized for 10 fF. Their buffer is put 1 um
  # off the partition's edge beside the pin; where that falls in a half-spine
  # beside the notch, clear_notch_sides moves it to the notch's face at the
  # same height, which the route passes on its way west, and the gap at the
  # partitions' clock pin keeps the one whose pin lies in it.
  set kept_wires 0
  set driver_buffer [lindex [get_lib_cells BUFx6f_ASAP7_75t_R] 0]
  set dbu [$block getDbUnitsPerMicron]
  set offset [ord::microns_to_dbu 1.0]
  set driver_buffers 0
  foreach name [dict keys $slew_drivers] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [$pin net] eq "NULL" || [$pin net] eq ""} {
      continue
    }
    set net [$pin net]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [$db_net isSpecial]} {
      continue
    }
    set drivers {}
    set loads {}
    foreach bterm [$db_net getBTerms] {
      set box [$bterm getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y]
      }
    }
    if {[llength $drivers] != 1 || [llength $loads] != 1} {
      continue
    }
    set driver [lindex $drivers 0]
    lassign [$driver getAvgXY] found x y
    # A load that the mend or repair has brought near the driver needs
    # nothing more.
    lassign [lindex $loads 0] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) < $near} {
      continue
    }
    if {[[[$driver getInst] getMaster] isBlock]} {
      # Out across the partition's edge nearest to the pin.
      set box [[$driver getInst] getBBox]
      set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                     [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$box xMin] - $offset}] }
        1 { set x [expr {[$box xMax] + $offset}] }
        2 { set y [expr {[$box yMin] - $offset}] }
        3 { set y [expr {[$box yMax] + $offset}] }
      }
    }
    if {[dict get $slew_drivers $name] < $setup_floor} {
      utl::info FLW 543 [format "%s keeps its wire: setup %.1f ps through it" $name [dict get $slew_drivers $name]]
      incr kept_wires
      continue
    }
    insert_buffer -buffer_cell $driver_buffer -net $net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slew_driver_$driver_buffers -net_name slew_driver_net_$driver_buffers
    utl::info FLW 548 "[get_full_name $net]: slew_driver_$driver_buffers beside $name"
    incr driver_buffers
  }
  utl::info FLW 547 "$driver_buffers buffers put beside the drivers of nets over the slew limit with one load, $kept_wires drivers kept their wires for setup"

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
  clear_notch_sides
  detailed_placement -max_displacement {150 60}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # An overlap left here would only show after routing.
  check_placement -verbose

  # Wires of every net on a new, resized or moved cell are routed again.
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
  utl::info FLW 541 "[dict size $touched] nets routed again"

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
      utl::info FLW 542 "[$net getName] routed again for $pin"
    }
  }
  global_connect
  check_placement -verbose
}

write_stage $build_dir/6_3_eco
