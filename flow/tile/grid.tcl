add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the tile's supply
# pins, which the top's M7 straps join. The M5 pitch of 4.32 um keeps the
# rails' share of the static drop under the tile's 1.0% (5.4 um read 1.09%)
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the SRAMs' M4 supply bars are joined by the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo $::env(TILE_SRAM_HALO)
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
