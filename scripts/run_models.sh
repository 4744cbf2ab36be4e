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

# RUNS
# A line of murphi/runs names a model and the constants it sets for that run (NAME=VALUE).
# A run that must fail ends in "| error", with text from the verifier's report of the error.
# Such a run passes only on that error, so a model that stops catching the case, or fails on
# something else, is a miss.
runs=murphi/runs
if [ ! -f "$runs" ]; then
  echo "run_models: $runs not found" >&2
  exit 1
fi
for model in murphi/*.m; do
  name=$(basename "$model" .m)
  if ! grep -q "^$name\( \|$\)" "$runs"; then
    echo "run_models: $name has no run in $runs" >&2
    exit 1
  fi
done

failed=""
count=0
while read -r line <&3; do
  case "$line" in
    ''|'#'*) continue ;;
  esac
  count=$((count + 1))
  expect=""
  case "$line" in
    *'|'*) expect=$(printf '%s\n' "${line#*|}" | sed 's/^[[:space:]]*//; s/[[:space:]]*$//') ;;
  esac
  spec=$(printf '%s\n' "${line%%|*}" | sed 's/[[:space:]]*$//')
  label=$spec
  stem=$(printf '%s\n' "$spec" | tr -s ' ' '.')
  log="$out/$stem.log"

  # SETTINGS
  set -- $spec
  model=$1
  shift
  if [ ! -f "murphi/$model.m" ]; then
    echo "FAIL $label: no model murphi/$model.m"
    failed="$failed $stem"
    continue
  fi
  cp "murphi/$model.m" "$out/$stem.m"
  missing=""
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if grep -q "^  $constant: [^;]*;" "$out/$stem.m"; then
      sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$out/$stem.m"
    else
      missing="$missing $constant"
    fi
  done
  if [ -n "$missing" ]; then
    echo "FAIL $label: no constant$missing"
    failed="$failed $stem"
    continue
  fi

  # GENERATE AND COMPILE
  if ! rumur --threads "${MODEL_THREADS:-2}" "$out/$stem.m" --output "$out/$stem.c" >"$log" 2>&1; then
    echo "FAIL $label: rumur"
    failed="$failed $stem"
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$stem" "$out/$stem.c" -lpthread >>"$log" 2>&1; then
    echo "FAIL $label: cc"
    failed="$failed $stem"
    continue
  fi

  # CHECK
  # The verifier exits 0 only without errors, and a run cut off by the limit counts as
  # a failure because its state space was not covered.
  start=$(date +%s)
  timeout 300 "./$out/$stem" >>"$log" 2>&1 </dev/null
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log" | tail -n 1)
  reason=$(awk '/error trace for the error/ { found = 1; next }
                found && NF { sub(/^[ \t]+/, ""); print; exit }
                /liveness property .* violated/ { sub(/^[ \t]+/, ""); sub(/:$/, ""); print; exit }' "$log" |
           sed 's/^Assertion failed: [^ ]*: /assertion failed: /')
  if [ "$status" -eq 124 ]; then
    echo "FAIL $label: over five minutes"
    failed="$failed $stem"
  elif [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    if [ -z "$expect" ]; then
      echo "PASS $label: $states, ${seconds} s"
    else
      echo "FAIL $label: no error, expected $expect ($log)"
      failed="$failed $stem"
    fi
  elif [ -n "$expect" ] && [ "$status" -ne 0 ] && [ -n "$reason" ] && [ -z "${reason##*"$expect"*}" ]; then
    echo "PASS $label: fails as it must, $reason, $states, ${seconds} s"
  else
    echo "FAIL $label: ${reason:-verifier exit $status} ($log)"
    failed="$failed $stem"
  fi
done 3<"$runs"

if [ "$count" -eq 0 ]; then
  echo "run_models: no runs in $runs" >&2
  exit 1
fi
if [ -n "$failed" ]; then
  echo "models failed:$failed" >&2
  exit 1
fi
