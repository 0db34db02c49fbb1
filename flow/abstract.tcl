# the abstract of a macro from any stage after its pins and grid are drawn
read_db $env(ABSTRACT_DB)
write_abstract_lef -bloat_occupied_layers $env(ABSTRACT_LEF)
