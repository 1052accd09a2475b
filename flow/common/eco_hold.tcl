# ----------------------------------------------------------------------------
# eco_hold.tcl : delay cells at hold endpoints that repair leaves, for the ECO
# ----------------------------------------------------------------------------

# Hold misses that repair_timing leaves (RSZ-0064) get a delay cell at the
# endpoint: the smallest of HB1 to HB4 that meets hold there while setup at
# the same pin stays met. On cluster 15's routed top, repair left
# u_partition_3/engine_restore_ready at -24.0 ps at FF after 116 buffers; an
# HB1 at the pin gave +7.7 ps, with setup there 149.2 ps before and 77.7 ps
# after. Endpoints whose setup slack is under min_setup ps are left alone.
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
