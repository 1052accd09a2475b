# ----------------------------------------------------------------------------
# layout_report.tcl : cells, clock, slack and wire RC as JSON
# ----------------------------------------------------------------------------

# Run as: openroad -exit tools/layout_report.tcl, with REPORT_ODB,
# REPORT_STAGE (place, cts, grt or route), REPORT_JSON and, for route,
# REPORT_SPEF. tools/check_layout.py judges what it writes.
set root [file join [file dirname [info script]] ..]
source [file join $root flow common stage.tcl]
source [file join $root flow common backend.tcl]
source [file join $root flow csu_cluster rc.tcl]
package require json::write
json::write indented false

set level [setting REPORT_LEVEL csu_partition]
set stage [setting REPORT_STAGE route]
set odb [setting REPORT_ODB build/$level/6_final.odb]
set spef [setting REPORT_SPEF [file rootname $odb].spef]
set output [setting REPORT_JSON build/checks_layout/$level/route.json]
source [setting TECH_SETUP build/tech/asap7.tcl]
set_thread_count [setting NUM_CORES 2]

# Each level's stages estimate with their own figures
proc set_level_rc {} {
  if {$::level eq "csu_cluster"} {
    set_cluster_rc
  } else {
    set_flow_rc
  }
}

if {$stage ni {place cts grt route}} {
  utl::error FLW 501 "REPORT_STAGE is $stage, not place, cts, grt or route"
}
foreach path [list $odb {*}[expr {$stage eq "route" ? [list $spef] : {}}]] {
  if {![file isfile $path]} {
    utl::error FLW 502 "$path is missing"
  }
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------
read_corners {slow fast}
if {$level eq "csu_cluster"} {
  set views [setting PARTITION_VIEWS build/csu_partition/views]
  read_liberty -corner slow $views/csu_partition_slow.lib
  read_liberty -corner fast $views/csu_partition_fast.lib
}
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set sdc [setting FUNC_SDC constraints/${level}_func.sdc]

# Each stage is timed as its own script times it. The routed database is
# timed as sign-off reads it: the SDC as written, the tree propagated and the
# extracted SPEF at both corners.
switch $stage {
  place {
    read_constraints $sdc
    set latencies flow/$level/clock_latencies.txt
    if {[file exists $latencies]} {
      apply_clock_latencies $latencies
    }
    set_level_rc
    estimate_parasitics -placement
    set parasitics placement
  }
  cts - grt {
    set ::clock_tree_built 1
    read_flow_constraints $sdc
    set_propagated_clock [all_clocks]
    set_level_rc
    if {$stage eq "cts"} {
      estimate_parasitics -placement
      set parasitics placement
    } else {
      estimate_parasitics -global_routing
      set parasitics global_route
    }
  }
  route {
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set parasitics spef
  }
}

set report [dict create \
  design     [json::write string [$block getName]] \
  level      [json::write string $level] \
  database   [json::write string $odb] \
  stage      [json::write string $stage] \
  parasitics [json::write string $parasitics] \
  spef       [expr {$stage eq "route" ? [json::write string $spef] : "null"}] \
  clocks     [json::write string [expr {$stage eq "place" ? "ideal" : "propagated"}]]]

# ----------------------------------------------------------------------------
# Cells by Vt, and utilization
# ----------------------------------------------------------------------------

# Fill, decap and taps are physical only and stay out of the Vt counts.
# Utilization counts cells, taps and macros over the core, as the floorplan
# check does.
set vt_count [dict create]
dict for {vt suffix} $::vt_suffix {
  dict set vt_count $vt 0
}
set excluded [dict create fill 0 decap 0 tap 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
set unknown {}
set standard 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr excluded tap
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  if {[$master isFiller] || [string match FILLER* $name]} {
    dict incr excluded fill
    continue
  }
  if {[string match DECAP* $name]} {
    dict incr excluded decap
    continue
  }
  incr standard
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  set flavour ""
  dict for {vt suffix} $::vt_suffix {
    if {[string match *$suffix $name]} {
      set flavour $vt
    }
  }
  if {$flavour eq ""} {
    lappend unknown $name
  } else {
    dict incr vt_count $flavour
  }
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
dict set report cells [json::write object \
  standard $standard \
  vt       [json::write object {*}$vt_count] \
  excluded [json::write object {*}$excluded] \
  macros   $macros \
  unknown_cells [llength $unknown] \
  unknown  [json::write array {*}[lmap name [lsort -unique $unknown] {json::write string $name}]]]
dict set report utilization [json::write object \
  core_um2  [format %.3f $core_area] \
  cells_um2 [format %.3f [dict get $areas cells]] \
  taps_um2  [format %.3f [dict get $areas taps]] \
  macros_um2 [format %.3f [dict get $areas macros]] \
  pct       [format %.3f [expr {100.0 * $used / $core_area}]]]

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Register arrivals are the latencies that place the port budgets, midway
# between early and late, with macros and clock gates left out. Macro clock
# pins (SRAMs, or the partitions at the top) are listed apart.
if {$stage eq "place"} {
  dict set report clock null
} else {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set clocks {}
  dict for {clock pins} $latencies {
    set times [dict create]
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
    set corners {}
    dict for {corner values} $times {
      set least [tcl::mathfunc::min {*}$values]
      set most [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend corners $corner [json::write object \
        registers [llength $values] \
        min_ps  [format %.2f $least] \
        mean_ps [format %.2f $mean] \
        max_ps  [format %.2f $most] \
        skew_ps [format %.2f [expr {$most - $least}]]]
    }
    lappend clocks $clock [json::write object {*}$corners]
  }

  set macro_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set entry [list pin [json::write string [get_full_name $pin]] \
        master [json::write string [[$inst getMaster] getName]]]
      set by_clock {}
      dict for {clock corners} $arrivals {
        lappend by_clock $clock [json::write object {*}[dict map {corner time} $corners {format %.2f [expr {$time * 1e12}]}]]
      }
      lappend entry arrival_ps [json::write object {*}$by_clock]
      lappend macro_pins [json::write object {*}$entry]
    }
  }
  dict set report clock [json::write object \
    registers  [json::write object {*}$clocks] \
    macro_pins [json::write array {*}$macro_pins]]
}

# ----------------------------------------------------------------------------
# Setup slack at SS
# ----------------------------------------------------------------------------

# Every endpoint's worst setup slack, worst first, read from the endpoint
# table of the slow scene. A line of the table that is not read stops the
# report rather than dropping an endpoint.
set table [file rootname $output].endpoints.txt
report_checks -scenes slow -path_delay max -group_path_count 1000000 -format end > $table
set file [open $table]
set worst [dict create]
set rows 0
foreach line [split [read $file] \n] {
  if {![regexp {\((MET|VIOLATED)\)\s*$} $line]} {
    continue
  }
  incr rows
  if {![regexp {^(\S+) \([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$} \
        $line -> endpoint required arrival slack]} {
    utl::error FLW 503 "unread endpoint line in $table: $line"
  }
  if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
    dict set worst $endpoint $slack
  }
}
close $file
if {$rows == 0} {
  utl::error FLW 504 "no setup endpoint at the slow corner in $table"
}
set endpoints {}
foreach {endpoint slack} [lsort -stride 2 -index 1 -real [dict get $worst]] {
  lappend endpoints [json::write array [json::write string $endpoint] $slack]
}
dict set report setup [json::write object \
  scene     [json::write string slow] \
  count     [dict size $worst] \
  endpoints [json::write array {*}$endpoints]]

# ----------------------------------------------------------------------------
# Wire RC, estimated against extracted
# ----------------------------------------------------------------------------

# Least squares over the routed nets: each net's extracted wire resistance,
# less its vias at the flow's via values, and its extracted wire capacitance
# against its length on each layer. The fit gives each layer's extracted R
# and C per um, which is compared with the values that the flow estimates
# with before routing. Clock and signal nets also get a fit on their whole
# length, against the flow's wire values for placement (the clock on M5).
proc solve {matrix vector} {
  set size [llength $vector]
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row $column} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $row
      }
    }
    if {abs([lindex $matrix $pivot $column]) < 1e-30} {
      return {}
    }
    set swap [lindex $matrix $column]
    lset matrix $column [lindex $matrix $pivot]
    lset matrix $pivot $swap
    set swap [lindex $vector $column]
    lset vector $column [lindex $vector $pivot]
    lset vector $pivot $swap
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $column} {
        continue
      }
      set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
      for {set k $column} {$k < $size} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
    }
  }
  set result {}
  for {set row 0} {$row < $size} {incr row} {
    lappend result [expr {[lindex $vector $row] / [lindex $matrix $row $row]}]
  }
  return $result
}

if {$stage ne "route"} {
  dict set report rc null
} else {
  set_level_rc
  set scene [sta::find_scene slow]
  set routing {}
  set cuts {}
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      lappend routing [$layer getNumber] [$layer getName]
    } elseif {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      lappend cuts [$layer getNumber] [$layer getResistance]
    }
  }

  # Rows of the fit and the sums of each layer
  set csv [open [file rootname $output].nets.csv w]
  puts $csv "net,type,r_ohm,c_ff,[join [dict values $routing] ,]"
  set rows {}
  set lengths [dict create]
  set net_count [dict create]
  set whole [dict create]
  foreach db_net [$block getNets] {
    set type [$db_net getSigType]
    if {$type ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} {
      continue
    }
    set net [get_nets -quiet [$db_net getName]]
    if {$net eq ""} {
      continue
    }
    set layer_lengths [drt::route_layer_lengths [$db_net getWire]]
    set resistance [rsz::sum_parasitic_network_resist $net]
    set capacitance [expr {[$net wire_capacitance $scene max] * 1e15}]
    set via_resistance 0.0
    dict for {number ohms} $cuts {
      set via_resistance [expr {$via_resistance + [lindex $layer_lengths $number] * $ohms}]
    }
    set row {}
    set total 0.0
    dict for {number name} $routing {
      set length [ord::dbu_to_microns [lindex $layer_lengths $number]]
      lappend row $length
      set total [expr {$total + $length}]
      if {$length > 0} {
        dict set lengths $name [expr {([dict exists $lengths $name] ? [dict get $lengths $name] : 0.0) + $length}]
        dict incr net_count $name
      }
    }
    if {$total == 0} {
      continue
    }
    puts $csv "[$db_net getName],$type,$resistance,$capacitance,[join $row ,]"
    lappend rows [list $type [expr {$resistance - $via_resistance}] $capacitance $row $total]
  }
  close $csv

  # Normal equations over the layers that carry wire
  set used_layers {}
  set index 0
  dict for {number name} $routing {
    if {[dict exists $lengths $name]} {
      lappend used_layers $index $name
    }
    incr index
  }
  set size [dict size $used_layers]
  set zero [lrepeat $size 0.0]
  set normal [lrepeat $size $zero]
  set r_right $zero
  set c_right $zero
  set totals [dict create CLOCK {0.0 0.0 0.0 0} SIGNAL {0.0 0.0 0.0 0}]
  foreach entry $rows {
    lassign $entry type resistance capacitance row total
    set x [lmap {index name} $used_layers {lindex $row $index}]
    for {set i 0} {$i < $size} {incr i} {
      set xi [lindex $x $i]
      if {$xi == 0} {
        continue
      }
      for {set j 0} {$j < $size} {incr j} {
        lset normal $i $j [expr {[lindex $normal $i $j] + $xi * [lindex $x $j]}]
      }
      lset r_right $i [expr {[lindex $r_right $i] + $xi * $resistance}]
      lset c_right $i [expr {[lindex $c_right $i] + $xi * $capacitance}]
    }
    lassign [dict get $totals $type] squares r_sum c_sum count
    dict set totals $type [list [expr {$squares + $total * $total}] \
      [expr {$r_sum + $total * $resistance}] [expr {$c_sum + $total * $capacitance}] [incr count]]
  }
  set r_fit [solve $normal $r_right]
  set c_fit [solve $normal $c_right]
  if {$r_fit eq "" || $c_fit eq ""} {
    utl::error FLW 505 "the per-layer fit of wire R and C is singular"
  }

  set layers {}
  set position 0
  foreach {index name} $used_layers {
    set layer [$tech findLayer $name]
    lappend layers $name [json::write object \
      nets      [dict get $net_count $name] \
      length_um [format %.1f [dict get $lengths $name]] \
      estimate  [json::write object \
        r_ohm_per_um [format %.5f [expr {[est::layer_resistance $layer $scene] * 1e-6}]] \
        c_ff_per_um  [format %.6f [expr {[est::layer_capacitance $layer $scene] * 1e9}]]] \
      extracted [json::write object \
        r_ohm_per_um [format %.5f [lindex $r_fit $position]] \
        c_ff_per_um  [format %.6f [lindex $c_fit $position]]]]
    incr position
  }

  set wires {}
  foreach {type key resistance_cmd capacitance_cmd} {
      CLOCK clock est::wire_clk_resistance est::wire_clk_capacitance
      SIGNAL signal est::wire_signal_resistance est::wire_signal_capacitance} {
    lassign [dict get $totals $type] squares r_sum c_sum count
    if {$count == 0} {
      continue
    }
    lappend wires $key [json::write object \
      nets $count \
      estimate [json::write object \
        r_ohm_per_um [format %.5f [expr {[$resistance_cmd $scene] * 1e-6}]] \
        c_ff_per_um  [format %.6f [expr {[$capacitance_cmd $scene] * 1e9}]]] \
      extracted [json::write object \
        r_ohm_per_um [format %.5f [expr {$r_sum / $squares}]] \
        c_ff_per_um  [format %.6f [expr {$c_sum / $squares}]]]]
  }

  dict set report rc [json::write object \
    nets   [llength $rows] \
    method [json::write string "least squares of extracted net R (less vias) and C on per-layer routed length"] \
    layers [json::write object {*}$layers] \
    wires  [json::write object {*}$wires]]
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
file mkdir [file dirname $output]
set file [open $output w]
puts $file [json::write object {*}$report]
close $file
utl::info FLW 509 "wrote $output"
