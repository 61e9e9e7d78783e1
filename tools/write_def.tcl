# DEF of a flow stage, in laypnr

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
puts "def: wrote [file normalize $::env(STAGE_DEF)]"
