source flow/load.tcl
read_db $build/scan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the strip and the band, M5, M6 and M7 straps there, and an M8 and M9 mesh over the die
# whose M9 straps take the bumps; M8 and M9 have 0.4 ohm a square and the deck allows them 2 um at
# most (a 5 um M9 failed M9.W.5), so each rail has a 2 um M9 strap every 6.25 um, two whole straps
# of either rail under every bump, and a 1.6 um M8 pair every 6.25 um
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M6 and M8 both run along x, so they meet only through M7; without M7 in the strip and the band
# the band's rails were fed along M6 from the channels, and the band dropped 4.5%; the M8 pair of
# each pitch lies inside the band's 4.32 um, so the band's M7 reaches both rails
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 6.25 -offset 0.86
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# each partition's M6 pins are joined to the mesh through M7 straps over it
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells psc_port -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# the M5 straps cross the SRAMs of the strip and drop onto their M4 pins
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} -halo {2 2 2 2}
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

save_stage pdn
