# ============================================================================
# pdn.tcl: M1 and M2 rails, M5 and M6 straps, M7 supply pins
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 1.000
if {![info exists core_m6_pitch]} {
    set core_m6_pitch 10.800
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $core_m6_pitch -offset 1.000
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.800 -offset 2.000

# The rails meet the M5 straps through M2 rails. A stack from M1 straight
# to M5 leaves its V1 cuts on short M2 pads, which the deck's corner
# spacing between V1 cuts without an M2 end-cap (V1.S.3) then fails.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts on the stock pitch break the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macro grids: the supply pins run across each macro on M4
define_pdn_grid -name macros -macro -cells {fakeram_256x64} \
    -voltage_domains CORE -halo {1.5 1.5 1.5 1.5}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch $bank_strap_pitch -offset 1.000
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

define_pdn_grid -name tables -macro -cells {fakeregfile_64x64} \
    -voltage_domains CORE -halo {1.5 1.5 1.5 1.5}
add_pdn_stripe -grid tables -layer M5 -width 0.120 -spacing 0.072 -pitch $table_strap_pitch -offset 1.000
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}

pdngen
