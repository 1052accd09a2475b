# ----------------------------------------------------------------------------
# backend.tcl : procedures shared by the stages after placement
# ----------------------------------------------------------------------------
set ::flow_common [file normalize [file dirname [info script]]]

# ----------------------------------------------------------------------------
# Clock latencies at placement
# ----------------------------------------------------------------------------

# Placement times its paths on ideal clocks, and so missed the extracted
# slack of the partition's 200 worst endpoints by 51.5 ps at the best
# single margin (signoff-07): clock gate enables and SRAM paths see a
# clock up to 80 ps earlier than the registers' once the tree is built.
# Each register, clock gate and SRAM clock pin in the file of the last
# routed build (tools/clock_latencies.tcl) takes its arrival at SS less the
# registers' mean as ideal latency, so that placement sees the tree's skew
# while the ports keep their budgets from the mean. Re-timed so, signoff-07's
# placement came within 32.6 ps. Pins that the file does not name keep no
# latency. Returns the pins, so that the stage can take the latencies off
# before it writes its SDC.
proc apply_clock_latencies {file} {
  if {![file isfile $file]} {
    utl::error FLW 63 "$file is missing"
  }
  set rows {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {$line ne "" && ![string match #* $line]} {
      lappend rows $line
    }
  }
  close $stream
  set registers {}
  foreach row $rows {
    if {[lindex $row 0] eq "register"} {
      lappend registers [lindex $row 2]
    }
  }
  if {[llength $registers] == 0} {
    utl::error FLW 64 "$file names no register"
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set pins {}
  foreach row $rows {
    lassign $row kind name arrival
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set_clock_latency -clock core_clk [expr {$arrival - $mean}] $pin
      lappend pins $pin
    }
  }
  utl::info FLW 65 [format "%d of %d clock pins given the last build's latency, less its mean register arrival of %.1f ps" \
    [llength $pins] [llength $rows] $mean]
  return $pins
}

# ----------------------------------------------------------------------------
# Mirroring
# ----------------------------------------------------------------------------

# optimize_mirroring breaks ties between equal wirelengths in an order that
# follows where the session's objects lie in memory, and after the stage's
# multi-threaded steps that changes from one run to the next: the
# partition's placement, rebuilt from the same database, mirrored 12,556
# cells in one run and 12,557 in the other, and its global route then
# differed by up to 7.5 ps, while global route itself repeated exactly from
# one database (run repeat-01). In a session that reads the database from
# its file, the order is fixed. The stage's database is therefore mirrored
# in a session of its own, and the stage takes the new orientations back.
proc optimize_mirroring_repeatable {build_dir} {
  set odb [file join $build_dir mirror_in.odb]
  set out [file join $build_dir mirror_out.txt]
  file delete $out
  write_db $odb
  exec env MIRROR_ODB=$odb MIRROR_OUT=$out openroad -no_splash -exit -threads 1 \
    $::flow_common/mirror_session.tcl >@ stdout 2>@ stderr
  set flips [dict create]
  set file [open $out]
  foreach line [split [read $file] \n] {
    if {$line ne ""} {
      dict set flips [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $file
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $flips $name]} {
      lassign [dict get $flips $name] orient x y
      $inst setOrient $orient
      $inst setLocation $x $y
      incr count
    }
  }
  if {$count != [dict size $flips]} {
    utl::error FLW 61 "[dict size $flips] cells mirrored, $count found again"
  }
  file delete $odb
  utl::info FLW 62 "$count mirrored cells taken back"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The func SDC holds scan_en at 0. Once the SDC is checked as written, the
# flow lifts that case so that the shift paths from each QN to the next SI
# are timed for hold with the functional paths, and cuts scan_en itself,
# which sign-off holds constant in both modes. The SDC itself cuts setup
# from scan_in, which counts only in the shift mode.
proc read_flow_constraints {sdc} {
  read_constraints $sdc
  check_constraints
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Layer RC fitted to the extracted routed partition (partition 09), which
# the platform's figures missed by up to 47.6% (M2 resistance). M6 and M7,
# which the partition leaves to the top, keep the platform's figures. The
# placement estimate takes one figure for every signal, the mean of M2 to
# M5 weighted by their routed lengths in that run (23%, 40%, 24%, 13%).
# The clock figure is the tree's own mean over its M2 leaves and M4 and
# M5 trunks.
proc set_flow_rc {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_layer_rc -layer M2 -resistance 3.134E-02 -capacitance 1.982E-01
  set_layer_rc -layer M3 -resistance 3.162E-02 -capacitance 1.774E-01
  set_layer_rc -layer M4 -resistance 1.819E-02 -capacitance 2.038E-01
  set_layer_rc -layer M5 -resistance 1.902E-02 -capacitance 1.722E-01
  set_wire_rc -signal -resistance 2.670E-02 -capacitance 1.880E-01
  set_wire_rc -clock  -resistance 2.416E-02 -capacitance 1.808E-01
}

# The clock edge limit of 60 ps holds at TT, where edges are about a
# fifth faster than at SS. Extracted leaf edges came out a fifth slower
# than the tree's own estimate (72.5 ps at TT against a 72 ps target at SS,
# partition 10), so the tree is built and repaired to 60 ps at SS.
proc limit_clock_slew {} {
  configure_cts_characterization -max_slew 60
  set_max_transition 60 -clock_path [all_clocks]
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The platform bars every *xp* cell, the HB delay cells among them. Hold
# repair alone may use the RVT ones, since a chain of BUFx2 took 2,964
# buffers at global route (partition 05) and crowded M2 at pin access.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -verbose
  set_dont_use $delay_cells
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"
          || [string match -nocase clk* [[$iterm getMTerm] getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

# Worst and total negative slack for setup and hold, one line a corner.
proc report_corner_slack {label} {
  foreach scene {slow fast} {
    set found [sta::find_scene $scene]
    if {$found eq "NULL" || $found eq ""} {
      continue
    }
    set line [format "%-12s %-5s" $label $scene]
    foreach side {max min} {
      set worst [sta::worst_slack -scene $scene -$side]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found $side]]
      append line [format "  %s worst %8.1f tns %10.1f" \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
    }
    puts $line
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Insertion and skew of the register tree at each corner, from the same
# latencies (midway between early and late) that place the port budgets,
# and the arrival at each SRAM clock pin. Times in ps.
proc report_clock_arrivals {clock} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set times {}
  dict for {pin corners} $registers {
    dict for {corner time} $corners {
      dict lappend times $corner [expr {$time * 1e12}]
    }
  }
  puts [format "%-6s %9s %9s %9s %9s %9s" corner registers min mean max skew]
  dict for {corner values} $times {
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-6s %9d %9.1f %9.1f %9.1f %9.1f" $corner [llength $values] \
      $least $mean $most [expr {$most - $least}]]
  }

  foreach iterm [sram_clock_pins] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock]} {
      puts [format "%-48s unclocked" $name]
      continue
    }
    set line [format "%-48s" $name]
    dict for {corner time} [dict get $arrivals $clock] {
      append line [format "  %s %6.1f" $corner [expr {$time * 1e12}]]
    }
    puts $line
  }
}
