#!/bin/sh
# MAC engine unit test
set -e
cd "$(dirname "$0")/../.."
out=build/engine/unit
mkdir -p $out

# Check the reference permutation, the model's tags and the committed vectors
# tests/cases/engine_vectors.txt is this bench's file, written by
# tests/unit/mac_vectors.py; tests/cases/mac_vectors.txt is the reference
# model's (model/vectors.py), in another column order.
echo "engine_tb: checking the reference Ascon-p"
python3 tests/unit/mac_vectors.py --crosscheck 200
echo "engine_tb: checking the tags against the reference model's vectors"
python3 tests/unit/mac_vectors.py --model-vectors tests/cases/mac_vectors.txt
echo "engine_tb: regenerating MAC vectors"
python3 tests/unit/mac_vectors.py --out $out/engine_vectors.txt
cmp tests/cases/engine_vectors.txt $out/engine_vectors.txt

# Copy the kit's clock gate model under the LVT cell name
cell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f $cell
{
  echo '`timescale 1ns/10ps'
  awk '/^primitive altos_latch \(/ {p = 1} p {print} /^endprimitive/ && p {exit}' $cell
  awk '/^module ICGx1_ASAP7_75t_R / {p = 1} p {print} /^endmodule/ && p {exit}' $cell | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
} > $out/icg_lvt.v

echo "engine_tb: building"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  --top-module engine_tb -Mdir $out/obj \
  tests/unit/engine_tb.sv rtl/wcb_key.sv rtl/wcb_mac_engine.sv rtl/wcb_egress.sv rtl/wcb_clock_gate.sv \
  $out/icg_lvt.v >$out/build.log 2>&1

echo "engine_tb: running"
$out/obj/Vengine_tb +verilator+error+limit+20 +vectors=${VECTORS:-tests/cases/engine_vectors.txt}
