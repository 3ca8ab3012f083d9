# Clock leaves over the slew limit
# On the channel_mouths route, 65 register clock pins of lane 2 had a clock slew of 255 ps at the
# typical corner, where the specification allows 150 ps: the input registers of lane 2 at the
# west edge (x 31 to 86 um), four or five a net, hang on leaf nets whose buffers the tree left
# 440 to 550 um away. On the detailed route's own parasitics such a pin reads 305 ps at the slow
# corner. On every leaf net with a register clock pin over the threshold at the slow corner, each
# group of loads that lie together and include such a pin gets a buffer at its centre, which then
# drives them; the old net carries the clock to the new buffers and to the other loads.
# Sourced by the post-route repair stage, after the SRAM clock feeds. Returns the nets that
# changed.

source flow/clock_procs.tcl

proc clock_leaf_buffers {threshold max_radius} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set slow_nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $threshold} {
      lappend slow_nets [[sta::sta_to_db_pin $pin] getNet]
    }
  }
  set changed {}
  set count 0
  foreach net [by_name $slow_nets] {
    # Loads in groups: a load joins a group when it lies within max_radius um of one of its
    # members. A buffer among loads that are far apart would only move the long wires behind it
    # (a core_clk leaf of 7 loads spread over 700 um went from 0.18 to 0.31 ns).
    set items {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
          [instance_pin [$iterm getInst] [[$iterm getMTerm] getName]]]
      }
    }
    set groups {}
    while {[llength $items]} {
      set group [list [lindex $items 0]]
      set items [lrange $items 1 end]
      set grown 1
      while {$grown} {
        set grown 0
        set rest {}
        foreach item $items {
          lassign $item x y
          set near 0
          foreach member $group {
            lassign $member mx my
            if {abs($x - $mx) + abs($y - $my) <= [um $max_radius]} {
              set near 1
              break
            }
          }
          if {$near} {
            lappend group $item
            set grown 1
          } else {
            lappend rest $item
          }
        }
        set items $rest
      }
      lappend groups $group
    }
    foreach group $groups {
      set loads {}
      set worst 0
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member x y pin
        lappend loads $pin
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        incr sum_x $x
        incr sum_y $y
      }
      if {$worst <= $threshold} {
        continue
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set name "clkbuf_slew_$count"
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [to_um $x] [to_um $y]] \
        -buffer_name $name -net_name ${name}_net
      # insert_buffer may append a number to the names that it is given: the new net is the one
      # that the loads now hang on
      set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
      if {$new_net eq $net} {
        error "no buffer was put in front of [llength $loads] loads of [$net getName]"
      }
      sta::worst_slack_cmd max
      set after 0
      foreach pin $loads {
        set after [expr {max($after, [get_property $pin slew_max])}]
      }
      puts [format "%s: %d of its loads, slew %.3f ns at the slow corner, %.3f ns behind %s at (%.1f, %.1f) um" \
        [$net getName] [llength $loads] $worst $after [[[driver_of $new_net] getInst] getName] [to_um $x] [to_um $y]]
      lappend changed $net $new_net
      incr count
    }
  }
  puts "Clock leaf buffers: $count"
  return $changed
}
