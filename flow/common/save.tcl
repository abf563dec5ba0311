# Stage results

# Write the views first and the database last, which make takes as the stage's result
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
write_db $::env(STAGE_OUT).odb
puts "== $::env(LEVEL) $::env(STAGE): wrote $::env(STAGE_OUT).odb"
