# ----------------------------------------------------------------------------
# clock_balance.tcl : partition clock balance on the routed csu_cluster
# ----------------------------------------------------------------------------
# The tree stage balances the partitions' registers against the top's on
# placement estimates. Routed and extracted, the partitions' registers lag
# the top's by more than those estimates give, and by a different amount in
# each column, since the trunk's routed wires and column 3's way round the
# notch are seen only once routed. The ECO therefore measures the residual
# skew of each partition on the extracted parasitics and moves the top's
# register tree or the partitions' tree by delay buffers until every
# partition is within the target.

# Partition insertion
# The mean register clock arrival inside the partition, from its core_clk
# pin, as partition_insertion.tcl measures it. Returns {slow ps fast ps}.
proc read_partition_insertion {path} {
  set insertion {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^(slow|fast)\s+\d+\s+\S+\s+(\S+)\s+\S+$} $line -> corner mean]} {
      dict set insertion $corner $mean
    }
  }
  close $file
  if {[dict size $insertion] != 2} {
    utl::error FLW 560 "$path lacks a corner"
  }
  return $insertion
}

# Residual skew
# Each partition's registers less the top's, in ps at each corner: the clock
# arrival at the partition's pin plus the partition's insertion, less the
# mean arrival of the top's registers (midway between early and late, as
# the port budgets and check_layout.py take them). Returns
# {partition {slow ps fast ps}}.
proc partition_residuals {insertion} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set means {}
  foreach corner {slow fast} {
    set sum 0.0
    dict for {pin corners} $registers {
      set sum [expr {$sum + [dict get $corners $corner]}]
    }
    dict set means $corner [expr {$sum / [dict size $registers] * 1e12}]
  }
  set residuals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins "[$inst getName]/core_clk"]
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
    foreach corner {slow fast} {
      dict set residuals [$inst getName] $corner \
        [expr {[dict get $arrivals $corner] * 1e12 + [dict get $insertion $corner] - [dict get $means $corner]}]
    }
  }
  return $residuals
}

proc report_residuals {label residuals} {
  set line [format "residual skew %-8s" $label]
  dict for {name corners} $residuals {
    append line [format "  %s %+.1f/%+.1f" [string map {u_partition_ P} $name] \
      [dict get $corners slow] [dict get $corners fast]]
  }
  utl::info FLW 561 "$line ps (SS/FF)"
}

# Delay buffer
# One delay buffer on the output net of the named buffer, beside it, so that
# it drives every load that the buffer drove. The net takes the clknet_
# prefix, as the tree's nets do (cts.tcl).
proc insert_clock_delay {after master name} {
  set block [ord::get_db_block]
  set inst [$block findInst $after]
  set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
  set net [get_nets -of_objects [get_pins $after/Y]]
  insert_buffer -net $net -buffer_cell $master -location $location \
    -buffer_name $name -net_name clknet_$name
  foreach found [$block getInsts] {
    if {[string match ${name}* [$found getName]]} {
      [[$found findITerm Y] getNet] setSigType CLOCK
      return [$found getName]
    }
  }
  utl::error FLW 562 "no delay buffer $name after insert_buffer"
}

# The last buffer of a chain that starts at the named buffer: each next one
# is the only load of the one before and matches the pattern.
proc chain_end {first pattern} {
  set block [ord::get_db_block]
  set inst [$block findInst $first]
  while {1} {
    set loads [lsearch -all -inline -not [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
    if {[llength $loads] != 1 || ![string match $pattern [[[lindex $loads 0] getInst] getName]]} {
      return [$inst getName]
    }
    set inst [[lindex $loads 0] getInst]
  }
}

# Balance
# A partition set whose registers lag the top's by more than the target gets
# a delay buffer ahead of the top's register tree, after the tree stage's
# own delay chain (register_clock_delay_*). One that leads by more than the
# target gets it ahead of the partitions' tree, after partition_clock_root.
# Either is added only while the partition farthest the other way stays
# within the target after the step, which starts from the tree stage's
# buffer and is then measured. The SDC places the port budgets at the mean
# register arrival when it is read, so it is read again by the caller once
# anything was added. Returns the number of buffers added.
proc balance_partition_clocks {insertion target master} {
  set block [ord::get_db_block]
  set register_chain ""
  foreach inst [$block getInsts] {
    if {[string match register_clock_delay_* [$inst getName]]} {
      set register_chain [$inst getName]
      break
    }
  }
  if {$register_chain eq ""} {
    utl::error FLW 563 "no register_clock_delay buffer ahead of the register tree"
  }
  set step 25.0
  set added 0
  set residuals [partition_residuals $insertion]
  report_residuals routed $residuals
  for {set round 0} {$round < 4} {incr round} {
    set slow [lmap {partition corners} $residuals {dict get $corners slow}]
    set late [tcl::mathfunc::max {*}$slow]
    set early [tcl::mathfunc::min {*}$slow]
    if {$late > $target && $early - $step >= -$target} {
      set after [chain_end $register_chain register_clock_delay_*]
      set side registers
    } elseif {$early < -$target && $late + $step <= $target} {
      set after [chain_end partition_clock_root partition_clock_delay_*]
      set side partitions
    } else {
      break
    }
    set prefix [expr {$side eq "registers" ? "register" : "partition"}]
    set name [insert_clock_delay $after $master ${prefix}_clock_delay_eco_$round]
    incr added
    set before [expr {($late + $early) / 2}]
    set residuals [partition_residuals $insertion]
    set slow [lmap {partition corners} $residuals {dict get $corners slow}]
    set step [expr {abs(([tcl::mathfunc::max {*}$slow] + [tcl::mathfunc::min {*}$slow]) / 2 - $before)}]
    report_residuals "+$side" $residuals
    utl::info FLW 564 [format "%s delayed by %s after %s, %.1f ps at SS" $side $name $after $step]
  }
  return $added
}
