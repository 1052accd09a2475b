# ----------------------------------------------------------------------------
# port_budgets.tcl : the registers that the top's port budgets count from
# ----------------------------------------------------------------------------

# The SDC counts each port budget from the register whose clock arrival lies
# nearest the mean (at_mean_arrival), chosen once, when the SDC is read, on
# the parasitics loaded then and over every corner loaded. A stage that
# repairs timing at the ports therefore reads its SDC after its parasitics,
# as sign-off does. Sign-off loads one corner at a time, and so takes the
# register nearest each corner's own mean. For each clock this reports, at
# each corner of the session, the chosen register's arrival against the
# mean and against the register that this corner alone would choose on the
# same parasitics: the second figure is how far the stage's budget lies
# from the one that sign-off would take on these wires. Times in ps.
proc report_port_references {} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set label [string range $key [expr {[string length $clock] + 1}] end]
    set pin $::clock_arrival::chosen($key)
    lassign [::clock_arrival::measure $clock] name pins means
    set line "port budgets of $clock from $label:"
    if {![dict exists $pins $pin]} {
      utl::info FLW 566 "$line not a register of the clock now"
      continue
    }
    dict for {corner mean} $means {
      set nearest ""
      dict for {register corners} $pins {
        set offset [expr {abs([dict get $corners $corner] - $mean)}]
        if {$nearest eq "" || $offset < $nearest} {
          set nearest $offset
          set nearest_time [dict get $corners $corner]
        }
      }
      set time [dict get $pins $pin $corner]
      append line [format " %s %.1f, mean %+.2f, one-corner register %+.2f;" $corner \
        [expr {$time * 1e12}] [expr {($time - $mean) * 1e12}] [expr {($time - $nearest_time) * 1e12}]]
    }
    utl::info FLW 566 [string trimright $line ";"]
  }
}
