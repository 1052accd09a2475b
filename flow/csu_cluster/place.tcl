# ----------------------------------------------------------------------------
# place.tcl : placement and timing repair of csu_cluster
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common backend.tcl]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] notch.tcl]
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
read_db $build_dir/3_pdn.odb
read_constraints [setting FUNC_SDC constraints/csu_cluster_func.sdc]
set_cluster_rc

# Planned clock schedule
# The partition's views carry its clock insertion, and the tree will clock
# each partition pin that much ahead of the top's registers. On ideal clocks
# the pins get the lead at SS, where setup is repaired, as latency.
set file [open [setting PARTITION_INSERTION $build_dir/partition_insertion.txt]]
set lead ""
foreach line [split [read $file] \n] {
  regexp {^slow\s+\d+\s+\S+\s+(\S+)\s+\S+$} $line -> lead
}
close $file
if {$lead eq ""} {
  utl::error FLW 420 "no partition insertion at SS"
}
set_clock_latency -$lead [get_pins [lmap inst [partition_instances] {string cat $inst /core_clk}]]

# Synthesis bars the scan flops and clock gates, which are in place by now,
# so repair may size them.
set_dont_use [lsearch -all -inline -not -regexp $::dont_use_cells {^(SDF|ICG)}]

# Scan twins, with each scan input on its own flop until the chains are
# stitched by location
source [file join [file dirname [info script]] .. csu_partition scan_swap.tcl]

check_macros
check_constraints

# ============================================================================
# Global placement
# ============================================================================
# Every port gets a buffer in the strip beside it, so the engine ports reach
# the partition pins through one cell and the spine sees no port load.

buffer_ports

# Tie cells
# Column 3 has no column east of it, so synthesis ties 294 inputs of its
# stage to one TIELO, whose slew then reads 1.7 ns. Each tied pin gets a
# tie cell of its own beside it.
foreach tie [list $::tie_low $::tie_high] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

# West port band
# The cluster memory response and scan ports stand on every second M4 and
# M6 track of the west edge, 18 a micron. Placement packed their input
# buffers and capture registers at 60 to 70% beside them, hold repair then
# added two delay cells an input, and the first 5 um reached 86%. Detailed
# routing stopped there at 756 violations after 21 passes (signoff-02). A
# partial blockage holds the band beside the ports to a lower density while
# the placer runs, so the room is left for the delay cells. It is removed
# before legalization, which would take it for a keep-out.
set block [ord::get_db_block]
set band_low ""
set band_high ""
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] == [[$block getDieArea] xMin]} {
      set band_low  [expr {$band_low eq "" ? [$box yMin] : min($band_low, [$box yMin])}]
      set band_high [expr {$band_high eq "" ? [$box yMax] : max($band_high, [$box yMax])}]
    }
  }
}
set band_width   [setting WEST_BAND_WIDTH 15.0]
set band_density [setting WEST_BAND_DENSITY 40]
create_blockage -max_density $band_density -region [list \
  [ord::dbu_to_microns [[$block getCoreArea] xMin]] [ord::dbu_to_microns $band_low] \
  [expr {[ord::dbu_to_microns [[$block getCoreArea] xMin]] + $band_width}] [ord::dbu_to_microns $band_high]]

global_placement -timing_driven -routability_driven -density 0.60

foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# ============================================================================
# Hint tag stage
# ============================================================================
# The hint tag bus reaches all eight partitions from one spine register a
# bit. Its wire length is the same anywhere between the outer columns, so the
# placer pulls the register towards its input stage at the notch, and the
# west partitions' hint pins then miss their budget. Each register that
# drives hint pins in more than two columns is moved to the middle of its
# loads, with the inverter that synthesis puts after its QN. The buffers
# that timing-driven placement left on those nets are removed, since they
# stand where the register was, and repair buffers the nets again.
notch_geometry

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set stages [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match hint_* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set chain {}
    set register ""
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      if {[[$driver getMaster] isSequential]} {
        set register $driver
        break
      }
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        break
      }
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    if {$register ne ""} {
      set box [$iterm getBBox]
      dict lappend stages $register [list [expr {([$box xMin] + [$box xMax]) / 2}] [[$inst getBBox] xMin] $chain]
    }
  }
}

set centred 0
set buffers {}
dict for {register loads} $stages {
  set columns [lsort -unique [lmap load $loads {lindex $load 1}]]
  if {[llength $columns] < 3} {
    continue
  }
  set xs [lmap load $loads {lindex $load 0}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set moved [list $register]
  foreach load $loads {
    foreach cell [lindex $load 2] {
      if {[string match BUF* [[$cell getMaster] getName]]} {
        lappend buffers [$cell getName]
      } elseif {$cell ni $moved} {
        lappend moved $cell
      }
    }
  }
  foreach inst $moved {
    $inst setLocation $x [expr {$spine_middle - [[$inst getBBox] getDY] / 2}]
  }
  incr centred
}
set buffers [lsort -unique $buffers]
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}
utl::info FLW 424 "$centred hint registers moved to the middle of their loads, [llength $buffers] buffers removed"

# ============================================================================
# Nets on both sides of the notch
# ============================================================================
# A net with loads both above and below the notch, such as a column 3 fill
# bit or a hint tag bit for partitions 3 and 7, gets its Steiner trunk on
# the spine's centreline, straight through the notch. Each side's loads get
# a buffer of their own in that side's half of the spine, placed between
# the driver and the notch's west face and spread over at least 40 um of x
# so the pairs do not crowd the face. Each buffer stands in the y band of
# its half-spine, so that repair's repeaters on the line to the pins fall
# beside the notch and go to the lane, never into the notch.
proc notch_side {iterm} {
  set box [$iterm getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $::notch_x} {
    return west
  }
  return [expr {([$box yMin] + [$box yMax]) / 2 > $::spine_middle ? "upper" : "lower"}]
}

clear_notch_sides

set reach    [ord::microns_to_dbu 150.0]
set spread   [ord::microns_to_dbu 40.0]
set split    0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver_side west
  set driver_x $face_x
  set loads [dict create west {} upper {} lower {}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_side [notch_side $iterm]
      set driver_x [[$iterm getBBox] xMin]
    } else {
      dict lappend loads [notch_side $iterm] $iterm
    }
  }
  set sides [list $driver_side {*}[dict keys [dict filter $loads script {side pins} {expr {[llength $pins] > 0}}]]]
  if {"upper" ni $sides || "lower" ni $sides} {
    continue
  }
  set left [expr {max(min($driver_x, $face_x - $spread), $face_x - $reach)}]
  set x [expr {round($left + ($face_x - $left) * fmod($split * 0.618034, 1.0))}]
  set y_offset [expr {round($half_height * (1.05 + 0.85 * fmod($split * 0.381966, 1.0)))}]
  foreach side {upper lower} {
    if {$side eq $driver_side || [llength [dict get $loads $side]] == 0} {
      continue
    }
    set y [expr {$side eq "upper" ? $spine_middle + $y_offset : $spine_middle - $y_offset}]
    set pins [lmap iterm [dict get $loads $side] {
      sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name notch_${side}_$split -net_name notch_${side}_$split \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  incr split
}
utl::info FLW 421 "$split nets split into one net above and one below the notch"

# ============================================================================
# Repair
# ============================================================================
# The func SDC holds scan_en at 0, and repair_design leaves a constant net
# alone, so the scan enable of every flop and clock gate would keep its port
# buffer as the only driver. The case is lifted while the net is buffered.

estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup only, at the slow corner that binds it. Hold is repaired once the
# clock tree is built.
repair_timing -setup -verbose

# ============================================================================
# Detailed placement
# ============================================================================
# Column 3's stages are dense at the face, so the legalizer may move a cell
# further than its default 27 um.
clear_notch_sides
detailed_placement -max_displacement {150 20}
optimize_mirroring_repeatable $build_dir
check_placement -verbose
check_macros

# check_placement has held every cell off the hard blockages; the gap at
# the clock pin and the repeater lanes are counted.
utl::info FLW 422 "[count_beside_notch] cells east of the notch's face, [count_in_lanes] of them in the repeater lanes"

global_connect
check_supply_pins

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
check_constraints

report_wns -max
report_tns -max
report_cluster_slack
report_partition_budgets
report_request_ready $build_dir/4_place.request_ready.rpt
report_worst_paths slow 10 $build_dir/4_place.paths.json
report_checks -scenes slow -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $build_dir/4_place.paths.rpt
report_design_area
report_cluster_utilization
report_vt_share

write_stage $build_dir/4_place
draw_picture $build_dir/4_place.odb $build_dir/4_place.png
