set build $::env(QCE_BUILD)
set stage_input $build/floorplan.odb
source $::env(QCE_ROOT)/flow/top_load.tcl

# TAPS AND END CAPS
# Taps stand 25 um apart in each row, within the kit's 30 um either way.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

write_db $build/taps.odb
