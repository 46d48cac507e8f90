#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

for tool in ecppack ecpmulti ecpunpack python3; do
  command -v $tool > /dev/null || { echo "FAIL flash test: $tool is not installed"; echo "0 passed, 1 failed"; exit 1; }
done

# two small bitstreams that differ in one arc
# they are for the LFE5U-25F because ecpunpack reads a 25k image in 3 s and an 85k one in 12 s;
# the layout rules do not depend on the device, and make flash checks the real image
mkdir -p "$work/bit"
printf '.device LFE5U-25F\n\n.tile R10C10:PLC2\narc: S1_V02S0001 H01E0001\n' > "$work/field.config"
printf '.device LFE5U-25F\n\n.tile R10C10:PLC2\narc: W3_H06W0003 E3_H06W0003\n' > "$work/fallback.config"
for name in field fallback; do
  ecppack --compress --input "$work/$name.config" --bit "$work/$name.bit" > "$work/$name.ecppack.log" 2>&1 ||
    { echo "FAIL flash test: ecppack could not pack $name.config"; echo "0 passed, 1 failed"; exit 1; }
done
cp "$work/field.bit" "$work/bit/digitizer_top.bit"

# good image through the flash target's own script
if FALLBACK_BIT="$work/fallback.bit" bash flow/flash.sh "$work" > "$work/good.log" 2>&1; then
  echo "PASS good image accepted"
  passed=$((passed + 1))
else
  sed 's/^/  /' "$work/good.log"
  echo "FAIL good image rejected"
  echo "$passed passed, 1 failed"
  exit 1
fi
flash=$work/flash

# bad copies
# case_of NAME EXPECTED IMAGES PYTHON: the python lines edit bytearray data, a copy of the
# good flash image, and check_flash.py must fail with the expected line
case_of() {
  local name=$1 expected=$2 images=$3 edit=$4
  python3 - "$flash/flash.bin" "$work/$name.bin" <<PY
import sys
data = bytearray(open(sys.argv[1], "rb").read())
$edit
open(sys.argv[2], "wb").write(data)
PY
  python3 scripts/check_flash.py "$work/$name.bin" "$images" "$work/field.bit" "$work/fallback.bit" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q "^FAIL $expected" "$work/$name.log"; then
    echo "PASS $name rejected: $(grep -m1 "^FAIL $expected" "$work/$name.log")"
    passed=$((passed + 1))
  else
    sed 's/^/  /' "$work/$name.log"
    echo "FAIL $name not rejected as expected (exit $status, wanted a line FAIL $expected)"
    failed=$((failed + 1))
  fi
}

case_of fallback_moved "fallback bitstream preamble" "$flash/images.bin" '
data[0x500000:0x900000] = data[0x400000:0x800000]
data[0x400000:0x500000] = b"\xff" * 0x100000'

case_of jump_table_missing "jump table page 0xFFFF00 not blank" "$flash/images.bin" '
data[0xFFFF00:] = b"\xff" * 0x100'

case_of jump_table_elsewhere "jump table reads from 0x400000" "$flash/images.bin" '
at = data.index(b"\x03\x40\x00\x00", 0xFFFF00)
data[at + 1] = 0x50'

case_of field_into_fallback "field image ends at 0x400000" "$flash/images.bin" '
end = len(data[:0x400000].rstrip(b"\xff"))
data[end:0x400040] = bytes(range(256)) * ((0x400040 - end) // 256) + bytes(range((0x400040 - end) % 256))'

case_of image_in_jump_sector "jump table sector blank below its last page" "$flash/images.bin" '
data[0xFF0000:0xFF0000 + 0x10000 - 0x100] = data[0x100:0x100 + 0x10000 - 0x100]'

case_of truncated "flash image is" "$flash/images.bin" '
del data[0x800000:]'

# a layout that passes with the wrong content: the images swapped, and a field image
# whose boot address points past the fallback
ecpmulti --flashsize 128 --input "$work/fallback.bit" --input "$work/field.bit" --address 0x400000 \
  --output "$work/swapped_images.bin" > "$work/swapped_images.log" 2>&1
case_of images_swapped "field image equals its input" "$work/swapped_images.bin" '
images = open(sys.argv[2].replace("images_swapped.bin", "swapped_images.bin"), "rb").read()
data[:0x800000] = images + b"\xff" * (0x800000 - len(images))'

ecpmulti --flashsize 128 --input "$work/field.bit" --input "$work/fallback.bit" --address 0x500000 \
  --output "$work/far_images.bin" > "$work/far_images.log" 2>&1
python3 - "$work/far_images.bin" "$work/boot_images.bin" <<'PY'
import sys
images = bytearray(open(sys.argv[1], "rb").read())
fallback = images[0x500000:]
images[0x400000:] = fallback
open(sys.argv[2], "wb").write(images)
PY
case_of boot_address_wrong "field image equals its input except its boot address" "$work/boot_images.bin" '
images = open(sys.argv[2].replace("boot_address_wrong.bin", "boot_images.bin"), "rb").read()
data[:0x800000] = images + b"\xff" * (0x800000 - len(images))'

# upgrade of the good image's field region through the flash bridge, and the same
# upgrade through a copy of the bridge whose protection is removed
upgrade=build/flash_upgrade
mkdir -p "$upgrade"
ecppack --compress --input tests/cases/flash_upgrade/field_new.config --bit "$work/field_new.bit" > "$work/field_new.ecppack.log" 2>&1 ||
  { echo "FAIL flash test: ecppack could not pack field_new.config"; echo "$passed passed, $((failed + 1)) failed"; exit 1; }
sed 's/^  assign command_refused = .*/  assign command_refused = 1'"'"'b0;/' rtl/bus/flash_bridge.sv > "$upgrade/unprotected_bridge.sv"
if cmp -s rtl/bus/flash_bridge.sv "$upgrade/unprotected_bridge.sv"; then
  echo "FAIL flash test: the protection edit did not apply to flash_bridge.sv"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

FLASH_UPGRADE_OBJ=$upgrade/obj_unprotected FLASH_UPGRADE_BRIDGE=$upgrade/unprotected_bridge.sv \
  bash tb/unit/flash_upgrade/run_upgrade.sh "$flash/flash.bin" "$work/field_new.bit" "$upgrade/unprotected" \
  > "$upgrade/unprotected.log" 2>&1 &
unprotected=$!
bash tb/unit/flash_upgrade/run_upgrade.sh "$flash/flash.bin" "$work/field_new.bit" "$upgrade/ci" > "$upgrade/ci.log" 2>&1
status=$?
wait $unprotected
unprotected_status=$?

if [ $status -eq 0 ] && grep -q "^flash upgrade: checked" "$upgrade/ci.log"; then
  echo "PASS upgrade through the flash bridge: $(grep -c '^PASS' "$upgrade/ci.log") checks, $(grep '^flash upgrade: build' "$upgrade/ci.log")"
  passed=$((passed + 1))
else
  sed 's/^/  /' "$upgrade/ci.log"
  echo "FAIL upgrade through the flash bridge (exit $status, log $upgrade/ci.log)"
  failed=$((failed + 1))
fi

missing=""
for expected in "^FAIL .*SECTOR_ERASE in the fallback region at 0x400000 REFUSED" \
                "^FAIL .*PAGE_PROGRAM of the jump table page at 0xffff00 REFUSED" \
                "^FAIL .*none outside the field region" \
                "^PASS field region" "^FAIL fallback region" "^PASS free region" "^FAIL jump table sector"; do
  grep -q "$expected" "$upgrade/unprotected.log" || missing="$missing '$expected'"
done
if [ $unprotected_status -ne 0 ] && [ -z "$missing" ]; then
  echo "PASS unprotected bridge caught: $(grep -m1 '^FAIL fallback region' "$upgrade/unprotected.log")"
  passed=$((passed + 1))
else
  sed 's/^/  /' "$upgrade/unprotected.log"
  echo "FAIL unprotected bridge not caught as expected (exit $unprotected_status, lines missing:$missing)"
  failed=$((failed + 1))
fi

# the field region must not depend on the fallback that make flash places beside it,
# because the upgrade takes it from a run with the new bitstream in both places
ecpmulti --flashsize 128 --input "$work/field_new.bit" --input "$work/fallback.bit" --address 0x400000 \
  --output "$work/new_images.bin" > "$work/new_images.log" 2>&1
if [ -s "$upgrade/ci/field_region.bin" ] &&
   cmp -s <(head -c $((4 << 20)) "$work/new_images.bin") <(head -c $((4 << 20)) "$upgrade/ci/field_region.bin"); then
  echo "PASS field region equal with the fallback bitstream or the new one beside it"
  passed=$((passed + 1))
else
  echo "FAIL field region differs with the fallback bitstream beside it, or was not written"
  failed=$((failed + 1))
fi

# bad copies of the upgraded flash
# upgrade_case NAME EXPECTED PYTHON: the python lines edit bytearray data, a copy of the
# upgraded flash, and check_flash_upgrade.py must fail with the expected line
upgrade_case() {
  local name=$1 expected=$2 edit=$3
  python3 - "$upgrade/ci/result.bin" "$work/$name.bin" <<PY
import sys
data = bytearray(open(sys.argv[1], "rb").read())
$edit
open(sys.argv[2], "wb").write(data)
PY
  python3 scripts/check_flash_upgrade.py "$upgrade/ci/old.bin" "$work/$name.bin" "$upgrade/ci/field_region.bin" \
    > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q "^FAIL $expected" "$work/$name.log"; then
    echo "PASS $name rejected: $(grep -m1 "^FAIL $expected" "$work/$name.log")"
    passed=$((passed + 1))
  else
    sed 's/^/  /' "$work/$name.log"
    echo "FAIL $name not rejected as expected (exit $status, wanted a line FAIL $expected)"
    failed=$((failed + 1))
  fi
}

if [ -s "$upgrade/ci/result.bin" ]; then
  upgrade_case programmed_byte_flipped "field region" '
data[0x12345] ^= 0x10'
  upgrade_case field_tail_not_erased "field region" '
data[0x3FFF00:0x400000] = bytes(range(256))'
  upgrade_case fallback_page_programmed "fallback region" '
data[0x7FFF00:0x800000] = b"\x00" * 0x100'
  upgrade_case jump_table_erased "jump table sector" '
data[0xFFFF00:] = b"\xff" * 0x100'
else
  echo "FAIL bad copies of the upgraded flash (no upgraded flash was written)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
