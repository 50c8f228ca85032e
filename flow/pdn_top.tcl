read_db $::env(OUT_DIR)/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 cover the die and take the bumps. Each rail has a bump every
# 40 um, VDD from (20, 20) and VSS from (40, 40), so each rail's straps
# repeat every 8 um with VDD centred 4 um off the multiples of 8 and VSS on
# them. Every 16 um pad then covers one strap of its own rail whole and
# two more at its edges. Strap widths and pitches come from the grid-only
# drop analysis of this floorplan in bist, which halving the M6 and M7
# straps would take from 0.5% to 1.1%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 2.988
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 7.46
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 8.0

# The M6 to M7 and M8 to M9 vias are spread to the deck's cut spacing,
# which pdngen's default arrays break above M6.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ENGINE GRID
# The engines' supply pins are their M5 straps. The top's M6 straps run on
# over each engine and cross every one of them.
define_pdn_grid -name engine -voltage_domains CORE -macro -cells ldpc_engine \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid engine -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(OUT_DIR)/pdn.odb
