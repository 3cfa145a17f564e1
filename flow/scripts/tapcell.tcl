# Tap cells

source flow/scripts/load.tcl
load_stage 2_2_scan

# Cut the rows under the memories
# SG13G2 cells carry their own well ties and the PDK has no tap or endcap cell, so this stage only
# removes the rows under each memory and its halo.
set halo [flow_setting FLOW_MACRO_HALO 10]
cut_rows -halo_width_x $halo -halo_width_y $halo

write_db $build/2_3_tapcell.odb
report_stage 2_3_tapcell
