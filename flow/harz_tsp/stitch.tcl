# Harz-TSP scan chains

source flow/common/open.tcl
source flow/common/scan_cells.tcl

# Free the scan outputs' nets that global placement had to leave alone
set block [ord::get_db_block]
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  [core_side_net $block "scan_out\[$k\]"] setDoNotTouch 0
}

# Stitch the top's flops and each partition's chains by their places after
# the first global placement
source flow/common/scan_stitch.tcl

source flow/common/save.tcl
