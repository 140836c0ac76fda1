#!/bin/sh
# Ingress pipeline unit test
set -e
cd "$(dirname "$0")/../.."
out=build/core/unit
mkdir -p $out

# Copy the kit's clock gate model under the LVT cell name
cell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f $cell
{
  echo '`timescale 1ns/10ps'
  awk '/^primitive altos_latch \(/ {p = 1} p {print} /^endprimitive/ && p {exit}' $cell
  awk '/^module ICGx1_ASAP7_75t_R / {p = 1} p {print} /^endmodule/ && p {exit}' $cell | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
} > $out/icg_lvt.v

# Unknown values are random, so a read that relies on an unknown word fails
echo "core_tb: building"
verilator --binary --timing --assert -j 4 --build-jobs 4 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  --x-assign unique --x-initial unique \
  --top-module core_tb -Mdir $out/obj \
  tests/unit/core_tb.sv rtl/wcb_ingress.sv rtl/wcb_owner.sv rtl/wcb_combine.sv rtl/wcb_dispatch.sv \
  rtl/wcb_table_ram.sv rtl/wcb_line_ram.sv rtl/wcb_clock_gate.sv \
  rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_64x64.sv \
  $out/icg_lvt.v >$out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

echo "core_tb: running"
$out/obj/Vcore_tb +verilator+seed+${SEED:-1} +verilator+rand+reset+2 >$out/run.log 2>&1 || true
cat $out/run.log
# The simulator prints its report after $finish, so the verdict is the bench's
# own BENCH PASS line, with no error or fatal line anywhere in the log
if ! grep -qx "BENCH PASS" $out/run.log; then
  echo "core_tb: no BENCH PASS line in $out/run.log"
  exit 1
fi
if grep -q "%Error\|%Fatal\|BENCH FAIL" $out/run.log; then
  echo "core_tb: error lines in $out/run.log"
  exit 1
fi
