# Top level of the core_clk tree: a buffer at the pin, the clock mux and a root buffer in the
# middle of the core's registers, one tap for each region of ungated registers, and each
# pipeline's clock gate at its registers with four taps of its own. Sourced by flow/cts.tcl after
# the SRAM clocks come off their nets; the tree builder then makes the trees below the taps only.

set spine_master [[ord::get_db] findMaster sg13g2_buf_16]
set spine_mux [$block findInst u_core_clock_mux.u_mux]
set spine_mux_output [[$spine_mux findITerm X] getNet]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Regions of sinks: a k-means split of their positions, seeded on a grid of columns x rows over
# their bounding box. Returns the region of each sink and each region's centroid.
proc split_regions {sinks columns rows} {
  set points [lmap iterm $sinks {inst_center [$iterm getInst]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set centers {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      lappend centers [list [expr {$x_low + ($column + 0.5) / $columns * ($x_high - $x_low)}] \
        [expr {$y_low + ($row + 0.5) / $rows * ($y_high - $y_low)}]]
    }
  }
  for {set pass 0} {$pass < 30} {incr pass} {
    set sums [lrepeat [llength $centers] {0 0 0}]
    set labels {}
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance ""
      set index 0
      foreach center $centers {
        set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lappend labels $best
      lassign [lindex $sums $best] sx sy count
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
    }
    set moved 0
    set index 0
    foreach sum $sums {
      lassign $sum sx sy count
      if {$count > 0} {
        set center [list [expr {round(double($sx) / $count)}] [expr {round(double($sy) / $count)}]]
        if {$center ne [lindex $centers $index]} {
          set moved 1
        }
        lset centers $index $center
      }
      incr index
    }
    if {!$moved} {
      break
    }
  }
  return [list $labels $centers]
}

# A tap buffer at each region's centroid, fed from the given net, with its region's sinks
proc make_taps {feed sinks labels centers prefix} {
  set block [ord::get_db_block]
  set nets {}
  set index 0
  foreach center $centers {
    set tap [odb::dbInst_create $block $::spine_master clkbuf_spine_${prefix}$index]
    $tap setLocation {*}$center
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $feed
    set net [odb::dbNet_create $block core_clock_${prefix}$index]
    $net setSigType CLOCK
    [$tap findITerm X] connect $net
    lappend nets $net
    incr index
  }
  foreach iterm $sinks label $labels {
    $iterm disconnect
    $iterm connect [lindex $nets $label]
  }
  foreach net $nets center $centers {
    puts [format "core_clk tap %s at (%.1f, %.1f) um: %d sinks" [$net getName] \
      [to_um [lindex $center 0]] [to_um [lindex $center 1]] [load_count $net]]
  }
  return $nets
}

# Sinks of the mux output: registers and the two pipeline clock gates
set spine_registers {}
set spine_gates {}
foreach iterm [$spine_mux_output getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend spine_gates $inst
  } else {
    lappend spine_registers $iterm
  }
}
puts "core_clk spine: [llength $spine_registers] registers and [llength $spine_gates] clock gates on [$spine_mux_output getName]"

# Register regions
# Six regions of the ungated registers, seeded on a 3 x 2 grid. They follow the logic (the buffer
# read flops in the west channels, the scheduler and selection in the middle band), so each tap's
# subtree stays compact.
lassign [split_regions $spine_registers 3 2] register_labels register_centers

# Clock gates
# Each gate stands at its registers' centroid and drives, through a buffer beside it, four taps,
# one for each quarter of its pipeline's registers, which spread over about 1.4 mm of the middle
# band. Built whole below the gate, a pipeline's 2,000 registers took eight buffer levels.
set gate_regions {}
set tap_points $register_centers
foreach gate $spine_gates {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  lassign [split_regions $sinks 1 1] - center
  $gate setLocation {*}[lindex $center 0]
  $gate setPlacementStatus PLACED
  lappend tap_points [lindex $center 0]
  dict set gate_regions [$gate getName] [list $sinks {*}[split_regions $sinks 2 2]]
}

# Trunk from the pin
# The port's driver cannot drive the 0.8 mm trunk to the mux: on the first trial the pin's net
# carried 191 fF and took 0.375 ns to the mux. A buffer at the pin drives it instead.
set pin_net [[$block findBTerm core_clk] getNet]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - [um 4])}]
set pin_buffer [odb::dbInst_create $block $spine_master clkbuf_spine_pin]
$pin_buffer setLocation $pin_x $pin_y
$pin_buffer setPlacementStatus PLACED
set trunk [odb::dbNet_create $block core_clock_trunk]
$trunk setSigType CLOCK
foreach iterm [$pin_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $trunk
  }
}
[$pin_buffer findITerm A] connect $pin_net
[$pin_buffer findITerm X] connect $trunk

# Root at the middle of the taps and gates, with the mux beside it
set root_x [expr {([tcl::mathfunc::min {*}[lmap p $tap_points {lindex $p 0}]] + [tcl::mathfunc::max {*}[lmap p $tap_points {lindex $p 0}]]) / 2}]
set root_y [expr {([tcl::mathfunc::min {*}[lmap p $tap_points {lindex $p 1}]] + [tcl::mathfunc::max {*}[lmap p $tap_points {lindex $p 1}]]) / 2}]
$spine_mux setLocation [expr {$root_x - [um 10]}] $root_y
$spine_mux setPlacementStatus PLACED
set root [odb::dbInst_create $block $spine_master clkbuf_spine_root]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
[$root findITerm A] connect $spine_mux_output
set spine_net [odb::dbNet_create $block core_clock_spine]
$spine_net setSigType CLOCK
[$root findITerm X] connect $spine_net
puts [format "core_clk root at (%.1f, %.1f) um" [to_um $root_x] [to_um $root_y]]

# Taps
set tap_nets [make_taps $spine_net $spine_registers $register_labels $register_centers tap]
set gate_index 0
foreach gate $spine_gates {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $spine_net
  lassign [dict get $gate_regions [$gate getName]] sinks labels centers
  set gate_buffer [odb::dbInst_create $block $spine_master clkbuf_spine_gate${gate_index}]
  $gate_buffer setLocation {*}[$gate getLocation]
  $gate_buffer setPlacementStatus PLACED
  [$gate_buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
  set gate_net [odb::dbNet_create $block core_clock_gate$gate_index]
  $gate_net setSigType CLOCK
  [$gate_buffer findITerm X] connect $gate_net
  lappend tap_nets {*}[make_taps $gate_net $sinks $labels $centers gate${gate_index}_tap]
  incr gate_index
}
