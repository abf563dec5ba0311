# Layout picture

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 1600 $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
