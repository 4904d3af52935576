# ------------------------------------------------------------------
#  kit.tcl    ASAP7 views, corners and cell choices
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

# ------------------------------------------------------------------
#  Threshold flavours
# ------------------------------------------------------------------

# LVT is named first, so flops, ties and clock buffers come from it
set flavours {L LVT R RVT SL SLVT}

# ------------------------------------------------------------------
#  Corners
# ------------------------------------------------------------------

# slow is SS 0.63 V 100 C, fast is FF 0.77 V 25 C; typical serves only
# the timing views that sign-off reads at its typical corner
set corners {slow SS fast FF typical TT}

foreach {corner code} $corners {
  set liberty($corner) {}
  foreach {suffix vt} $flavours {
    lappend liberty($corner) \
      $nldm/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib \
      $nldm/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      $nldm/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  }
}

set flop_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# ------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------

# The kit gives these a typical view only, which every corner reads
set macro_liberty [list \
  $nldm/fakeram_256x64.lib \
  $nldm/fakeregfile_128x64.lib]

set macro_lef [list \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeregfile_128x64.lef]

# ------------------------------------------------------------------
#  Physical views
# ------------------------------------------------------------------

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lef {}
foreach {suffix vt} $flavours {
  lappend cell_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}

set site          asap7sc7p5t
set row_height    0.270
set site_width    0.054
set tracks_script $platform/openRoad/make_tracks.tcl
set rc_script     $platform/setRC.tcl

# ------------------------------------------------------------------
#  Cell choices
# ------------------------------------------------------------------

# DFFHQx4 has no scan twin, so flops must map to DFFHQNx1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_high     {TIEHIx1_ASAP7_75t_L H}
set tie_low      {TIELOx1_ASAP7_75t_L L}
set buffer_cell  {BUFx2_ASAP7_75t_L A Y}
set tap_cell     TAPCELL_ASAP7_75t_L
set plain_flop   DFFHQNx1_ASAP7_75t_L
set scan_flop    SDFHx1_ASAP7_75t_L
