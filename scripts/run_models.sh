#!/bin/sh
set -u

cd "$(dirname "$0")/.."

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run_models: $tool not found" >&2
    exit 1
  fi
done

out=build/murphi
mkdir -p "$out"

models=$(ls murphi/*.m 2>/dev/null)
if [ -z "$models" ]; then
  echo "run_models: no models in murphi/" >&2
  exit 1
fi

failed=""
for model in $models; do
  name=$(basename "$model" .m)
  log="$out/$name.log"

  # GENERATE AND COMPILE
  if ! rumur --threads "${MODEL_THREADS:-2}" "$model" --output "$out/$name.c" >"$log" 2>&1; then
    echo "FAIL $name: rumur"
    failed="$failed $name"
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >>"$log" 2>&1; then
    echo "FAIL $name: cc"
    failed="$failed $name"
    continue
  fi

  # CHECK
  # The verifier exits 0 only without errors, and a run cut off by the limit counts as
  # a failure because its state space was not covered.
  start=$(date +%s)
  timeout 300 "./$out/$name" >>"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: over five minutes"
    failed="$failed $name"
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
    reason=$(awk '/error trace for the error/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit }' "$log")
    echo "FAIL $name: ${reason:-verifier exit $status} ($log)"
    failed="$failed $name"
  else
    echo "PASS $name: $states, ${seconds} s"
  fi
done

if [ -n "$failed" ]; then
  echo "models failed:$failed" >&2
  exit 1
fi
