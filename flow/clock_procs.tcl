# Clock tree procedures shared by the tree and the post-route repair stages
# Sourced after a database and the flow constraints are loaded.

proc instance_pin {inst name} {
  return [[sta::find_instance [$inst getName]] find_pin $name]
}

# Latest arrival in ns at the slow corner of a rising clock edge, scan_clk aside, or of the named
# clock alone. The arrival procedures read the search as it stands, so the timing is brought up to
# date first.
proc clock_arrival {pin {only ""}} {
  sta::worst_slack_cmd max
  set latest ""
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    if {($only eq "" ? $clock ne "scan_clk" : $clock eq $only) && [dict exists $corners slow]} {
      set time [expr {[dict get $corners slow] * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  return $latest
}

# Clock nets of the registers behind a macro's read port, through buffers and inverters
proc capture_clock_nets {macro port} {
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set clock_nets {}
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm CLK] ne "NULL" && [regexp {^(D|SCD)$} [[$iterm getMTerm] getName]]} {
          lappend clock_nets [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
          lappend next [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        }
      }
    }
    set nets $next
  }
  return [by_name $clock_nets]
}

# Nets of a tree from its root down through buffers, so never behind a clock gate or mux
proc ungated_tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
          && ![string match clkbuf_macro_* [$inst getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend found $output
          lappend queue $output
        }
      }
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Wire length between two points as the router can lay it
# The SRAMs block Metal1 to Metal4 and the clocks route on Metal4 and Metal5, so a clock wire
# crosses a macro only on Metal5, which runs east and west. A wire that would run north or south
# across a macro goes round its nearer end. The tree builder measures straight across, and at
# global route such wires made the core tree 0.99 ns wide (runs/clock_macros.rst).
set ::macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc routed_distance {ax ay bx by} {
  set detour 0
  set low [expr {min($ay, $by)}]
  set high [expr {max($ay, $by)}]
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$low < $y1 && $high > $y2 && min($ax, $bx) > $x1 && max($ax, $bx) < $x2} {
      set detour [expr {max($detour, 2 * min(min($ax, $bx) - $x1, $x2 - max($ax, $bx)))}]
    }
  }
  return [expr {abs($ax - $bx) + abs($ay - $by) + $detour}]
}

proc crosses_macro {ax ay bx by} {
  return [expr {[routed_distance $ax $ay $bx $by] > abs($ax - $bx) + abs($ay - $by)}]
}

# Clock pins of the registers and gates below a tree net, through its buffers
proc tree_sinks {root} {
  set sinks {}
  foreach net [ungated_tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean_arrival {sinks {only ""}} {
  set total 0.0
  set count 0
  foreach iterm $sinks {
    set time [clock_arrival [instance_pin [$iterm getInst] [[$iterm getMTerm] getName]] $only]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# A buffer of the given master between a net and one of its loads, next to that load
proc insert_before {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  set input_pin [lindex [lmap term [$buffer getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
  set output_pin [lindex [lmap term [$buffer getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  $input_pin connect $net
  $output_pin connect $output
  $iterm disconnect
  $iterm connect $output
  return $buffer
}

# Clock nets over Liberty's fanout limit of 8, split by cloning their buffer
# The tree builder keeps the limit only at the leaves: with the clock wire model at Metal4 and
# Metal5 resistance the branch wires look free, and on run closure it built the trees of lanes 0
# and 2 as one root buffer driving 32 leaf buffers. Each buffer that drives more than 8 loads gets
# clones on its own input net, and its loads are shared among them in groups along x (the lane
# channels run east and west); the group nearest the buffer stays with it. The clones stand at
# their groups' centroids, placed but not legal. A clone can push its input net over the limit in
# turn, so the passes repeat. Returns the clones and every net whose pins changed.
proc split_clock_fanout {{limit 8}} {
  set block [ord::get_db_block]
  set clones {}
  set changed {}
  for {set pass 0} {$pass < 6} {incr pass} {
    set split 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set loads {}
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        } elseif {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {[llength $loads] <= $limit} {
        continue
      }
      set buffer [expr {$driver eq "" ? "NULL" : [$driver getInst]}]
      if {$buffer eq "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        error "clock net [$net getName] drives [llength $loads] loads from a cell that is not a buffer"
      }
      set input_net [[$buffer findITerm A] getNet]
      set loads [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
      set groups [expr {([llength $loads] + $limit - 1) / $limit}]
      set size [expr {([llength $loads] + $groups - 1) / $groups}]
      lassign [$buffer getLocation] buffer_x buffer_y
      set chunks {}
      set kept ""
      set kept_distance ""
      for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set chunk [lrange $loads $first [expr {$first + $size - 1}]]
        set sx 0
        set sy 0
        foreach iterm $chunk {
          lassign [[$iterm getInst] getLocation] x y
          incr sx $x
          incr sy $y
        }
        set center [list [expr {$sx / [llength $chunk]}] [expr {$sy / [llength $chunk]}]]
        set distance [expr {abs([lindex $center 0] - $buffer_x) + abs([lindex $center 1] - $buffer_y)}]
        if {$kept_distance eq "" || $distance < $kept_distance} {
          set kept_distance $distance
          set kept [llength $chunks]
        }
        lappend chunks [list $center $chunk]
      }
      set index 0
      foreach entry $chunks {
        if {$index != $kept} {
          lassign $entry center chunk
          set name "[$buffer getName]_split$index"
          while {[$block findInst $name] ne "NULL"} {
            append name _
          }
          set clone [odb::dbInst_create $block [$buffer getMaster] $name]
          $clone setLocation {*}$center
          $clone setPlacementStatus PLACED
          [$clone findITerm A] connect $input_net
          set clone_net [odb::dbNet_create $block ${name}_net]
          $clone_net setSigType CLOCK
          [$clone findITerm X] connect $clone_net
          foreach iterm $chunk {
            $iterm disconnect
            $iterm connect $clone_net
          }
          lappend clones $clone
          lappend changed $clone_net
        }
        incr index
      }
      lappend changed $net $input_net
      puts "clock fanout: [$net getName] drove [llength $loads] loads, now split over [llength $chunks] buffers"
      incr split
    }
    if {!$split} {
      break
    }
  }
  puts "clock fanout: [llength $clones] buffers added"
  return [list $clones [by_name $changed]]
}
