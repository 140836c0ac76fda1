#!/bin/sh
# CSR and pass-through unit test
set -e
cd "$(dirname "$0")/../.."
out=build/csr/unit
mkdir -p $out

# Copy the kit's clock gate model under the LVT cell name
cell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f $cell
{
  echo '`timescale 1ns/10ps'
  awk '/^primitive altos_latch \(/ {p = 1} p {print} /^endprimitive/ && p {exit}' $cell
  awk '/^module ICGx1_ASAP7_75t_R / {p = 1} p {print} /^endmodule/ && p {exit}' $cell | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
} > $out/icg_lvt.v

echo "csr_tb: building"
verilator --binary --timing --assert -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  --top-module csr_tb -Mdir $out/obj \
  tests/unit/csr_tb.sv rtl/wcb_csr.sv rtl/wcb_passthrough.sv rtl/wcb_clock_gate.sv \
  $out/icg_lvt.v >$out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

echo "csr_tb: running"
$out/obj/Vcsr_tb >$out/run.log 2>&1 || true
cat $out/run.log

# The simulator prints its report after $finish, so the verdict is the bench's
# own PASS line, with no error or fatal line anywhere in the log
if ! grep -qx "csr_tb: PASS" $out/run.log; then
  echo "csr_tb: no PASS line in $out/run.log"
  exit 1
fi
if grep -q "%Error\|%Fatal\|csr_tb: FAIL" $out/run.log; then
  echo "csr_tb: error lines in $out/run.log"
  exit 1
fi
