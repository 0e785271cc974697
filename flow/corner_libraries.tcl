# The kit's LVT and RVT NLDM libraries of one corner (tag SS, TT or FF) and the
# SRAM view, as sign-off reads them. One corner a session: with two loaded, a
# model or a reading of the fast corner takes the slow corner's delays.
proc read_corner_libraries {platform tag} {
  foreach vt {LVT RVT} {
    foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
      SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
}
