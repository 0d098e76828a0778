# ============================================================================
# pdn.tcl - top power grid on M1 to M9 over the slices
# ============================================================================

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# M8 and M9 are wide for the 134 mW of SRAM on a small die, and the M9
# straps are the block's supply pins under the bumps. Sign-off draws each
# slice's current at the middle of its M6 pins, through the M7 straps
# there. The M9 offset puts two straps of each rail under every bump's 16
# um pad, with VDD bumps from (20, 20) um and VSS bumps staggered by 20 um
# on the 40 um grid (scripts/bump_sources.tcl). Fed at the bumps, route-6
# (1.6 um straps at a 10 um pitch) read 2.14% on VDD and 1.98% on VSS, and
# the same grid with 2.0 um straps, pdngen's widest on M8, read 1.99% and
# 1.85% (trial on route-5's database, runs/route-6.rst, section 4).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.4   -pitch 10.8  -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.6   -pitch 10.0  -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 1.6   -pitch 10.0  -offset 3.37
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# pdngen's default V6 and V8 arrays break the spacing rules. These pitches
# were seen to pass.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slice grid
# Each slice brings its own grid with supply pins on M6. The top's M7
# straps cross them and land with V6 arrays at the same pitch rule.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells leie_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM grid
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
