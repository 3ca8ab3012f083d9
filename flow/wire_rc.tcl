# Wire model of every stage before extraction, correlated to the extracted parasitics
#
# The platform's model (setRC.tcl) is one set of figures for all corners. Sign-off extracts with
# the kit's rules and takes 1.12 times the capacitance at the slow corner and 0.88 times at the
# fast one (flow/routed.tcl does the same), so the model here is given per corner.
#
# Layer figures (global-route estimates): a least-squares fit of each net's extracted capacitance
# and resistance to its routed length on each layer and its via count, by scripts/wire_rc_fit.py
# on the final layout and typical-corner SPEF of run eco_rounds (25,085 nets of 20 um and more):
#   capacitance, fF/um: Metal2 0.167, Metal3 0.195, Metal4 0.184, Metal5 0.179, 0.094 fF a via
#   resistance, ohm/um: 0.44 on Metal2 to Metal5, 20 ohm a cut (sign-off's cut figure)
# The platform had 0.086 fF/um on Metal5, 1e-10 on Metal1 and 2 ohm a cut. Metal1 carries only
# pin stubs; it takes Metal2's figures.
#
# Placement figures (Steiner estimate): on the same layout, estimate_parasitics -placement with the
# platform's 0.173 fF/um gave a median 1.25 and a total 1.58 of the slow corner's extracted wire
# capacitance (68,580 nets), and 1.76 on nets estimated over 50 fF: routes are 1.39 times the
# Steiner length in total, longest where a net passes round an SRAM. The signal model takes 1.3
# times the platform's capacitance and 1.1 times its resistance (2.07 ohm/um, which already holds
# the vias of a Steiner micron), scaled per corner as above. The clock model takes the fitted
# Metal4 and Metal5 capacitance and 1.1 times their resistance, since the trees route on those
# layers alone. The platform's 2.49 ohm/um put 0.18 ns and 0.34 ns of slew on the core_clk
# trunk's 0.8 mm at placement, and run wire_model's core tree read 3.12 ns of insertion after the
# tree against 2.80 ns extracted.

set wire_rc_scale(slow) 1.12
set wire_rc_scale(fast) 0.88
set wire_rc_scale(typ) 1.0

set wire_rc_layers {
  Metal1 0.44e-3 0.167e-3
  Metal2 0.44e-3 0.167e-3
  Metal3 0.44e-3 0.195e-3
  Metal4 0.44e-3 0.184e-3
  Metal5 0.44e-3 0.179e-3
}

foreach corner_name $::corners {
  set scale $wire_rc_scale($corner_name)
  foreach {layer resistance capacitance} $wire_rc_layers {
    set_layer_rc -corner $corner_name -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner_name -via $via -resistance 20.0e-3
  }
  set_layer_rc -corner $corner_name -via TopVia1 -resistance 4.0e-3
  set_layer_rc -corner $corner_name -via TopVia2 -resistance 2.2e-3
  set_wire_rc -corner $corner_name -signal -resistance [expr {2.07259e-3 * 1.1}] \
    -capacitance [expr {1.73072e-4 * 1.3 * $scale}]
  set_wire_rc -corner $corner_name -clock -resistance [expr {0.44e-3 * 1.1}] \
    -capacitance [expr {0.18e-3 * $scale}]
}
