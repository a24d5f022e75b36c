set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# The mode SDCs count port budgets from the mean register arrival through the
# sign-off helper. With every corner loaded, the reference register that it picks
# suits them all, and write_sdc leaves numbers and that register's pin.
cd $::env(HANDOFF_ROOT)
set ::clock_tree_built 1
foreach file $::env(HANDOFF_MODE_SDC) {
  source $file
}
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)

# offset of each chosen reference register from its clock's mean arrival
set stream [open $::env(HANDOFF_REFERENCES) w]
puts $stream "clock\treference\tcorner\tmean_ns\treference_ns"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  lassign [::clock_arrival::measure $clock] name pins means
  set rising [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
  dict for {corner mean} $means {
    puts $stream [format "%s\t%s\t%s\t%.4f\t%.4f" $clock $label $corner [expr {$mean * 1e9}] \
      [expr {[dict get $rising $clock $corner] * 1e9}]]
  }
}
close $stream
