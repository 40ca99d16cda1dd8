source $::env(TECH)
read_db $::env(INPUT)

# the kit has one set of extraction rules, so every corner gets the same parasitics, as in sign-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::rcx_rules
foreach corner $::env(CORNERS) {
  write_spef $::env(OUTPUT)_$corner.spef
}
