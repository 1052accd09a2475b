# ----------------------------------------------------------------------------
# abstract.tcl : LEF abstract and timing view for the top
# ----------------------------------------------------------------------------

# One corner a session (VIEW_CORNER = slow, fast or typical). With several
# corners loaded, the fast view takes the slow clock to output, which hides
# hold misses at the top. The slow session also writes the LEF.
source [file join [file dirname [info script]] .. common stage.tcl]
source [setting TECH_SETUP build/tech/asap7.tcl]
set build_dir [setting BUILD_DIR build/csu_partition]
set_thread_count [setting NUM_CORES 4]
set corner [setting VIEW_CORNER slow]
set views_dir $build_dir/views
file mkdir $views_dir

read_corners $corner
read_db [setting VIEW_ODB $build_dir/6_final.odb]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The views are written without set_driving_cell. write_timing_model counts
# the driving cell into every arc, which makes the top's hold look better
# than flat timing does.
set file [open [setting FUNC_SDC constraints/csu_partition_func.sdc]]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set sdc $views_dir/csu_partition_$corner.sdc
set file [open $sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $file $line
  }
}
close $file

# Views come from a built tree, so the clock is propagated and the arcs
# carry the block's insertion. A routed database gives its SPEF.
set ::clock_tree_built 1
read_constraints $sdc
set spef [setting VIEW_SPEF ""]
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The top adds the source latency, so the model holds the block's own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name csu_partition_$corner \
  $views_dir/csu_partition_$corner.lib

# Input slew limit
# write_timing_model gives the input pins no max_transition, so neither the
# top's repair nor signoff's electrical check held the wires into a
# partition to the 320 ps limit that holds at every other pin. On
# cluster-19's top, 435 partition inputs read over 320 ps at SS, up to
# 1,475 ps at u_partition_3/scan_in[3] (100 fF of wire from the west port
# buffer). Each input pin and bus of the view is given the limit of the
# cells behind it (run cluster-20).
set limit [setting VIEW_INPUT_SLEW 320]
set lib $views_dir/csu_partition_$corner.lib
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

# Supply pins in pieces
# The top's static IR analysis joins every shape of a block's supply pin to
# the block's current at the shape's centre. With each M5 strap one shape,
# a partition's current entered its straps halfway along and crossed up to
# 2.7 um of 0.12 um M5 to the top's nearest M6 via, which read 2.71% of drop
# on VSS (cluster 14); with the straps also given in pieces of at most
# 10.8 um it read 0.87%. Inside the partition the rails feed the straps
# along their whole length, so the pieces are the closer model.
set piece_length [ord::microns_to_dbu 10.8]
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set pieces {}
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] ne "M5"} {
          continue
        }
        set x0 [$box xMin]
        set x1 [$box xMax]
        for {set y [$box yMin]} {$y + $piece_length < [$box yMax]} {incr y $piece_length} {
          lappend pieces [list $layer $x0 $y $x1 [expr {min($y + $piece_length, [$box yMax])}]]
        }
        lappend pieces [list $layer $x0 $y $x1 [$box yMax]]
      }
      foreach piece $pieces {
        odb::dbBox_create $bpin {*}$piece
      }
    }
  }
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/csu_partition.lef
}
