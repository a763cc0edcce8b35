set ::level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x32_c2_bm_bist

set corner slow
if {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne ""} {
  set corner $::env(FLOW_CORNER)
}
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

set_thread_count $::env(FLOW_THREADS)

proc read_libraries {} {
  global kit sram corner cell_corner sram_corner
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
  if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
    foreach lib [glob $::env(FLOW_BLOCK_VIEWS)/*_$corner.lib] {
      read_liberty $lib
    }
  }
}

proc read_physical {} {
  global kit sram
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/$sram.lef
  if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
    foreach lef [glob $::env(FLOW_BLOCK_VIEWS)/*.lef] {
      read_lef $lef
    }
  }
}

proc read_constraints {} {
  global platform
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
}

proc load_stage {name} {
  global results
  read_libraries
  read_db $results/$name.odb
  read_constraints
  set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# routing tracks on the cells' grid, 0.48 um across and 0.42 um along the rows
proc make_flow_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}
