========
Bring-up
========

The coprocessor comes up in a fixed order. The device loads its image from the configuration
flash, both PLLs lock and release power-on reset, the two SDRAM channels run their power-up
sequence, the receive link trains on the DPU's pattern, and the host loads the profiles and
initialises the table. Only then are descriptors metered. Every step shows in the registers of the
host port (Policer interface, section Register map), so you can follow the whole sequence from the
host, with DONE as the only pin to watch.

No image of this design has run on a board. Every value below is what the design is meant to show,
taken from the Policer interface, the Policer specification and the Configuration flash document,
and section Measured and expected figures says which of them a simulation has shown. Note also that
timing is not closed. The best routed image reaches core_clk 86.10 MHz against 90 MHz (commit
60c1328, ``make pnr-seeds``, seed 2), so an image must pass ``make release-images`` before its
results on a board mean anything.

Before you start
----------------

You need the following on the board and on the bench:

* the flash image written by ``make release-images`` (``build/images/flash.bin``), programmed into
  the configuration flash with a board programmer, and its SHA-256 compared with the one the target
  printed,
* the flash's block protection set with the same programmer (status register 1 = 0x18 and CMP,
  bit 6 of status register 2, clear, as the Configuration flash document, section Block
  protection, gives for the assumed part),
* a host that drives the QSPI port in mode 0 at up to 50 MHz and can pulse PROGRAMN,
* a pull-up on irq_n, no termination of the board's own on the 17 receive pairs, which are
  terminated on the die (Policer specification, section Pin plan), and the transmit pairs
  terminated at the DPU,
* a DPU, or a pattern source, that follows the Policer interface for both links.

Keep rst_n low until the supplies and the 25 MHz oscillator are stable. The reset pin acts as
power-on reset and clears every domain.

Power-on and configuration
--------------------------

When power is applied or PROGRAMN is pulsed, the device reads the primary image from address 0 of
the flash and raises DONE. Release rst_n after DONE has risen, then read the first registers.

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - Address
     - Register
     - Expected value
     - Meaning
   * - 0x0000
     - ID
     - 0x504F_4C43
     - the port answers and the core clock runs
   * - 0x0001
     - VERSION
     - 0x0001_0000
     -
   * - 0x0002
     - STATUS
     - bit 2 = 0
     - the primary image runs

A transfer that is already running when power-on reset ends is ignored and leaves IO released, so
its read returns whatever the board's resistors hold on the lines. Repeat a first read that does not
return the expected value before you conclude anything from it.

If DONE does not rise, neither image loads. Read the flash back with the programmer and compare it
with ``flash.bin``, and check the CRC and IDCODE errors that your programmer reports for the device.
If DONE rises and STATUS bit 2 is 1, the primary failed to load and the golden image runs. The
golden image works normally, so you can go on with bring-up and write the primary again later
(section Field update).

If ID reads as zero or at random every time, the core clock does not run or the port is not
reached. The register port runs on core_clk, which comes from the second PLL, so check the
oscillator on its pin (C25, 3.3 V) and the QSPI wiring and mode before you suspect the image.

PLL lock and the core clock
---------------------------

Power-on reset is released 16 oscillator cycles after both PLLs have locked, so a port that answers
has seen both PLLs locked once. A later loss of lock resets nothing and shows only in STATUS bit 3.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Check
     - Expected value
     - Action if it fails
   * - STATUS bit 3
     - 1
     - A PLL lost lock after power-on. Check the oscillator and the supplies, then reset through
       rst_n.
   * - TIME_LOW and TIME_HIGH (0x0004, 0x0005) read twice, 1 s apart by the host's timer
     - a difference of 90,000,000 cycles within 100 ppm and the host timer's own error
     - core_clk is not 90 MHz. Check the oscillator frequency.

Read TIME_LOW before TIME_HIGH, because the read of the low word captures the high word.

SDRAM initialisation
--------------------

Each channel runs its power-up sequence after power-on reset and sets its STATUS bit when it ends,
about 200 us after the reset is released. IRQ_STATUS bit 4 is set when either bit rises.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Check
     - Expected value
     - Meaning
   * - STATUS bits 4 and 5
     - 1 and 1
     - channels A and B have finished their initialisation
   * - IRQ_STATUS (0x0006)
     - bit 4 set, and bit 0 once the link has left state down (0x0000_0011)
     - the SDRAM initialisation ended and the link state changed after power-on

Clear IRQ_STATUS by writing back the bits you read, and only then enable them in IRQ_ENABLE.

The sequence only sends commands and waits, so these bits do not show that the SDRAM answers. A bit
that stays 0 means that the channel is held in reset, for example by CONTROL bit 0 left at 1. To
rerun the sequence of both channels, write CONTROL = 0x0000_0001 and then CONTROL = 0x0000_0000.
Keep that reset shorter than about 2.3 ms (SDRAM interface timing, section Refresh and reset), or
the table is lost. Faults of the SDRAM or its wiring show later, as ECC errors after the table
initialisation.

Link training
-------------

The receive link trains after power-on and whenever the forwarded clock returns. The link state is
in STATUS bits 1:0 and in every result-frame header.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Step
     - STATUS bits 1:0
     - What you should see
   * - no forwarded clock
     - 2 (down)
     - STATUS = 0x0000_003A in the primary with both channels initialised
   * - DPU forwards its clock and sends the training pattern
     - 0 (training)
     - STATUS = 0x0000_0038, and status frames on the result link carry state training
   * - training done
     - 1 (ready)
     - STATUS = 0x0000_0039, RX_RETRAINS (0x010E) = 1, and the DPU may send frames

The DPU finds the bit alignment of the result pairs on the idle word 0xCCCC_CCCC. The first status
frame after power-on, before any numbered frame, is 0xA807_F800, 0xFFFF_0000, 0xD466_DFA9. A DPU
that sees it has aligned the result link.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Symptom
     - Action
   * - the state stays 2
     - The forwarded clock does not reach the receiver. Check the rx_clk_p pair (H3 and J3, on
       PCLKT6_1) and the DPU's clock output, and that no resistor was fitted across the pair.
   * - the state stays 0
     - The pattern is not found on every pair. Check that the DPU sends 0xAAAA_AAAA_AAAA_AAAA and
       then seven words of 0xCCCC_CCCC_CCCC_CCCC, that no pair is swapped or inverted, and that the
       pairs are skewed by at most the 3 word cycles that the receiver can take up. Write CONTROL =
       0x0000_0004 to train again.
   * - the state returns to 0 now and then
     - Error storms. RX_ERROR_STORMS (0x0112) and RX_CRC_ERRORS (0x0106) rise. Check the signal
       integrity of the receive pairs.
   * - the DPU finds no alignment on the result link
     - Check the tx pairs and tx_clk_p. A tx reset (CONTROL = 0x0000_0002, then 0x0000_0000)
       restarts the framer and the serialisers and loses nothing.

Profiles and table initialisation
---------------------------------

After power-on the table is invalid (STATUS bit 6 is 0). Every operation is then answered with
status table error and counted in TABLE_ERRORS, so a first descriptor sent now tests the links but
not the meters. Write at least one profile, then initialise the table.

To write profile 1 with 1 Gb/s committed and 2 Gb/s peak rate and 64 KB bursts, you write:

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Address
     - Register
     - Value
     - Meaning
   * - 0x0010
     - PROFILE_INDEX
     - 0x0000_0001
     - profile 1
   * - 0x0011
     - PROFILE_CIR
     - 0x0001_638E
     - 125,000,000 B/s in bytes per core cycle, 16.16
   * - 0x0012
     - PROFILE_PIR
     - 0x0002_C71C
     - 250,000,000 B/s
   * - 0x0013
     - PROFILE_CBS
     - 0x0001_0000
     - 65,536 bytes, mode 0 (bytes)
   * - 0x0014
     - PROFILE_PBS
     - 0x0001_0000
     - 65,536 bytes
   * - 0x0015
     - PROFILE_COMMIT
     - any value
     - stores the five fields

Then you start the bulk initialisation of the whole table with full buckets of that profile.

1. Write INIT_COMMITTED (0x0008) = 0x0001_0000, INIT_PEAK (0x0009) = 0x0001_0000, INIT_PROFILE
   (0x000A) = 0x0000_0001, INIT_FIRST (0x000B) = 0 and INIT_COUNT (0x000C) = 0x0080_0000.
2. Write CONTROL = 0x0000_0010. STATUS bit 7 is set and bit 6 is cleared within 10 core cycles, and
   intake closes.
3. Poll STATUS, or wait for IRQ_STATUS bit 3. When bit 7 clears, bit 6 is set and intake opens
   again (STATUS = 0x0000_0079 with the link ready). The run is expected to take about 0.4 s.
4. Write IRQ_STATUS = 0x0000_0002 to clear the ECC event, and read ECC_CORRECTED (0x0146) and
   ECC_UNCORRECTABLE (0x0148) as a baseline. Each write of the initialisation first reads its
   entry, and SDRAM that has never been written gives ECC errors.

For a quicker first check you can initialise a range instead, for example 65,536 buckets from
INIT_FIRST = 0, and mark the table valid with CONTROL = 0x0000_0020 once the range is written. Only
buckets inside the range then meter correctly.

If STATUS bit 7 does not clear, a lane is waiting for SDRAM. Check STATUS bits 4 and 5 and the
channel with a clear bit. If ECC_UNCORRECTABLE keeps rising after the baseline, an entry read back
differs from what was written, which points to the DQ, DQM or address lines or to the read
capture timing of one channel (SDRAM interface timing). A table read of a bucket (opcode 1)
returns its four words, so you can compare one entry with what the initialisation wrote.

First descriptors
-----------------

The Policer interface, section Receive frames, gives two frames word for word. Use them to check
the DPU's CRC and word order before you send traffic. They are the first two frames after power-on
only, because every frame takes the next sequence number and a DPU sends an ack-only frame at least
every 1 us while it is idle.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Frame
     - Words
   * - ack only, sequence 0
     - 0xA740_0000_FFFF_0000, 0xEB92_1AA3_146D_E55C
   * - one descriptor, sequence 1 (bucket 1, 1,500 bytes, green, tag 0x00ABCD)
     - 0xA701_0001_FFFF_0000, 0x0055_E682_EE00_0001, 0xBD77_65EF_4288_9A10

With the table initialised as above, bucket 1 is full and the descriptor is green. Its result word
is 0x0000_ABCD (kind 0, status ok, color green, the tag), and it arrives in a results frame. If the
table is still invalid, the result is 0x0600_ABCD (status table error, color red). Read the
counters before and after the descriptor, and compare the differences.

.. list-table::
   :header-rows: 1
   :widths: 16 26 18 40

   * - Address
     - Counter
     - Expected change
     - Meaning
   * - 0x0100
     - RX_FRAMES
     - +1, plus the ack-only frames
     - every accepted frame counts, ack-only frames included
   * - 0x0102
     - RX_DESCRIPTORS
     - +1
     -
   * - 0x0120
     - TX_RESULTS
     - +1
     - one result word sent
   * - 0x0140, 0x0142
     - HITS, MISSES
     - +1 together
     - a bucket that the initialisation left out of the cache misses and fills from SDRAM
   * - 0x014A
     - TABLE_ERRORS
     - 0
     - +1 if the table was still invalid

Read each counter as its low word followed by its high word. The counters are exact once traffic
has stopped for 1 us.

Then raise the load step by step and compare every result with the reference model, which takes
the same descriptors and profiles. The interface's conflict table gives the order that results may
take, and results of different lanes can come back in any order, so match them by tag.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Symptom
     - Action
   * - no result and RX_FRAMES unchanged
     - Read RX_CRC_ERRORS and RX_FRAMING_ERRORS. A rising CRC count means that the DPU's CRC or
       word order differs from section Receive frames. Check it against the two frames above.
   * - RX_NO_ROOM rises
     - The DPU sends beyond its credit. It must count payload words and follow section Credits.
   * - RX_DUPLICATES rises
     - The DPU reuses sequence numbers, for example after its own restart without a reset of the
       coprocessor. Reset both ends together.
   * - results with status table error
     - The table is invalid, the bucket is poisoned, or its profile has a reserved mode.
   * - drop reports
     - Frames were lost on the receive link. The DPU sends their descriptors again, and the CRC
       and framing counters show why.

Field update
------------

You update the primary through the flash window of the host port, as the Configuration flash
document, section Updating the primary, describes. The golden image and the jump page are never
written. Each command is started by a write of FLASH_COMMAND (0x0021), after FLASH_ADDRESS
(0x0020) and, for a program, FLASH_BUFFER (0x0040 to 0x007F).

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Command
     - FLASH_COMMAND
     - Expected result
   * - read ID (0x9F), 1 word
     - 0x0000_029F
     - FLASH_BUFFER word 0 bits 23:0 = 0x18_40EF for the assumed W25Q128JV part
   * - read status register 1 (0x05), 1 word
     - 0x0000_0205
     - FLASH_BUFFER word 0 bits 7:2 = 000110 (0x18 when idle)
   * - read status register 2 (0x35), 1 word
     - 0x0000_0235
     - bit 6 (CMP) = 0, and then FLASH_STATUS (0x0022) bit 2 = 1
   * - write enable (0x06)
     - 0x0000_0006
     - before every erase and every page program
   * - 64 KB erase (0xD8) at FLASH_ADDRESS
     - 0x0000_01D8
     - poll status register 1 until bit 0 clears
   * - page program (0x02) of 64 words at FLASH_ADDRESS
     - 0x0001_8102
     - poll status register 1 until bit 0 clears
   * - read (0x03) of 64 words at FLASH_ADDRESS
     - 0x0000_8103
     - FLASH_BUFFER holds the page for comparison

Wait for FLASH_STATUS bit 0 to clear after each command before you write the next one. Then you
erase the 37 blocks from 0x000000, program the image page by page from 0x000000 (the pad page
first), read every page back and compare it, and reload the device with PROGRAMN. After the
reload, STATUS bit 2 must read 0.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Symptom
     - Action
   * - FLASH_STATUS bit 1 after an erase or a program
     - The command was refused. Read both status registers again (a core reset clears the
       confirmation), and check that the address is below 0x800000 and that bit 8 of
       FLASH_COMMAND is set. A part whose protection is not set as above can never be updated.
   * - a page reads back wrong
     - Erase its block again and program the block again. A program or erase cut off by a core
       reset may or may not have been done, so repeat it.
   * - STATUS bit 2 reads 1 after the reload
     - The new primary did not load and the golden image runs. Repeat the update from the erase.
       A power loss during the update leads here too.

Golden fallback
---------------

To see the fallback on a board, you make the primary fail on purpose and then restore it. Through
the flash window (section Field update), program one page inside the primary's frames with a few
bits cleared (flash programming can only clear bits), for example page 0x001000, so that a frame
CRC fails, and pulse PROGRAMN. The device then
loads the golden image through the jump command in the last page, DONE rises, and STATUS reads as
before with bit 2 set (0x0000_003E with the link down and both channels initialised). The golden
image meters, trains and updates exactly as the primary does. Restore the primary with a full
update and reload again, and bit 2 must read 0.

Erasing the first block instead removes the preamble at address 0. The Configuration flash
document assumes that this also falls back, but the Lattice documentation does not confirm it, so
test the CRC case first.

If DONE does not rise after the primary has been made to fail, the fallback does not work on this
board. Read the last page (0xFFFF00) and the golden region back and compare them with
``flash.bin``, then program the whole image again with the board programmer.

Measured and expected figures
-----------------------------

None of these figures comes from a board.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Value
     - Source
   * - link ready after the forwarded clock returns
     - 110.8 us
     - simulation, commit 8dce9e3, ``make full-runs`` (full_link_recovery)
   * - link ready after power-on
     - about 111 us
     - expected, the same training as after a returned clock (Policer specification, section
       Link recovery)
   * - bulk initialisation of 65,536 buckets
     - 2.521 ms
     - simulation, commit 7517d38, ``make full-runs`` (full_bulk_init)
   * - bulk initialisation of the whole table
     - about 0.4 s
     - expected, scaled from the range run (323 ms) with margin, not simulated
   * - hit latency, uniform traffic at 100 M/s
     - at most 982 ns
     - simulation, commit 36ded22, ``make full-runs``
   * - SDRAM initialisation after reset
     - about 200 us
     - expected, the controller's power-up wait
   * - flash window busy for one page program
     - 92.6 us
     - expected, from the window's timing (Policer interface, section Flash access)
   * - flash erase and program times
     - as the part's data sheet
     - assumed, the flash part is not fixed
   * - update and protection sequence
     - passes
     - simulation against the flash models, commit f2b0e48, ``make test-tb`` (flash_update), and
       commit 431843f, ``make flash-test``
   * - STATUS of a golden-built register port
     - 0x0000_001E
     - simulation of the synthesized port, commit f2b0e48, ``make image-mark-sim``
   * - golden fallback at a failed primary
     - STATUS bit 2 = 1
     - expected only, never run (Configuration flash, section What was verified)
   * - routed core_clk
     - 86.10 MHz against 90
     - nextpnr, commit 60c1328, ``make pnr-seeds`` (seed 2), so timing is not closed
