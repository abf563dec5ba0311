# Chip abstract

puts "== views: abstract of $::env(STAGE_IN)"
read_db $::env(STAGE_IN)

# Block every layer in use over the die, so that only the pins stay open
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
puts "== views: wrote $::env(VIEW_FILE)"
