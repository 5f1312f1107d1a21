# DEF of a saved stage, for sign-off's early run
read_db $::env(QUAD_ODB)
write_def $::env(QUAD_DEF)
