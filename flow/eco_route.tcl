# Routing of the nets that the post-route repair changed
# A session of its own, started from the repaired database. An incremental global route started
# from a database takes only nets that already have guides, so the repair's new nets were left
# with neither guides nor wires (all 224 of them on the channel_mouths route). Here the global
# router runs in full, so that every net gets guides, and the detailed router routes the listed
# nets while every other wire is held (flow/wire_hold.tcl).

source flow/setup.tcl
source flow/routed.tcl
source flow/wire_hold.tcl
set ::clock_tree_built 1
set eco_stage $::env(ECO_STAGE)
# A retry (ECO_ROUTE_ATTEMPT above 1) starts from the database that the attempt before it saved.
set attempt [expr {[info exists ::env(ECO_ROUTE_ATTEMPT)] ? $::env(ECO_ROUTE_ATTEMPT) : 1}]
set route_input [expr {$attempt == 1 ? "${eco_stage}_repaired" : "${eco_stage}_retry_$attempt"}]
load_stage $route_input.odb
set block [ord::get_db_block]

# The same layers and capacity as the global route stage (flow/global_route.tcl)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.10
}

# The nets to route: the repair's list, or on a retry every net without wires
set nets {}
if {$attempt == 1} {
  set stream [open $flow_build/${eco_stage}_nets.txt]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of the repair's list is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      error "net $name of the repair's list still has wires"
    }
    lappend nets $net
  }
  close $stream
} else {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
}
puts "ECO nets to route, attempt $attempt: [llength $nets]"

# Held wires
# On run wire_model the first round's router rerouted 777 nets that the repair had not changed
# (180 of them in the detailed route's violations), since it rips up whatever lies near a
# violation. Only the listed nets are routed now. ECO_HOLD_WIRES=0 lets the router move other
# nets as before: with every wire held, the nets that the first round on run wire_model's
# detailed route routed again came out 1.21 times as long as before (148,069 fF against
# 122,687 fF at the slow corner), and the guard refused the round.
set hold [expr {[info exists ::env(ECO_HOLD_WIRES)] ? $::env(ECO_HOLD_WIRES) : 1}]
set held [expr {$hold ? [hold_wires $nets] : [dict create]}]

# The global route only guides the nets without wires; the detailed router works out what
# crowds. In the second round on the channel_mouths route it ended with five gcells over by one
# track (GRT-0116), so congestion does not stop it here; the report lists it.
pin_access
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $flow_build/${eco_stage}_congestion.rpt

# Every listed net must have guides now
set unguided 0
foreach net $nets {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "no guides: [$net getName]"
    incr unguided
  }
}
if {$unguided > 0} {
  error "$unguided nets of the repair have no global route"
}

route_detailed $eco_stage 8 0
check_unrouted $eco_stage

# Nets in the router's violations
# With every other wire held, the first round of run wire_model ended with 322 violations,
# nearly all Metal2 shorts between a new net and a held one at a cell's pins: a new net can't
# reach its pin where a held wire crosses it. Every net in the report, held ones included, then
# loses its wires and is routed again, at most twice. A retry runs in a session of its own,
# since the router keeps a net that it once read as FIXED fixed for the rest of the session and
# never routes it again (161 nets left without wires).
set report_nets [drc_report_nets $flow_build/${eco_stage}_drc.rpt]
if {[llength $report_nets] && $attempt < 3} {
  set released 0
  foreach net $report_nets {
    if {[dict exists $held [$net getName]]} {
      incr released
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Nets in router violations, routed again in attempt [expr {$attempt + 1}]: [llength $report_nets], $released of them held"
  save_stage ${eco_stage}_retry_[expr {$attempt + 1}].odb
  set ::env(ECO_ROUTE_ATTEMPT) [expr {$attempt + 1}]
  exec openroad -exit -no_init -threads [thread_count] \
    -log $flow_build/${eco_stage}_route_[expr {$attempt + 1}].log flow/eco_route.tcl \
    > $flow_build/${eco_stage}_route_[expr {$attempt + 1}].out 2>@1
  exit
}

if {$hold} {
  check_saved_wires $eco_stage
  release_wires $held
}
save_stage ${eco_stage}_routed.odb

# Antenna rounds, with ECO_ANTENNA_ROUNDS above 0, follow in a session of their own
# (flow/eco_antenna.tcl), started from this session's database: here, where the global route is
# held, repair_antennas changed the guides of the diodes' nets and the router stopped on them
# (DRT-0352). Of the 208 nets over the ratio after the first round's routing on the
# channel_mouths route, 185 were nets that this session had routed anew, so the last round
# repairs its own.
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 0}]
set candidate ${eco_stage}_routed
if {$antenna_rounds > 0} {
  exec openroad -exit -no_init -threads [thread_count] \
    -log $flow_build/${eco_stage}_antenna.log flow/eco_antenna.tcl \
    > $flow_build/${eco_stage}_antenna.out 2>@1
  set candidate ${eco_stage}_antenna
}
set ::env(ECO_CANDIDATE) $candidate

# The guard (flow/eco_guard.tcl) extracts the candidate and keeps it as the stage's database only
# if setup at the slow corner is no worse than the input's.
exec openroad -exit -no_init -threads [thread_count] \
  -log $flow_build/${eco_stage}_guard.log flow/eco_guard.tcl \
  > $flow_build/${eco_stage}_guard.out 2>@1
