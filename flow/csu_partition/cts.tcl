# ----------------------------------------------------------------------------
# cts.tcl : clock tree and hold repair of csu_partition
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common backend.tcl]
source [file join [file dirname [info script]] .. common clock_strays.tcl]
source [setting TECH_SETUP build/tech/asap7.tcl]
set build_dir [setting BUILD_DIR build/csu_partition]
set_thread_count [setting NUM_CORES 4]

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_corners {slow fast}
read_db [setting SCAN_ODB $build_dir/5_1_scan.odb]
set func_sdc [setting FUNC_SDC constraints/csu_partition_func.sdc]
read_flow_constraints $func_sdc
set_flow_rc
limit_clock_slew
set_dont_use [lsearch -all -inline -not -regexp $::dont_use_cells {^(SDF|ICG)}]
pad_cells
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of the registers around them. Their clock pins are taken off
# the clock here and hung on the register tree once it is built.
set sram_pins [sram_clock_pins]
foreach iterm $sram_pins {
  dict set sram_nets $iterm [$iterm getNet]
  $iterm disconnect
}

clock_tree_synthesis \
  -root_buf $::clock_root_buffer \
  -buf_list $::clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# Each SRAM clock pin joins the nearest leaf net of the clock-gate tree,
# whose buffers lead back to core_clk without passing a gate. It arrives
# about one gate and its branch ahead of the registers. The SRAM needs 50 ps
# of hold on its inputs and gives 218 ps from clock to read data, so an
# early clock suits both sides, and its paths have setup to spare.
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set points [list [$inst getLocation]]
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend points [[$iterm getInst] getLocation]
    }
  }
  if {[llength $points] > 1 && [ungated [[$inst findITerm A] getNet]]} {
    lappend leaves [list $inst $net $points]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 310 "no leaf buffer of the clock-gate tree"
}

# The clock pin is a small M4 pin at the macro's north corner, up to 60 um
# from the nearest gate. A buffer of its own at the pin drives it, so that
# the long wire ends on one small input and the SRAM sees a sharp edge.
set sram_buffer_master [[ord::get_db] findMaster [lindex $::clock_buffers 0]]
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    foreach point [lindex $leaf 2] {
      lassign $point x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}[lrange $leaf 0 1]]
      }
    }
  }
  lassign $best distance leaf_buffer leaf_net

  regexp -nocase {bank[^0-9]*([0-9]+)} [[$iterm getInst] getName] -> bank
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$bank]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $leaf_net
  set net [odb::dbNet_create $block sram_clock_$bank]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  utl::info FLW 311 "[[$iterm getInst] getName] clock from [$leaf_buffer getName],\
    [format %.1f [ord::dbu_to_microns $distance]] um from its nearest point"
}

# ----------------------------------------------------------------------------
# Stray sinks
# ----------------------------------------------------------------------------

# Timing-driven placement can pull one register of a gated group far from
# the rest, and its leaf buffer then drives it over a long wire. One such
# register 86 um from its leaf read 87.5 ps at TT once routed, against an
# estimate within 60 ps at SS (partition 11), and one buffer for all strays
# of a leaf left a register 103 um from it (partition 12).
split_stray_sinks 30 20
detailed_placement
if {[hold_gated_roots 5] > 0} {
  detailed_placement
}

estimate_parasitics -placement
puts "Tree as built, before repair"
report_clock_arrivals core_clk

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which the
# SDC finds once the tree is built.
set ::clock_tree_built 1
read_flow_constraints $func_sdc
limit_clock_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack "tree"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The hold margin covers the change from estimated to extracted parasitics
# and the few ps by which hold reads worse at the top than in the block.
set hold_margin [setting HOLD_MARGIN 10]
repair_design -slew_margin 40 -cap_margin 10
repair_timing -setup -verbose
repair_hold $hold_margin

# Hold buffers on a QN net can slow its other loads. The last flop of each
# chain drives a scan_out port, whose 870 ps budget leaves little time.
repair_timing -setup -verbose

detailed_placement
optimize_mirroring_repeatable $build_dir
check_placement -verbose
global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_corner_slack "repaired"
report_clock_arrivals core_clk
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_paths slow 10 $build_dir/5_2_cts.paths.json
report_design_area
report_cell_usage

write_stage $build_dir/5_2_cts
