# SRAM clock feeds on extracted parasitics
# The tree stage hangs each SRAM clock buffer on a net of its tree chosen from placement
# estimates: a read port 0.35 to 0.9 ns ahead of the registers that capture its read data, a
# write port alone on its tree's root. On the first routed pass (runs/first_signoff.rst) that put
# the lane write ports 0.44 to 0.75 ns ahead of every register of their lane, and two read ports
# up to 0.74 ns ahead of the latest core register, over the skew limits of the specification's
# clock targets. Here each pin that arrives outside its window at the slow corner is brought into
# it: one that comes too early through a chain of buffers after its clock buffer, one that comes
# too late by moving its buffer to an earlier net of its tree nearby. The windows:
#   read port: no later than 20 ps before the earliest capture register, and no earlier than
#     the latest register of its clock less the skew limit and 20 ps; where the two cross, the
#     first bound wins, since the read path binds;
#   write port: from 0.10 ns before to 0.05 ns after the earliest register of its clock.
# A moved buffer's arrival is predicted as the new net's driver arrival plus the buffer's present
# delay from its feed. Sourced by the post-route repair stage inside an incremental global route;
# the nets of moved buffers are returned for their wires to be stripped (the new buffers' nets
# are stripped with every new cell's).

source flow/clock_procs.tcl

proc macro_clock_feeds {skew_limits} {
  set block [ord::get_db_block]
  set margin 0.02

  # Earliest and latest register arrival of every clock at the slow corner, in ns
  set registers [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        lappend times [expr {[dict get $corners slow] * 1e9}]
      }
    }
    if {[llength $times]} {
      dict set registers $clock [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }

  set changed {}
  foreach buffer [$block getInsts] {
    # Delay buffers that an earlier round put after an SRAM clock buffer belong to its chain
    if {![string match clkbuf_macro_* [$buffer getName]] || [string match *_delay_* [$buffer getName]]} {
      continue
    }
    set feed [[$buffer findITerm A] getNet]
    set out [[$buffer findITerm X] getNet]
    set pin NULL
    set chain $out
    while {$pin eq "NULL"} {
      set next NULL
      foreach iterm [$chain getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
          set pin $iterm
        } elseif {[$iterm isInputSignal] && [string match *_delay_* [[$iterm getInst] getName]]} {
          set next [[[$iterm getInst] findITerm X] getNet]
        }
      }
      if {$pin ne "NULL" || $next eq "NULL"} {
        break
      }
      set chain $next
    }
    if {$pin eq "NULL"} {
      error "[$buffer getName] drives no SRAM clock pin"
    }
    set macro [$pin getInst]
    set port [string index [[$pin getMTerm] getName] 0]
    set pin_name "[$macro getName]/[[$pin getMTerm] getName]"

    # The clock of the pin, scan_clk aside
    set clock ""
    dict for {name corners} [::clock_arrival::at_vertex [lindex [[instance_pin $macro [[$pin getMTerm] getName]] vertices] 0] rise 1] {
      if {$name ne "scan_clk"} {
        set clock $name
      }
    }
    if {$clock eq "" || ![dict exists $registers $clock] || ![dict exists $skew_limits $clock]} {
      error "$pin_name: no clock with registers and a skew limit"
    }
    lassign [dict get $registers $clock] register_min register_max

    set now [clock_arrival [instance_pin $macro [[$pin getMTerm] getName]]]
    set feed_driver [driver_of $feed]
    set feed_time [clock_arrival [instance_pin [$feed_driver getInst] [[$feed_driver getMTerm] getName]]]
    set delay [expr {$now - $feed_time}]

    # Window
    set captures {}
    foreach net [capture_clock_nets $macro $port] {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set time [clock_arrival [instance_pin [$load getInst] [[$load getMTerm] getName]]]
          if {$time ne ""} {
            lappend captures $time
          }
        }
      }
    }
    if {[llength $captures]} {
      set high [expr {[tcl::mathfunc::min {*}$captures] - $margin}]
      set low [expr {min($register_max - [dict get $skew_limits $clock] + $margin, $high - 0.05)}]
    } else {
      set low [expr {$register_min - 0.10}]
      set high [expr {$register_min + 0.05}]
    }
    if {$now >= $low && $now <= $high} {
      puts [format "%s: %.3f ns within %.3f to %.3f, stays on %s" $pin_name $now $low $high [$feed getName]]
      continue
    }

    # Too early: a chain of buffers between the clock buffer and the pin, one at a time, while the
    # next stage (the last one's delay, or 0.07 ns for the first) still keeps the pin inside its
    # window. Only the clock buffer's own net changes, so the tree's extracted figures stand.
    if {$now < $low} {
      set stage 0.07
      set count 0
      lassign [$buffer getLocation] bx by
      set before $now
      set sta_pin [instance_pin $macro [[$pin getMTerm] getName]]
      while {$now < $low && $now + $stage <= $high && $count < 8} {
        set name "[$buffer getName]_delay_$count"
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $sta_pin] \
          -location [list [to_um $bx] [to_um $by]] -buffer_name $name -net_name ${name}_net
        set time [clock_arrival $sta_pin]
        set stage [expr {$time - $now}]
        set now $time
        incr count
      }
      puts [format "%s: %.3f ns before %.3f to %.3f, %d delay buffers, now %.3f ns" \
        $pin_name $before $low $high $count $now]
      continue
    }

    # Too late: the nearest net of its tree, within 300 um, that brings the pin into its window,
    # or else the one that comes nearest to it, if nearer than the pin is now
    set root $feed
    while {1} {
      set driver [driver_of $root]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set root [[[$driver getInst] findITerm A] getNet]
    }
    lassign [$buffer getLocation] bx by
    set best [list $feed $now]
    set best_key [list [expr {round(($now - $high) * 1000)}] 0]
    foreach net [ungated_tree_nets $root] {
      if {$net eq $out} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || ($net ne $feed && [load_count $net] >= 8)} {
        continue
      }
      set time [clock_arrival [instance_pin [$driver getInst] [[$driver getMTerm] getName]]]
      lassign [[$driver getInst] getLocation] x y
      set distance [routed_distance $x $y $bx $by]
      if {$time eq "" || $distance > [um 300]} {
        continue
      }
      set predicted [expr {$time + $delay}]
      set miss [expr {max(0.0, $low - $predicted, $predicted - $high)}]
      set key [list [expr {round($miss * 1000)}] $distance]
      if {[lindex $key 0] < [lindex $best_key 0]
          || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
        set best_key $key
        set best [list $net $predicted]
      }
    }
    if {[lindex $best 0] eq $feed} {
      puts [format "%s: %.3f ns after %.3f to %.3f, no better net than %s" $pin_name $now $low $high [$feed getName]]
      continue
    }
    lassign $best net predicted
    puts [format "%s: %.3f ns after %.3f to %.3f, moves from %s to %s (%.3f ns predicted, %.0f um)" \
      $pin_name $now $low $high [$feed getName] [$net getName] $predicted [to_um [lindex $best_key 1]]]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    lappend changed $feed $net

    # The move leaves both nets' extracted figures stale, and the next arrival query stopped with
    # EST-0104 on run release7's first round. Estimates again, with the extraction read back.
    estimate_parasitics -placement
    read_extracted $::flow_build/$::eco_input
    sta::worst_slack_cmd max
  }
  return [by_name $changed]
}
