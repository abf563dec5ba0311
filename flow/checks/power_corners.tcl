# Workload power at one corner

set out $::env(POWER_OUT)

# Read the corner's models and the routed layout
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_ODB)

# The extraction names the hierarchy with its own divider, so read it with
# that divider and switch back before any name is looked up
set spef $::env(POWER_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Apply the port loads and the workload's activity
source $::env(POWER_PORTS)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
puts "power_corners: models, layout, parasitics and activity read"

# Write every instance's power
set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pads {}
set unannotated 0
set pins 0
foreach instance [sta::network_leaf_instances] {
    set cell [get_property $instance ref_name]
    set name [string map {\\ {}} [get_full_name $instance]]
    puts $table [join [list $name $cell {*}[sta::instance_power $instance $scene]] \t]
    if {[$instance liberty_cell] eq "NULL"} {
        continue
    }
    if {[string match sg13g2_IOPad* $cell]} {
        lappend pads $instance
    }
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr unannotated
        }
    }
}
close $table
puts "power_corners: PINS $pins UNANNOTATED $unannotated"

# Write the pads' pin data for the split by supply. Densities are per
# second, slews in ns and loads in farads.
set table [open $out/pads.tsv w]
puts $table "instance\tcell\tpin\tdirection\tdensity\tduty\torigin\tslew_rise_ns\tslew_fall_ns\tload_f"
foreach instance $pads {
    set name [string map {\\ {}} [get_full_name $instance]]
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd]} {
            continue
        }
        set port [get_property $pin lib_pin_name]
        set direction [get_property $pin direction]
        if {[$pin net] eq "NULL"} {
            puts $table [join [list $name [get_property $instance ref_name] $port $direction 0 0 unconnected 0 0 0] \t]
            continue
        }
        set activity [get_property $pin activity]
        set load 0
        if {$direction eq "output"} {
            set load [[$pin net] capacitance $scene max]
        }
        puts $table [join [list $name [get_property $instance ref_name] $port $direction {*}$activity \
                               [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $load] \t]
    }
}
close $table
puts "power_corners: [llength $pads] pads written"
puts "SCRIPT FINISHED"
