read_db $::env(OUT_DIR)/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails join the M5 straps directly. Core M4 straps would block the
# rails' via stacks and take the bands' east-west tracks, so M4 carries only
# the memories' own supply pins. The M5 straps cross each memory's M4 pins at
# least twice and are the block's pins.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MEMORY GRID
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid memory -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(OUT_DIR)/pdn.odb
