# Wire parasitics for estimates, by corner
#
# Sign-off extracts with the kit's nominal rules and takes their capacitance
# times 1.12 at the slow corner (maximum RC) and times 0.88 at the fast one
# (minimum RC). The platform's estimates are nominal at every corner, so the
# top met setup after the clock tree (+0.065 ns, top run r16) and missed it
# by 0.57 ns at sign-off, on wires that cross most of the die (top run r23).
# Estimates here scale the platform's capacitance in the same way.
source $::env(PLATFORM_DIR)/setRC.tcl
set ire_layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
foreach { ire_corner ire_factor } { slow 1.12 fast 0.88 } {
  if { [lsearch -exact $::env(CORNERS) $ire_corner] < 0 } {
    continue
  }
  foreach { ire_layer ire_r ire_c } $ire_layer_rc {
    set_layer_rc -corner $ire_corner -layer $ire_layer -resistance $ire_r \
      -capacitance [expr {$ire_c * $ire_factor}]
  }
  set_wire_rc -corner $ire_corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $ire_factor}]
  set_wire_rc -corner $ire_corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $ire_factor}]
}
