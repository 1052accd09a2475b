# ----------------------------------------------------------------------------
# clock_strays.tcl : own buffers for registers far from their leaf
# ----------------------------------------------------------------------------

# A register more than stray_um from its leaf buffer gets a buffer of its
# own. Strays of one leaf can lie apart, so each new buffer takes those
# within group_um of the farthest one left, and stands at their centroid.
# The buffer hangs on the leaf's input net, beside the leaf, so its
# registers keep the tree's depth. Behind the leaf, as first built, it
# added a stage: in signoff-08's partition three port registers of spill
# slot 0 sat behind stray_clock_buffer_53 after their leaf, 52 ps later at
# SS, and the port skew read 92.6 ps against 55.6.
proc split_stray_sinks {stray_um group_um} {
  set block [ord::get_db_block]
  set stray_limit [ord::microns_to_dbu $stray_um]
  set group_limit [ord::microns_to_dbu $group_um]
  set stray_master [[ord::get_db] findMaster [lindex $::clock_buffers 0]]
  set strays 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] driver_x driver_y
    set leaf_net [[$inst findITerm Y] getNet]
    set input_net [[$inst findITerm A] getNet]
    set far {}
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $stray_limit} {
        lappend far $iterm
      }
    }

    while {[llength $far] > 0} {
      set seed [lindex $far 0]
      set seed_distance -1
      foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $seed_distance} {
          set seed $iterm
          set seed_distance $distance
        }
      }
      lassign [[$seed getInst] getLocation] seed_x seed_y
      set group {}
      set rest {}
      foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_limit} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set far $rest

      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [odb::dbInst_create $block $stray_master stray_clock_buffer_$strays]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $input_net
      set net [odb::dbNet_create $block clknet_stray_$strays]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      utl::info FLW 312 "[llength $group] registers of [$leaf_net getName] moved to clknet_stray_$strays"
      incr strays
    }
  }
  return $strays
}

# A clock gate that drives its gated tree's first buffer over a long wire
# is made stronger. The tree builder puts a large gated group's first
# buffer at the registers' middle, and legalization in the dense spill
# buffer pushed it further: spill slot 2's gate stood 22 um from it, took
# 67.5 ps at SS and made its registers the latest ports (partition 16).
# Moving the buffer beside the gate did not hold, since legalization put
# it back 22 um away. Gates whose first buffer stands more than far_um
# away take the master named. Returns the number changed; the caller
# legalizes.
proc strengthen_far_gates {far_um master_name} {
  set block [ord::get_db_block]
  set far [ord::microns_to_dbu $far_um]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 314 "no master $master_name"
  }
  set changed 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate getMaster] eq $master} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$gate getLocation] gate_x gate_y
    set distance 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {max($distance, abs($x - $gate_x) + abs($y - $gate_y))}]
      }
    }
    if {$distance > $far} {
      utl::info FLW 313 "[$gate getName] [[$gate getMaster] getName] to $master_name,\
        [format %.1f [ord::dbu_to_microns $distance]] um from its farthest load"
      $gate swapMaster $master
      incr changed
    }
  }
  return $changed
}
