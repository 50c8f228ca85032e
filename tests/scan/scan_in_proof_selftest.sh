#!/usr/bin/env bash
# Self-test of the scan input proof: it must pass on the fixture and fail,
# with the expected reason, on each broken copy of it.
set -euo pipefail
cd "$(dirname "$0")/../.."
here=tests/scan
fixture=$here/proof_fixture
lib_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
libs=("$lib_dir"/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz "$lib_dir"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$fixture/engine.lib")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

prove() {
  python3 $here/scan_in_proof.py --engine "$1" --top "$2" --lib "${libs[@]}"
}

prove $fixture/engine.v $fixture/top.v > "$work/good.log" || { cat "$work/good.log"; echo "SELFTEST FAIL: the fixture does not pass"; exit 1; }
grep -q "PROOF PASS" "$work/good.log"

# name | file | sed expression | expected reason
cases=(
  "scan input into D|engine|s/\.D(d),/.D(n_si0),/|not a scan flop's SI"
  "inverted scan enable|engine|s/BUFx2_ASAP7_75t_R buf_se/INVx1_ASAP7_75t_R buf_se/|inversions, not scan_en"
  "scan enable from a flop|engine|s/\.SE(scan_en),/.SE(q0),/|flop0/QN"
  "lockup into a top flop|top|s/^endmodule/ SDFHx1_ASAP7_75t_R stray (.CLK(clk), .D(d), .SE(n_se), .SI(l1), .QN());\nendmodule/|not an engine scan input"
  "engine scan enable from another input|top|s/\.scan_en(n_se),/.scan_en(d),/|not scan_en"
  "unread statement|engine|s/^ wire q1;/ wire q1;\n always @(posedge clk) ;/|unread"
)
for entry in "${cases[@]}"; do
  IFS='|' read -r name file expression reason <<< "$entry"
  cp $fixture/engine.v $fixture/top.v "$work/"
  sed -i -e "$expression" "$work/$file.v"
  if cmp -s "$work/$file.v" "$fixture/$file.v"; then
    echo "SELFTEST FAIL: case '$name' changed nothing"; exit 1
  fi
  if prove "$work/engine.v" "$work/top.v" > "$work/case.log" 2>&1; then
    cat "$work/case.log"; echo "SELFTEST FAIL: case '$name' passed the proof"; exit 1
  fi
  grep -q -- "$reason" "$work/case.log" || { cat "$work/case.log"; echo "SELFTEST FAIL: case '$name' failed for another reason"; exit 1; }
  echo "case '$name': fails as expected: $(grep 'PROOF FAIL' "$work/case.log")"
done
echo "SELFTEST PASS"
