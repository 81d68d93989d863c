# ============================================================================
# typical_views.tcl
# Cell views of the typical-corner power sessions
# ============================================================================

proc read_cell_lefs {platform} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
}

proc read_typical_libraries {platform} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
}
