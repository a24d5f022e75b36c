# Layer and wire RC for the flow's estimates, in place of the platform's setRC.tcl.
# Values are for the slow corner, fitted net by net on the routed layout base_eco2
# (97,387 nets) to sign-off's extraction of it, by least squares through the origin
# on each net's total C and R: set_layer_rc against the global-route estimate,
# set_wire_rc against the placement estimate. scripts/rc_correlation.py makes the fit.
#
# Global routing counts 1.84 times the routed Metal2 length (2,394 mm against
# 1,298 mm), so Metal2 is set well under the 0.151 fF/um of its routed wires, and
# the vias take 14.4 ohm where sign-off has 20 ohm a cut. The platform's values
# had 2.5 ohm/um on Metal2 against 0.44 in sign-off, and 2 ohm a via, which offset
# each other only in the sum. The spread below is the standard deviation of the
# per-net ratio.
#
#   sign-off over estimate    slope   mean ratio   spread
#   global route C, before    1.052   0.674        0.311
#   global route C, after     1.000   0.830        0.320
#   global route R, before    1.097   1.486        0.621
#   global route R, after     1.000   0.880        0.214
#   placement C, before       1.019   1.041        0.267
#   placement C, after        1.000   1.026        0.264
#   placement R, before       0.741   3.159        1.957
#   placement R, after        0.992   1.543        0.488
#
# Metal1 carries no routing, and it keeps the platform's values.
set layers {
  Metal1 8.54576E-03 1.0E-10
  Metal2 6.245E-04 1.138E-04
  Metal3 5.295E-04 1.765E-04
  Metal4 5.141E-04 1.520E-04
  Metal5 4.851E-04 1.712E-04
}
set vias {
  Via1 1.44E-02
  Via2 1.44E-02
  Via3 1.44E-02
  Via4 1.44E-02
  TopVia1 0.4E-03
  TopVia2 0.22E-03
}
set signal_wire {1.434E-03 1.755E-04}
set clock_wire {1.720E-03 1.670E-04}

# Sign-off's fast corner is its slow extraction with 0.88 / 1.12 of the capacitance
# and the same resistance.
set corners {{} 1.0}
if {[info exists ::env(CORNERS)] && "fast" in $::env(CORNERS)} {
  lappend corners fast [expr {0.88 / 1.12}]
}

foreach {corner scale} $corners {
  set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach {layer resistance capacitance} $layers {
    set_layer_rc {*}$option -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} $vias {
    set_layer_rc {*}$option -via $via -resistance $resistance
  }
  lassign $signal_wire resistance capacitance
  set_wire_rc {*}$option -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  lassign $clock_wire resistance capacitance
  set_wire_rc {*}$option -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
}
