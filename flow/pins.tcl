# Port placement by edge, next to the logic that each group serves

source flow/setup.tcl
load_stage 2_2_macros.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [to_um [$die xMax]]
set die_height [to_um [$die yMax]]

# Names of the block's ports that match any of the glob patterns
proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $args"
  }
  return $names
}

proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Lanes, west edge
# Each lane enters its buffer pair's channel, lane 0 and lane 2 on the lower half, next to EB0
# and EB2, which they write.
set pin_margin 5.0
foreach {lower upper first} {u_buffer0.u_macro u_buffer1.u_macro 0 u_buffer2.u_macro u_buffer3.u_macro 2} {
  set bottom [expr {[lindex [macro_box $lower] 3] + $pin_margin}]
  set top [expr {[lindex [macro_box $upper] 1] - $pin_margin}]
  set middle [expr {($bottom + $top) / 2}]
  foreach lane [list $first [expr {$first + 1}]] {bottom_edge top_edge} [list $bottom $middle $middle $top] {
    set_io_pin_constraint -region left:$bottom_edge-$top_edge \
      -pin_names [port_names lane_clk$lane lane_rst_n$lane lane_data$lane* lane_ctrl$lane]
  }
}

# Core clock and reset, north edge, midway between the macro columns
# The core's registers fill the band between the columns, so its clock trunk runs straight south
# from here to the tree's root in the middle of that band.
set middle [expr {$die_height / 2}]
set core_x [expr {([lindex [macro_box u_buffer3.u_macro] 2] + [lindex [macro_box u_track3.u_macro] 0]) / 2}]
set_io_pin_constraint -region top:[expr {$core_x - 10}]-[expr {$core_x + 10}] \
  -pin_names [port_names core_clk core_rst_n]

# Audio stream and APB3, south edge, between the buffer and track memory columns
set window_left [expr {[lindex [macro_box u_buffer0.u_macro] 2] + 20.0}]
set window_right [expr {[lindex [macro_box u_track0.u_macro] 0] - 20.0}]
set window_split [expr {$window_left + ($window_right - $window_left) * 0.35}]
set_io_pin_constraint -region bottom:$window_left-$window_split \
  -pin_names [port_names aud_data* aud_valid aud_ready]
set_io_pin_constraint -region bottom:$window_split-$window_right \
  -pin_names [port_names pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr irq]

# Test ports, east edge, below the keep-out
set_io_pin_constraint -region right:[expr {$middle - 60}]-[expr {$middle + 60}] \
  -pin_names [port_names scan_clk test_mode scan_en scan_in* scan_out*]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 10

save_stage 2_3_pins.odb
