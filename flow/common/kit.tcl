# IHP SG13G2 views and cell choices shared by both levels

# Views come from the flow's platform where it has them, as sign-off and
# synthesis read them, and from the kit otherwise.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set layer_map $platform_dir/sg13g2.map
set extraction_rules $platform_dir/rcx_patterns.rules
set rc_file [file join [file dirname [file normalize [info script]]] rc.tcl]

proc kit_view {folder file} {
  foreach dir [list $::platform_dir $::kit_dir/sg13g2_sram] {
    if {[file exists $dir/$folder/$file]} {
      return $dir/$folder/$file
    }
  }
  error "no view $file"
}

proc sram_views {macro} {
  return [list [kit_view lef $macro.lef] \
            [kit_view lib ${macro}_slow_1p08V_125C.lib] \
            [kit_view lib ${macro}_fast_1p32V_m55C.lib] \
            [kit_view lib ${macro}_typ_1p20V_25C.lib] \
            [kit_view gds $macro.gds]]
}

set site CoreSite
set site_width 0.48
set row_height 3.78

# Tracks on the cells' grid rather than the layer pitches of the LEF
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Every flop of the kit has a reset pin, so each plain flop has a scan twin
set scan_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set tie_cells {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}

# Fill cells only: the decap cells break Metal1 spacing (M1.b) beside
# routed wires.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell sg13g2_antennanp
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
