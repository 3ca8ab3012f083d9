# Libraries and database access shared by the stages

set flow_build $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Corners
# A session that writes timing views loads one corner alone (VIEW_CORNER), because with both
# loaded the fast view gets the slow corner's clock-to-output.
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
}
set stdcell_corner(slow) slow_1p08V_125C
set stdcell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$stdcell_corner($corner).lib
  foreach master $macro_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
  }
}

proc load_stage {odb} {
  read_db $::flow_build/$odb
  read_sdc constraints/flow.sdc
  source flow/wire_rc.tcl
  set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
}

proc save_stage {odb} {
  write_db $::flow_build/$odb
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Database objects once each, in the order of their names. A plain lsort on the objects sorts
# their handles, which hold addresses that change from one session to the next, so two builds
# of the same inputs named new cells in different orders (run release3's two channel buffers of
# the clock tree stage swapped names, and its detailed route then differed from run release2's).
proc by_name {objects} {
  set found [dict create]
  foreach object $objects {
    dict set found [$object getName] $object
  }
  set sorted {}
  foreach name [lsort [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}
