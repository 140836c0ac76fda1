#!/bin/sh
# Bad views and a clock crossing case
# Usage: tests/views/views_bad.sh ODB RAW_LEF COMPARE_FOLDER OUT CORNER LIMIT_PS LIBERTY_FILE...
set -u
odb=$1
raw=$2
compare=$3
out=$4
corner=$5
limit=$6
shift 6
libraries="$*"
mkdir -p "$out"
status=0

expect_fail() {
    name=$1
    shift
    # A crash does not count, only the check's own verdict
    if "$@" > "$out/$name.log" 2>&1; then
        echo "views_bad: $name: the check passed on a bad input"
        status=1
    elif ! grep -q ': FAIL' "$out/$name.log"; then
        echo "views_bad: $name: the check stopped without a verdict, see $out/$name.log"
        status=1
    else
        echo "views_bad: $name: failed as it must ($(grep -m1 ': FAIL' "$out/$name.log"))"
    fi
}

expect_pass() {
    name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1; then
        echo "views_bad: $name: passed ($(tail -1 "$out/$name.log"))"
        return 0
    fi
    echo "views_bad: $name: FAIL, see $out/$name.log"
    tail -5 "$out/$name.log"
    status=1
    return 1
}

# Swap two pass-through pins on the south edge
awk '
    BEGIN { pin = -1 }
    /^  PIN noc_rr_in_data\[0\]$/ { pin = 0 }
    /^  PIN noc_rr_in_data\[1\]$/ { pin = 1 }
    /^  END noc_rr_in_data\[[01]\]$/ { pin = -1 }
    /RECT/ && pin == 0 { sub(/RECT .*/, "RECT  10.512 0 10.536 0.192 ;") }
    /RECT/ && pin == 1 { sub(/RECT .*/, "RECT  10.176 0 10.2 0.192 ;") }
    { print }
' "$raw" > "$out/swapped.lef"
expect_fail swapped_pins openroad -python -no_splash -exit scripts/views/abstract_lef.py \
    --db "$odb" --raw "$out/swapped.lef" --plan doc/plan.rst --out "$out/swapped_out.lef"

# Move an ingress pin to the east edge
awk '
    BEGIN { pin = 0 }
    /^  PIN in_valid$/ { pin = 1 }
    /^  END in_valid$/ { pin = 0 }
    /RECT/ && pin == 1 { sub(/RECT .*/, "RECT  197.286 45.552 197.478 45.576 ;") }
    { print }
' "$raw" > "$out/moved.lef"
expect_fail moved_pin openroad -python -no_splash -exit scripts/views/abstract_lef.py \
    --db "$odb" --raw "$out/moved.lef" --plan doc/plan.rst --out "$out/moved_out.lef"

# Make one model arc 10 ps late and drop another
awk -F'\t' 'BEGIN { OFS = "\t" }
    $1 == "setup" && $2 == "in_data[7]" { $3 = $3 + 10 }
    $1 == "clock_to_output" && $2 == "out_tag[3]" { next }
    { print }
' "$compare/model_SS.tsv" > "$out/model_SS.tsv"
expect_fail model_arcs python3 scripts/views/compare_models.py --out "$out/comparison.rst" \
    --corner "SS:$compare/block_SS.tsv:$out/model_SS.tsv"

# Time a core_clk input into a cfg_clk register flat and through its model
# This case must pass. The input also reaches a core_clk register, whose arc
# the model reports, so a flat figure that counts the launching core_clk edge
# at 943 ps as delay shows up as a difference of about 900 ps. The flat table
# must hold the setup arc of core_rst_n, because two empty tables also agree.
crossing=$out/crossing
mkdir -p "$crossing"
echo "views_bad: crossing: timing tests/cases/views_crossing.v at $corner"
cat > "$crossing/model.tcl" <<'EOF'
foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design views_crossing
read_sdc $::env(SDC)
write_timing_model -library_name views_crossing -cell_name views_crossing $::env(OUT)
puts "crossing model: wrote $::env(OUT)"
EOF
tab=$(printf '\t')
expect_pass crossing_model env LIBERTY_FILES="$libraries" NETLIST=tests/cases/views_crossing.v \
        SDC=tests/cases/views_crossing.sdc OUT="$crossing/views_crossing.lib" \
        sta -no_init -no_splash -exit -threads 1 "$crossing/model.tcl" &&
    expect_pass crossing_wrapper python3 scripts/views/model_wrapper.py --netlist tests/cases/views_crossing.v \
        --cell views_crossing --out "$crossing/views_crossing_top.v" &&
    expect_pass crossing_block_timing env CORNER="$corner" SUBJECT=block LIBERTY_FILES="$libraries" \
        NETLIST=tests/cases/views_crossing.v TOP=views_crossing SPEF= SDC_FILES=tests/cases/views_crossing.sdc \
        OUT="$crossing/block_$corner.tsv" sta -no_init -no_splash -exit -threads 1 scripts/views/port_timing.tcl &&
    expect_pass crossing_model_timing env CORNER="$corner" SUBJECT=model LIBERTY_FILES="$crossing/views_crossing.lib" \
        NETLIST="$crossing/views_crossing_top.v" TOP=views_crossing_top SPEF= SDC_FILES=tests/cases/views_crossing.sdc \
        OUT="$crossing/model_$corner.tsv" sta -no_init -no_splash -exit -threads 1 scripts/views/port_timing.tcl &&
    expect_pass crossing_setup_row grep "^setup${tab}core_rst_n${tab}" "$crossing/block_$corner.tsv" &&
    expect_pass crossing_arcs python3 scripts/views/compare_models.py --limit-ps "$limit" \
        --out "$crossing/comparison.rst" --corner "$corner:$crossing/block_$corner.tsv:$crossing/model_$corner.tsv"

exit $status
