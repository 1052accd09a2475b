# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed csu_cluster
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common backend.tcl]
source [file join [file dirname [info script]] .. common vt_swap.tcl]
source [file join [file dirname [info script]] .. common eco_mend.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] notch.tcl]
source [file join [file dirname [info script]] reports.tcl]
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
set ::clock_tree_built 1
read_flow_constraints [setting FUNC_SDC constraints/csu_cluster_func.sdc]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_cluster_rc
set_dont_use [lsearch -all -inline -not -regexp $::dont_use_cells {^(SDF|ICG)}]

# No padding here: with every other cell held, a padded legalization left an
# ECO buffer overlapping its neighbour on the partition (partition 09).

set spef [setting ROUTE_SPEF $build_dir/6_2_route.spef]
read_spef -corner slow $spef
read_spef -corner fast $spef
report_corner_slack "routed"

set block [ord::get_db_block]
notch_geometry
# Setup margin
# Signoff's extraction read the worst path 16.1 ps worse than this stage's
# (signoff-05: +1.5 ps here, -14.6 ps in signoff on cluster_response_error
# through two hold cells), so setup is repaired against 15 ps more
# uncertainty. Hold keeps the SDC's.
set setup_margin [setting SETUP_MARGIN 15]
set_clock_uncertainty -setup [expr {30 + $setup_margin}] [get_clocks core_clk]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# ============================================================================
# Repair
# ============================================================================
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Setup that Vt swaps alone repair needs no placement or routing change.
# After any other repair the router stalled on the touched nets (485
# violations in partition 11, 993 in cluster 14).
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

if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  utl::info FLW 540 [format "nothing to route again after %d Vt swaps: worst setup %.1f ps, worst hold %.1f ps" \
    $swaps $setup $hold]
} else {

  # Setup is repaired by sizing alone, and the electrical limits and hold
  # only where they fail. In partition 11 a margin of 10% on the limits
  # rebuffered five wide nets that met them, and the router stalled on the
  # new nets at 485 violations.
  global_route -start_incremental
  # The drivers of nets over the slew limit are taken here, before the
  # mends below. After them the timer keeps each extracted wire on the
  # driver's side of a new buffer, and in signoff-04 net2740, from a port
  # buffer to the slew mend's buffer at its only load, showed no violation
  # to the driver step and kept 342.4 ps over 40.9 fF of wire. Drivers come
  # from the timer's pins, since odb keeps the brackets of bus names escaped.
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
  # Signoff's extraction reads these wires a little heavier than the
  # flow's: in run cluster-18, status_writearound_sent[3] met the limit
  # here and read 331.8 ps in signoff. Two-pin nets whose standard-cell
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

  # Nets over the slew limit on the extracted wires get their buffers
  # first, while the extraction is still what the timer reads.
  if {$electrical > 0} {
    utl::info FLW 546 "[mend_slew] buffers put at the loads of nets over the slew limit"
    repair_design
  }
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  if {$hold < 0} {
    repair_hold [setting HOLD_MARGIN 5]
    if {[sta::worst_slack -min] < 0} {
      utl::info FLW 545 "[mend_hold] delay cells put at hold endpoints that repair left"
    }
  }

  # Distant loads
  # A buffer at the load, as the mend above puts it, leaves the long wire on
  # the weak driver, and signoff-03 kept fill_valid[7], three hint lane
  # valids and one port buffer's net over the slew limit. A net that was
  # over the limit and, after the mends, has its loads within LOAD_SPREAD
  # (20 um) of one another and at least DRIVER_BUFFER_DISTANCE (40 um) from
  # its driver therefore gets a BUFx6f beside the driver. 40 um of wire is
  # about 8 fF on M4 to M6 (0.18 to 0.2 fF/um), inside the 10 fF that the
  # partition outputs are sized for; a nearer load is one that the mend or
  # repair has buffered already. This runs last, because the timer keeps
  # the extracted wire on the driver's side until the net is routed again.
  # Partition outputs get one too. Signoff-04 kept 12 nets that partitions
  # 3 and 7 drive into column 3's stage and the status counters, 28 to 49 fF
  # of wire behind output buffers sized for 10 fF. Their buffer is put 1 um
  # off the partition's edge beside the pin; where that falls in a half-spine
  # beside the notch, clear_notch_sides moves it to the notch's face at the
  # same height, which the route passes on its way west, and the gap at the
  # partitions' clock pin keeps the one whose pin lies in it.
  # Repeaters along the way
  # One buffer at each end of a long wire leaves the wire whole. In
  # signoff-07, 19 nets from such a driver buffer to a mend buffer at the
  # far load read 331 to 741 ps at SS: 100 to 230 um apart, routed in the
  # ECO over 170 to 350 um (up to 47 um of it on M2, 9.3 kOhm and 61 fF on
  # notch_lower_246), since the rerouted nets take what the routed ones
  # leave. A net whose loads lie further than REPEATER_SPACING (60 um) away
  # therefore gets a chain: after the driver's buffer, one more at each
  # REPEATER_SPACING on the straight line to the loads' centre. 60 um routed
  # over 1.7 times its length on those layers is about 3 kOhm and 20 fF,
  # near 80 ps of edge behind a BUFx6f. A repeater that falls on a partition
  # goes 1 um off its nearest edge, and one beside the notch goes to the
  # lane on its side (clear_notch_sides).
  set driver_buffer [lindex [get_lib_cells BUFx6f_ASAP7_75t_R] 0]
  set dbu [$block getDbUnitsPerMicron]
  set offset [ord::microns_to_dbu 1.0]
  set spread_limit [ord::microns_to_dbu [setting LOAD_SPREAD 20]]
  set spacing [ord::microns_to_dbu [setting REPEATER_SPACING 60]]
  set partition_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partition_boxes [$inst getBBox]
    }
  }
  set driver_buffers 0
  set chain_buffers 0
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
    set a_load ""
    foreach bterm [$db_net getBTerms] {
      set box [$bterm getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set a_load $bterm
    }
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y]
        set a_load $iterm
      }
    }
    if {[llength $drivers] != 1 || [llength $loads] == 0} {
      continue
    }
    set load_xs [lmap load $loads {lindex $load 0}]
    set load_ys [lmap load $loads {lindex $load 1}]
    set load_x0 [tcl::mathfunc::min {*}$load_xs]
    set load_x1 [tcl::mathfunc::max {*}$load_xs]
    set load_y0 [tcl::mathfunc::min {*}$load_ys]
    set load_y1 [tcl::mathfunc::max {*}$load_ys]
    if {$load_x1 - $load_x0 + $load_y1 - $load_y0 > $spread_limit} {
      continue
    }
    set load_x [expr {($load_x0 + $load_x1) / 2}]
    set load_y [expr {($load_y0 + $load_y1) / 2}]
    set driver [lindex $drivers 0]
    lassign [$driver getAvgXY] found x y
    # A load that the mend or repair has brought near the driver needs
    # nothing more.
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance < $near} {
      continue
    }
    set start_x $x
    set start_y $y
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
    set places [list [list $x $y]]
    set count [expr {int(ceil(double($distance) / $spacing))}]
    for {set k 1} {$k < $count} {incr k} {
      set px [expr {round($start_x + ($load_x - $start_x) * double($k) / $count)}]
      set py [expr {round($start_y + ($load_y - $start_y) * double($k) / $count)}]
      lappend places [off_partitions $px $py $partition_boxes $offset]
    }
    set current $net
    set first 1
    foreach place $places {
      lassign $place px py
      if {$first} {
        set buffer_name slew_driver_$driver_buffers
        set net_name slew_driver_net_$driver_buffers
        incr driver_buffers
      } else {
        set buffer_name slew_repeater_$chain_buffers
        set net_name slew_repeater_net_$chain_buffers
        incr chain_buffers
      }
      insert_buffer -buffer_cell $driver_buffer -net $current \
        -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
        -buffer_name $buffer_name -net_name $net_name
      # insert_buffer appends a number to the names given, so the new net
      # is found from a load.
      set current [get_nets [[$a_load getNet] getName]]
      set first 0
    }
    utl::info FLW 548 [format "%s: %d buffers from %s over %.1f um" [get_full_name $net] \
      [llength $places] $name [expr {double($distance) / $dbu}]]
  }
  utl::info FLW 553 "$chain_buffers repeaters put along the way to distant loads"
  utl::info FLW 547 "$driver_buffers buffers put beside the drivers of nets over the slew limit with their loads together"

  # Cells that kept their master and place are held while the new and
  # resized ones are legalized. A resized cell held where it stood overlapped
  # its neighbour on the partition (partition 09), so it is free to move.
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
  set touched {}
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

  # The router run again on a routed database held the tree's non-default
  # rules against wires that it had laid under them: on partition 13 with
  # nothing changed its first pass stood at 210 violations at 30%, and at
  # none halfway through once the rules of its 203 nets were cleared. The ECO after 69 hold
  # buffers ended its 64 passes at 537, most of them M2 spacing between clock
  # nets and the rails. Sign-off holds those nets to the LEF's spacing.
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
