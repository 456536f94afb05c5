# Partition power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows and straps
# M1 and M2 rails and M5 and M6 straps; the M6 straps are the partition's
# supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps off the M3 tracks
# The via stack where an M5 strap meets a rail leaves an M3 pad 90 nm wide
# with sides of 28 and 34 nm. The kit wants 25 nm between a side that short
# and a wire (tip-to-side), where the router keeps only 18 nm. At this offset
# the straps of a pair sit 12 and 24 nm off the M3 tracks, so the nearest
# track that the router can use passes at least 30 nm from a pad.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.309
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# The macros' supply pins are M4 bars across their full width. Straps on M5
# at twice the core density cross every bar and join the M6 straps above.
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
