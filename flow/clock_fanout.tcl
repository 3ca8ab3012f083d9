# Clock nets over Liberty's fanout limit, split on the routed database
# Liberty's fanout limit of 8 binds clock nets too, but the tree builder keeps it only at the
# leaves. On the closure run it built the trees of lanes 0 and 2 as one root buffer driving 32
# leaf buffers, since the clock wire model at Metal4 and Metal5 resistance made the branch wires
# look free. Each clock buffer that drives more than 8 loads gets clones on its own input net,
# and its loads are shared among them in groups along x (the lane channels run east and west).
# The clones stand at their groups' centroids; only they move in legalization, and only the
# split nets are routed again.

source flow/setup.tcl
source flow/routed.tcl
set ::clock_tree_built 1
load_stage 5_5_route_fix.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.10
}

# Split
set fanout_limit 8
set changed {}
set clones {}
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
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set buffer [expr {$driver eq "" ? "NULL" : [$driver getInst]}]
  if {$buffer eq "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "clock net [$net getName] drives [llength $loads] loads from a cell that is not a buffer"
  }
  set input_net [[$buffer findITerm A] getNet]
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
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
  puts "[$net getName]: [llength $loads] loads split over [llength $chunks] buffers"
}
puts "clock buffers added: [llength $clones]"

# Only the clones move
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $clones} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Routing of the split nets
# As in the route fix stage: the split nets lose their wires, the global router runs in full, and
# the detailed router routes them while every other wire stays.
if {[llength $changed]} {
  foreach net [lsort -unique $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  pin_access
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $flow_build/5_6_clock_fanout_congestion.rpt
  route_detailed 5_6_clock_fanout 16 0
  check_unrouted 5_6_clock_fanout
  set stream [open $flow_build/5_6_clock_fanout_drc.rpt]
  set left [regexp -all {violation type} [read $stream]]
  close $stream
  if {$left > 0} {
    save_stage 5_6_clock_fanout_failed.odb
    error "$left router violations left after the clock split"
  }
}

save_stage 5_6_clock_fanout.odb
