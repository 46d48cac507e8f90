#!/usr/bin/env python3
import sys

from check_flash import FALLBACK, FIELD, FLASH_SIZE, FREE, JUMP_PAGE, JUMP_SECTOR, PAD, PREAMBLE, REGION, blank

failures = []


def check(condition, text):
    print(("PASS " if condition else "FAIL ") + text)
    if not condition:
        failures.append(text)


def differences(result, expected, start):
    changed = [index for index in range(len(expected)) if result[index] != expected[index]] \
        if result != expected else []
    if not changed:
        return "equal"
    return f"{len(changed)} of {len(expected)} bytes differ, first at 0x{start + changed[0]:06X}, last at 0x{start + changed[-1]:06X}"


def main(old_path, result_path, field_path):
    old = open(old_path, "rb").read()
    result = open(result_path, "rb").read()
    field = open(field_path, "rb").read()
    check(len(old) == FLASH_SIZE, f"old flash image is {len(old)} bytes, {FLASH_SIZE} expected")
    check(len(result) == FLASH_SIZE, f"upgraded flash is {len(result)} bytes, {FLASH_SIZE} expected")
    check(len(field) <= REGION, f"new field region image is {len(field)} bytes, at most {REGION}")
    if failures:
        print(f"flash upgrade: {len(failures)} checks failed")
        return 1

    # the old image must hold a fallback and a jump table, or the comparison proves nothing
    check(old.find(PREAMBLE, FALLBACK + PAD, FALLBACK + PAD + 64) >= 0,
          f"old image has a bitstream preamble after 0x{FALLBACK + PAD:06X}")
    check(old[JUMP_PAGE:].find(b"\x03" + FALLBACK.to_bytes(3, "big")) >= 0,
          f"old jump table page 0x{JUMP_PAGE:06X} reads from 0x{FALLBACK:06X}")

    # new field image as flow/flash.sh places it, the rest of the region erased
    expected = field.ljust(REGION, b"\xff")
    check(blank(expected[:PAD]) and expected.find(PREAMBLE, PAD, PAD + 64) >= 0,
          f"new field image starts with {PAD} bytes of 0xFF and a bitstream preamble")
    check(expected != old[FIELD:FIELD + REGION], "new field image differs from the old field image")
    found = differences(result[FIELD:FIELD + REGION], expected, FIELD)
    check(found == "equal", f"field region 0x{FIELD:06X} to 0x{FIELD + REGION - 1:06X} equals the new field image: {found}")

    # everything else as it was
    for name, start, end in (("fallback region", FALLBACK, FALLBACK + REGION),
                             ("free region", FREE, JUMP_SECTOR),
                             ("jump table sector", JUMP_SECTOR, FLASH_SIZE)):
        found = differences(result[start:end], old[start:end], start)
        check(found == "equal", f"{name} 0x{start:06X} to 0x{end - 1:06X} equals the old image: {found}")

    print(f"flash upgrade: {len(failures)} checks failed" if failures else "flash upgrade: checked")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: check_flash_upgrade.py OLD_FLASH RESULT FIELD_REGION")
    sys.exit(main(*sys.argv[1:]))
