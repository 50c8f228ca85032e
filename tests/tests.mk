.PHONY: scan-sim four-state bist-sim scan-in-proof scan-in-proof-selftest

# SCAN INPUT PROOF
# The proof behind the top's setup exception on its core lockup latches in
# func and bist: on the final netlists, the latches reach only the engines'
# scan inputs, and those reach only scan flops' SI pins whose SE is scan_en.
# The self-test shows it failing on broken copies of a small fixture.
PROOF_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib build/engine/ldpc_engine_SS.lib
scan-in-proof: build/engine/final.v build/top/final.v build/engine/ldpc_engine_SS.lib
	python3 tests/scan/scan_in_proof.py --engine build/engine/final.v --top build/top/final.v \
	  --lib $(PROOF_LIBS) > build/top/scan_in_proof.log 2>&1 || { cat build/top/scan_in_proof.log; exit 1; }
	tail -3 build/top/scan_in_proof.log

scan-in-proof-selftest:
	tests/scan/scan_in_proof_selftest.sh

# SCAN SHIFT SIMULATION
# SCAN_DB names the level's database, ENGINE_DB the engine database whose
# netlist fills the four engines at the top, and SCAN_NETLIST a netlist to
# simulate in place of the one written from SCAN_DB. SCAN_CAPTURE=1 adds the
# capture compare against the synthesized netlists (REFERENCE_NETLIST and, at
# the top, ENGINE_REFERENCE_NETLIST).
scan-sim:
	LEVEL=$(LEVEL) SCAN_DB=$(SCAN_DB) ENGINE_DB=$(ENGINE_DB) SCAN_NETLIST=$(SCAN_NETLIST) \
	  SCAN_CAPTURE=$(SCAN_CAPTURE) REFERENCE_NETLIST=$(REFERENCE_NETLIST) \
	  ENGINE_REFERENCE_NETLIST=$(ENGINE_REFERENCE_NETLIST) tests/scan/scan_sim.sh

# FOUR-STATE RESET SIMULATION
# FOUR_STATE_REPLACE=FILE=COPY runs it with one RTL file swapped for a copy.
four-state:
	FOUR_STATE_REPLACE=$(FOUR_STATE_REPLACE) tests/four_state/four_state.sh

# BIST SIMULATION
# The march of all 108 memories on the routed netlists, once fault-free and
# once with a stuck bit in one memory. ENGINE_NETLIST fills the four engines
# of TOP_NETLIST.
bist-sim:
	TOP_NETLIST=$(TOP_NETLIST) ENGINE_NETLIST=$(ENGINE_NETLIST) tests/bist/bist_sim.sh
