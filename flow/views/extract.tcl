# Parasitics of a routed layout

puts "== views: extracting $::env(STAGE_IN)"
read_db $::env(STAGE_IN)

# Extract with the kit's nominal rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_FILE)
puts "== views: wrote $::env(VIEW_FILE)"
