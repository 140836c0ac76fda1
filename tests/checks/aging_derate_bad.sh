#!/usr/bin/env bash
# Bad inputs for the aging derate check
# Usage: tests/checks/aging_derate_bad.sh [DB]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
db=${1:-build/norma_wcb/final.odb}
base=build/checks/bad/aging_derate
status=0

# Run the check on one altered copy of the constraints and expect it to fail
expect_fail() {
    local name=$1 kind=$2 work=$base/$1
    if DB=$db MODE=func SDC_ROOT=$work OUT=$work/report \
            openroad -no_init -no_splash -exit -threads "${THREADS:-3}" scripts/check_aging_derate.tcl \
            >"$work/check.log" 2>&1; then
        echo "aging_derate_bad: FAIL: the check passed $name"
        status=1
        return
    fi
    grep -E "^check_aging_derate: |^  (max|min) " "$work/check.log" | tail -12
    if ! grep -q "do not carry the expected derate" "$work/check.log" \
            || ! grep -q -E "^  max $kind arc to " "$work/check.log"; then
        echo "aging_derate_bad: FAIL: $name failed for another reason than its max $kind arcs (see $work/check.log)"
        status=1
        return
    fi
    echo "aging_derate_bad: PASS: the check failed on $name, as it should"
}

# Copy the constraints with one line changed
# Usage: altered NAME PATTERN REPLACEMENT
altered() {
    local work=$base/$1
    mkdir -p "$work/constraints"
    cp constraints/func.sdc constraints/shift.sdc "$work/constraints/"
    sed -E "s/$2/$3/" constraints/environment.sdc >"$work/constraints/environment.sdc"
    local changed
    changed=$(diff constraints/environment.sdc "$work/constraints/environment.sdc" | grep -c '^>' || true)
    if [ "$changed" -ne 1 ]; then
        echo "aging_derate_bad: FAIL: expected to change one line of environment.sdc for $1, changed $changed"
        exit 1
    fi
    echo "aging_derate_bad: $work/constraints/environment.sdc: $1"
}

# Cells without the aging derate
altered no_cell_aging '^(\s*)set_timing_derate -cell_delay -late 1\.10\s*$' '\1# aging line removed'
expect_fail no_cell_aging cell

# Memories with the typical-view allowance alone at the slow corner
altered no_memory_aging '^(\s*)set memory_late 1\.155\s*$' '\1set memory_late 1.10'
expect_fail no_memory_aging macro

exit $status
