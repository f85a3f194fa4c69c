read_db $::env(ABSTRACT_ODB)
file mkdir [file dirname $::env(ABSTRACT_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
utl::info FLW 986 "abstract of [[ord::get_db_block] getName] in $::env(ABSTRACT_LEF)"
