#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$here/../../build/model}
cpus=${MODEL_CPUS:-0-3}
limit=${MODEL_LIMIT:-300}
mkdir -p "$out"
failed=0

for tool in rumur gcc taskset; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool is not installed (rumur comes from the Debian package rumur)"
    exit 1
  fi
done

# run NAME SOURCE EXPECT [RUMUR OPTIONS]; EXPECT is pass or deadlock
run() {
  local name=$1 source=$2 expect=$3
  shift 3
  local log=$out/$name.log

  # one thread where a trace is expected, so that the trace repeats exactly
  local threads=4
  if [ "$expect" = deadlock ]; then
    threads=1
  fi

  if ! rumur --threads $threads --pack-state off "$@" "$source" -o "$out/$name.c" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not translate $source"
    failed=1
    return
  fi
  if ! gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc.log" 2>&1; then
    echo "FAIL $name: verifier did not compile"
    failed=1
    return
  fi

  local start=$SECONDS
  taskset -c "$cpus" timeout "$limit" "$out/$name" > "$log" 2>&1
  local code=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  local error
  error=$(grep -A2 'error trace for the error' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')

  if [ "$code" -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failed=1
  elif [ "$expect" = pass ] && [ "$code" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "PASS $name: $states, ${seconds} s"
  elif [ "$expect" = deadlock ] && [ "$code" -ne 0 ] && [ "$error" = deadlock ]; then
    echo "PASS $name: deadlock found as expected after $states, ${seconds} s"
  else
    echo "FAIL $name: expected $expect, got exit $code ${error:+($error)}, see $log"
    failed=1
  fi
}

# configuration without the obligation
for model in qdc_protocol qdc_pipeline; do
  sed 's/^\( *OBLIGATION:\) true;/\1 false;/' "$here/$model.m" > "$out/${model}_no_obligation.m"
  if ! grep -q '^ *OBLIGATION: false;' "$out/${model}_no_obligation.m"; then
    echo "FAIL $model: OBLIGATION constant not found"
    failed=1
  fi
done

run protocol "$here/qdc_protocol.m" pass
run protocol_no_obligation "$out/qdc_protocol_no_obligation.m" deadlock
run protocol_no_obligation_safety "$out/qdc_protocol_no_obligation.m" pass --deadlock-detection off
run pipeline "$here/qdc_pipeline.m" pass
run pipeline_no_obligation "$out/qdc_pipeline_no_obligation.m" deadlock
run pipeline_no_obligation_safety "$out/qdc_pipeline_no_obligation.m" pass --deadlock-detection off

exit $failed
