# Scan flop swap

source [file join [file dirname [info script]] scan_cells.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set enable [core_side_net $block scan_en]

# Replace each plain flop by its scan twin under the same name, with the
# scan data pin left open for the stitching after placement
set count 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
    incr count
}
puts "scan swap: $count flops replaced, scan enable on net [$enable getName]"
