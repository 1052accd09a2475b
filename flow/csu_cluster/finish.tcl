# ----------------------------------------------------------------------------
# finish.tcl : antennas, fill, final views and GDS of csu_cluster
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common backend.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] port_budgets.tcl]
source [setting TECH_SETUP build/tech/asap7.tcl]
set build_dir [setting BUILD_DIR build/csu_cluster]
set views [setting PARTITION_VIEWS build/csu_partition/views]
set_thread_count [setting NUM_CORES 4]

read_corners {slow fast}
read_liberty -corner slow $views/csu_partition_slow.lib
read_liberty -corner fast $views/csu_partition_fast.lib
read_db [setting ECO_ODB $build_dir/6_3_eco.odb]
# Read with ideal clocks here, and again on the final extraction, on which
# the SDC chooses the port budgets' register (port_budgets.tcl).
set func_sdc [setting FUNC_SDC constraints/csu_cluster_func.sdc]
read_flow_constraints $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Wires against blockages
# ============================================================================
# The router can end its passes on a wire nearer a blockage, such as the
# notch's, than the spacing rules allow, which sign-off's routing check
# fails. Each net that the ECO's router report names alone beside an
# obstruction is routed again, with a keep-out 0.1 um round the marker on
# its layer, which goes once the net is routed.
set block [ord::get_db_block]
set eco_report [setting ECO_DRC $build_dir/6_3_eco.drc.rpt]
if {![file exists $eco_report]} {
  utl::error FLW 553 "$eco_report is missing"
}
set file [open $eco_report]
set text [read $file]
close $file
set keepouts {}
set blocked_nets {}
set margin [ord::microns_to_dbu 0.1]
foreach {match srcs x1 y1 x2 y2 layer} [regexp -all -inline \
    {violation type: [^\n]+\n\s*srcs: ([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $text] {
  set names [lsort -unique [regexp -all -inline {net:\S+} $srcs]]
  if {[string first obstruction: $srcs] < 0 || [llength $names] != 1} {
    continue
  }
  set net [$block findNet [string range [lindex $names 0] 4 end]]
  if {$net eq "NULL"} {
    utl::error FLW 554 "net [lindex $names 0] of $eco_report is not in the database"
  }
  dict set blocked_nets [$net getName] $net
  lappend keepouts [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
    [expr {[ord::microns_to_dbu $x1] - $margin}] [expr {[ord::microns_to_dbu $y1] - $margin}] \
    [expr {[ord::microns_to_dbu $x2] + $margin}] [expr {[ord::microns_to_dbu $y2] + $margin}]]
}
utl::info FLW 555 "[dict size $blocked_nets] nets beside an obstruction routed again"
if {[dict size $blocked_nets] > 0} {
  global_route -start_incremental
  dict for {name net} $blocked_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/6_final.blocked.drc.rpt \
    -droute_end_iter [setting BLOCKED_ROUTE_ITERATIONS 16] -verbose 1
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
}

# ============================================================================
# Antennas
# ============================================================================
# The kit has no diode cell, so a violation is mended by jumpers alone.
set antennas [check_antennas -report_file $build_dir/6_final.antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build_dir/6_final.drc.rpt -verbose 1
  set antennas [check_antennas -report_file $build_dir/6_final.antenna.rpt]
  if {$antennas > 0} {
    utl::error FLW 550 "$antennas antenna violations after repair"
  }
}

# ============================================================================
# Fill
# ============================================================================
# The placer fills a gap only with a filler of the implant beside it, and
# stops on the first RVT gap with LVT fillers alone (DPL-0050), so every
# filler is taken in each Vt.
set fillers {}
foreach cell $::fill_cells {
  dict for {vt suffix} $::vt_suffix {
    set name [regsub {_ASAP7_75t_\w+$} $cell $suffix]
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      lappend fillers $name
    }
  }
}
filler_placement [lsort -unique $fillers]
global_connect
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

# ============================================================================
# Views
# ============================================================================
set final $build_dir/6_final
write_stage $final
write_def $final.def
write_verilog $final.v

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $final.spef
read_spef -corner slow $final.spef
read_spef -corner fast $final.spef
set ::clock_tree_built 1
read_flow_constraints $func_sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $final.sdc
report_port_references
report_corner_slack "final"
report_cluster_slack
report_clock_arrivals core_clk
report_clock_arrivals apb_pclk
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_paths slow 10 $final.paths.json
report_wire_length -detailed_route -summary

# ============================================================================
# GDS
# ============================================================================

# KLayout reads the DEF with the platform's technology file and layer map.
# Its LEF paths are relative to the DEF's folder, so a copy with absolute
# paths is written; streamed with relative ones from elsewhere, the GDS
# would lose its vias with only a warning.
set platform $::env(FLOW_HOME)/platforms/asap7
set file [open $platform/KLayout/asap7.lyt]
set technology [read $file]
close $file
set lefs ""
foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs [list $views/csu_partition.lef]] {
  append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $technology $lefs technology
set lyt $final.lyt
set file [open $lyt w]
puts -nonewline $file $technology
close $file

set layouts {}
foreach lef $::cell_lefs {
  lappend layouts [file join $platform gds [string map {_1x_ _ .lef .gds} [file tail $lef]]]
}

# The partition's own stream is merged when it exists. Without it the top
# is streamed alone, under another name, and make's final target stops on
# the missing partition layout. The SRAMs have no layout.
set partition_gds [setting PARTITION_GDS build/csu_partition/6_final.gds]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
if {[file exists $partition_gds]} {
  lappend layouts [file normalize $partition_gds]
  set out $final.gds
} else {
  utl::warn FLW 551 "no partition layout at $partition_gds, so the top is streamed alone"
  set ::env(GDS_ALLOW_EMPTY) {(fakeram.*|csu_partition)}
  set out $final.top.gds
}

set log [exec klayout -zz \
  -rd design_name=csu_cluster \
  -rd in_def=[file normalize $final.def] \
  -rd in_files=$layouts \
  -rd seal_file= \
  -rd out_file=[file normalize $out] \
  -rd tech_file=[file normalize $lyt] \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py 2>@1]
puts $log
if {[regexp {\[ERROR\]} $log]} {
  utl::error FLW 552 "the GDS stream reported errors"
}

# ============================================================================
# Picture
# ============================================================================
draw_picture $final.odb $final.png {M6 M7}
