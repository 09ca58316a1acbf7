#!/usr/bin/env bash
# ============================================================================
# scan_gate_inverted.sh : scan shift with one gate's test enable inverted
# ============================================================================
#
# Usage: tests/scan_gate_inverted.sh NETLIST.v [GATE_INSTANCE]
# Passes only when the scan shift simulation of the altered copy reports a
# chain mismatch.

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?usage: tests/scan_gate_inverted.sh NETLIST.v [GATE_INSTANCE]}
gate=${2:-u_rotation_array.gen_lane[1].u_clock_gate.u_gate}
name=$(basename "$netlist" .v)
work=${SCAN_GATE_DIR:-build/checks/scan_gate_inverted}
copy=$work/${name}_sce_inverted.v

[[ -f $netlist ]] || { echo "SCAN GATE FAIL missing $netlist"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Altered copy
# ============================================================================

# The SCE pin of the gate takes an added inverter, as a mutant of the RTL
# that inverts the gate's test enable would.
python3 - "$netlist" "$gate" "$copy" <<'EOF'
import re
import sys

netlist, gate, copy = sys.argv[1:4]
text = open(netlist).read()
start = text.find("\\" + gate + " ")
if start < 0:
    sys.exit(f"SCAN GATE FAIL no instance {gate} in {netlist}")
end = text.index(";", start)
instance = text[start:end]
match = re.search(r"\.SCE\(([^()]+)\)", instance)
if not match:
    sys.exit(f"SCAN GATE FAIL {gate} has no SCE connection")
print(f"{gate}: SCE net {match.group(1).strip()} inverted")
instance = instance[:match.start()] + ".SCE(scan_gate_sce_inverted)" + instance[match.end():]
text = text[:start] + instance + text[end:]
last = text.rindex("endmodule")
added = (" wire scan_gate_sce_inverted;\n"
         f" sky130_fd_sc_hd__inv_1 scan_gate_inverter (.A({match.group(1).strip()}),\n"
         "    .Y(scan_gate_sce_inverted));\n")
text = text[:last] + added + text[last:]
open(copy, "w").write(text)
EOF

# ============================================================================
# Shift
# ============================================================================

status=0
tests/scan_shift.sh "$copy" > "$work/shift.log" 2>&1 || status=$?
grep -E '^chain ' "$work/shift.log" || true

if [[ $status -eq 0 ]]; then
  echo "SCAN GATE FAIL the shift passes with the test enable of $gate inverted"
  exit 1
fi
if ! grep -qE '^chain .*mismatches [1-9]' "$work/shift.log"; then
  tail -n 5 "$work/shift.log"
  echo "SCAN GATE FAIL the shift failed without a chain mismatch, see $work/shift.log"
  exit 1
fi
echo "SCAN GATE PASS the shift fails with the test enable of $gate inverted"
