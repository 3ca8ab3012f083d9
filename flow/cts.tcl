# Clock trees of every domain, with the SRAM clocks hung on them afterwards

source flow/setup.tcl
load_stage 3_3_detail_place.odb
set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder balances the SRAMs against the registers, which clocked them later than the
# flops that capture their read data. They come off the nets here and go back on below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      lappend macro_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}

# Top of the core_clk tree
source flow/clock_procs.tcl
source flow/clock_spine.tcl

# Clock trees
# The builder makes the trees below the core_clk taps and pipeline gates, the lane and APB trees
# behind their muxes, and the scan_clk net into the six muxes, which otherwise has 3.4 ns of slew.
# Leaf clusters stay at 8 sinks, because Liberty's fanout limit of 8 binds clock nets too. Trunk
# buffers stand 200 um apart. The tree gets no non-default rule, because timing repair after a
# tree with one can stop with ODB-0445.
set tree_nets $tap_nets
foreach mux {u_pclk_mux u_lane_clock_mux0 u_lane_clock_mux1 u_lane_clock_mux2 u_lane_clock_mux3} {
  lappend tree_nets [[[$block findInst $mux.u_mux] findITerm X] getNet]
}
lappend tree_nets [[$block findBTerm scan_clk] getNet]
estimate_parasitics -placement
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets -apply_ndr none \
  -clk_nets [lmap net $tree_nets {$net getName}]

# Fanout above the leaves
# The builder keeps Liberty's fanout limit of 8 only at the leaves (run closure: lanes 0 and 2
# each had a root driving 32 leaf buffers). Split here, before the tap balance and hold repair;
# on run closure the same split after routing left hold misses into EB2 of up to 0.134 ns.
lassign [split_clock_fanout 8] fanout_clones -

# Propagated clocks and port budgets at the mean arrival
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

source flow/clock_procs.tcl

# Tap balance
# Each tap's subtree is built on its own, so their insertion differs with their depth and, for
# the pipelines' taps, the clock gate ahead of them. The earlier ones get buffers ahead of their
# tap, up to the latest one's mean arrival.
set subtrees {}
foreach net $tap_nets {
  set tap [[driver_of $net] getInst]
  dict set subtrees [$tap getName] [list [$tap findITerm A] [tree_sinks $net]]
}
set pads 0
for {set pass 0} {$pass < 3} {incr pass} {
  set means {}
  dict for {name entry} $subtrees {
    dict set means $name [mean_arrival [lindex $entry 1]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts "tap balance, pass $pass: [join [lmap {name mean} $means {format "%s %.3f" $name $mean}] {, }]"
  set added 0
  dict for {name entry} $subtrees {
    set count [expr {int(([dict get $means $name] - $latest) / -0.12 + 0.25)}]
    for {set i 0} {$i < $count} {incr i} {
      insert_before [lindex $entry 0] sg13g2_buf_16 clkbuf_spine_pad$pads
      incr pads
      incr added
    }
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
puts "tap balance: $pads pad buffers"

# Far buffers
# The tree builder hangs some leaf buffers on a branch over a millimetre away, and that wire alone
# makes their registers the latest of the tree; others hang across a macro. A clock buffer whose
# input wire must go round a macro, or a leaf that arrives more than 0.15 ns after its tree's mean,
# moves to the nearest net of the same tree, outside its own subtree, that is driven at most
# 0.15 ns before its own (and never after), lies at most half as far away as the router goes and
# has a load to spare. Buffers higher in the tree move first.
set moved 0
set roots {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_macro_* [$inst getName]]} {
    continue
  }
  set driver [driver_of [[$inst findITerm A] getNet]]
  if {$driver ne "NULL" && ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend roots [$driver getNet]
  }
}
foreach output [by_name $roots] {
  set branches {}
  set buffers {}
  set leaf_arrivals {}
  foreach net [ungated_tree_nets $output] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    set input_driver [driver_of $input_net]
    if {$input_driver ne "NULL" && [string match clkbuf_* [[$input_driver getInst] getName]]} {
      set time [clock_arrival [instance_pin [$input_driver getInst] [[$input_driver getMTerm] getName]]]
      lappend buffers [list $time $inst]
    }
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaf_arrivals [clock_arrival [instance_pin $inst A]]
    } else {
      lappend branches $net
    }
  }
  if {![llength $leaf_arrivals]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
  foreach entry [lsort -real -index 0 $buffers] {
    set buffer [lindex $entry 1]
    if {[string match clkbuf_spine_* [$buffer getName]]} {
      continue
    }
    set input [$buffer findITerm A]
    set current [driver_of [$input getNet]]
    lassign [$buffer getLocation] x y
    lassign [[$current getInst] getLocation] cx cy
    set late [expr {[string match clkbuf_leaf_* [$buffer getName]]
      && [clock_arrival [instance_pin $buffer A]] - $mean > 0.15}]
    if {!$late && ![crosses_macro $x $y $cx $cy]} {
      continue
    }
    set current_arrival [clock_arrival [instance_pin [$current getInst] [[$current getMTerm] getName]]]
    set best_distance [expr {[routed_distance $x $y $cx $cy] / 2}]
    set best ""
    set subtree [ungated_tree_nets [[$buffer findITerm X] getNet]]
    foreach net $branches {
      set driver [driver_of $net]
      if {$net eq [$input getNet] || [load_count $net] >= 8 || $net in $subtree} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      set distance [routed_distance $x $y $dx $dy]
      if {$distance >= $best_distance} {
        continue
      }
      set time [clock_arrival [instance_pin [$driver getInst] [[$driver getMTerm] getName]]]
      if {$time <= $current_arrival && $time >= $current_arrival - 0.15} {
        set best_distance $distance
        set best $net
      }
    }
    if {$best ne ""} {
      $input disconnect
      $input connect $best
      incr moved
    }
  }
}
puts "far clock buffers moved: $moved"
estimate_parasitics -placement

# Channel buffers
# A leaf in a channel between two macros, whose branch stands on the far side of one of them,
# still goes round that macro's nearer end when no net of its tree lies nearer. The end must have
# room for a buffer: the buffers' west ends lie on the core edge. Such leaves, up to
# six at a time, get a buffer of their own at that end, beside the channel, fed from a net of the
# tree driven 0.10 to 0.35 ns before their old branch (the new buffer's delay and its wire), the
# nearest by the router's measure. The wire into the channel then runs only along it.
proc crossed_macro {ax ay bx by} {
  set found ""
  set widest 0
  set low [expr {min($ay, $by)}]
  set high [expr {max($ay, $by)}]
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$low < $y1 && $high > $y2 && min($ax, $bx) > $x1 && max($ax, $bx) < $x2} {
      set west [expr {min($ax, $bx) - $x1}]
      set east [expr {$x2 - max($ax, $bx)}]
      set detour [expr {2 * min($west, $east)}]
      # The buffer must fit between the macro and the core edge.
      set core [[ord::get_db_block] getCoreArea]
      if {$x1 - [um 30] <= [$core xMin]} {
        set west 1e12
      }
      if {$x2 + [um 30] >= [$core xMax]} {
        set east 1e12
      }
      if {$detour > $widest && min($west, $east) < 1e12} {
        set widest $detour
        set found [list $box [expr {$west < $east ? "west" : "east"}]]
      }
    }
  }
  return $found
}

set channel_master [[ord::get_db] findMaster sg13g2_buf_16]
set channel_count 0
set channel_leaves 0
set core [$block getCoreArea]
foreach output [by_name $roots] {
  set tree [ungated_tree_nets $output]
  set groups {}
  foreach net $tree {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
      continue
    }
    set leaf [$driver getInst]
    set current [driver_of [[$leaf findITerm A] getNet]]
    if {$current eq "NULL" || ![string match clkbuf_* [[$current getInst] getName]]} {
      continue
    }
    lassign [$leaf getLocation] x y
    lassign [[$current getInst] getLocation] cx cy
    set crossing [crossed_macro $x $y $cx $cy]
    if {$crossing eq ""} {
      continue
    }
    lassign $crossing box end
    set side [expr {$y > [lindex $box 3] ? "above" : "below"}]
    dict lappend groups "$box $end $side" $leaf
  }
  dict for {key leaves} $groups {
    lassign $key x1 y1 x2 y2 end side
    set mouth_x [expr {$end eq "east" ? $x2 + [um 30] : $x1 - [um 30]}]
    if {$mouth_x <= [$core xMin] || $mouth_x >= [$core xMax]} {
      continue
    }
    set leaves [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $leaves]
    if {$end eq "east"} {
      set leaves [lreverse $leaves]
    }
    for {set first 0} {$first < [llength $leaves]} {incr first 6} {
      set chunk [lrange $leaves $first [expr {$first + 5}]]
      set latest ""
      set sum_y 0
      foreach leaf $chunk {
        set current [driver_of [[$leaf findITerm A] getNet]]
        set time [clock_arrival [instance_pin [$current getInst] [[$current getMTerm] getName]]]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
        set sum_y [expr {$sum_y + [lindex [$leaf getLocation] 1]}]
      }
      set mouth_y [expr {round(double($sum_y) / [llength $chunk])}]
      set best ""
      set best_distance ""
      foreach net $tree {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [load_count $net] >= 8
            || [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
          continue
        }
        set time [clock_arrival [instance_pin [$driver getInst] [[$driver getMTerm] getName]]]
        if {$time eq "" || $time > $latest - 0.10 || $time < $latest - 0.35} {
          continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set distance [routed_distance $mouth_x $mouth_y $dx $dy]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      }
      if {$best eq ""} {
        continue
      }
      set name "clkbuf_channel_$channel_count"
      set buffer [odb::dbInst_create $block $channel_master $name]
      $buffer setLocation $mouth_x $mouth_y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $best
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      foreach leaf $chunk {
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $net
        incr channel_leaves
      }
      lappend tree $net
      incr channel_count
    }
  }
}
puts "channel buffers: $channel_count for $channel_leaves leaves"
estimate_parasitics -placement

# SRAM clocks back on the trees
# Each SRAM clock pin gets a buffer of its own, fed from the ungated net of its old tree whose
# arrival lies between 0.05 and 0.3 ns ahead of the earliest capture register, nearest first. A
# port without read data (the write port of an elastic buffer) goes on its tree's root net. The
# tree's skew counts the SRAM clock pins, so the advance stays small: at 0.35 to 0.9 ns, run
# wire_model's earliest SRAM (2.180 ns) set the core tree's skew of 0.617 ns. The read paths then
# had 0.33 to 1.23 ns to spare at global route.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set advance_min 0.05
set advance_max 0.3
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  set macro [$iterm getInst]
  set port [string index [[$iterm getMTerm] getName] 0]
  set root [$block findNet $root_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set captures {}
  foreach net [capture_clock_nets $macro $port] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set time [clock_arrival [instance_pin [$load getInst] [[$load getMTerm] getName]]]
        if {$time ne ""} {
          lappend captures $time
        }
      }
    }
  }

  set chosen $root
  if {[llength $captures]} {
    set earliest [tcl::mathfunc::min {*}$captures]
    set best_distance ""
    set fallback ""
    foreach net [ungated_tree_nets $root] {
      set driver [driver_of $net]
      if {$driver eq "NULL" || [load_count $net] >= 8} {
        continue
      }
      set time [clock_arrival [instance_pin [$driver getInst] [[$driver getMTerm] getName]]]
      if {$time eq ""} {
        continue
      }
      set advance [expr {$earliest - $time}]
      lassign [[$driver getInst] getLocation] x y
      set distance [routed_distance $x $y $pin_x $pin_y]
      if {$advance >= $advance_min && $advance <= $advance_max} {
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set chosen $net
        }
      } elseif {$advance > $advance_max && ($fallback eq "" || $advance < [lindex $fallback 1])} {
        set fallback [list $net $advance]
      }
    }
    if {$best_distance eq "" && $fallback ne ""} {
      set chosen [lindex $fallback 0]
    }
    puts [format "%s/%s_CLK: capture from %.3f ns, fed from %s" [$macro getName] $port $earliest [$chosen getName]]
  } else {
    puts "[$macro getName]/${port}_CLK: no read data, fed from [$chosen getName]"
  }

  set name "clkbuf_macro_[string map {. _} [$macro getName]]_$port"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $chosen
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
}

# Scan legs of the clock muxes
# In shift mode scan_clk reaches the lane and APB registers through their small trees about 1.5 ns
# before the core's, and every crossing between them then needs that much hold delay, Gray bits
# included. Delay cells on each mux's scan input bring its tree to the core tree's mean arrival.
# The functional trees do not pass through them.
set core_scan_mean [mean_arrival [tree_sinks $spine_mux_output] scan_clk]
foreach mux {u_pclk_mux u_lane_clock_mux0 u_lane_clock_mux1 u_lane_clock_mux2 u_lane_clock_mux3} {
  set cell [$block findInst $mux.u_mux]
  set sinks [tree_sinks [[$cell findITerm X] getNet]]
  set start [mean_arrival $sinks scan_clk]
  set count 0
  while {$count < 12} {
    set gap [expr {$core_scan_mean - [mean_arrival $sinks scan_clk]}]
    if {$gap < 0.1} {
      break
    }
    insert_before [$cell findITerm A1] [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}] \
      clkbuf_scan_delay_${mux}_$count
    estimate_parasitics -placement
    incr count
  }
  puts [format "%s scan leg: %d cells, mean arrival %.3f to %.3f ns, core %.3f ns" $mux $count $start \
    [mean_arrival $sinks scan_clk] $core_scan_mean]
}

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source flow/clock_report.tcl
report_clock_arrivals
report_macro_clocks
report_worst_slack -max
report_worst_slack -min

save_stage 4_1_cts.odb
