# ----------------------------------------------------------------------------
# cts.tcl : clock trees and hold repair of csu_cluster
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common backend.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] .. common clock_strays.tcl]
source [file join [file dirname [info script]] .. common hold_cells.tcl]
source [file join [file dirname [info script]] port_budgets.tcl]
source [file join [file dirname [info script]] notch.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [setting TECH_SETUP build/tech/asap7.tcl]
set build_dir [setting BUILD_DIR build/csu_cluster]
set views [setting PARTITION_VIEWS build/csu_partition/views]
set_thread_count [setting NUM_CORES 4]

# ============================================================================
# Design and constraints
# ============================================================================
read_corners {slow fast}
read_liberty -corner slow $views/csu_partition_slow.lib
read_liberty -corner fast $views/csu_partition_fast.lib
read_db [setting SCAN_ODB $build_dir/5_1_scan.odb]
set func_sdc [setting FUNC_SDC constraints/csu_cluster_func.sdc]
read_flow_constraints $func_sdc
set_cluster_rc
limit_clock_slew
set_dont_use [lsearch -all -inline -not -regexp $::dont_use_cells {^(SDF|ICG)}]
pad_cells
set block [ord::get_db_block]
notch_geometry

# Partition insertion
# The mean register clock arrival inside the partition, from its core_clk
# pin, as measured by partition_insertion.tcl.
set insertion {}
set file [open [setting PARTITION_INSERTION $build_dir/partition_insertion.txt]]
foreach line [split [read $file] \n] {
  if {[regexp {^(slow|fast)\s+\d+\s+\S+\s+(\S+)\s+\S+$} $line -> corner mean]} {
    dict set insertion $corner $mean
  }
}
close $file
if {[dict size $insertion] != 2} {
  utl::error FLW 520 "partition insertion file lacks a corner"
}
puts [format "partition insertion: slow %.1f ps, fast %.1f ps" \
  [dict get $insertion slow] [dict get $insertion fast]]

# ============================================================================
# Register trees
# ============================================================================
# The tree builder would put the partitions on a macro tree of its own,
# balanced against their Liberty insertion. Their clock pins are taken off
# core_clk here and fed by a tree of their own once the register trees are
# built.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm core_clk]
    lappend partitions $iterm
    $iterm disconnect
  }
}
set clock_net [[$block findBTerm core_clk] getNet]

# Leaves take at most 12 sinks within 30 um, since the default clusters
# hang the ungated registers, spread along the spine, on long leaf wires.
clock_tree_synthesis \
  -root_buf $::clock_root_buffer \
  -buf_list $::clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# A register that the tree builder leaves on a branch net, beside the
# buffers of the level below, goes to the nearest leaf under that branch.
# The router takes any clock net with a register on it for a leaf and keeps
# it off the clock layers, so the whole branch would be routed on M2 and M3
# and its register's clock slew would pass the 60 ps limit. Clock gates
# stay where they are. Returns the number moved.
proc lower_branch_registers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]
          && ![string match clkbuf_* [$inst getName]]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] == 0 || [llength [tree_buffers $net]] == 0} {
      continue
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set target $net
      while {[llength [set buffers [tree_buffers $target]]] > 0} {
        set nearest ""
        foreach buffer $buffers {
          lassign [$buffer getLocation] buffer_x buffer_y
          set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
          if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $buffer
            set nearest_distance $distance
          }
        }
        set target [[$nearest findITerm Y] getNet]
      }
      $iterm disconnect
      $iterm connect $target
      utl::info FLW 317 "[[$iterm getInst] getName] moved from branch [$net getName] to leaf [$target getName]"
      incr moved
    }
  }
  return $moved
}

# Tree buffers that a clock net drives
proc tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  return $buffers
}

utl::info FLW 318 "[lower_branch_registers] registers moved from branch nets to leaves"

# Clusters along the spine can still span over 150 um, whose farthest
# register's clock slew would pass the 60 ps limit once routed. The strays'
# buffers stand beside their leaf, since the top's strays lie up to about
# 150 um out, and at their centroid those wires would load the leaf's input
# net (clock_strays.tcl).
split_stray_sinks 30 20 leaf

# Leaf slew
# Extraction reads the leaf wires' clock slew at TT up to about 1.3 times
# this stage's estimate at SS, against the 60 ps limit at TT, so the leaves
# are built to 45 ps on the estimate. A leaf over it is split in two: a second buffer
# of the same master on the same input net takes the sinks beyond the
# median of the leaf's longer side, so both halves keep the tree's depth.
set leaf_target [setting CLOCK_LEAF_SLEW 45.0]
set_propagated_clock [all_clocks]
set leaf_splits 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set slow_leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match stray_clock_buffer_* [$inst getName]]} {
      continue
    }
    set leaf_net [[$inst findITerm Y] getNet]
    set sinks {}
    set worst 0.0
    foreach iterm [$leaf_net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
        set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/CLK"] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst > $leaf_target && [llength $sinks] > 1} {
      lappend slow_leaves [list $inst $sinks $worst]
    }
  }
  if {[llength $slow_leaves] == 0} {
    break
  }

  foreach leaf $slow_leaves {
    lassign $leaf inst sinks worst
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -integer -index 1 [lmap iterm $sinks {
      list $iterm [lindex [[$iterm getInst] getLocation] $axis]
    }]]
    set half [expr {[llength $ordered] / 2}]
    set moved [lmap pair [lrange $ordered $half end] {lindex $pair 0}]
    set kept  [lmap pair [lrange $ordered 0 [expr {$half - 1}]] {lindex $pair 0}]

    set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$leaf_splits]
    set net [odb::dbNet_create $block clknet_split_$leaf_splits]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $net
    }
    foreach group [list $moved $kept] target [list $buffer $inst] {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $target setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $target setPlacementStatus PLACED
    }
    utl::info FLW 313 [format "leaf %s at %.1f ps split, %d of %d sinks to clknet_split_%d" \
      [$inst getName] $worst [llength $moved] [llength $sinks] $leaf_splits]
    incr leaf_splits
  }
}
utl::info FLW 314 "$leaf_splits clock leaves split to $leaf_target ps"

# Branch spread
# The tree builder gives the top's ungated registers, which lie along the
# spine and by the west edge's ports, a tree of two levels below its root,
# and each branch net spans up to 110 um. Its far loads hang on the whole
# net's resistance, so they come a few tens of ps after its near ones, and
# with them the port registers by the west edge. A branch net whose loads'
# arrivals at SS spread by more than CLOCK_BRANCH_SPREAD on the estimate is
# therefore split: a second buffer of the driver's master, on the driver's
# input net at the centroid of the loads later than the midpoint, takes
# them, so that both halves keep the tree's depth and the far half's long
# wire carries one load. The partitions' own tree is built below.
proc split_branch_nets {spread_target passes} {
  set block [ord::get_db_block]
  set splits 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set wide {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set loads {}
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
          incr sinks
        } else {
          lappend loads $iterm
        }
      }
      if {$driver eq "" || $sinks > 0 || [llength $loads] < 2
          || ![string match clkbuf_* [$driver getName]]} {
        continue
      }
      set arrivals {}
      foreach iterm $loads {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times core_clk slow]} {
          continue
        }
        lappend arrivals [list $iterm [expr {[dict get $times core_clk slow] * 1e12}]]
      }
      if {[llength $arrivals] < 2} {
        continue
      }
      set times [lmap pair $arrivals {lindex $pair 1}]
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      if {$latest - $earliest > $spread_target} {
        lappend wide [list $driver $net $arrivals $earliest $latest]
      }
    }
    if {[llength $wide] == 0} {
      break
    }

    foreach branch $wide {
      lassign $branch driver net arrivals earliest latest
      set middle [expr {($earliest + $latest) / 2}]
      set far {}
      set sum_x 0
      set sum_y 0
      foreach pair $arrivals {
        lassign $pair iterm time
        if {$time > $middle} {
          lappend far $iterm
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
      }
      set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_branch_$splits]
      $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      set branch_net [odb::dbNet_create $block clknet_branch_$splits]
      $branch_net setSigType CLOCK
      [$buffer findITerm Y] connect $branch_net
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $branch_net
      }
      utl::info FLW 319 [format "branch %s at %.1f ps of spread split, %d of %d loads to clknet_branch_%d" \
        [$net getName] [expr {$latest - $earliest}] [llength $far] [llength $arrivals] $splits]
      incr splits
    }
  }
  return $splits
}

set branch_target [setting CLOCK_BRANCH_SPREAD 20.0]
utl::info FLW 321 "[split_branch_nets $branch_target 3] clock branch nets split to $branch_target ps at SS"

# ============================================================================
# Partition clock tree
# ============================================================================
# A balanced tree along the spine: one root at the core_clk port, a trunk
# to the die's middle between columns 1 and 2, a branch to each half, and a
# leaf buffer beside each partition's pin. Column 3 is reached past the
# notch's west face, in the half of the spine beside its partition. Buffers
# stand about 100 um apart on the estimated clock wire.
# A net named like an instance makes its SPEF nodes (name:index) read as
# that instance's pins, and the reader drops them (STA-1652), so every net
# of this tree takes the clknet_ prefix.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc between {first second fraction} {
  return [expr {round($first + ($second - $first) * $fraction)}]
}

set core [$block getCoreArea]
set spine_bottom ""
set spine_top ""
set pins {}
foreach iterm $partitions {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  regexp {(\d+)$} [[$iterm getInst] getName] -> index
  dict set pins $index [list $x $y $iterm]
  if {$index < 4} {
    set spine_top [expr {$spine_top eq "" ? $y : min($spine_top, $y)}]
  } else {
    set spine_bottom [expr {$spine_bottom eq "" ? $y : max($spine_bottom, $y)}]
  }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set row [ord::microns_to_dbu 0.27]
set column_x [lmap column {0 1 2 3} {lindex [dict get $pins $column] 0}]
set middle_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]

set port_box [[$block findBTerm core_clk] getBBox]
set root_x [expr {[$port_box xMax] + [ord::microns_to_dbu 1.0]}]
set root_y [$port_box yMin]
set trunk_master [lindex $::clock_buffers 3]
set leaf_master [lindex $::clock_buffers 0]

set net [clock_buffer partition_clock_root $::clock_root_buffer $root_x $root_y $clock_net]
set net [clock_buffer partition_clock_trunk_0 $trunk_master \
  [between $root_x $middle_x 0.33] $spine_middle $net]
set net [clock_buffer partition_clock_trunk_1 $trunk_master \
  [between $root_x $middle_x 0.67] $spine_middle $net]
set middle_net [clock_buffer partition_clock_middle $trunk_master $middle_x $spine_middle $net]

# Column 3's pins lie beyond the notch, one above it and one below, and
# each has a branch buffer of its own at the notch's west face in its half
# of the spine, since one net to both goes round over partitions 3 and 7
# and reaches partition 3's pin far later than partition 7's. Each net on
# its own still goes round, because the fill buses fill the half-spines,
# and takes about twice the wire delay of column 2's branch. The two
# buffers therefore hang on the east branch's first net, ahead of the delay
# cell, whose delay pays for the detour.
set delay_master [setting CLOCK_DELAY_CELL BUFx4_ASAP7_75t_L]
set beside_notch [expr {$::half_height * 3 / 2}]
foreach side {west east} branch_x [list $west_x $east_x] columns {{0 1} {2 3}} {
  set first_net [clock_buffer partition_clock_${side}_0 $trunk_master \
    [between $middle_x $branch_x 0.5] $spine_middle $middle_net]
  set delay_net [clock_buffer partition_clock_${side}_delay $delay_master \
    $branch_x [expr {$spine_middle - 2 * $row}] $first_net]
  set branch_net [clock_buffer partition_clock_${side} $trunk_master $branch_x $spine_middle $delay_net]
  foreach column $columns {
    foreach index [list $column [expr {$column + 4}]] {
      lassign [dict get $pins $index] x y iterm
      set feed $branch_net
      if {$column == 3} {
        set half_y [expr {$index < 4 ? $spine_middle + $beside_notch : $spine_middle - $beside_notch}]
        set feed [clock_buffer partition_clock_column_$index $trunk_master $branch_x $half_y $first_net]
      }
      if {$index < 4} {
        set leaf_y [expr {$y - 4 * $row}]
      } else {
        set leaf_y [expr {$y + 3 * $row}]
      }
      set net [clock_buffer partition_clock_leaf_$index $leaf_master $x $leaf_y $feed]
      $iterm connect $net
    }
  }
}

# ============================================================================
# Register tree delay
# ============================================================================
# The partitions' registers lag their pins by the partition's insertion, so
# the top's registers must lag the partition pins by as much. Buffers are
# added one at a time ahead of the register tree's root until the lag at SS
# comes within half a buffer of the insertion plus a target. Extraction
# makes the partition pins later and the top's registers earlier than these
# estimates, by about 10 ps each, so the target of 20 ps takes most of that
# drift in advance; the ECO balances what remains (clock_balance.tcl).
proc arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[dict get $arrivals core_clk $corner] * 1e12}]
}

proc lag_error {partitions insertion} {
  set errors {}
  set means [lindex [::clock_arrival::measure core_clk] 2]
  foreach corner {slow fast} {
    set sum 0.0
    foreach iterm $partitions {
      set sum [expr {$sum + [arrival "[[$iterm getInst] getName]/core_clk" $corner]}]
    }
    set pin_mean [expr {$sum / [llength $partitions]}]
    set register_mean [expr {[dict get $means $corner] * 1e12}]
    dict set errors $corner [expr {$register_mean - $pin_mean - [dict get $insertion $corner]}]
  }
  return $errors
}

set root_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "partition_clock_root"} {
    lappend root_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set errors [lag_error $partitions $insertion]
puts [format "register lag error before delay: slow %+.1f fast %+.1f ps" \
  [dict get $errors slow] [dict get $errors fast]]

set lag_target [setting CLOCK_LAG_TARGET 20.0]
set delays 0
set step 0.0
set location [[$block findInst [file dirname [lindex $root_loads 0]]] getLocation]
while {[dict get $errors slow] + $step / 2 < $lag_target && $delays < 60} {
  set before [dict get $errors slow]
  insert_buffer -load_pins [get_pins $root_loads] -buffer_cell $delay_master \
    -buffer_name register_clock_delay_$delays \
    -location [lmap value $location {ord::dbu_to_microns $value}]
  incr delays
  estimate_parasitics -placement
  set errors [lag_error $partitions $insertion]
  set step [expr {[dict get $errors slow] - $before}]
}
puts [format "register lag error after %d delay buffers: slow %+.1f fast %+.1f ps (target %+.1f at SS)" \
  $delays [dict get $errors slow] [dict get $errors fast] $lag_target]

clear_notch_sides
detailed_placement -max_displacement {150 20}
estimate_parasitics -placement
puts "Trees as built, before repair"
report_clock_arrivals core_clk
report_clock_arrivals apb_pclk

# ============================================================================
# Constraints on the built tree
# ============================================================================
# Port budgets count from the mean clock arrival at the registers, which the
# SDC finds once the tree is built, on the placement's parasitics estimated
# above.
set ::clock_tree_built 1
read_flow_constraints $func_sdc
limit_clock_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_port_references
report_corner_slack "tree"

# ============================================================================
# Repair
# ============================================================================
# The hold margin covers the change from estimated to extracted parasitics.
set hold_margin [setting HOLD_MARGIN 15]
repair_design
repair_timing -setup -verbose
repair_hold $hold_margin

# Hold repair crowds its delay cells by the west edge on the cluster memory
# inputs, and legalization moves them apart. An HB4xp67 at SS takes 79 ps
# into 0.7 fF but 162 ps into 4 fF, so a port path that met setup can miss
# it once legalized. Setup is therefore repaired again on the legal placement,
# without removing buffers and with the hold cells held (hold_cells.tcl).
clear_notch_sides
detailed_placement -max_displacement {150 20}
estimate_parasitics -placement
set held_delays [hold_hold_cells]
repair_timing -setup -skip_buffer_removal -verbose
release_hold_cells $held_delays

clear_notch_sides
detailed_placement -max_displacement {150 20}
optimize_mirroring_repeatable $build_dir
check_placement -verbose
global_connect
check_supply_pins

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_corner_slack "repaired"
report_clock_arrivals core_clk
report_clock_arrivals apb_pclk
set errors [lag_error $partitions $insertion]
foreach corner {slow fast} {
  set line [format "partition pins %-5s" $corner]
  foreach iterm $partitions {
    append line [format " %6.1f" [arrival "[[$iterm getInst] getName]/core_clk" $corner]]
  }
  puts "$line  lag error [format %+.1f [dict get $errors $corner]] ps"
}
report_check_types -max_slew -max_capacitance -max_fanout
report_partition_budgets
report_request_ready $build_dir/5_2_cts.request_ready.rpt
report_worst_paths slow 10 $build_dir/5_2_cts.paths.json
report_design_area
report_cell_usage

write_stage $build_dir/5_2_cts
