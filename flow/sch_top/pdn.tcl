source [file join [file dirname [info script]] setup.tcl]
::floorplan::derive

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the bump lattice sets the M8 and M9 straps: each pad covers three straps of
# its own net, VDD centres 1.25 um west (M9) and south (M8) of the bump centre
# and VSS centres 1.25 um east and north; pdngen measures the offset from the
# core edge to the first strap's centre
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {double([$core xMin]) / $units}]
set core_y [expr {double([$core yMin]) / $units}]

# Straps of 1.5 um leave the 1.0 um between VDD and VSS that the deck asks
# beside edges over 1 um long (M8.S.8, M9.S.8). At 1.6 um every pair broke it.
set upper_width 1.5
set upper_pitch 5.0
set upper_spacing [expr {$upper_pitch / 2 - $upper_width}]
lassign [lindex [::floorplan::bumps] 0] net bump_x bump_y
set m9_offset [expr {fmod($bump_x - 1.25 - $core_x + 10 * $upper_pitch, $upper_pitch)}]
set m8_offset [expr {fmod($bump_y - 1.25 - $core_y + 10 * $upper_pitch, $upper_pitch)}]
if {$net ne "VDD"} {
    error "pdn: the first bump of the lattice is $net; the strap offsets assume VDD"
}

# top grid over the whole outline
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 and V8 arrays at the default cut pitch break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The counter macros' current runs along the west column from the bump rows,
# so there a second set of M7 straps lies halfway between the first, as far
# as the column's east edge.
set west_offset 2.35
set west_straps [expr {int(($::floorplan::west_column - $core_x - $west_offset - 2.7 - 0.544 / 2) / 5.4) + 1}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset $west_offset -number_of_straps $west_straps

# tiles: the M7 straps land on the tile's M6 supply pins
define_pdn_grid -name tiles -macro -cells sch_tile -voltage_domains CORE -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Counter macros: M5 straps across the M4 supply pins and M6 straps five
# times as dense as the top's. Each macro draws about 10 mA through pins of
# 0.096 um, and sign-off takes its current at the middle of its pins, so a
# VSS and a VDD strap stand either side of that line.
define_pdn_grid -name rams -macro -cells fakeregfile_32x46 -voltage_domains CORE -halo {1.08 0.54 1.08 0.54}
set ram_pin_middle [expr {[lindex [::floorplan::master_size fakeregfile_32x46] 0] / 2}]
set ram_m5_offset [expr {fmod($ram_pin_middle - 0.096 + 10 * 1.08, 1.08)}]
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset $ram_m5_offset
add_pdn_stripe -grid rams -layer M6 -width 0.288 -spacing 0.252 -pitch 1.08 -offset 0.3
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch 0.078
