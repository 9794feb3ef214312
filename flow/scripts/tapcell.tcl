# Well taps and end caps; rows are cut back to the macro halos

source [file join [file dirname [info script]] setup.tcl]
load_stage scan_swap

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

save_stage tapcell
