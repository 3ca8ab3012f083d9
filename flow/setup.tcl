# Libraries and database access shared by the stages

set flow_build $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

proc load_stage {odb} {
  read_db $::flow_build/$odb
  read_sdc constraints/flow.sdc
  source $::platform_dir/setRC.tcl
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
