# Slack of the paths from spi_mosi under one SDC at one corner
set corner $::env(CORNER)
set kit /opt/orfs/flow/platforms/ihp-sg13g2/lib
set sram /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set tag [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set stag [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set io [dict get {slow sg13g2_io_slow_1p08V_3p0V_125C typ sg13g2_io_typ_1p2V_3p3V_25C fast sg13g2_io_fast_1p32V_3p6V_m40C} $corner]
read_liberty $kit/sg13g2_stdcell_$tag.lib
read_liberty $kit/$io.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$stag.lib
read_liberty $::env(LIB64)
read_liberty $sram/RM_IHPSG13_1P_512x16_c2_bm_bist_$stag.lib
read_liberty $::env(BUILD)/views/modulator/modulator_$corner.lib
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay $::env(SIDE) -from [get_ports spi_mosi] -format end -group_path_count 5
report_checks -path_delay $::env(SIDE) -from [get_ports spi_mosi] -digits 3
