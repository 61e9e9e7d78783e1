# Block abstract, in laypnr

read_db $::env(VIEWS_ODB)

# Block each layer in use over the whole outline. The grid reaches M9, so the top routes around the block.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
puts "views: wrote [file normalize $::env(VIEWS_LEF)]"
