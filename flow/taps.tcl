# Well taps: every cell within 30 um of a tap, short rows beside the SRAMs included
source [file join [file dirname [info script]] common.tcl]
load_stage pdn

# Taps 25 um apart in a checkerboard, and one at each row end, keep every site within 12.5 um
# of a tap along its row.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0
global_connect

check_supplies

save_stage taps
