/* Fixture for the scan input proof's self-test: pin directions only. */
library (proof_fixture) {
  cell (ldpc_engine) {
    pin (clk) { direction : input; }
    pin (scan_en) { direction : input; }
    bus (scan_in) { direction : input; }
    bus (scan_out) { direction : output; }
    pin (d) { direction : input; }
  }
}
