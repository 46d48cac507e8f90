#!/bin/bash
# usage: release1_flash.sh COMMIT OUT
# builds the flash image of an earlier release (make flash at its own committed
# seed) in a clone of COMMIT under OUT/src and copies it to OUT/flash.bin, so
# that an upgrade can start from the image that units in the field carry
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
commit=${1:?usage: release1_flash.sh COMMIT OUT}
out=${2:?usage: release1_flash.sh COMMIT OUT}
rm -rf "$out"
mkdir -p "$out"
git clone -q --no-hardlinks "$root" "$out/src" && git -C "$out/src" checkout -q --detach "$commit" ||
  { echo "FAIL release1_flash: cannot check out $commit"; exit 1; }
seed=$(awk '$1 == "--seed" {print $2}' "$out/src/flow/pnr_options.txt")
echo "release1_flash: commit $(git -C "$out/src" rev-parse --short=12 HEAD), seed $seed"
make -C "$out/src" flash SEED="$seed" > "$out/make.log" 2>&1 || { tail -20 "$out/make.log"; echo "FAIL release1_flash: make flash of $commit"; exit 1; }
grep -E "^(PASS|FAIL|flash:)|Max frequency" "$out/make.log" | head -40
[ -s "$out/src/build/flash/flash.bin" ] || { echo "FAIL release1_flash: no flash.bin"; exit 1; }
cp "$out/src/build/flash/flash.bin" "$out/flash.bin"
echo "PASS release1_flash: $(stat -c %s "$out/flash.bin") bytes in ${out}/flash.bin, sha256 $(sha256sum "$out/flash.bin" | cut -c1-16)"
