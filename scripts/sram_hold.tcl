# Hold slack at the SRAM input pins, functional mode, one corner a session
#
#   SRAM_HOLD_ODB=build/flow/6_final.odb SRAM_HOLD_SPEF=build/signoff/full/parasitics/fast_1p32V_m40C.spef \
#     SRAM_HOLD_CORNER=fast openroad -exit -no_init scripts/sram_hold.tcl
#
# Sign-off's parasitics and its 5% derates, so that the worst figure here can be set beside
# sign-off's own hold slack.

set ::env(VIEW_CORNER) $::env(SRAM_HOLD_CORNER)
set ::env(FLOW_BUILD) [file dirname $::env(SRAM_HOLD_ODB)]
source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(SRAM_HOLD_ODB)
read_sdc constraints/func.sdc
read_spef $::env(SRAM_HOLD_SPEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Every SRAM input pin with a hold check
set rows {}
foreach macro [get_cells {u_buffer*.u_macro u_track*.u_macro}] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    lappend rows [list $slack [get_full_name $pin]]
  }
}
if {![llength $rows]} {
  error "no SRAM input pin with a hold check"
}
set rows [lsort -real -index 0 $rows]
puts [format "SRAM input pins with a hold check: %d, corner %s" [llength $rows] $::env(SRAM_HOLD_CORNER)]
foreach row [lrange $rows 0 9] {
  puts [format "  %7.3f ns  %s" {*}$row]
}
puts [format "worst SRAM hold %s: %.3f ns at %s; worst hold of the block: %.3f ns" $::env(SRAM_HOLD_CORNER) \
  {*}[lindex $rows 0] [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_checks -path_delay min -to [get_pins [lindex [lindex $rows 0] 1]] -format full_clock_expanded -digits 3
