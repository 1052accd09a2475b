# ----------------------------------------------------------------------------
# reports.tcl : slack, utilization and Vt reports of the cluster
# ----------------------------------------------------------------------------
set ::cluster_scripts [file dirname [file normalize [info script]]]

proc partition_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Worst setup slack and total negative slack at three kinds of endpoint: the
# top's own registers, its output ports, and the partitions' input pins,
# whose required times come from the partition's view.
proc report_cluster_slack {} {
  set partitions [partition_instances]
  set groups [dict create registers {} outputs {} partition_pins {}]
  foreach pin [all_registers -data_pins] {
    set inst [get_name [get_cells -of_objects $pin]]
    if {$inst in $partitions} {
      dict lappend groups partition_pins $pin
    } else {
      dict lappend groups registers $pin
    }
  }
  dict set groups outputs [all_outputs]

  puts [format "%-16s %9s %11s %9s %9s" endpoints count failing "wns (ps)" "tns (ps)"]
  dict for {name pins} $groups {
    set worst ""
    set total 0.0
    set failing 0
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      set worst nan
    }
    puts [format "%-16s %9d %11d %9.1f %9.1f" $name [llength $pins] $failing $worst $total]
  }
}

# Standard-cell area against the rows' area, for the whole top and for the
# spine between the two partition rows. Taps and end caps count as cells.
proc report_cluster_utilization {} {
  set block [ord::get_db_block]
  set spine_bottom ""
  set spine_top ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set spine_bottom [expr {$spine_bottom eq "" ? [$box yMax] : max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {$spine_top eq "" ? [$box yMin] : min($spine_top, [$box yMin])}]
    }
  }

  set rows [dict create all 0.0 spine 0.0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
    dict set rows all [expr {[dict get $rows all] + $area}]
    if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
      dict set rows spine [expr {[dict get $rows spine] + $area}]
    }
  }
  set cells [dict create all 0.0 spine 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set cells all [expr {[dict get $cells all] + $area}]
    if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
      dict set cells spine [expr {[dict get $cells spine] + $area}]
    }
  }
  foreach region {all spine} {
    puts [format "utilization %-5s %9.1f um2 of cells in %9.1f um2 of rows, %5.1f%%" $region \
      [dict get $cells $region] [dict get $rows $region] \
      [expr {100.0 * [dict get $cells $region] / [dict get $rows $region]}]]
  }
}

# Share of each Vt among the standard cells, taps and end caps apart.
proc report_vt_share {} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set name [$master getName]
    dict for {vt suffix} $::vt_suffix {
      if {[string match *$suffix $name]} {
        dict incr counts $vt
        incr total
      }
    }
  }
  dict for {vt count} $counts {
    puts [format "vt %-5s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
  set slvt [expr {[dict exists $counts SLVT] ? [dict get $counts SLVT] : 0}]
  if {100.0 * $slvt / $total > $::slvt_max_pct} {
    utl::warn FLW 410 "SLVT is [format %.1f [expr {100.0 * $slvt / $total}]]% of cells, above $::slvt_max_pct%"
  }
}

# The picture needs the GUI's renderer, so a second session draws it.
proc draw_picture {odb png {layers {}}} {
  set script [file join $::cluster_scripts picture.tcl]
  exec env QT_QPA_PLATFORM=offscreen PICTURE_ODB=$odb PICTURE_PNG=$png PICTURE_LAYERS=$layers \
    openroad -gui -no_splash -exit $script >@ stdout 2>@ stderr
}

# The top's part of each partition input budget at SS: the latest arrival
# at the partition's pins, counted from the mean clock arrival at the top's
# registers. The parts are the partition's input delays less the 25 ps of
# skew between the levels (constraints/csu_partition_func.sdc).
set ::partition_input_parts {
  fill {{fill_* spill_grant} 205}
  hint {{hint_*}             275}
}

proc report_partition_budgets {} {
  sta::worst_slack -max
  set mean [mean_clock_arrival core_clk slow]
  puts [format "%-14s %-5s %5s %9s %9s %9s  %s" partition group pins "part" budget over "worst pin"]
  foreach inst [lsort [partition_instances]] {
    dict for {group entry} $::partition_input_parts {
      lassign $entry patterns budget
      set worst ""
      set worst_pin ""
      set count 0
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $inst/$pattern] {
          foreach property {arrival_max_rise arrival_max_fall} {
            set arrival [get_property $pin $property]
            if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e20} {
              continue
            }
            if {$worst eq "" || $arrival > $worst} {
              set worst $arrival
              set worst_pin [get_full_name $pin]
            }
          }
          incr count
        }
      }
      if {$worst eq ""} {
        continue
      }
      set part [expr {$worst - $mean}]
      puts [format "%-14s %-5s %5d %9.1f %9.1f %9.1f  %s" $inst $group $count $part $budget \
        [expr {$part - $budget}] $worst_pin]
    }
  }
}

# The worst path from cluster_request_ready, which has only the 481 ps left
# by its 600 ps input budget (design review, R12), in full to a file and as
# one line here.
proc report_request_ready {rpt} {
  set ready [get_ports cluster_request_ready]
  report_checks -scenes slow -from $ready -path_delay max -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $rpt
  set path [lindex [find_timing_paths -from $ready -path_delay max -sort_by_slack] 0]
  if {$path eq ""} {
    puts "cluster_request_ready: no path"
    return
  }
  puts [format "cluster_request_ready -> %s  slack %.1f ps" \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
