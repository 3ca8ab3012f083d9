# Guard of a post-route repair round
# The round's routed candidate (ECO_CANDIDATE) is extracted and timed as the repair session
# timed its input. It becomes the stage's database, with its parasitics, only if setup WNS and
# TNS at the slow corner are no worse than the input's, to the picosecond; otherwise the stage
# stops and the candidate stays beside it for a look.

source flow/setup.tcl
source flow/routed.tcl
source flow/eco_figures.tcl
set ::clock_tree_built 1
set eco_stage $::env(ECO_STAGE)
set candidate $::env(ECO_CANDIDATE)

# Extraction drops the router's patches, so this session never saves its database.
read_db $flow_build/$candidate.odb
write_extracted $flow_build/$candidate
read_sdc constraints/flow.sdc
source flow/wire_rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
estimate_parasitics -placement
read_extracted $flow_build/$candidate

set stream [open $flow_build/${eco_stage}_input_timing.txt]
set input [string trim [read $stream]]
close $stream
set result [eco_figures]
puts [format "%-12s %10s %10s" figure input result]
foreach key [dict keys $result] {
  if {![dict exists $input $key]} {
    error "input figures of $eco_stage have no $key"
  }
  puts [format "%-12s %10s %10s" $key [dict get $input $key] [dict get $result $key]]
}

set worse {}
foreach key {setup_wns setup_tns} {
  if {round([dict get $result $key] * 1000) < round([dict get $input $key] * 1000)} {
    lappend worse "$key [dict get $result $key] ns against [dict get $input $key] ns"
  }
}
if {[llength $worse]} {
  error "ECO REFUSED: $eco_stage from $candidate is worse than its input: [join $worse {, }]"
}

# The stage's database is older than its parasitics, so make does not extract it again.
file copy -force $flow_build/$candidate.odb $flow_build/$eco_stage.odb
file mtime $flow_build/$eco_stage.odb [file mtime $flow_build/$candidate.odb]
foreach corner $corners {
  file rename -force $flow_build/${candidate}_$corner.spef $flow_build/${eco_stage}_$corner.spef
}
puts "ECO ACCEPTED: $eco_stage from $candidate, setup [dict get $result setup_wns] ns, TNS [dict get $result setup_tns] ns"
