#!/bin/bash
set -u

fail() {
  echo "FAIL mutant_proof: $1"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || fail "cannot enter $root"

patch_file=${1:-tests/formal/held_high_run_start.patch}
out=${OUT_DIR:-build/checks/mutant_proof}
[ -r "$patch_file" ] || fail "no $patch_file"
for tool in sby yosys yosys-abc patch; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"
out=$(realpath "$out")

# MUTANT COPY
# patch writes through no symbolic link, and build/ may be one, so the folder is resolved first.
patch -s -o "$out/anvil_collector_mutant.sv" rtl/anvil_collector.sv "$patch_file" \
  || fail "$patch_file does not apply to rtl/anvil_collector.sv"
sed -i 's/^module anvil_collector\b/module anvil_collector_mutant/' "$out/anvil_collector_mutant.sv"
grep -q '^module anvil_collector_mutant' "$out/anvil_collector_mutant.sv" || fail "no module in the mutant copy"

# PROOF
# The configuration names its files from the project's root, and sby reads them relative to
# its own folder, so a copy with absolute paths is placed beside the mutant.
sed -e "s#^sim/#$root/sim/#" -e "s#^rtl/#$root/rtl/#" -e "s#^tests/#$root/tests/#" \
  -e "s#^anvil_collector_mutant.sv#$out/anvil_collector_mutant.sv#" \
  tests/formal/collector_miter.sby > "$out/collector_miter.sby"
(cd "$out" && timeout 1800 sby -f collector_miter.sby > sby.log 2>&1)
status=$?
tail -n 5 "$out/sby.log"

if [ $status -eq 0 ] && grep -q "DONE (PASS" "$out/sby.log"; then
  echo "PROOF PASS: no output of anvil_collector changes under $patch_file"
  exit 0
fi
grep -q "DONE (FAIL" "$out/sby.log" && fail "$patch_file changes an output of anvil_collector (trace in $out/collector_miter)"
fail "the proof did not finish (status $status)"
