# Scan cells

# Return the scan flop that replaces a plain flop, or nothing for other cells
proc scan_twin {master} {
    if {[regexp {^sg13g2_(dfrbpq?_[12])$} $master -> kind]} {
        return sg13g2_s$kind
    }
    return ""
}

# Return the net behind a chip pin: the pad's core side where a pad stands at
# the port, else the port's own net
proc core_side_net {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
        return $net
    }
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getMaster]
        if {[string match sg13g2_IOPad* [$cell getName]]} {
            set pad [$iterm getInst]
            foreach side {p2c c2p} {
                set pin [$pad findITerm $side]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    return [$pin getNet]
                }
            }
        }
    }
    return $net
}
