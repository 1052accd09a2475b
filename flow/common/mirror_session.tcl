# ----------------------------------------------------------------------------
# mirror_session.tcl : optimize_mirroring on a stage's database, in a session
# of its own (see optimize_mirroring_repeatable in backend.tcl)
# ----------------------------------------------------------------------------
# Reads MIRROR_ODB and writes to MIRROR_OUT one Tcl list a flipped cell:
# name, orientation and location in database units.
read_db $::env(MIRROR_ODB)
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getOrient]
}
optimize_mirroring
set file [open $::env(MIRROR_OUT) w]
set count 0
foreach inst [$block getInsts] {
  if {[$inst getOrient] ne [dict get $before [$inst getName]]} {
    puts $file [list [$inst getName] [$inst getOrient] {*}[$inst getLocation]]
    incr count
  }
}
close $file
utl::info FLW 60 "$count cells mirrored in a session of their own"
