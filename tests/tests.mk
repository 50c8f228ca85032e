.PHONY: scan-sim four-state

# SCAN SHIFT SIMULATION
# SCAN_DB names the level's database, ENGINE_DB the engine database whose
# netlist fills the four engines at the top, and SCAN_NETLIST a netlist to
# simulate in place of the one written from SCAN_DB.
scan-sim:
	LEVEL=$(LEVEL) SCAN_DB=$(SCAN_DB) ENGINE_DB=$(ENGINE_DB) SCAN_NETLIST=$(SCAN_NETLIST) \
	  tests/scan/scan_sim.sh

# FOUR-STATE RESET SIMULATION
# FOUR_STATE_REPLACE=FILE=COPY runs it with one RTL file swapped for a copy.
four-state:
	FOUR_STATE_REPLACE=$(FOUR_STATE_REPLACE) tests/four_state/four_state.sh
