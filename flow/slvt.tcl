# SLVT cells, which the lane's route ECO puts on paths short of setup, for the session's corners
foreach library_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
  read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_AO_SLVT_${library_corner}_nldm_211120.lib.gz
  read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_${library_corner}_nldm_220122.lib.gz
  read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_OA_SLVT_${library_corner}_nldm_211120.lib.gz
  read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_${library_corner}_nldm_211120.lib.gz
  read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_${library_corner}_nldm_220123.lib
}
