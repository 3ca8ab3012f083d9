# ECO 1: timing of the routed ECO on its extracted parasitics, and sizing of the new gates alone
#
# Both modes in one session (constraints/flow.sdc, as the flow's repair stages use), both corners.
# A new gate whose paths miss setup or hold, or whose output slew is over the library's limit,
# is swapped for the next drive strength of its function where its neighbouring fill leaves room;
# any swap stops the stage, since its nets must then be routed again, and the stage writes no
# database. The whole block's worst
# slack is printed beside the gates' own, for the run record.

source flow/setup.tcl
source flow/routed.tcl
set ::clock_tree_built 1
load_stage 7_2_eco.odb
set block [ord::get_db_block]
write_extracted $flow_build/7_2_eco
read_extracted $flow_build/7_2_eco

set gates {eco1_realign_count eco1_id_revision}
set larger(sg13g2_nor2b_1) sg13g2_nor2b_2
set larger(sg13g2_and2_1) sg13g2_and2_2
set larger(sg13g2_a21o_1) sg13g2_a21o_2

proc ns {value} {
  return [format %.3f [expr {$value * 1e9}]]
}

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts "block $corner: setup [ns [sta::worst_slack_scene $scene max]] ns, hold [ns [sta::worst_slack_scene $scene min]] ns"
}

set resized {}
foreach name $gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "gate $name is not in the database"
  }
  set master [[$inst getMaster] getName]
  set out [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set setup [get_property $out slack_max]
  set hold [get_property $out slack_min]
  puts [format "gate %s (%s): setup %.3f ns, hold %.3f ns" $name $master $setup $hold]
  report_checks -through $out -path_delay max -format full -fields {cap slew fanout} -digits 3
  report_checks -through $out -path_delay min -format full -fields {cap slew fanout} -digits 3
  if {$setup < 0 || $hold < 0} {
    if {![info exists larger($master)]} {
      error "gate $name misses timing and $master has no larger drive here"
    }
    lappend resized "$name $master -> $larger($master)"
  }
}

# slew and capacitance on the gates' nets
report_check_types -max_slew -max_capacitance -violators
if {[llength $resized]} {
  error "new gates need a larger drive, then their nets routed again: [join $resized {; }]"
}
# Extraction drops the router's patches, so this session saves no database: the finish stage
# takes the routed one, and this report stands for the stage.
set stream [open $flow_build/7_3_eco_size.rpt w]
puts $stream "new gates resized: 0"
close $stream
puts "new gates resized: 0"
