#!/usr/bin/env python3
import collections
import concurrent.futures
import os
import subprocess
import sys
import tempfile

FLASH_SIZE = 16 << 20
FIELD = 0x000000
FALLBACK = 0x400000
REGION = 0x400000
FREE = 0x800000
JUMP_SECTOR = 0xFF0000
JUMP_PAGE = 0xFFFF00
PAD = 256
PREAMBLE = b"\xff\xff\xbd\xb3"
failures = []


def check(condition, text):
    print(("PASS " if condition else "FAIL ") + text)
    if not condition:
        failures.append(text)


def blank(data):
    return data.count(0xFF) == len(data)


def unpack(data, folder, name):
    path = os.path.join(folder, name)
    with open(path + ".bit", "wb") as f:
        f.write(data)
    result = subprocess.run(["ecpunpack", path + ".bit", path + ".config"], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(path + ".config"):
        return None
    lines = collections.Counter()
    section = ""
    for line in open(path + ".config"):
        line = line.strip()
        if line.startswith("."):
            section = line
        elif line:
            lines[(section, line)] += 1
    return lines


def image_end(data, start):
    return start + len(data[start:start + REGION].rstrip(b"\xff"))


# ecpmulti writes bits 23:16 of the fallback address into the field image's boot address word
def boot_word(address):
    return f"word: BOOTADDR {(address >> 16) & 0xFF:08b}"


def main(flash_path, images_path, field_path, fallback_path):
    flash = open(flash_path, "rb").read()
    images = open(images_path, "rb").read()
    check(len(flash) == FLASH_SIZE, f"flash image is {len(flash)} bytes, {FLASH_SIZE} expected")
    flash = flash[:FLASH_SIZE].ljust(FLASH_SIZE, b"\xff")

    # image regions
    for name, start in (("field", FIELD), ("fallback", FALLBACK)):
        end = image_end(flash, start)
        check(blank(flash[start:start + PAD]), f"{name} region starts with {PAD} bytes of 0xFF")
        preamble = flash.find(PREAMBLE, start + PAD, start + PAD + 64)
        check(preamble >= 0, f"{name} bitstream preamble within 64 bytes of 0x{start + PAD:06X}")
        check(end - start < REGION and end > start + PAD,
              f"{name} image ends at 0x{end:06X}, inside its 4 MiB region")
    check(blank(flash[FREE:JUMP_SECTOR]), f"free region 0x{FREE:06X} to 0x{JUMP_SECTOR - 1:06X} blank")
    check(blank(flash[JUMP_SECTOR:JUMP_PAGE]), f"jump table sector blank below its last page 0x{JUMP_PAGE:06X}")
    check(flash[:len(images)] == images and blank(flash[len(images):FREE]),
          "both images byte for byte as ecpmulti placed them")

    # jump table
    page = flash[JUMP_PAGE:]
    check(not blank(page), f"jump table page 0x{JUMP_PAGE:06X} not blank")
    check(page.find(PREAMBLE) >= 0, "jump table has a bitstream preamble")
    check(page.find(b"\x03" + FALLBACK.to_bytes(3, "big")) >= 0, f"jump table reads from 0x{FALLBACK:06X}")

    # content against the inputs, which differ only in the boot address
    if failures:
        check(False, "content compared (not done, the layout is wrong)")
    else:
        sources = {"field_in": open(field_path, "rb").read(),
                   "field_out": flash[FIELD + PAD:image_end(flash, FIELD)],
                   "fallback_out": flash[FALLBACK + PAD:image_end(flash, FALLBACK)]}
        if fallback_path != field_path:
            sources["fallback_in"] = open(fallback_path, "rb").read()
        with tempfile.TemporaryDirectory() as folder, concurrent.futures.ThreadPoolExecutor(2) as pool:
            configs = dict(zip(sources, pool.map(lambda item: unpack(item[1], folder, item[0]), sources.items())))
        configs.setdefault("fallback_in", configs["field_in"])
        if None in configs.values():
            unread = [name for name, config in configs.items() if config is None]
            check(False, f"ecpunpack read every input and every image (unread: {' '.join(unread)})")
        else:
            added = [line for _, line in (configs["field_out"] - configs["field_in"]).elements()]
            removed = [line for _, line in (configs["field_in"] - configs["field_out"]).elements()]
            expected = boot_word(FALLBACK)
            check(added == [expected] and len(removed) <= 1 and all(line.startswith("word: BOOTADDR ") for line in removed),
                  f"field image equals its input except its boot address, {expected} (changed: {added + removed})")
            check(configs["fallback_out"] == configs["fallback_in"], "fallback image equals its input, BOOTADDR 0")

    print(f"flash: {len(failures)} checks failed" if failures else "flash: layout checked")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: check_flash.py FLASH IMAGES FIELD_BIT FALLBACK_BIT")
    sys.exit(main(*sys.argv[1:]))
