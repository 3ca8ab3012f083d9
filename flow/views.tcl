# Hand-off views of the routed block: one session for each corner, and one for the shift SDC

source flow/setup.tcl
source flow/routed.tcl
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $flow_build/views
file mkdir $views
read_db $flow_build/6_final.odb
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $views/faenza_ocr_$mode.sdc
if {$mode ne "func"} {
  exit
}

# Parasitics
write_extracted $views/faenza_ocr
read_spef $views/faenza_ocr_$corner.spef

# Timing model
# The clock ports' driving cell would be counted into every arc of the model, so it goes.
set_drive 0 [get_ports {core_clk lane_clk* pclk scan_clk}]
write_timing_model -library_name faenza_ocr_$corner -cell_name faenza_ocr $views/faenza_ocr_$corner.lib

# Keep-out, as the flow draws it on TopMetal2
proc keepout_box {} {
  set boxes {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
      lappend boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
  }
  set die [[ord::get_db_block] getDieArea]
  set corner [list [to_um [$die xMax]] [to_um [$die yMax]]]
  if {[llength $boxes] != 1 || [lrange [lindex $boxes 0] 2 3] != $corner} {
    error "expected one TopMetal2 obstruction at the northeast corner of the die, found: $boxes"
  }
  return [lindex $boxes 0]
}

proc lef_number {value} {
  return [string trimright [string trimright [format %.3f $value] 0] .]
}

proc lef_box {box} {
  return [join [lmap value $box {lef_number $value}]]
}

# Routing and cut layers, Cont to TopMetal2
proc lef_layers {} {
  set names {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend names [$layer getName]
    }
  }
  return $names
}

# Obstructions
# With -bloat_occupied_layers the writer covers the whole die on every layer that holds a shape,
# TopMetal2 too, because the keep-out is drawn there. The SoC's TopMetal2 grid has to cross the
# block to reach our TopMetal1 straps, so TopMetal2 is obstructed at the keep-out only. The
# keep-out also goes on every routing and cut layer, so that it stays in the abstract whatever
# the writer bloats.
proc rewrite_obstructions {lef keepout} {
  set stream [open $lef]
  set text [read $stream]
  close $stream
  if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text section body]} {
    error "no OBS section in $lef"
  }
  set written {}
  set layer ""
  foreach line [split [string range $text {*}$body] \n] {
    if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
      continue
    }
    if {![regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2] || $layer eq ""} {
      error "can't read the obstruction line '$line' of $lef"
    }
    if {$layer ne "TopMetal2"} {
      dict lappend written $layer [list $x1 $y1 $x2 $y2]
    }
  }
  set lines {"  OBS"}
  foreach layer [lef_layers] {
    set boxes [list $keepout]
    if {[dict exists $written $layer]} {
      set boxes [concat [dict get $written $layer] $boxes]
    }
    lappend lines "    LAYER $layer ;"
    foreach box $boxes {
      lappend lines "     RECT  [lef_box $box] ;"
    }
  }
  lappend lines "  END"
  set text [string replace $text [lindex $section 0] [lindex $section 1] "\n[join $lines \n]\n"]
  set stream [open $lef w]
  puts -nonewline $stream $text
  close $stream
}

# Abstract check
# Every port with its shapes, the whole die on Metal1 to TopMetal1, the keep-out on every layer
# and nothing else on TopMetal2. make stops on any miss.
proc check_abstract {lef keepout} {
  set stream [open $lef]
  set text [read $stream]
  close $stream
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_box [list 0 0 [to_um [$die xMax]] [to_um [$die yMax]]]
  set misses {}

  if {![regexp "\n  SIZE ([lef_number [lindex $die_box 2]]) BY ([lef_number [lindex $die_box 3]]) ;" $text]} {
    lappend misses "SIZE is not the die, [lef_box [lrange $die_box 2 3]]"
  }

  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pattern "\n  PIN [string map {[ \\[ ] \\]} $name]\n(.*?)\n  END [string map {[ \\[ ] \\]} $name]\n"
    if {![regexp $pattern $text -> pin_text]} {
      lappend misses "no PIN $name"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set shape "LAYER [[$box getTechLayer] getName] ;\\s+(RECT\\s+\[^;\]+;\\s+)*RECT\\s+[lef_box [list \
          [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]] ;"
        if {![regexp $shape $pin_text]} {
          lappend misses "PIN $name lacks its [[$box getTechLayer] getName] shape"
        }
      }
    }
    if {![llength [$bterm getBPins]]} {
      lappend misses "port $name has no shape in the database"
    }
  }
  set pins [regexp -all {\n  PIN } $text]
  if {$pins != [llength [$block getBTerms]]} {
    lappend misses "$pins pins for [llength [$block getBTerms]] ports"
  }

  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
    lappend misses "no OBS section"
    set obstructions ""
  }
  foreach layer [lef_layers] {
    if {![regexp "LAYER $layer ;\n((?:\\s+RECT\[^\n\]+\n?)+)" $obstructions -> rects]} {
      lappend misses "no obstruction on $layer"
      continue
    }
    set boxes [lmap {match x1 y1 x2 y2} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $rects] {
      lef_box [list $x1 $y1 $x2 $y2]
    }]
    if {[lef_box $keepout] ni $boxes} {
      lappend misses "keep-out missing on $layer"
    }
    set whole [expr {[lef_box $die_box] in $boxes}]
    if {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} && !$whole} {
      lappend misses "$layer is not obstructed over the whole die"
    }
    if {$layer eq "TopMetal2" && $boxes ne [list [lef_box $keepout]]} {
      lappend misses "TopMetal2 holds more than the keep-out: $boxes"
    }
  }

  if {[llength $misses]} {
    error "abstract $lef: [join $misses {; }]"
  }
  puts "abstract: $pins pins, obstructions on [llength [lef_layers]] layers, keep-out [lef_box $keepout]"
}

# Abstract and netlist, once
if {$corner eq "slow"} {
  set keepout [keepout_box]
  write_abstract_lef -bloat_occupied_layers $views/faenza_ocr.lef
  rewrite_obstructions $views/faenza_ocr.lef $keepout
  check_abstract $views/faenza_ocr.lef $keepout
  set fill {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match sg13g2_fill_* [$master getName]]} {
        lappend fill [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill $views/faenza_ocr.v
}
