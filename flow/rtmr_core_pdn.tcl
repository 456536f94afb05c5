# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows, straps and mesh
# M1 and M2 rails and M5 and M6 straps serve the top's own cells, M7 straps
# reach down to the partitions' M6 supply pins, and an M8 and M9 mesh lies
# under the bumps (50 um apart for each rail). The deck wants V6 cuts
# 0.078 um apart and V8 cuts 0.114 um apart, wider than the grid generator's
# default arrays.
# The mesh carries the partitions' 140 mW as well as the top's own. With
# 1.6 um straps on M8 and M9 and M7 every 10.8 um the drop was 5.6%, most of
# it along M9 between bumps and along M7 over the partitions. M8 and M9
# straps are therefore at their widest (2 um) with a pair every 8 um, so that
# a bump's pad covers two straps of its rail, and M7 straps come every
# 5.4 um. M7 carries few signals here.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps off the M3 tracks
# The offset keeps the M3 pads of the rail vias 30 nm or more from the nearest
# usable M3 track, as in the partition grid (tip-to-side rule).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.309

# M6 straps clear of the SRAM edges
# The SRAM grid's M5 straps end at the macros' top and bottom edges. Where an
# edge falls inside an M6 strap, the M5-M6 vias are clipped to the overlap
# and leave a 1 nm notch in M6 (M6.AUX.3). The M6 pairs (0.672 um across,
# every 5.4 um) are therefore shifted in row steps until both edges of every
# SRAM lie at least 0.3 um from them.
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set sram_edges {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    set box [$inst getBBox]
    lappend sram_edges [expr {[ord::dbu_to_microns [$box yMin]] - $core_bottom}]
    lappend sram_edges [expr {[ord::dbu_to_microns [$box yMax]] - $core_bottom}]
}
set m6_offset ""
for {set step 0} {$step < 20} {incr step} {
    set candidate [expr {fmod(0.513 + 0.27 * $step, 5.4)}]
    set clear 1
    foreach edge $sram_edges {
        set within [expr {fmod($edge - $candidate + 54.0, 5.4)}]
        # the pair spans 0.144 um below the offset to 0.528 um above it
        if {$within < 0.828 || $within > 4.956} {
            set clear 0
        }
    }
    if {$clear} {
        set m6_offset $candidate
        break
    }
}
if {$m6_offset eq ""} {
    error "no M6 strap offset leaves the SRAM edges clear"
}
puts "M6 straps at offset $m6_offset um"
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are their M6 straps, which the M7 straps cross. The top's
# M5 straps stop 1 um short of a partition, because its signal pins stand
# 96 nm apart on M5 along the north edge and the wires that leave them need
# that strip.
define_pdn_grid -name partition -macro -cells rtmr_quad -voltage_domains CORE -halo 1.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# The macros' supply pins are M4 bars across their full width. Straps on M5
# cross every bar and join the M6 straps above.
define_pdn_grid -name sram -macro -cells fakeram7_256x32 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
