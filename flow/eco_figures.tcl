# Figures that a post-route repair round is judged by, on the parasitics as loaded: setup WNS and
# TNS at the slow corner, hold WNS at each corner, and the pins over the slew, capacitance and
# fanout limits. The pins are counted from the report, since sta::max_fanout_violation_count
# crashed (signal 11 in CheckFanouts) on a freshly loaded routed stage.

proc eco_figures {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set figures [dict create]
  dict set figures setup_wns [format %.4f [expr {[sta::worst_slack_scene $slow max] * 1e9}]]
  dict set figures setup_tns [format %.4f [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]]
  dict set figures hold_slow [format %.4f [expr {[sta::worst_slack_scene $slow min] * 1e9}]]
  dict set figures hold_fast [format %.4f [expr {[sta::worst_slack_scene $fast min] * 1e9}]]

  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set counts {slew 0 capacitance 0 fanout 0}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line]} {
      if {$section eq ""} {
        error "violation outside a section of the check report: $line"
      }
      dict incr counts $section
    }
  }
  return [dict merge $figures $counts]
}
