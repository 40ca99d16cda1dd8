source $::env(TECH)
read_db $::env(INPUT)

# rows beside a macro that are too short for a tap are removed with the halo
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master [lindex $::tap_cell 0] -endcap_master [lindex $::tap_cell 0] \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width $::env(ROW_MIN_WIDTH)

report_design_area
write_db $::env(OUTPUT)
