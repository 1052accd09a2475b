# ----------------------------------------------------------------------------
# clock_strays.tcl : own buffers for registers far from their leaf
# ----------------------------------------------------------------------------

# A register more than stray_um from its leaf buffer gets a buffer of its
# own. Strays of one leaf can lie apart, so each new buffer takes those
# within group_um of the farthest one left. The buffer hangs on the leaf's
# input net, so its registers keep the tree's depth. Behind the leaf, as
# first built, it added a stage: in signoff-08's partition three port
# registers of spill slot 0 sat behind stray_clock_buffer_53 after their
# leaf, 52 ps later at SS, and the port skew read 92.6 ps against 55.6.
#
# The buffer stands at its registers' centroid (place = centroid) or beside
# the leaf (place = leaf), where it takes the leaf's master and drives the
# long wire itself. At the centroid, the long wire hangs on the leaf's
# input net, which feeds the other leaves too: in signoff-09's top nine
# strays, up to 144 um out, loaded clknet_2_1__leaf_core_clk_regs to
# 120.7 fF at global route, and the 21 leaves behind it came 123 ps late.
proc split_stray_sinks {stray_um group_um {place centroid}} {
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
      if {$place eq "leaf"} {
        set buffer [odb::dbInst_create $block [$inst getMaster] stray_clock_buffer_$strays]
        $buffer setLocation $driver_x $driver_y
      } else {
        set buffer [odb::dbInst_create $block $stray_master stray_clock_buffer_$strays]
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      }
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
# gets that buffer beside it, held there. The tree builder puts a large
# gated group's first buffer at the registers' middle, and legalization in
# the dense spill buffer pushed it further: spill slot 2's gate drove a
# BUFx24 22 um away, took 67.5 ps at SS and made its registers the latest
# ports (partition 16). Left free, a buffer moved beside its gate went back
# as far in legalization (partition 17), and a stronger gate (ICGx4) took
# 86.5 ps in signoff-09, its larger clock pin on the leaf's long wire. The
# buffer is put in the gate's row next to it and made FIRM, so that every
# later legalization moves the cells around it instead. Returns the number
# moved; the caller legalizes.
proc hold_gated_roots {far_um} {
  set block [ord::get_db_block]
  set far [ord::microns_to_dbu $far_um]
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match clkbuf_* [[lindex $loads 0] getName]]} {
      continue
    }
    set root [lindex $loads 0]
    lassign [$gate getLocation] gate_x gate_y
    lassign [$root getLocation] root_x root_y
    set distance [expr {abs($root_x - $gate_x) + abs($root_y - $gate_y)}]
    if {$distance <= $far} {
      continue
    }
    set width [[$root getMaster] getWidth]
    set spot ""
    foreach x [list [expr {$gate_x + [[$gate getMaster] getWidth]}] [expr {$gate_x - $width}]] {
      if {[free_in_row $x $gate_y $width [[$root getMaster] getHeight]]} {
        set spot $x
        break
      }
    }
    if {$spot eq ""} {
      utl::warn FLW 316 "[$root getName] left in place: no room in the row beside [$gate getName]"
      continue
    }
    $root setOrient [$gate getOrient]
    $root setLocation $spot $gate_y
    $root setPlacementStatus FIRM
    incr moved
    utl::info FLW 315 "[$root getName] moved [format %.1f [ord::dbu_to_microns $distance]] um to beside its gate [$gate getName] and held"
  }
  return $moved
}

# Whether a cell of the given width and height at x, y lies inside one row
# and clear of every fixed cell (taps, end caps, macros).
proc free_in_row {x y width height} {
  set block [ord::get_db_block]
  set inside 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
      return 0
    }
  }
  return 1
}
