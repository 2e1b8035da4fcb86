# TAPS AND ENDCAPS
# The endcaps are tap cells too, so the short rows in the pin channels get a tap at each
# end.
set tap TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
