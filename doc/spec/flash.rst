Configuration flash
-------------------

The configuration flash holds the field image, the fallback image and the
ECP5 jump table. A field image that fails to configure makes the device follow
the jump table to the fallback, which is the release 1 image built from the
same sources, so a station that falls back still takes data and can be
upgraded again over the bus. The flash bridge is a register-mapped SPI master
on the configuration pins. It refuses every program or erase that would touch
the fallback image or the jump table, so no bus command can remove the
fallback.

Layout
~~~~~~

The layout assumes a 128 Mbit (16 MiB) SPI flash with 64 KiB sectors and
256-byte pages, and a flash with the common command set (0x03, 0x02, 0xD8,
0x05, 0x06, 0x9F). Both are board figures and assumed.

.. table:: Flash layout

   ======================  ==========  ==========  ==================================
   region                  first byte  last byte   content
   ======================  ==========  ==========  ==================================
   field image             0x000000    0x3FFFFF    release image, 64 sectors
   fallback image          0x400000    0x7FFFFF    release 1 image, 64 sectors,
                                                   protected
   free                    0x800000    0xFEFFFF    not used by the FPGA
   jump table sector       0xFF0000    0xFFFFFF    jump table in the last page
                                                   0xFFFF00, protected
   ======================  ==========  ==========  ==================================

``ecpmulti`` writes each image uncompressed. For the release-1 design of run r03 the field image ends at 0x20AC31, 2,141,233 bytes with its 256 bytes of 0xFF in front, which does not fit a 2 MiB region, so each region is 64 sectors (4 MiB). That leaves 96% for growth of the release-2 image. The fallback starts on the 64 KiB boundary after the field region, as ``ecpmulti`` requires.

The flash image is assembled by ``flow/flash.sh`` (``make flash``) into
``build/flash/flash.bin``. ``ecpmulti`` writes the field image at 0 with its
boot address pointing at the fallback, the fallback at 0x400000 with boot
address 0, and in golden mode the jump table into the last 256-byte page of
the flash given by ``--flashsize``. It reads the images back and writes them
again, so the images in the flash are uncompressed and differ from the input
bitstreams in the boot address word.

The installed ``ecpmulti`` (Trellis 1.4-12) stops with ``std::out_of_range``
in golden mode when ``--address`` is left out, and an ``--address`` needs a
third image. The flash target therefore runs it twice:

.. code-block:: text

   ecpmulti --flashsize 128 --input field.bit --input fallback.bit \
            --address 0x400000 --output images.bin
   ecpmulti --flashsize 128 --input field.bit --input fallback.bit \
            --address 0x800000 --golden fallback.bit --goldenaddr 0x400000 \
            --output golden.bin

The first run gives both images, and only the jump table page of the second
is kept. The jump table depends only on ``--goldenaddr`` and ``--flashsize``.

Until a release 1 image is tagged, the fallback is the same bitstream file as
the field image (``build/bit/digitizer_top.bit``). ``FALLBACK_BIT`` names
another file.

The release 1 image is synthesized with IMAGE 1 (``flow/synth.tcl``) and the
release 2 image with IMAGE 0 (``flow/synth_release2.tcl``), so the fallback
region of every flash image reads IMAGE 1. ``make flash`` puts the release 1
image in both regions, so its field region reads 1 as well, and
``make flash-release2`` puts release 2 in the field region.

.. table:: Flash image checks

   ==============================  ==================================================
   check                           rule
   ==============================  ==================================================
   size                            16 MiB
   image regions                   256 bytes of 0xFF at 0 and 0x400000, a bitstream
                                   preamble after them, each image inside its 4 MiB
   free region                     0x800000 to 0xFEFFFF blank
   jump table                      page 0xFFFF00 not blank, has a preamble and a
                                   read (0x03) from 0x400000
   content                         ``ecpunpack`` of each image equals that of its
                                   input, except the boot address word in the field image
   ==============================  ==================================================

Protection
~~~~~~~~~~

PAGE_PROGRAM and SECTOR_ERASE are refused when bits 23:16 of FLASH_ADDRESS
lie in 0x40..0x7F or equal 0xFF. A page program never leaves the page of its
start address, because the flash wraps within the page, and pages lie within
sectors, so checking the sector of the start address covers every byte the
command can change. A refused command sets FLASH_STATUS.REFUSED and causes no
SPI traffic. The bridge offers no other write command (no subsector or chip
erase and no status register write), so a bus command can not reach the
protected sectors in any other way. The limits are build constants of the
bus unit, and the fallback image contains the same bridge.

Commands
~~~~~~~~

A command starts with a write to FLASH_COMMAND while the bridge is idle. Every
command except READ_STATUS first polls the flash status register until its
write-in-progress bit is clear, so a program or erase left running by a
clk_bus reset is finished first. PAGE_PROGRAM and SECTOR_ERASE send WRITE
ENABLE (0x06) in their own transaction and poll again after the command, and
FLASH_STATUS.BUSY stays high until the flash is idle.

.. table:: Flash bridge commands

   ====  =============  =========================================  ===========================
   code  command        SPI transactions                           result
   ====  =============  =========================================  ===========================
   1     READ           poll, 0x03 + address + LENGTH bytes in     bytes 0.. of the buffer
   2     PAGE_PROGRAM   poll, 0x06, 0x02 + address + LENGTH bytes  flash page
                        out, poll
   3     SECTOR_ERASE   poll, 0x06, 0xD8 + address, poll           64 KiB sector at the
                                                                   address
   4     READ_STATUS    0x05 + one byte in                         buffer byte 0 and
                                                                   FLASH_STATUS 15:8
   5     READ_ID        poll, 0x9F + three bytes in                buffer bytes 0..2
   ====  =============  =========================================  ===========================

A poll is one 0x05 transaction. The last byte read by a poll is kept in
FLASH_STATUS 15:8. A poll loop that has not seen the flash idle after 2^22
polls of about 41 clk_bus cycles each (4.3 s) ends the command with
FLASH_STATUS.TIMEOUT.

SPI timing
~~~~~~~~~~

The bridge runs SPI mode 0 at half the bus clock (20 MHz). ``flash_sclk``
is a clk_bus register that the top level drives onto the configuration clock
pin through ``USRMCLK``, with ``USRMCLKTS`` low. ``flash_mosi`` changes with
the falling edge of ``flash_sclk``, and ``flash_miso`` is sampled on the
clk_bus edge that raises ``flash_sclk``, half an SPI period after the falling
edge on which the flash drives it. ``flash_cs_n`` falls two clk_bus cycles
before the first rising edge and rises one cycle after the last falling edge,
and it stays high for six clk_bus cycles (150 ns) between transactions.

.. table:: SPI timing budget (assumed flash figures marked)

   ========================================  =========  ====================
   item                                      value      source
   ========================================  =========  ====================
   half SPI period                           25.0 ns    clk_bus
   flash clock-low to output valid           8.0 ns     assumed
   USRMCLK and pad delay to the flash        3.0 ns     assumed
   ``flash_miso`` pad to the sampling flop   3.0 ns     assumed
   margin for the ``flash_miso`` sample      11.0 ns
   ``flash_cs_n`` high between transactions  150 ns     50 ns minimum assumed
   ========================================  =========  ====================

Field upgrade
~~~~~~~~~~~~~

An upgrade writes the field region and nothing else. The station controller
takes the first 4 MiB of the flash image that ``make flash`` builds with the
new field bitstream, whose boot address word points at the fallback, and
sends every page that is not blank. After every command it polls
FLASH_STATUS until BUSY is low, and it requires REFUSED, IGNORED and TIMEOUT
clear and a status byte of 0x00 after PAGE_PROGRAM and SECTOR_ERASE.

.. table:: Upgrade procedure

   ====  ================================================================
   step  action
   ====  ================================================================
   1     READ_ID returns the part's identification
   2     SECTOR_ERASE of all 64 field sectors, in ascending order
   3     PAGE_PROGRAM of every page that is not blank, except the first,
         which holds the bitstream preamble
   4     READ of every programmed page, compared with the image
   5     PAGE_PROGRAM and READ of the preamble page, only when steps 3
         and 4 passed
   ====  ================================================================

All 64 sectors are erased, not only those that the new image takes, so the
region holds the new image followed by 0xFF and no byte of the old image
survives behind a shorter one. Until step 5 the region has no preamble, so a
power loss or a failed step leaves a field image that does not configure and
the device loads the fallback. A failed upgrade starts again at step 2. The
flash status does not show a program that never happened, so the read-back
of step 4 is part of the procedure.

``make flash-test`` plays the procedure through the bus unit's pins on a
model of the flash preloaded with a flash image of two small test bitstreams,
checks that every protected program and erase is refused with no SPI
traffic, and compares the flash afterwards: the field region equals the new
image followed by 0xFF, and the fallback region, the free region and the jump
table sector equal the old image byte for byte. The same test on a copy of
the bridge with its protection removed fails on the fallback region and the
jump table. ``make flash-upgrade-test FLASH_OLD=... FIELD_BIT=...`` runs the
same procedure on a full-size flash image and field bitstream. The model's
program and erase times are 10 us and 100 us, so the test says nothing about
the station's upgrade time. With the common data-sheet figures of 0.7 ms a
page and 150 ms a sector (assumed, not measured) a 2.1 MB image takes about
17 s.
