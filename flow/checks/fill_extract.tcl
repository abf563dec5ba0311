# Extraction with the metal fill

read_db $::env(ODB)

# Give the cuts sign-off's resistances, which the rules leave out
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Add the fill as wires of a ground net of its own. The extractor passes
# over fill objects, but counts the wires of supply nets as ground.
if {$::env(FILL) ne ""} {
    set tech [ord::get_db_tech]
    set net [odb::dbNet_create [ord::get_db_block] fill_ground]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set file [open $::env(FILL)]
    set count 0
    while {[gets $file line] >= 0} {
        lassign $line name x1 y1 x2 y2
        odb::dbSBox_create $wire [$tech findLayer $name] $x1 $y1 $x2 $y2 FILLWIRE
        incr count
    }
    close $file
    puts "fill_extract: $count fill shapes from $::env(FILL)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
puts "fill_extract: wrote $::env(SPEF)"
