#!/bin/bash
# Four-state run with the scan_out gates bypassed
# Usage: tests/scan/four_state_bad.sh NETLIST [WORK_DIR]
# Without its AND gate on scan_enable, a chain that ends on a flip-flop
# without reset leaves scan_out unknown, and the run must fail on it.
set -u
netlist=$1
work=${2:-build/scan/four_state_bad}
mkdir -p "$work"

# Replace every scan_out gate by a buffer
echo "four_state_scan_bad: bypassing the scan_out gates of $netlist"
python3 - "$netlist" "$work/bypassed.v" <<'PYTHON' || { echo "four_state_scan_bad: FAIL could not edit the netlist"; exit 1; }
import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(r"\bAND2\w*(\s+scan_out_gate_\d+\s*\()(.*?)\);", flags=re.S)


def bypass(match):
    pins = re.sub(r",?\s*\.B\s*\((?:\\\S+\s*|[^()]*?)\)", "", match.group(2), count=1)
    return "BUFx2_ASAP7_75t_L" + match.group(1) + pins + ");"


text, count = pattern.subn(bypass, text)
if count != 16:
    sys.exit(f"four_state_scan_bad: found {count} scan_out gates, expected 16")
open(sys.argv[2], "w").write(text)
print(f"four_state_scan_bad: {count} scan_out gates replaced by buffers")
PYTHON

# Expect the four-state run to fail on scan_out
if tb/four_state/run.sh "$work/bypassed.v" "$work/run"; then
    echo "four_state_scan_bad: FAIL the four-state run passed with the scan_out gates bypassed"
    exit 1
fi
if ! grep -q "scan_out is" "$work/run/run.log"; then
    echo "four_state_scan_bad: FAIL the four-state run failed, but not on scan_out (see $work/run/run.log)"
    exit 1
fi
grep -m1 "scan_out is" "$work/run/run.log"
echo "four_state_scan_bad: PASS the four-state run failed on scan_out with the gates bypassed, as it should"
