# ----------------------------------------------------------------------------
# eco_mend.tcl : ECO mends that repair leaves: hold endpoints, slew nets
# ----------------------------------------------------------------------------

# Hold misses that repair_timing leaves (RSZ-0064) get a delay cell at the
# endpoint: the smallest of HB1 to HB4 that meets hold there while setup at
# the same pin stays met, since repair can leave an endpoint short where no
# buffer on the path keeps setup elsewhere. Endpoints whose setup slack is
# under min_setup ps are left alone.
# Returns the number of cells inserted.
proc mend_hold {{limit 200} {min_setup 80}} {
  set cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set paths [sta::find_timing_paths -path_delay min -group_path_count $limit \
    -endpoint_path_count 1 -slack_max 0]
  # Names first: each insertion changes the timing graph under the paths.
  set names [lmap path $paths {get_full_name [$path pin]}]
  set count 0
  foreach name $names {
    set pin [get_pins $name]
    if {[get_property $pin slack_min] >= 0 || [get_property $pin slack_max] < $min_setup} {
      continue
    }
    # At the endpoint, so that the new net is short and the old one keeps
    # its route; legalization moves the cell to the nearest free site.
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set net [get_nets -of_objects $pin]
    set inst [insert_buffer -buffer_cell [lindex [get_lib_cells [lindex $cells 0]] 0] -net $net \
      -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_mend_$count -net_name hold_mend_net_$count]
    set kept [lindex $cells 0]
    foreach cell [lrange $cells 1 end] {
      if {[get_property $pin slack_min] >= 0} {
        break
      }
      replace_cell $inst [lindex [get_lib_cells $cell] 0]
      if {[get_property $pin slack_max] < 0} {
        replace_cell $inst [lindex [get_lib_cells $kept] 0]
        break
      }
      set kept $cell
    }
    utl::info FLW 60 [format "%s: %s, hold %.1f ps, setup %.1f ps" $name $kept \
      [get_property $pin slack_min] [get_property $pin slack_max]]
    incr count
  }
  return $count
}

# Nets over the slew limit on the extracted wires get buffers near their
# loads, since repair_design decides on estimated wires, which can read a
# wide net under the limit that the extraction reads over it.
# The loads of each such net are split, across their longer spread, into
# groups of at most group_size, and each group gets a BUFx4 at the point of
# its box nearest the driver: at the box's centre, the buffer of a group
# that spreads away from the driver would drive its nearer loads back over
# the wire that feeds it. Clock nets are left to the tree,
# and nets held (dont_touch) keep their wires.
# Returns the number of buffers inserted.
proc mend_slew {{group_size 8}} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -of_objects $pin]
        if {$net ne ""} {
          dict set nets [get_full_name $net] 1
        }
      }
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [lindex [get_lib_cells BUFx4_ASAP7_75t_R] 0]
  set count 0
  foreach name [dict keys $nets] {
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [$db_net isSpecial] || [$db_net isDoNotTouch]} {
      continue
    }
    set loads {}
    set driver_x ""
    foreach iterm [$db_net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isInputSignal]} {
        lappend loads [list [$iterm getName] $x $y]
      } elseif {[$iterm isOutputSignal]} {
        lassign [list $x $y] driver_x driver_y
      }
    }
    foreach bterm [$db_net getBTerms] {
      set box [$bterm getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach group [split_loads $loads $group_size] {
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      if {$driver_x eq ""} {
        set driver_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set driver_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      }
      set cx [expr {max([tcl::mathfunc::min {*}$xs], min($driver_x, [tcl::mathfunc::max {*}$xs])) / double($dbu)}]
      set cy [expr {max([tcl::mathfunc::min {*}$ys], min($driver_y, [tcl::mathfunc::max {*}$ys])) / double($dbu)}]
      set pins [get_pins [lmap load $group {string map {: /} [lindex $load 0]}]]
      insert_buffer -buffer_cell $buffer -net [get_nets $name] -load_pins $pins \
        -location [list $cx $cy] -buffer_name slew_mend_$count -net_name slew_mend_net_$count
      incr count
    }
    utl::info FLW 61 "$name: [llength $loads] loads, buffers up to slew_mend_[expr {$count - 1}]"
  }
  return $count
}

# Splits loads ({name x y} each) in two across their longer spread until
# each group holds at most size loads.
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_loads [lrange $sorted $half end] $size]]
}
