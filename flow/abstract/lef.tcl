read_db $::env(INPUT)
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
