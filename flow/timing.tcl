# Slack of one sign-off mode on a stage's database, at both corners

source flow/setup.tcl
set ::clock_tree_built 1
set mode $::env(TIMING_MODE)
read_db $flow_build/$::env(TIMING_STAGE).odb
read_sdc constraints/$mode.sdc
source flow/wire_rc.tcl

# Parasitics: the stage's extracted SPEF of each corner where it exists, else placement estimates
set spef $flow_build/$::env(TIMING_STAGE)
if {[file exists ${spef}_slow.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${spef}_$corner.spef
  }
} else {
  set_routing_layers -signal Metal2-Metal5
  estimate_parasitics -placement
}

puts [format "%-6s %-5s %9s %9s %9s %9s" mode corner setup_wns setup_tns hold_wns hold_tns]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach side {max min} {
    lappend figures [expr {min(0.0, [sta::worst_slack_scene $scene $side]) * 1e9}]
    lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
  }
  puts [format "%-6s %-5s %9.3f %9.3f %9.3f %9.3f" $mode $corner {*}$figures]
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "worst %s %s: setup %.3f ns, hold %.3f ns" $mode $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew input_pin} -digits 3
