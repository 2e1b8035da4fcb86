read_db $::env(PARTITION_DB)
write_abstract_lef -bloat_occupied_layers $::env(PARTITION_LEF)
