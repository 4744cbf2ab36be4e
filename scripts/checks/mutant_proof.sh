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

# MITER OF THE PATCHED MODULE
# The patch names one RTL file. Its module's miter is in tests/formal, named without anvil_.
source_file=$(sed -n 's#^+++ b/\(rtl/[a-z_0-9]*\.sv\).*#\1#p' "$patch_file" | head -n 1)
[ -n "$source_file" ] && [ -r "$source_file" ] || fail "$patch_file names no RTL file"
module=$(basename "$source_file" .sv)
miter=tests/formal/${module#anvil_}_miter
[ -r "$miter.sby" ] || fail "no proof configuration $miter.sby for $module"

rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"
out=$(realpath "$out")

# MUTANT COPY
# patch writes through no symbolic link, and build/ may be one, so the folder is resolved first.
patch -s -o "$out/${module}_mutant.sv" "$source_file" "$patch_file" \
  || fail "$patch_file does not apply to $source_file"
sed -i "s/^module $module\\b/module ${module}_mutant/" "$out/${module}_mutant.sv"
grep -q "^module ${module}_mutant" "$out/${module}_mutant.sv" || fail "no module in the mutant copy"

# PROOF
# The configuration names its files from the project's root, and sby reads them relative to
# its own folder, so a copy with absolute paths is placed beside the mutant.
config=$(basename "$miter").sby
sed -e "s#^sim/#$root/sim/#" -e "s#^rtl/#$root/rtl/#" -e "s#^tests/#$root/tests/#" \
  -e "s#^${module}_mutant.sv#$out/${module}_mutant.sv#" \
  "$miter.sby" > "$out/$config"
(cd "$out" && timeout 1800 sby -f "$config" > sby.log 2>&1)
status=$?
tail -n 5 "$out/sby.log"

if [ $status -eq 0 ] && grep -q "DONE (PASS" "$out/sby.log"; then
  echo "PROOF PASS: no compared output of $module changes under $patch_file"
  exit 0
fi
grep -q "DONE (FAIL" "$out/sby.log" && fail "$patch_file changes an output of $module (trace in $out/$(basename "$miter"))"
fail "the proof did not finish (status $status)"
