#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$here/../../build/model}
cpus=${MODEL_CPUS:-0-3}
threads=${MODEL_THREADS:-4}
limit=${MODEL_LIMIT:-300}
mkdir -p "$out"
failed=0

for tool in rumur gcc taskset; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool is not installed (rumur comes from the Debian package rumur)"
    exit 1
  fi
done

# run NAME SOURCE EXPECT [RUMUR OPTIONS]; EXPECT is pass, deadlock or the text of an error
run() {
  local name=$1 source=$2 expect=$3
  shift 3
  local log=$out/$name.log

  # a deadlock is searched on one thread, so that its trace repeats exactly
  local run_threads=$threads
  if [ "$expect" = deadlock ]; then
    run_threads=1
  fi

  if ! rumur --threads $run_threads --pack-state off "$@" "$source" -o "$out/$name.c" > "$out/$name.rumur.log" 2>&1; then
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
  local steps
  steps=$(grep -c '^Rule ' "$log")

  if [ "$code" -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failed=1
  elif [ "$expect" = pass ] && [ "$code" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "PASS $name: $states, ${seconds} s"
  elif [ "$expect" != pass ] && [ "$code" -ne 0 ] && [ "$error" = "$expect" ]; then
    echo "PASS $name: '$expect' found as expected in a $steps-step trace after $states, ${seconds} s"
  else
    echo "FAIL $name: expected $expect, got exit $code ${error:+($error)}, see $log"
    failed=1
  fi
}

# variants: without the array's obligation, and with a RESUME state that does not wait for the tokens
for model in qdc_protocol qdc_pipeline; do
  sed 's/^\( *OBLIGATION:\) true;/\1 false;/' "$here/$model.m" > "$out/${model}_no_obligation.m"
  sed 's/^\( *WAIT_TOKENS:\) true;/\1 false;/' "$here/$model.m" > "$out/${model}_no_wait.m"
  if ! grep -q '^ *OBLIGATION: false;' "$out/${model}_no_obligation.m"; then
    echo "FAIL $model: OBLIGATION constant not found"
    failed=1
  fi
  if ! grep -q '^ *WAIT_TOKENS: false;' "$out/${model}_no_wait.m"; then
    echo "FAIL $model: WAIT_TOKENS constant not found"
    failed=1
  fi
done

overwrite="BARRIER overwrites a token not yet sent"

run protocol "$here/qdc_protocol.m" pass
run protocol_no_obligation "$out/qdc_protocol_no_obligation.m" deadlock
run protocol_no_obligation_safety "$out/qdc_protocol_no_obligation.m" pass --deadlock-detection off
run protocol_no_wait "$out/qdc_protocol_no_wait.m" "$overwrite"
run pipeline "$here/qdc_pipeline.m" pass
run pipeline_no_obligation "$out/qdc_pipeline_no_obligation.m" deadlock
run pipeline_no_obligation_safety "$out/qdc_pipeline_no_obligation.m" pass --deadlock-detection off
run pipeline_no_wait "$out/qdc_pipeline_no_wait.m" "$overwrite"

exit $failed
