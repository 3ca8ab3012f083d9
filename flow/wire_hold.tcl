# Wires held in place while the detailed router routes other nets
# The router rips up any net near its markers, and from the fourth pass on it reroutes nets
# that already have wires; only a wire of type FIXED is left alone, and the router then runs
# every pass in its incremental mode. A wire's type is written in its path codes, so a held
# net's wire is encoded again, path for path, with the new type. Returns a fingerprint of the
# wire, which is the same for ROUTED and FIXED.

# Entries and codes, without the type bits (0xe0) of path codes (0)
proc wire_fingerprint {wire} {
  set items {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    set opcode [$wire getOpcode $index]
    if {($opcode & 31) == 0} {
      set opcode 0
    }
    lappend items $opcode [$wire getData $index]
  }
  return "[$wire length]:[zlib crc32 [join $items ,]]"
}

proc encode_wire_as {net type} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire

  # Decoded whole first, since the wire is made again from these steps. The decoder gives a
  # patch's offsets only through output arguments, which Tcl can't pass, so they are read from
  # the wire's own entries: the patch code (14) after the last point, and three operands.
  set steps {}
  set last 0
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 { lappend steps [list path [$decoder getLayer]] }
      1 { lappend steps [list junction [$decoder getJunctionValue] [$decoder getLayer]] }
      2 { lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer]] }
      3 { lappend steps [list virtual [$decoder getJunctionValue] [$decoder getLayer]] }
      4 {
        set last [$decoder getJunctionId]
        lappend steps [list point $last {*}[$decoder getPoint]]
      }
      5 {
        set last [$decoder getJunctionId]
        lappend steps [list point_ext $last {*}[$decoder getPoint_ext]]
      }
      6 {
        set last [$decoder getJunctionId]
        lappend steps [list via $last [$decoder getVia]]
      }
      7 {
        set last [$decoder getJunctionId]
        lappend steps [list tech_via $last [$decoder getTechVia]]
      }
      8 {
        while {$last < [$wire length] && ([$wire getOpcode $last] & 31) != 14} {
          incr last
        }
        if {$last + 3 >= [$wire length]} {
          error "[$net getName]: no patch entries after index $last"
        }
        lappend steps [list rect {*}[lmap index [list $last [expr {$last + 1}] [expr {$last + 2}] [expr {$last + 3}]] {
          $wire getData $index
        }]]
        incr last 4
      }
      9 { lappend steps [list iterm [$decoder getITerm]] }
      10 { lappend steps [list bterm [$decoder getBTerm]] }
      11 { lappend steps [list rule [$decoder getRule]] }
      12 { break }
      default { error "[$net getName]: wire code $opcode can't be encoded again" }
    }
  }
  $decoder -delete

  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set count [llength $steps]
  for {set index 0} {$index < $count} {incr index} {
    set step [lindex $steps $index]
    set rule ""
    if {[lindex $steps [expr {$index + 1}] 0] eq "rule"} {
      set rule [lindex $steps [expr {$index + 1}] 1]
    }
    switch -- [lindex $step 0] {
      path {
        if {$rule ne ""} {
          $encoder newPath [lindex $step 1] $type $rule
        } else {
          $encoder newPath [lindex $step 1] $type
        }
      }
      junction {
        if {$rule ne ""} {
          $encoder newPath $junction([lindex $step 1]) $type $rule
        } else {
          $encoder newPath $junction([lindex $step 1]) $type
        }
      }
      short {
        $encoder newPathShort $junction([lindex $step 1]) [lindex $step 2] $type
      }
      virtual {
        $encoder newPathVirtualWire $junction([lindex $step 1]) [lindex $step 2] $type
      }
      point {
        set junction([lindex $step 1]) [$encoder addPoint [lindex $step 2] [lindex $step 3]]
      }
      point_ext {
        set junction([lindex $step 1]) [$encoder addPoint {*}[lrange $step 2 4]]
      }
      via {
        set junction([lindex $step 1]) [$encoder addVia [lindex $step 2]]
      }
      tech_via {
        set junction([lindex $step 1]) [$encoder addTechVia [lindex $step 2]]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 4]
      }
      iterm {
        $encoder addITerm [lindex $step 1]
      }
      bterm {
        $encoder addBTerm [lindex $step 1]
      }
    }
  }
  $encoder end
  $encoder -delete
  return [wire_fingerprint $wire]
}

# Every routed signal and clock net not in the given list becomes FIXED. Returns a dict of
# net name and fingerprint.
proc hold_wires {free_nets} {
  foreach net $free_nets {
    set free([$net getName]) 1
  }
  set held [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"
        || [info exists free([$net getName])]} {
      continue
    }
    set before [wire_fingerprint [$net getWire]]
    set after [encode_wire_as $net FIXED]
    if {$after ne $before} {
      error "[$net getName]: wire changed when held ($before, $after)"
    }
    dict set held [$net getName] $before
  }
  puts "Held wires: [dict size $held] nets"
  return $held
}

# Held nets go back to ROUTED; any whose wire no longer matches its fingerprint is an error.
proc release_wires {held} {
  set block [ord::get_db_block]
  set moved {}
  dict for {name before} $held {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      lappend moved $name
      continue
    }
    if {[encode_wire_as $net ROUTED] ne $before} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "[llength $moved] held nets lost or changed their wires: [lrange $moved 0 9]"
  }
  puts "Released wires: [dict size $held] nets, every one as it was"
}

# Signal and clock nets named in a router violation report (-output_drc). Any line that is not a
# violation's heading, box or sources stops the stage.
proc drc_report_nets {path} {
  set stream [open $path]
  set report [read $stream]
  close $stream
  set names {}
  foreach line [split $report \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
    } elseif {![regexp {violation type} $line] && ![regexp {^\s*bbox} $line] && [string trim $line] ne ""} {
      error "can't read line of [file tail $path]: $line"
    }
  }
  set block [ord::get_db_block]
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of [file tail $path] is not in the database"
    }
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

# Violations on the wires as saved
# The router writes a held wire back only as it found it, so its own report would not show a
# held net that it had moved for itself. A pass over the saved wires, which routes nothing since
# every net has wires, finds what is really there; it must find no violation that the router's
# report (NAME_drc.rpt) lacks. The pass lists each violation twice.
proc check_saved_wires {name} {
  set check $::flow_build/${name}_check_drc.rpt
  detailed_route -output_drc $check -droute_end_iter 0 -verbose 0
  set routed [violations $::flow_build/${name}_drc.rpt]
  set saved [violations $check]
  set unseen [lmap item $saved {expr {$item in $routed ? [continue] : $item}}]
  puts "Router violations: [llength $routed] as routed, [llength $saved] on the saved wires"
  if {[llength $unseen]} {
    save_stage ${name}_conflict.odb
    error "held wires conflict with the new ones: [llength $unseen] violations the router did not report, first: [lindex $unseen 0]"
  }
}

# Detailed route of the nets without wires, with the given passes, while the nets in the dict
# held stay as they are (flow/routed.tcl has route_detailed and check_unrouted). Every held net
# goes back to ROUTED at the end. With no held net it is a plain detailed route.
proc route_held {name heldVar passes} {
  upvar $heldVar held
  route_detailed $name $passes 0
  check_unrouted $name
  if {[dict size $held]} {
    check_saved_wires $name
    release_wires $held
  }
}

# The distinct violations of a router report
proc violations {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set found {}
  foreach item [lrange [split [string map {"violation type" \x01} $text] \x01] 1 end] {
    lappend found [string trim $item]
  }
  return [lsort -unique $found]
}
