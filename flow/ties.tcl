# Shared tie cells
#
# repair_tie_fanout gives every tied pin a tie cell of its own (7,160 on run release4, mostly the
# RESET_B pins of flops without a reset and the SRAMs' BIST and delay pins). After scan
# stitching, the pins of each tie kind are gathered into groups of up to eight, the Liberty
# fanout limit, within tie_radius of the group's first pin. One tie cell of each group is kept,
# at the middle of its loads, and drives them all; the others go. With a radius of 40 um no load
# lay more than 55 um from its tie before legalization, against the 70 um that the tie report
# allows. Such a net stays a local wire of a few rows and needs no antenna diode, because the
# tie's own diffusion is on it from Metal1 up, and every gate still reaches a rail only through
# a tie. Nets into ports and the spare groups' own tie cells are left alone.

proc share_ties {tie_radius} {
  set block [ord::get_db_block]
  set radius [um $tie_radius]
  set bin [um [expr {2.0 * $tie_radius}]]
  set total_before 0
  set total_after 0

  foreach master_name {sg13g2_tielo sg13g2_tiehi} {
    # Loads of each tie cell
    set loads {}
    foreach inst [by_name [$block getInsts]] {
      if {[[$inst getMaster] getName] ne $master_name || [string match tie_spare* [$inst getName]]} {
        continue
      }
      incr total_before
      set net [[lindex [$inst getITerms] 0] getNet]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        incr total_after
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend loads [list $y $x $iterm $inst $net]
      }
    }

    # Bins
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    array unset bins
    set index 0
    foreach load $loads {
      lassign $load y x
      lappend bins([expr {$x / $bin}],[expr {$y / $bin}]) $index
      set taken($index) 0
      incr index
    }

    # Groups
    set kept 0
    set index -1
    foreach load $loads {
      incr index
      if {$taken($index)} {
        continue
      }
      lassign $load y x iterm tie net
      set taken($index) 1
      set near {}
      set bx [expr {$x / $bin}]
      set by [expr {$y / $bin}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [expr {$bx + $dx}],[expr {$by + $dy}]
          if {![info exists bins($key)]} {
            continue
          }
          foreach other $bins($key) {
            if {$taken($other)} {
              continue
            }
            lassign [lindex $loads $other] oy ox
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance <= $radius} {
              lappend near [list $distance $other]
            }
          }
        }
      }
      set group [list $index]
      foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $near]] {
        if {[llength $group] >= 8} {
          break
        }
        lappend group [lindex $candidate 1]
        set taken([lindex $candidate 1]) 1
      }

      # Keep the first load's tie, move the others' pins to it
      set xs {}
      set ys {}
      foreach member $group {
        lassign [lindex $loads $member] my mx miterm mtie mnet
        lappend xs $mx
        lappend ys $my
        if {$mnet ne $net} {
          $miterm disconnect
          $miterm connect $net
          if {![llength [$mnet getITerms]] || [llength [$mnet getITerms]] == 1} {
            odb::dbInst_destroy $mtie
            odb::dbNet_destroy $mnet
          }
        }
      }
      set middle [expr {[llength $group] / 2}]
      set tx [lindex [lsort -integer $xs] $middle]
      set ty [lindex [lsort -integer $ys] $middle]
      $tie setLocation $tx $ty
      $tie setPlacementStatus PLACED
      incr kept
    }
    incr total_after $kept
    puts "$master_name: [llength $loads] pins on $kept tie cells"
  }
  puts "tie cells: $total_before before sharing, $total_after after"
}
