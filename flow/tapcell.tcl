# Tap and end cells

source flow/load.tcl
load_stage $build/2_3_pin_place.odb

# Cut the rows 2 um around every macro, which makes the macro halo. Drop row segments narrower
# than 6 um: a sliver between two macros can miss the 5.4 um pitch of one supply's M5 straps and
# leave its cells off the grid.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 \
  -halo_width_y 2 \
  -row_min_width 6

save_stage 2_4_tapcell
