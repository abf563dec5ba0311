# Modulator scan chains

source flow/common/open.tcl

# Stitch by the places of the first global placement
source flow/common/scan_stitch.tcl

source flow/common/save.tcl
