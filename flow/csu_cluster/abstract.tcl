# ----------------------------------------------------------------------------
# abstract.tcl : hand-off views of csu_cluster
# ----------------------------------------------------------------------------

# One corner a session (VIEW_CORNER = slow, fast or typical). With several
# corners loaded, the fast view takes the slow clock to output, which hides
# hold misses above the cluster. The slow session also writes the LEF,
# netlist, SPEF and SDC.
source [file join [file dirname [info script]] .. common stage.tcl]
source [setting TECH_SETUP build/tech/asap7.tcl]
set build_dir [setting BUILD_DIR build/csu_cluster]
set views [setting PARTITION_VIEWS build/csu_partition/views]
set_thread_count [setting NUM_CORES 4]
set corner [setting VIEW_CORNER slow]
set views_dir $build_dir/views
file mkdir $views_dir

read_corners $corner
read_liberty -corner $corner $views/csu_partition_$corner.lib
set odb [setting VIEW_ODB $build_dir/6_final.odb]
read_db $odb

# ============================================================================
# Constraints
# ============================================================================
# The views are written without set_driving_cell. write_timing_model counts
# the driving cell into every arc, which makes hold above the cluster look
# better than flat timing does.
set file [open [setting FUNC_SDC constraints/csu_cluster_func.sdc]]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set sdc $views_dir/csu_cluster_$corner.sdc
set file [open $sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $file $line
  }
}
close $file

# The built tree is propagated and the arcs carry the cluster's insertion.
# A routed database gives its SPEF, an earlier one its estimates.
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set spef [setting VIEW_SPEF [file rootname $odb].spef]
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ============================================================================
# Views
# ============================================================================
# The chip adds the source latency, so the model holds the cluster's own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name csu_cluster_$corner \
  $views_dir/csu_cluster_$corner.lib

# Input slew limit
# write_timing_model gives the input pins no max_transition. Each input pin
# and bus of the view is given the 320 ps limit that holds at every other
# pin, so that the chip's repair and checks hold the wires into the cluster
# to it, as the partition's views do at the top.
set limit [setting VIEW_INPUT_SLEW 320]
set lib $views_dir/csu_cluster_$corner.lib
set file [open $lib]
set lines [split [read $file] \n]
close $file
set file [open $lib w]
set count 0
foreach line $lines {
  puts $file $line
  if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
    puts $file "${indent}max_transition : $limit;"
    incr count
  }
}
close $file
utl::info FLW 80 "$count input pins of the $corner view limited to $limit ps"

# ============================================================================
# LEF abstract
# ============================================================================
# The die's outline as rectangles, in microns: one a band of rows between
# the outline's y values, from the vertical edges that cross the band's
# middle. A band crossed by more than two edges is an error, since the
# outline then has no single span there.
proc outline_rectangles {} {
  set block [ord::get_db_block]
  set outline [[$block getDieAreaPolygon] getPoints]
  set points {}
  for {set k 0} {$k < [$outline size]} {incr k} {
    set point [$outline get $k]
    lappend points [list [$point getX] [$point getY]]
  }
  set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set rectangles {}
  for {set k 0} {$k + 1 < [llength $ys]} {incr k} {
    set y0 [lindex $ys $k]
    set y1 [lindex $ys $k+1]
    set middle [expr {($y0 + $y1) / 2.0}]
    set xs {}
    for {set j 0} {$j < [llength $points]} {incr j} {
      lassign [lindex $points $j] ax ay
      lassign [lindex $points [expr {($j + 1) % [llength $points]}]] bx by
      if {$ax == $bx && $middle > min($ay, $by) && $middle < max($ay, $by)} {
        lappend xs $ax
      }
    }
    if {[llength $xs] != 2} {
      utl::error FLW 81 "The outline has [llength $xs] vertical edges at y [ord::dbu_to_microns $middle] um, not two."
    }
    lassign [lsort -integer $xs] x0 x1
    lappend rectangles [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}]
  }
  return $rectangles
}

# write_abstract_lef -bloat_occupied_layers obstructs each layer over the
# whole bounding box, the notch included, which belongs to the lookup
# coprocessor. Each obstruction that covers the box is written again as the
# outline's rectangles, so that the notch stays free on every layer.
proc cut_outline {lef} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
  set rectangles [outline_rectangles]
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set file [open $lef w]
  set count 0
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      set same 1
      foreach value [list $x0 $y0 $x1 $y1] edge $box {
        if {abs($value - $edge) > 0.001} {
          set same 0
        }
      }
      if {$same} {
        foreach rectangle $rectangles {
          puts $file "${indent}RECT [join [lmap value $rectangle {format %.3f $value}]] ;"
        }
        incr count
        continue
      }
    }
    puts $file $line
  }
  close $file
  if {$count == 0 && [llength $rectangles] > 1} {
    utl::error FLW 82 "No obstruction over the bounding box in $lef, so the notch was not cut out."
  }
  utl::info FLW 83 "$count obstructions cut to the outline's [llength $rectangles] rectangles"
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/csu_cluster.lef
  cut_outline $views_dir/csu_cluster.lef
  write_verilog $views_dir/csu_cluster.v
  write_sdc -no_timestamp $views_dir/csu_cluster.sdc
  if {[file exists $spef]} {
    file copy -force $spef $views_dir/csu_cluster.spef
  }
}
