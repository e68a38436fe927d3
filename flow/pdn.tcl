# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, straps on M5 to M7 among the signal wires and wide
# straps on M8 and M9 above them, with the block pins on M9. the M5 straps
# stand 2.7 um apart because rows that start at a macro halo are fed from one
# side only. at the stock 5.4 um their first cells dropped 69 mV at the slow
# corner with 10% activity, and 25 mV at 2.7 um.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays between these straps break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# the supply pins of both macros are M4 bars across their width. the raw
# memories draw twice the power density of the 256x64 macros (13 mW in the
# four of them at the Liberty energy per edge), so their M5 straps are twice
# as dense
define_pdn_grid -name sram_256x64 -macro -cells {fakeram_256x64} -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram_256x64 -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram_256x64 -layers {M4 M5}
add_pdn_connect -grid sram_256x64 -layers {M5 M6}

define_pdn_grid -name sram_256x32 -macro -cells {fakeram7_256x32} -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram_256x32 -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid sram_256x32 -layers {M4 M5}
add_pdn_connect -grid sram_256x32 -layers {M5 M6}
