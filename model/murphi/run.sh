#!/bin/bash
# Murphi model runs

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/model/murphi
threads=4
limit_seconds=300

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool not found (rumur: apt-get install -y rumur)"
    exit 1
  fi
done

# Take the models named on the command line, else every model here
if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$root"/model/murphi/*.m)
fi
if [ ! -e "${models[0]}" ]; then
  echo "FAIL no Murphi model found"
  exit 1
fi

mkdir -p "$build"
passed=0
failed=0

for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log=$build/$name.log

  # A model may ask for verifier options on a line "-- rumur flags: ..."
  flags=$(sed -n 's/^-- rumur flags: //p' "$model" | head -n 1)

  echo "model $name: generating verifier"
  if ! rumur --threads "$threads" $flags "$model" --output "$build/$name.c" > "$build/$name.rumur.log" 2>&1; then
    echo "model $name: FAIL rumur could not translate the model"
    tail -n 5 "$build/$name.rumur.log"
    failed=$((failed + 1))
    continue
  fi

  echo "model $name: compiling"
  if ! cc -O2 -mcx16 -pthread "$build/$name.c" -o "$build/$name" > "$build/$name.cc.log" 2>&1; then
    echo "model $name: FAIL the verifier did not compile"
    tail -n 5 "$build/$name.cc.log"
    failed=$((failed + 1))
    continue
  fi

  echo "model $name: checking (limit ${limit_seconds} s, $threads threads)"
  start=$(date +%s)
  timeout "$limit_seconds" "$build/$name" > "$log" 2>&1
  status=$?
  elapsed=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')

  # Judge the run: exit code, verdict line and state count must all be present
  if [ "$status" -eq 124 ]; then
    echo "model $name: FAIL past the ${limit_seconds} s limit"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "model $name: FAIL (exit $status, ${elapsed} s)"
    grep -E -A 2 'error trace for the error' "$log" | sed 's/^/    /'
    echo "    trace: $log"
    failed=$((failed + 1))
  elif [ -z "$states" ]; then
    echo "model $name: FAIL no state count in $log"
    failed=$((failed + 1))
  else
    echo "model $name: PASS $states (${elapsed} s wall)"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
