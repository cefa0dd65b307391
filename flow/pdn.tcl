# =============================================================================
# pdn.tcl: power grid from M1 rails to the M9 supply pins
# =============================================================================


add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# M5 straps are centred between two reserved M7 tracks; the pitch is a whole
# number of reservation periods
set period    [expr {$reserved_every * $m7_pitch / double($dbu)}]
set m5_centre [expr {($m7_x + 1.5 * $m7_pitch) / double($dbu)}]
set m5_offset [expr {fmod($m5_centre - $core_x0, $period) + $period}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 0.513

# M7 straps are single tracks on the first free track after a reserved one,
# because a wider strap would reach into the lane reservation
set m7_centre [expr {($m7_x + $m7_pitch) / double($dbu)}]
set m7_offset [expr {fmod($m7_centre - $core_x0, $period) + 2 * $period}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m5_pitch -offset $m7_offset

# A level with a power estimate scales the reference mesh pitch by the inverse
# square root of the power density ratio, which keeps the mesh drop near the
# reference's. The pitch is rounded down to whole M9 tracks, with a small term
# that keeps an exact multiple from losing a track to rounding.
if {[info exists power_estimate_mw]} {
    set density_ratio [expr {$power_estimate_mw / ($core_width * $core_height) /
                             ($reference_power_mw / $reference_core_area)}]
    set m9_grid    [$block findTrackGrid [[$block getTech] findLayer M9]]
    set m9_pitch   [expr {[lindex [$m9_grid getGridX] 1] - [lindex [$m9_grid getGridX] 0]}]
    set mesh_exact [expr {$reference_mesh_pitch / sqrt($density_ratio)}]
    set mesh_pitch [expr {floor($mesh_exact * $dbu / $m9_pitch + 1e-9) * $m9_pitch / double($dbu)}]
    puts [format "grid: %.1f mW on %.0f um2 against %.1f mW on %.0f um2, %.3f times the power density" \
        $power_estimate_mw [expr {$core_width * $core_height}] $reference_power_mw \
        $reference_core_area $density_ratio]
    puts [format "grid: M8 and M9 pitch %.1f / sqrt(%.3f) = %.3f um, %.2f um on the %.3f um M9 tracks" \
        $reference_mesh_pitch $density_ratio $mesh_exact $mesh_pitch [expr {double($m9_pitch) / $dbu}]]
}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The generated V6 arrays pack cuts 34 nm apart, under the deck's 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins run on M4 and are reached from the M5 straps
define_pdn_grid -name sram -macro -cells $sram_master -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

