read_db $::env(TARGETS_ODB)
write_def $::env(TARGETS_DEF_OUT)
