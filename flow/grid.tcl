set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($micron)}]
set core_west [expr {([$core xMin] - [$die xMin]) / double($micron)}]

proc on_grid {value} {
    format %.3f [expr {round($value / 0.005) * 0.005}]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 belongs to the chip. The block's grid is a mesh of vertical
# TopMetal1 straps and horizontal Metal5 straps, fed at the chip's taps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# The chip feeds each rail through five taps on the die's horizontal
# centerline, at x = (2i-1) W/10, the VDD tap 8 um west and the VSS tap 8 um
# east of it. The TopMetal1 straps repeat at a quarter of the tap spacing, so a
# VDD and a VSS strap pass through every tap. The pitch is rounded to the
# manufacturing grid, which moves the last strap by well under a micron. The
# offset places the centre of the first strap.
set strap_width 5.0
set strap_pitch [on_grid [expr {$die_width / 20.0}]]
set first_vdd [expr {$die_width / 10.0 - 8.0}]
while {$first_vdd - $strap_pitch - $strap_width / 2.0 > $core_west} {
    set first_vdd [expr {$first_vdd - $strap_pitch}]
}
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing [expr {16.0 - $strap_width}] \
    -pitch $strap_pitch -offset [on_grid [expr {$first_vdd - $core_west}]] \
    -starts_with POWER -extend_to_core_ring

# The rails join the Metal5 straps through narrow Metal4 straps, since parallel
# layers have no crossings to put vias in.
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch [on_grid [expr {$strap_pitch / 2.0}]] -offset 10.0 \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width 3.0 -pitch 60.48 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross each macro
# and join the TopMetal1 straps above. The array supply pins start 45.5 um above
# a macro's lower edge, so VDD comes first and repeats every 30.24 um, which
# puts a VDD strap about 48 um up, inside the 64.36 um of the target library.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 30.24 -offset 20.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
