set platform $::env(FLOW_HOME)/platforms/asap7

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
set site asap7sc7p5t

# corner: SS, TT or FF
proc cell_libraries {corner} {
  set lib $::platform/lib/NLDM
  return [list \
    $lib/asap7sc7p5t_AO_LVT_${corner}_nldm_211120.lib.gz \
    $lib/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz \
    $lib/asap7sc7p5t_OA_LVT_${corner}_nldm_211120.lib.gz \
    $lib/asap7sc7p5t_SIMPLE_LVT_${corner}_nldm_211120.lib.gz \
    $lib/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib]
}

# the SRAMs have one view for every corner
proc macro_files {name} {
  return [list $::platform/lef/$name.lef $::platform/lib/NLDM/$name.lib]
}

# DFFHQx4 has no scan twin, and the fractional drives crowd the pins
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L

# placement and repair may size scan flops, never bring back a plain one
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ* SDFL*}
