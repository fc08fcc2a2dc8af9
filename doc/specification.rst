=====================
Policer specification
=====================

The coprocessor colors packets for a DPU. For each packet the DPU sends a 64-bit descriptor over
a 16-pair LVDS link. The descriptor names one of 8,388,608 buckets, and each bucket is a two-rate
three-color meter (RFC 2698, color-aware) kept as a 16-byte entry in one of two 32-bit SDR SDRAM
channels. Eight meter lanes cache the entries on chip. A lane refills the bucket for the time
since its last visit, decides the color, updates the tokens and returns a 32-bit result on an
8-pair LVDS link. A background sweep visits every bucket often enough to keep the timestamp
arithmetic valid. Table commands ride the descriptor link, and a QSPI port carries the host's
registers and the flash update path.

The device is an LFE5U-85F-8BG554 (83,640 LUT4, 208 EBR, 156 MULT18X18D, 259 user pins). The
pins, frames and registers are described in the Policer interface document. This document covers
the design behind them.


Operation
=========

At the rated load of 100 M descriptors/s with 15 % misses, a descriptor takes these steps:

1. The receiver deskews the 16 pairs, finds the frame, checks its CRC-32C and writes its words to
   the 512-word receive FIFO. The frame is accepted when its commit record is written, and the
   record tells the core how many words it may read.
2. The dispatcher reads up to two words per core cycle, hashes the bucket index into a lane, a
   cache set and a tag, and hands the operation to its lane.
3. The lane takes the operation from its input FIFO once its result FIFO has room for the result,
   and looks up the bucket in its tags and its miss table.
4. Three stages after issue the lane decides the operation's fate. It hits when the bucket is in
   the cache with no fill outstanding, it parks when the bucket has a miss-table entry, and it
   misses otherwise. A miss allocates a miss-table entry and a victim way, and the lane requests a
   fill from SDRAM. A miss that finds no way of its set free to take waits for one, and the
   operations behind it on its bucket park meanwhile. Parked operations are replayed in arrival
   order after the fill, and they count as misses. An operation that cannot be given a miss-table
   entry or park slot is handed back to its queue and issues again later.
5. The lane corrects the entry with SECDED, refills both token counts, decides the color, writes
   the entry back to the cache and puts the result in its result FIFO.
6. The lane result FIFOs and the dispatcher's own answers are merged, and the words cross to the
   transmitter, which packs them into result frames. It keeps every frame until the DPU
   acknowledges it and resends on a gap.

Evicted entries go back to SDRAM through a write-back buffer. Table writes and reads from the DPU
travel the same path as descriptors, so they keep arrival order with them.


Units and budget
================

.. list-table::
   :header-rows: 1
   :widths: 30 16 10 8 8 28

   * - Unit
     - Clock
     - LUT
     - EBR
     - MULT18
     - Contents
   * - Descriptor receiver
     - rx 125 (250)
     - 3,000
     - 4
     - 0
     - deskew, training, framing, CRC, receive FIFO
   * - QSPI port and statistics
     - qspi, core
     - 2,800
     - 8
     - 0
     - registers, counters, flash access
   * - SDRAM channel (2)
     - sdram 125, core
     - 2 x 2,200
     - 2 x 6
     - 0
     - arbiter, crossings, bank queues, refresh
   * - Hash and dispatch
     - core 90
     - 2,500
     - 2
     - 6
     - two words per cycle, one operation per lane
   * - Meter lane (8)
     - core 90
     - 8 x 3,800
     - 8 x 11
     - 8 x 8
     - cache, miss table, park list, refill, decision
   * - Profile table
     - core 90
     - 800
     - 28
     - 0
     - four dual-port copies of 1,024 profiles
   * - Sweep and command engine
     - core 90
     - 2,500
     - 4
     - 0
     - sweep, bulk initialisation
   * - Result transmitter
     - tx 125 (250)
     - 1,500
     - 3
     - 0
     - result FIFO, framing, CRC, resend buffer
   * - Total
     -
     - 47,900 (57 %)
     - 149 (72 %)
     - 70 (45 %)
     -

The LUT figures are estimates, and the design is neither padded nor cut to meet them. The EBR
figures follow from the memories. A lane holds its cache data in 8 EBR (1,024 x 144 bits), its tags
in 2 and its result FIFO in 1. A profile copy needs 7 EBR because a true dual-port EBR is at most
18 bits wide and a profile has 112 bits. The transmitter holds the two banks of its result FIFO in
2 EBR and the resend buffer in 1. The sweep has no multipliers of its own, because its refills
pass through the lanes, and the hash takes its multiplication in 6 MULT18X18D. The requirements'
table allows 128 RAMs and 80 multipliers. The profile table needs 28 EBR rather than 16, each lane
needs one more for its result FIFO, the transmitter needs one more for the second bank of its
result FIFO, and the sweep uses none of its 16 multipliers. The totals are therefore 149 EBR and 70
multipliers.

The measured figures are in the run records First whole-design synthesis and packing and Third
and fourth full place and route. Each lane takes more than twice its LUT estimate. As built it
also uses 19 EBR rather than 11, because more of its tables sit in block RAM (section Meter
lanes). The image of commit 6783f91 uses 198 EBR and 73,309 of 83,640 logic cells (see section
Known deviations).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 14 40 28

   * - Domain
     - Frequency
     - Source
     - Contents
   * - rx_eclk, rx_clk
     - 250, 125 MHz
     - forwarded clock on PCLKT6_1 (H3), ECLKSYNCB and CLKDIVF in bank 6
     - deserialisers, training, framing, CRC, receive FIFO write side
   * - tx_eclk, tx_clk
     - 250, 125 MHz
     - PLL0 from the 25 MHz oscillator, ECLKSYNCB and CLKDIVF in bank 3
     - result framing, resend buffer, serialisers
   * - sdram_clk
     - 125 MHz
     - PLL0, with a phase-shifted copy for the SDRAM clock pins
     - both SDRAM controllers
   * - core_clk
     - 90 MHz
     - PLL1 from the oscillator (VCO 720 MHz)
     - dispatch, lanes, profiles, sweep, registers, statistics
   * - qspi_clk
     - up to 50 MHz
     - host SCLK, running only during a transfer
     - QSPI shift logic

PLL0 divides the oscillator by 1 and multiplies it by 10 (PFD 25 MHz, VCO 500 MHz). It gives
250 MHz on CLKOP for the transmit edge clock and 125 MHz on CLKOS for sdram_clk. CLKOS2 gives the
copy for the SDRAM clock pins, which lags sdram_clk by 157.5 degrees (3.5 ns, CPHASE 4 and FPHASE
6). PLL1 divides the oscillator by 5 and multiplies it by 18 (PFD 5 MHz, VCO 720 MHz) and gives
core_clk on CLKOP. The constraint file gives a frequency only for the oscillator, the forwarded
clock and SCLK, because nextpnr derives the others through the PLLs and dividers.

The forwarded receive clock stops when the link is lost, so nothing that has been accepted waits in
the rx domain. Each domain has its own reset, asserted asynchronously and released on its own
clock. Power-on reset is asserted while rst_n is low or either PLL is unlocked, and it is released
16 oscillator cycles after both have locked. A later loss of lock resets nothing and shows only in
STATUS bit 3.

Clock crossings
---------------

Every crossing is one of these kinds: a dual-clock FIFO with Gray-coded pointers, a mailbox (a
register held stable while a handshake tells the other side to take it), a holding register with a
toggle, a synchroniser on a single bit or on a Gray code that moves by at most one step per
source cycle, or a reset synchroniser that asserts at once and releases on its own clock. The
pointers of every crossing FIFO are cleared only at power-on. Power-on reset asserts on both sides
together and is released on each side by that side's clock. A domain
reset stops its side of a crossing and never clears it.

.. list-table::
   :header-rows: 1
   :widths: 5 13 13 34 35

   * - No.
     - From
     - To
     - Mechanism
     - What crosses
   * - 1
     - rx_clk
     - core_clk
     - dual-clock FIFO, 16 x 5 in LUT RAM
     - commit records, the payload word count of each accepted frame
   * - 2
     - rx_clk
     - core_clk
     - receive FIFO RAM, 512 x 66 in two EBR banks by address parity, read only below the
       committed pointer that the commit records advance
     - payload words with their two command flags
   * - 3
     - rx_clk
     - core_clk
     - mailbox
     - link error counters
   * - 4
     - rx_clk
     - core_clk
     - two-stage synchroniser
     - link ready bit
   * - 5
     - rx_clk
     - core_clk
     - rx_clk / 8 toggle through a three-stage synchroniser
     - rx clock activity for loss detection
   * - 6
     - core_clk
     - rx_clk
     - Gray counts through a two-stage synchroniser
     - words taken from the even and odd banks
   * - 7
     - core_clk
     - rx_clk
     - two-stage synchroniser on the OR of a four-bit counter that holds the request for 15 core
       cycles
     - host retrain request
   * - 8
     - core_clk
     - rx_clk
     - two-stage synchroniser into the rx reset register
     - clock-lost flag
   * - 9
     - rx_clk
     - tx_clk
     - mailbox
     - last accepted sequence number, result ack and gap flag of each header with a good CRC
   * - 10
     - rx_clk
     - tx_clk
     - dual-clock FIFO, 16 x 32 in LUT RAM
     - drop report ranges
   * - 11
     - rx_clk
     - tx_clk
     - two-stage synchroniser
     - link ready bit
   * - 12
     - core_clk
     - tx_clk
     - Gray counts through a two-stage synchroniser
     - words taken from the even and odd banks
   * - 13
     - core_clk
     - tx_clk
     - two-stage synchroniser
     - clock-lost flag, which makes the reported state down (the rx clock has stopped, so the flag
       comes from the core domain)
   * - 14
     - core_clk
     - tx_clk
     - dual-clock FIFO of two banks of 256 x 34 in EBR, alternate words, a Gray pointer per bank
     - result words with the group-end flag and a flag on the first word of a table read
   * - 15
     - core_clk
     - tx_clk
     - reset synchroniser, then two more stages in the transmitter
     - host tx reset (CONTROL bit 1)
   * - 16
     - core_clk
     - sdram_clk (per channel)
     - dual-clock FIFO, 16 deep in LUT RAM
     - requests (epoch, write flag, lane, id, entry index, data)
   * - 17
     - sdram_clk
     - core_clk (per channel)
     - dual-clock FIFO, 16 deep in LUT RAM
     - completions (epoch, write flag, lane, id, read data)
   * - 18
     - sdram_clk
     - core_clk (per channel)
     - three-bit Gray counter through a two-stage synchroniser
     - epoch
   * - 19
     - sdram_clk
     - core_clk (per channel)
     - two-stage synchroniser on the controller's decode of its run state
     - initialisation done
   * - 20
     - core_clk
     - sdram_clk
     - two-stage synchroniser, then the sdram reset synchroniser, so that the reset asserts just
       after an sdram_clk edge
     - host sdram reset (CONTROL bit 0)
   * - 21
     - qspi_clk
     - core_clk
     - holding registers with toggles, no acknowledge (a new word at most every 160 ns)
     - register writes, read requests and the end of each word read
   * - 22
     - core_clk
     - qspi_clk
     - holding register, loaded before the turnaround ends
     - register read data
   * - 23
     - power-on (osc_25m)
     - every domain
     - asserted at once everywhere. Released on each clock through a reset synchroniser in each
       unit that has registers on that clock (receive link, transmit link, each SDRAM channel,
       statistics, policer core, sweep engine and QSPI port), beside its loads. It also sets the
       rx reset register and the transmit link's reset register directly, whose D input a
       synchroniser still holds at 1 when it ends. The QSPI port's three SCLK event toggles take
       it directly, and its shift logic reads it as data
     - power-on reset
   * - 24
     - rx_clk, tx_clk
     - core_clk
     - mailbox, one per domain, sent again as soon as the last one is taken
     - running counts of the statistics unit, four of 16 bits from each domain (section Statistics)
   * - 25
     - PLL lock
     - osc_25m, core_clk
     - two-stage synchroniser on the AND of both lock outputs, one in each domain
     - both PLLs locked, for power-on reset and for STATUS bit 3
   * - 26
     - core_clk
     - tx_clk
     - reset synchroniser
     - the transmit edge clock has been started
   * - 27
     - core_clk
     - edge clock and divider of each link
     - registers of the start sequence, which stop the edge clock while the divider is reset
     - ECLKSYNCB stop and CLKDIVF reset

A commit moves the committed write pointer of the receive FIFO by up to 16 words at once. It
therefore never crosses as a Gray pointer, whose bits would change together. The commit record
carries the count, and the core adds it to its own copy of the pointer once the record has
crossed. The receiver refuses a frame whose payload would not fit the FIFO, and it refuses a frame
with payload while the commit-record FIFO has no room. Each of the two 16-entry FIFOs of this
link (commit records and drop reports) has 15 usable entries.

The ECLK to SCLK transfers inside IDDRX2F and ODDRX2F, and the shifted SDRAM clock that drives only
the clock pins, are handled by the primitives and are not logic crossings. The reset pin and CS#
reach their domains through a reset synchroniser and as the asynchronous clear of the QSPI shift
logic.

In the routed design the bits of each Gray pointer or synchronised code must arrive within the
shorter of its source and destination clock periods of each other, because the code can step on
every source edge. Each of them has one end at 125 MHz, so the bound is 8 ns. The data of a
mailbox, a holding register or a FIFO in LUT RAM must arrive within two destination periods of its
launch, because the flag that releases it passes two synchroniser stages first. The register read
data must reach the QSPI shift register within one core period, which is the margin that a
statistics read leaves in the 4.5 SCLK periods between the read request and the load of the shift
register. The hand-off document Clock crossings gives each crossing's synchroniser, the property
it relies on and its test, and ``make crossing-delays`` measures these bounds in a routed netlist.


Data formats
============

The link words are laid out bit by bit in Policer interface, sections Receive link and Result
link. Their contents are:

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Item
     - Bits
     - Fields
   * - Descriptor
     - 64
     - bucket 23, length 14 (bytes), pre-color 2, tag 24, reserved 1
   * - Table command
     - 2 x 64
     - bucket, tag and opcode (write or read), then committed and peak tokens in whole bytes
       (23 bits each) and the profile index (10)
   * - Result
     - 32
     - tag 24, color 2, status 2, kind 4 (descriptor result, table write done, table read)
   * - Bucket entry
     - 128
     - committed and peak tokens 39 each, last visit 32, profile 10, SECDED 8
   * - Profile
     - 112
     - CIR 32, PIR 32, CBS 23, PBS 23, mode 2

A status is ok, table error or dropped. Table error means that the bucket could not be metered
(a poisoned entry, a profile with a reserved mode, a reserved opcode, or a table not yet
initialised). Dropped is described in section Resets.

Bucket entry
------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 38:0
     - committed tokens, unsigned 23.16 bytes
   * - 77:39
     - peak tokens, unsigned 23.16 bytes
   * - 109:78
     - last visit, core cycles
   * - 119:110
     - profile index
   * - 127:120
     - SECDED check bits over bits 119:0

The code is a Hsiao (128,120) code. Each data bit i has an 8-bit column of odd weight, and check
bit j has the column 1 << j. Data bits 0 to 55 take the 56 values of weight 3 in ascending order
(0x07, 0x0B, 0x0D, 0x0E, 0x13 and so on), bits 56 to 111 take the 56 values of weight 5 in
ascending order (from 0x1F), and bits 112 to 119 take the 8 values of weight 7 in ascending order
(0x7F to 0xFE). Check bit j is the parity of the data bits whose column has bit j set. On a read the
syndrome is the recomputed check byte XOR the stored one. A zero syndrome is clean. Every odd
syndrome equals exactly one column, because the 128 columns are all the odd 8-bit values, so that
bit is flipped and counted as corrected. A nonzero even syndrome is uncorrectable.

The all-zero entry is a valid codeword. As an example, an entry with 100 committed bytes, 200 peak
bytes, last visit 0x12345678 and profile 5 has the check byte 0x68, and its four 32-bit words are
0x00640000, 0x64000000, 0x159E0000 and 0x6801448D (bits 31:0 first).

Poison mark
-----------

An entry is poisoned when both token fields are all ones (2^39 - 1). No clamped count reaches that
value, because a burst is at most (2^23 - 1) << 16 = 2^39 - 2^16. The mark is stored with a valid
check byte (0x0F when last visit and profile are zero), so one later bit error is corrected back to
the mark, and two read as uncorrectable and set the mark again.

An uncorrectable read sets the mark and keeps the last visit and profile fields as read. Every
operation on a poisoned entry returns status table error with color red and leaves the entry
unchanged, last visit included. A table write clears the mark. A table read of a poisoned entry
returns status table error together with the entry, so you can see the mark.

Profile
-------

A profile holds CIR and PIR (32 bits each), CBS and PBS in bytes (23 bits each) and a mode (2 bits).
Mode 0 counts bytes. The other modes are reserved for packet-mode profiles, and a descriptor on a
bucket whose profile has a reserved mode returns table error and leaves the entry unchanged. The
refill does not depend on the mode, so a sweep visit refills the bucket and sets its last visit
whatever the mode. The last visit then stays within the half wrap while a profile has a reserved
mode, and the bucket meters correctly when its profile returns to mode 0. Table writes and reads act
whatever the mode.

CIR and PIR are given in bytes per core cycle as unsigned 16.16 numbers. A token unit is 2^-16
byte, so the product of a rate and an elapsed cycle count is already in token units. The step of a
rate is 2^-16 byte per cycle, which is 1,373 B/s at 90 MHz, and the highest rate is just under
65,536 bytes per cycle, far above any link rate. To set a rate of R bytes per second, write
round(R x 2^16 / 90,000,000), for example 91,022 (0x0001_638E) for 1 Gb/s.


Metering arithmetic
===================

The reference model and the lanes compute exactly this, bit for bit. An operation with timestamp
``t`` meets entry ``E`` (not poisoned) with profile ``P`` (mode 0, or any mode for a sweep visit):

.. code-block:: text

   elapsed = (t - E.last_visit) mod 2^32                   unsigned 32 bits
   pc      = min(P.CIR * elapsed, 2^39 - 1)                64-bit product
   pp      = min(P.PIR * elapsed, 2^39 - 1)
   Tc      = min(E.committed + pc, P.CBS << 16)            sum in 40 bits
   Tp      = min(E.peak + pp, P.PBS << 16)

   descriptor, B = length << 16
     if precolor is red or Tp < B:        red
     else if precolor is yellow or Tc < B: yellow, Tp = Tp - B
     else:                                green,  Tp = Tp - B, Tc = Tc - B
     store Tc, Tp, last_visit = t

   sweep visit    store Tc, Tp, last_visit = t (no decision, no result)
   table write    committed = bytes << 16, peak = bytes << 16, profile = index,
                  last_visit = t, poison cleared
   table read     no refill and no change, the entry is returned as stored

Pre-color 3 is reserved and treated as red. A table write may set tokens above the burst size of
the new profile, and the next refill then clamps them. Because every operation on a bucket takes
its elapsed time from the last visit that changed it, the timestamps in a lane rise in lane-entry
order, and operations on one bucket execute in that order, the elapsed time is never negative.

Every product is exact, and a product is saturated only where it already exceeds any burst size.
Two refills in a row therefore equal one refill over the sum of their intervals, and a sweep visit
never changes a later color while the bucket's profile is unchanged. The testbench still feeds the
model every lane entry, sweep visits included, because a profile can change between visits.


Address map
===========

The bucket index ``x`` (23 bits) is mixed by a bijective hash:

.. code-block:: text

   x1   = (x * 0x2C9277) mod 2^23
   x2   = x1 ^ (x1 >> 11)
   lane = x2[2:0], set = x2[10:3], tag = x2[22:11]

Lanes 0 to 3 use channel A and lanes 4 to 7 use channel B. Inside a channel the entry index is
``e = {lane[1:0], set, tag}`` (22 bits), and its SDRAM address is bank ``e[1:0]``, row ``e[21:9]``
and column ``{e[8:2], 2'b00}``. Each entry is one burst of four 32-bit words.

.. list-table::
   :header-rows: 1

   * - Bucket
     - x2
     - Lane
     - Set
     - Tag
     - Entry index
     - Bank
     - Row
     - Column
   * - 0x000001
     - 0x2C97E5
     - 5 (B)
     - 0xFC
     - 0x592
     - 0x1FC592
     - 2
     - 0x0FE2
     - 0x190
   * - 0x123456
     - 0x175D11
     - 1 (A)
     - 0xA2
     - 0x2EB
     - 0x1A22EB
     - 3
     - 0x0D11
     - 0x0E8
   * - 0x7FFFFF
     - 0x5367E4
     - 4 (B)
     - 0xFC
     - 0xA6C
     - 0x0FCA6C
     - 0
     - 0x07E5
     - 0x06C


Meter lanes
===========

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Table
     - Contents
   * - Input FIFO
     - 32 operations from the dispatcher
   * - Cache
     - 256 sets x 4 ways of 128-bit entries, tags with valid bits and a true LRU order per set
   * - Miss table
     - 16 entries, one per bucket with an outstanding or installed fill (bucket, set, way, state,
       park chain)
   * - Park list
     - 128 operations waiting on miss-table entries, chained in arrival order per bucket
   * - Write-back buffer
     - 16 evicted entries, each held until the controller completes its write
   * - Result FIFO
     - 256 words, and a side buffer of 16 records for the four data words of table reads

Each lane also has 8 MULT18X18D, four per refill product, and 19 EBR: 8 for the cache data, 2 for
the tags, 4 for the parked operations, 3 for the fields of queued input operations, 1 for the park
links and 1 for the result FIFO. Its other tables are in LUT RAM. After a reset the lane clears
its tags for 256 cycles, and its input is not ready until they are cleared.

A miss-table entry is in one of these states:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - State
     - Meaning
   * - waiting for a way
     - The bucket missed when no way of its set could be taken. Its operations park, and the entry
       claims a way later (section Way claims).
   * - waiting for the fill
     - The entry holds its victim way, and its fill is to be sent or is in SDRAM.
   * - ready
     - The fill data has returned and waits to be installed.
   * - installed
     - The fill has passed FT, and the parked operations replay.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - PK
     - hold the next fill, replay or way claim, picked from the miss table a cycle ahead of IS
   * - IS
     - pick the source, apply the issue stalls, reserve result words for an input operation
   * - TG
     - compare the tags, search the miss table, choose the victim way
   * - FT
     - decide the fate (hit, park, miss or reject), allocate the miss-table entry, park slot and
       write-back slot, form the new tags and LRU ranks, pop the source queue
   * - RD
     - read the data RAM, or the fill data, and find the youngest older operation on the bucket
   * - EC
     - check and correct with SECDED
   * - PF
     - present the profile address and read the profile
   * - M1 to M3
     - form the elapsed time and the two products
   * - AD
     - add and clamp
   * - DC
     - compare, subtract, form the result
   * - WR
     - encode SECDED, write the result
   * - DW
     - write the data RAM

Two RAM writes are registered so that no decision or code reaches a RAM port in its own cycle.
The new tag set that FT forms is held for a cycle in a tag write register and written to the tag
RAM at the end of the next cycle. The code word that WR forms is written to the data RAM from DW,
a cycle later. Neither register holds up the pipeline.

TG is a registered stage. It looks up the state as FT changes it in the same cycle (tags, miss
table and reserved ways), and it counts the way of the operation leaving FT as pinned.

A lane issues at most one operation per core cycle. It takes, in priority order, the operation in
PK, a sweep operation and the head of its input FIFO. PK holds a returned fill, a replay from the
park list or a way claim, in that priority. An input operation is taken only when its result words
can be reserved (one, or five for a table read), so a full result path stops intake but never
stops the pipeline or the sweep.

The head of the input FIFO is taken into a staging register whenever that register is empty, so
the FIFO's take comes from registers. IS takes the staged operation, or the FIFO head directly
while nothing is staged, so staging adds no latency. A reject empties the staging register
together with PK, IS, TG and FT, and the FIFO offers its operation again. No operation is taken
into IS in the cycle after a reject (the squash cycle), and no new operation from the sweep port
or the input FIFO in the cycle after that, in which PK is loaded again. A fill or replay that frees
resources therefore enters IS ahead of the operations offered again. Taking the sweep operation in
the squash cycle let it be rejected again and again, each time squashing the fill behind it
(pipeline model counterexample, trace ``pipeline_sweep_after_reject``), and taking a new operation
in the next cycle did the same with the input, which the lane bench showed.

Issue looks only at the kind, set and tag of an operation, so the input FIFO holds only those and
the bucket. The length, pre-color, result tag and table-write values are written to block RAM by
FIFO slot as the operation arrives, and TG reads them there. TG reads a replay's fields from the
parked copy and a sweep operation's from a register loaded as it issues. A slot is written again
only after its operation has popped at FT, so the read never meets a write.

Pick register
-------------

PK is loaded from registers only (the entry states, the replays in IS, TG and FT and the count
flags of each entry), and IS reads the entry's set, tag and way from the miss table through PK's
entry number. The choice of an entry and the read of its place therefore fall in different cycles.
PK adds a cycle to a fill and to the first replay behind it, but not to an input operation.

* A fill is picked when its entry is ready, and the entry is marked issued at the pick.
* A replay of an entry is picked when the entry is installed, neither PK nor IS holds a replay of
  it, and the entry has more parked operations than it has replays in TG and FT. Each entry keeps
  a registered flag for this, more than one parked operation.
* A way claim is picked when its entry is waiting for a way, due and the first of its set to
  have begun waiting (section Way claims).

PK takes a fill first, then a claim, then a replay. After a claim has passed FT, however, it is the
replays' turn: a replay that can be picked goes ahead of the claims until a replay has passed FT.
Among the replays the first one after a fill goes first, and otherwise the lowest entry. A claim
goes ahead of the replays because the chains of the other entries keep growing while new operations
park on them. Behind them a due claim waited up to 150 cycles after a way of its set had come free
(lane bench scenario claim_starve, seed 1, on d53e075). The first replay after a fill answers the
oldest operation of its chain, and behind the chains of lower entries it waited up to 175 cycles
(the same run with the claims moved ahead).

The replays' turn keeps the lane moving while new operations are rejected. After a reject only the
first pick of PK is sure to pass FT before the next new operation can be rejected again, and a claim
that a reject squashes is due again at once (section Way claims). Without the turn, while new
operations are rejected for want of a miss-table entry or a park slot and every way of the waiting
entries' sets is held by installed entries, the failing claims of waiting entries can take that
place after every reject, so that no replay passes FT and no entry is freed (pipeline model variant
32, lane bench scenario replay_starve). With the turn, a replay takes that place at least in every other round
that no fill takes, and in every such round in which no claim is due, so every parked operation is
replayed and answered. An entry is freed only when its chain ends, however, and a chain that new
operations keep feeding need not shrink while they are rejected (section A bucket at 20 M/s beside
a miss).

The turn takes effect in the cycle after the claim passes FT. A claim reaches FT at least four
cycles after its pick and picks are at least two cycles apart, so up to two more claims, for
example those of due entries on other sets, can be picked before the turn takes effect. While an
installed entry has parked operations, at most three claims therefore pass FT between two replays,
those picked before the first of them has passed FT. A claim picked in the turn because no replay
can be picked is behind a replay in IS to FT, which passes FT ahead of it or is squashed with it.
In the same way, while nothing is rejected, a due claim waits for at most three replays, those
picked before the first of them has passed FT. A simulation assertion of the lane checks the bound
of three claims.

PK is loaded when it is empty, or when IS takes a fill from it. After IS takes a replay or a claim,
PK stays empty for a cycle, so the pick never has to look at PK itself. A replay picked while the
previous one of its entry is in TG reaches IS as that one reaches FT, so replays of one entry
enter IS at least three cycles apart (30 M/s), and replays of all entries together at most every
other cycle. The token loop needs two, and the third holds the rate to what the result link
carries (section A bucket at 20 M/s beside a miss). At most one replay of the entry is then in TG
and FT when the next is picked, so the one flag suffices, and the park slot of the next replay is
the link read as the previous one left IS.

A reject at FT in cycle c takes effect in cycle c+1, the squash cycle, for PK as for IS to FT. In
that cycle IS takes nothing, PK is emptied and not loaded, and every fill marked issued is marked
ready again, the one picked into PK at the end of c included. PK is loaded again in cycle c+2, in
which IS takes no new operation, and its fill or replay enters IS at the end of c+3.

A fill's miss-table entry becomes installed when the fill passes FT, and its replays issue after
that. A replay frees its park slot when it passes FT.

Issue stalls
------------

An operation waits in IS while any of these holds:

* a table write to the same cache set is in FT to DC, because RD takes the profile index and last
  visit before the write has set them. The stall compares the set only, which is cheaper than the
  bucket, and a burst of table writes then delays only new operations on their own sets. A fill,
  replay or claim waits behind a table write on any set, because its set is read from the miss
  table too late in the cycle for the compare,
* the operation in TG is on the same bucket and both operations will execute, because the token
  loop closes in two cycles (the spacing stall),
* a host profile write holds IS for one cycle (section Profile writes).

An operation executes when it reaches RD to be metered: a fill, a replay or a hit. A park, a miss,
a claim and a reject do not execute. The spacing stall is registered as the operation enters IS,
from the state of that cycle. It predicts the fates as follows, and where it cannot tell, it
stalls:

* Nothing taken from PK stalls. A fill, replay or claim can meet in TG only a new operation on its
  bucket, which finds the entry and parks.
* A new operation behind a fill or claim of its bucket does not stall, because it parks.
* A new operation behind a new operation on its bucket stalls, unless the one ahead finds a
  miss-table entry in the cycle in which the new operation enters IS, the last cycle of the one
  ahead in IS, and FT holds no replay of that entry, which might free it in the same cycle. Both
  then park. A search made in an earlier cycle of the one ahead, while it waited in IS, is never
  used, because the last replay of the entry may pass FT meanwhile.
* A new operation behind a replay of its bucket stalls only when the replay may be the last of its
  chain, that is, when the entry has no more parked operations than its replays in IS, TG and FT,
  the one ahead included. Otherwise the entry survives the replay and the new operation parks.
  With replays three cycles apart only the replay ahead can be in IS to FT, so the test is that
  the entry has more than one parked operation.

Operations that execute on one bucket therefore issue at least two cycles apart. A chain replays
at one operation per three cycles while new operations on its bucket keep arriving, and they and
the other buckets take the cycles between the replays.

Fate at FT
----------

FT decides the fate of every operation in issue order. A fill and a replay always pass. A new
operation (from the sweep port or the input FIFO) is handled as follows:

* Its bucket has a miss-table entry. It parks at the tail of the entry's chain, even when the fill
  has already been installed or the entry is still waiting for a way.
* Its bucket is in the cache with no entry. It hits.
* Otherwise it misses. It takes a free miss-table entry and a park slot for itself. When a legal
  victim way exists, a write-back slot is free or the victim holds no entry, and no other entry of
  the set waits for a way, it also takes the way, the slot when the way holds an entry, and the tag
  changes to the new bucket at once. The fill is then requested. Otherwise the entry starts
  waiting for a way, so a way that frees on a set goes to the entries already waiting there.

FT sees the free miss-table entries and write-back slots through flags registered in TG. A flag
is set when two are free, or one is free and the operation then in FT is neither a new operation
nor a claim, so the operation in FT can never take the one that its follower was promised. The
last free entry or slot is therefore taken only behind an operation that takes none.

When a park finds no free park slot, or a miss finds no free entry or park slot, the operation is
rejected. Everything in PK, IS, TG and FT is then given back. The source queues are popped only when
an operation passes FT, so the given-back operations stay at their heads in their original order,
and reserved result words are returned. The reject is registered, so PK, IS, TG and FT hold
nothing in the next cycle. No resource is reserved before FT, and the issue priority lets the
fills and replays that free resources pass first. A claim is never rejected.

An operation enters the lane when it is a new operation and passes FT. It then takes the core
cycle counter as its timestamp, and the lane reports it on its trace port with its fate. A rejected
operation gets a new timestamp when it passes FT later, so a sweep operation that overtakes it
stays in timestamp order.

A replay frees its miss-table entry at FT when it is the last operation parked on it. No other
replay of the entry can then be in PK to FT, because replays are picked only while the entry has
more parked operations than replays in flight.

Way claims
----------

An entry that waits for a way claims one through the pipeline. A lane counter marks every entry that
is waiting for a way as due once in every 16 core cycles. PK picks a due entry that began to wait
first on its set, the lowest such entry first, when no fill is ready and it is not the replays' turn
(section Pick register). The claim clears the due mark. A due mark can land again while the claim
is in IS to FT, and the second claim of the entry that follows takes a way only if the entry still
waits for one as that claim leaves TG and no claim of the entry takes a way in FT in that cycle, so
behind a claim that took the way it does nothing. A claim looks up its set in TG as a miss
would, and at FT it takes the legal victim way that goes first, together with a write-back slot when
that way holds an entry. The tag changes to the entry's bucket, the victim goes to the write-back
buffer through RD as a miss's victim does, and the entry starts waiting for its fill. When no way is
legal, or the way holds an entry and every slot is taken, the claim does nothing and the entry
waits. A claim takes no result word, has no timestamp and is not reported on the trace port.

Hits on the other buckets of the set can keep every free way pinned, because a hit pins its way for
the 9 stages RD to WR and rivals at 12 M/s each hit once in 7.5 cycles. A claim that fails because
no way is legal while some way of its set has no entry therefore holds the set: the lane records the
set and the entry, new operations on that set are not taken into IS, from the input FIFO or the
sweep port, and the entry is due again 10 cycles after the failure. The hold filters the choice of
the next operation instead of stalling IS, because the claim itself must pass IS. Every operation on
the set that left IS before the hold has then passed WR when the claim reaches FT, so the claim
takes the way unless a write-back slot is missing. An operation on the set that was already in IS
and waited there behind a stall can still pin the way once, and the claim then holds the set again.
The hold ends when the claim passes FT. One set is held at a time, and a claim that fails while
another set is held waits for its next due mark.

A claim that a reject squashes is due again in the squash cycle, so PK takes it back at its first
load at which neither a fill nor a replay goes ahead of it, and ahead of the new operations offered
again. In the replays' turn PK loads a replay first, and the claim, picked second, can be squashed
again by the next reject. A claim that waited for the next mark instead could land behind a new
operation that was rejected in turn, and while the park list stayed full the rejects came every 8
cycles, in step with the 16-cycle marks.

Only the first waiting entry of a set claims, and it takes at most one issue cycle in 16, so one set
with waiting entries costs the input about 6 % of the lane's cycles. A way freed by the last replay
of a rival is pinned for the 9 cycles that the replay spends in RD to WR. A claim that comes due
then fails, holds the set and takes the way about 15 cycles later, or 30 when one operation waited
in IS. The replays' turn can put up to three replays, picked two cycles apart, ahead of each of
the two claims, which adds about 6 cycles to each. A way is therefore taken at most about
16 + 4 + 30 + 12 = 62 cycles (0.69 us) after it has freed, when write-back slots are free. Fills
picked ahead of the claim and table writes that hold it in IS add to that. The lane checks in
simulation that the first waiting entry of a set takes a way within 100 cycles of a way of its set
coming free of entries, while a write-back slot is free, no other set is held and nothing is
rejected. Claims take few issue cycles, so the replays of the rivals still progress, and the ways
that they reserve free in turn. A waiting entry reserves no way, and a new miss on its set waits
behind it, so waiting entries cannot hold each other up.

The time until a way frees is not bounded by these rules. A rival's chain ends only when its replays
catch up with the operations that park on it (section A bucket at 20 M/s beside a miss), so a miss
that waits for a way is bounded by the 5 us miss budget only.

A way that frees on a set goes to the entry that began to wait there first. Picking the lowest due
entry instead let a later miss that took a low entry number claim the way ahead of an older waiting
entry, and a stream of such misses could hold that entry for longer (pipeline model counterexample,
trace ``pipeline_claim_overtaken``). When an entry starts to wait, FT records the number of entries
of its set that are already waiting, and the number drops by one each time a claim on the set takes
a way. A claim is picked only for an entry whose number is zero. FT takes the waiting entries of its
set from a vector found for the operation in IS and carried through TG, each time with that cycle's
FT update applied. A forced drain frees waiting entries without a claim and leaves the numbers of
the others, which is harmless because no claim takes a way while the lane is dropping and a core
reset follows.

Victim choice and write-back
----------------------------

A way is legal as a victim when no miss-table entry holds it and no operation is in RD to WR on it.
An entry that waits for a way holds none. The victim is an invalid legal way if there is one, and
otherwise the least recently used legal way. A hit or a replay moves its way to most recently used,
except that a sweep hit or sweep replay leaves the order unchanged. A sweep miss or a claim for a
sweep miss installs its way as least recently used.

Each set keeps its order as one bit for each of its six pairs of ways, and every invalid way is
kept ahead of every valid way. The victim is then the legal way that goes first, which TG finds
without comparing ranks. FT forms the new tag set from its own registers and the fate only enables
the write. A simulation assertion checks every written order for a total order with the invalid
ways ahead.

A tag RAM read is made as the operation leaves IS. It misses the write of the operation then in FT
and the write then held in the tag write register, which reach the RAM at the end of the next cycle
and of the same cycle. TG therefore takes its view of the set from the newer of those two writes
when either is on its set, and from the RAM otherwise. Both forwarded copies are registered as the
read is made. FT's own update in the TG cycle is applied to the view as before.

Every operation that executes writes its corrected entry back to the cache from DW. There is no
dirty bit, and every valid victim is written back to SDRAM. The victim leaves the cache as the raw
codeword, so a correctable error in it is corrected at its next fill.

A write-back slot is taken at FT together with the victim way and is pending (waiting to be sent)
from that cycle. Every fill reads SDRAM, even when its bucket is in the write-back buffer. A lane
loads a fill into its request register only while none of its write-back slots is pending, and a
staged write-back always goes ahead of a staged fill. Every write-back created before a miss
therefore reaches the controller ahead of that miss's fill, and the controller's order per address
returns the written data. Write-backs go out in any order among themselves. A slot is freed when
its write completes in the current epoch.

The lane loads a request only into an empty request register, and it registers the completions
and the epoch where they enter. Every path between a lane and its SDRAM channel therefore ends in a
flip-flop at the lane. A lane then sends at most one request per two core cycles (45 M/s),
against about 3.9 M/s at the rated load (1.9 M fills, 1.9 M write-backs and the sweep's share). A
staged fill or write-back reads its place and data from LUT RAM in the cycle after it is staged,
and it is sent only after that read.

The buffer never holds two copies of one bucket. A bucket that is evicted, missed and evicted again
finds its first copy freed, because the controller reports the first copy's write completion before
the completion of the fill that brought the bucket back. The lane checks this with an assertion in
simulation, and the message model checks it as an invariant.

Requests in flight
------------------

Each miss-table entry and each write-back slot has an in-flight flag, set when its request is
loaded into the lane's request register and cleared by a completion of its id in the epoch that
the flags were set in. Only power-on reset clears the flags and that epoch, so they survive a
core reset. When the lane's epoch input changes, every flag clears, because the controller
discards the requests of the old epoch and the lane discards their completions. An entry or slot
whose flag is set is never allocated. A fill completion whose entry is not waiting for it, and a
write completion whose slot is not busy, only clear the flag.

After a forced drain a request sent before the core reset can still complete after it, for example
when its channel leaves an sdram reset just before the 1 ms limit. Its entry and slot cannot have
been given to another bucket, so the completion changes nothing.

The core reset also clears the lane's request register and the core side of both channels, so a
request or a completion that was there at the reset never arrives, and its flag would stay set.
A request that a channel takes at the first edge of the core reset is the exception. It is held
in the channel's staging register and written into the request FIFO at the next edge (section
Host core reset), so it is executed and its completion clears its flag.
The flag of every free entry and slot therefore clears 2^15 core cycles (364 us) after the last
core reset ends, and a later core reset starts the count again. A request that was sent before
the reset is by then discarded, executed or held in a channel that is in its sdram reset. A
channel that runs executes its queue within a few microseconds, and one that left its reset just
before the forcing holds a request of the new epoch at most for its initialisation of about
200 us. A channel still in reset discards the request at its release, because the epoch advances.
The flags of busy entries and slots are kept until their completions or a new epoch. The reset
freed every entry and slot, and a flagged one is never allocated, so such a flag belongs to a
request sent after the reset.

Only a forced drain frees an entry whose flag is set, and none falls inside the count. The host
can request a core reset only after the previous one has ended, and the drain is forced 1 ms
(90,000 core cycles) after the request, later than the 2^15 cycles. A lane assertion checks that
no lane drops while its count runs.

Cache write-back before a core reset
------------------------------------

A lane keeps no dirty bit, so before a host core reset it writes every valid way of its cache back
to SDRAM. The core asks every lane to drain once the dispatcher and the sweep port are empty. A
lane starts its walk only when it holds no operation (input FIFO, staging register, PK to DW, the
tag write register, miss table and park list all empty) and its tags are initialised. No operation
can then change an entry after the walk has read it.

The walk takes over the read ports of the tag RAM and the data RAM, which the idle pipeline does
not use. For each of the 256 sets it reads the tags, then reads the data of one valid way per cycle
and puts the entry with its set and tag into a free write-back slot, as an eviction at FT does. The
entry leaves as the codeword held in the cache, so a poisoned entry keeps its mark in SDRAM. The
walk waits while all 16 slots are taken. The slots are sent, completed and sent again after an
sdram reset by the rules of section Victim choice and write-back, and no fill is sent during the
walk. A lane reports its drain done when the walk has passed the last set, every slot has been
completed and its result FIFO has handed its last word to the merge.

The walk costs at most 2 + 4 cycles per set, 1,536 core cycles (17.1 us) for the whole cache when
slots are free. The channel is the limit on the time (section Core reset drain).

Forwarding
----------

The only state carried from one operation to the next on a bucket is the pair of token counts,
the last visit and the profile index. The elapsed time and the products depend on the operation's
own timestamp and on the previous last visit, which is known before the loop, so they stay out of
it. AD and DC form a two-cycle loop with a bypass from DC to AD, and one bucket can take 45 M
operations/s.

The data RAM read for RD is made as the operation leaves FT. It misses the code words of the
operations then in WR and in DW, which reach the RAM at the end of the next cycle and of the same
cycle. RD therefore takes the code word of the operation in WR when it is on the same set and way,
else that of the operation in DW, else the RAM's. Every operation that is older and not yet written
is then either one of those two or in PF to WR when this one is in RD.

At RD an operation looks for the youngest older operation on its bucket in the stages up to WR.
Its way is pinned while an operation is in RD to WR, so the set and way name the bucket. When one
is found, the previous last visit and the profile index come from it rather than from the RAM.
Its tokens reach the younger operation when it is in WR, or through the DC to AD bypass when the
two are one stage apart. Table reads and operations answered with table error
leave the last visit unchanged, so they are skipped when the next operation picks its previous
last visit.

Ordering rules
--------------

1. The fate of every operation is decided at FT, in issue order. An operation whose bucket has a
   miss-table entry parks, whatever the entry's state. The entry is freed only by a replay that is
   the last operation parked on it, so replays and new arrivals stay in arrival order.
2. A miss or a claim takes its victim way at FT. A way with an operation in RD to WR or a
   miss-table entry holding it is never a victim, and an operation in IS or TG does not pin its way.
   A miss without a legal victim waits for a way in its miss-table entry, and its bucket's
   operations park behind it.
3. The elapsed time, the products and the forwarding use only operations that executed. An
   operation that parks or is rejected, and a claim, is never the previous operation of another.
4. A fill is sent only while no write-back of its lane waits to be sent. The SDRAM controller
   executes requests to one entry index in arrival order and reports completions in execution
   order.
5. Every miss allocates a way, sweep and command misses included, at once or by a claim.
6. An uncorrectable read sets the poison mark.
7. An entry or write-back slot is never reused while a request under its id may still complete.

A bucket at 20 M/s beside a miss
--------------------------------

The run record Full-length rate runs traces lane 5 in ``full_hot_bucket`` (commit 8dce9e3), where
a bucket takes 20 M/s and its four rivals in its cache set arrive together every 10 us. That lane
executes about 32 M operations/s, 20 M/s of them on the hot bucket and 10 M/s on others. Under the
earlier rules each of the 250 or so misses of the hot bucket in 2.5 ms ran the same way:

1. The rivals missed and held all four ways of the set. The next hot operation found no legal
   victim and was rejected at FT again and again for 0.7 to 0.9 us. The lane took nothing from its
   input FIFO meanwhile, and the FIFO climbed to 22 entries at the median and to all 32 at worst.
2. When a way became legal, the hot bucket missed and its arrivals parked, 23 at the median and up
   to 55.
3. After the fill the chain replayed. When the input FIFO's head was on the hot bucket it waited a
   cycle behind the replay in TG, and the next replay waited a cycle behind it, although the new
   operation only parked.

.. list-table::
   :header-rows: 1

   * - Lane 5's issue cycles while a chain replays, earlier rules
     - Per 9 cycles (100 ns)
     - M/s
   * - Replays
     - 2.76
     - 30.7
   * - New operations on the hot bucket, which park
     - 1.80
     - 20.0
   * - Operations on other buckets
     - 0.89
     - 9.9
   * - Fills
     - 0.28
     - 3.1
   * - Lost to the spacing stall
     - 3.04
     - 33.8

The chain shrank by only 30.7 - 20.0 = 10.7 M/s, 5.1 us for 55 operations, and the input FIFO was
read at 30 M/s, as fast as it filled, so the lane's own hits waited up to 1,291 ns from the pins to
FT. The dispatcher waited for lane 5 in 9.9 % of the core cycles, which delayed hits in other lanes
by up to about 115 ns.

The spacing stall of section Issue stalls lets a new operation that will park pass a replay, so
replays and new operations no longer wait for each other. The wait for a way holds a miss-table
entry instead of the input, so the 0.7 to 0.9 us without intake and the backlog of step 1
disappear. The claims of the waiting entry take 1 cycle in 16.

The replay rate is set by the result link. The hot bucket's results are held back during its fill
and then leave with its replays, while its new arrivals park and produce no result. Replays at a
rate r therefore add r - 20 M/s to the result link's load for as long as the chain lasts. At 45 M/s
they would add 25 M/s and queue the held results in front of every other lane's results. The lane
replays a chain at one operation per three cycles, 30 M/s, so the result line carries
80 + 30 = 110 M/s while a chain replays, which the result link's rate with results waiting covers
(section Link rates and frame efficiency).

A chain then shrinks at 30 - 20 = 10 M/s, and a chain of 55 is gone in 5.5 us. Each parked operation
still waits at most about its own fill time. An operation that parks at time t after the miss has
20 M/s x t operations ahead of it, and they replay at 30 M/s from the fill's return F, so it is
replayed at F + 2t/3 and has waited F - t/3. A miss that waits for a way adds that wait to F. The
input keeps the other two cycles in three, 60 M/s less about 3 M/s of fills, against 30 M/s of
arrivals, so a backlog in the input FIFO drains at about 27 M/s and 32 entries clear in 1.2 us.

These rates hold while the park list has room. When it is full (section Known deviations, miss
behind a fully reserved set), a new operation that would park is rejected, and the lane runs in
rounds of 8 cycles from one reject to the next. In each round PK loads a replay of the hot bucket
after the squash, the replay frees a park slot at FT, the next hot operation parks in it, and the
one after that finds no slot and is rejected, which squashes the second replay picked behind it.
Each such round replays one operation and parks one, so the chain does not shrink while hot
operations follow each other in the input FIFO. The bucket is then answered at about
90 / 8 = 11 M/s against its 20 M/s, and the lane's input FIFO stays full, which holds up the
dispatcher for every lane. The lane returns to a replay every three cycles only when a round ends
without a reject, that is, when operations that need no park slot come between the hot ones or
the bucket's arrivals pause. The replays' turn does not change this, and every parked operation is
still answered (section Pick register). These figures are derived from the pick
timing and were not measured in a run.

Forced drain
------------

While the lane is dropping (section Host core reset) every operation that passes FT is answered as
dropped: a hit, a replay, and a miss, which then takes no entry, park slot, way or write-back slot
and goes straight on to RD. A park still parks, and a claim takes nothing. A dropped operation
writes neither the tags nor the data RAM, and its result carries color red, status dropped and,
for a table read, four zero data words. Operations that passed FT before the lane started dropping
complete normally.

In every cycle in which the lane is dropping, an entry that waits for its fill or for a way is made
installed, so that its parked operations replay and are answered. The rule is a level, not a
single sweep at the start, because a miss or a claim that passed FT in the cycle before the lane
started dropping still leaves an entry waiting for its fill. A fill that has returned (ready) is
installed as usual, and its replays are then dropped. The lane sends no request. A fill
completion only clears its in-flight flag (section Requests in flight), and a write completion
frees its write-back slot as usual.


Sweep
=====

The sweep offers one operation every 192 core cycles, in bucket index order, to the lane that owns
the bucket, and at most one offer waits at each lane. A pass over 8,388,608 buckets takes 17.9 s,
against a half wrap of the timestamp of 2^31 cycles (23.9 s). Visits that fall due while an offer
waits are counted, up to 16, and made up afterwards, so waits shorter than 16 intervals (34 us) do
not lengthen the pass. A sweep visit refills the bucket and sets its last visit whatever the mode
of its profile, and it produces no result. Sweep operations enter the lane ahead of the input FIFO
and need no result slot, so a stopped result path cannot delay them. A lane that has taken an
offer does not take it again while the operation is in IS, TG or FT, nor in the cycle after it
passes FT, in which the lane reports the take from a register and the engine clears the offer. A
reject that empties IS to FT gives the offer back, to be taken again later, and each take is
reported once. During the 256 tag-clearing cycles after a reset a lane takes no sweep offer and no
input operation. The engine masks its offers during a core reset. The lanes see them before that
mask, because a lane in reset takes nothing and its own reset copy releases on the same edge as
the engine's. The sweep makes no visits while
the table is invalid or a bulk initialisation runs, and visits that fall due then are not made
up. An initialisation therefore lengthens the pass in progress by its own duration, at most 0.4 s
against the 6.0 s left by the sweep period. The sweep index, the pass
count and the core cycle counter are cleared only at power-on. A profile change applies from each
bucket's next visit, sweep visits included.


Table commands and bulk initialisation
======================================

Table commands arrive in frames of their own, two words per command, and become lane operations
that keep arrival order with descriptors on the same bucket. A write sets both token counts in
whole bytes, the profile index and the last visit, and clears the poison mark. It is answered with
one word of kind table write done and status ok. A read returns the entry as stored (check bits
replaced by zero) as one word of kind table read followed by four data words, and it changes
nothing.

The dispatcher answers a command with a reserved opcode (2 or 3), and a first command word that
arrives without its second, by itself. The answer is one word of kind table write done with status
table error and color red, and it reaches the result path through a ninth input of the merge. The
table is unchanged. A second command word without its first has no tag to answer and is dropped.

After power-on the table is marked invalid. While it is invalid, a small answer unit beside the
dispatcher reads the receive FIFO in its place and answers every operation with status table
error, so nothing reaches a lane or SDRAM. A table read gets its four zero data words, and a lone
second command word is dropped as the dispatcher would drop it. The unit hands the FIFO back to
the dispatcher only after its last answer has entered the result merge, so no word taken under an
invalid table can reach a lane. The sweep makes no visits while the table is invalid.

The table becomes valid through a bulk initialisation of the whole table, or at once through a
host control bit when the SDRAM already holds a table that you trust (Policer interface, section
Table valid and bulk initialisation). A bulk initialisation takes its default committed and peak
bytes, its profile index and its range (first bucket and count) from the host registers. Intake
then closes, the sweep pauses, and the engine writes every entry of the range through the lanes'
sweep ports, in the order that the sweep uses. The walk keeps bucket x HASH_MULT beside the
bucket, so a range that starts at bucket f first needs f x HASH_MULT. The engine forms it bit by
bit in 23 cycles, because a multiplier for one product per run would be wasted.
When every lane has taken its last write, intake reopens, and a run over the whole table marks the
table valid. A start while the initialisation runs is ignored. Descriptors sent meanwhile wait in
the receive FIFO and are held back by the credits. Reads of uninitialised SDRAM are counted as
corrected or uncorrectable errors, so take the ECC counters as a baseline after the
initialisation.

Every entry is filled and then written back when its cache line is evicted, which is 268 MB of
SDRAM traffic for the whole table. Each channel carries 4,194,304 reads and 4,194,304 writes of
one burst each, and a burst holds the data bus for four sdram_clk cycles, so the traffic needs
0.268 s of bus time in each channel. At the done flag the last 1,024 entries of each lane are
still cached and written back only by a later eviction or a drain, which leaves 8,384,512 bursts
per channel before the flag (0.2683 s). At the 70 % efficiency of the requirements (700 MB/s for
both channels) the run takes 0.383 s. A run over the whole table therefore reaches its done flag
between 0.2683 s and 0.383 s after its start, and ``make init-full`` checks its time against
that range.


Profile writes
==============

The host assembles a profile in the profile window registers and commits it. The profile table
raises its hold one core cycle after the commit, and the hold keeps IS in every lane for that
cycle, so TG takes nothing in the next one. That gap passes FT, RD and EC and reaches PF, where a
lane presents its profile address, five cycles after the hold. The table writes port A of every
RAM copy in exactly that cycle:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Core cycle
     - Profile table
     - Every lane
   * - c
     - commit from the host port
     -
   * - c+1
     - hold
     - IS keeps its operation
   * - c+2 to c+5
     -
     - the gap in TG, FT, RD and EC
   * - c+6
     - write port A of every copy
     - the gap in PF

Each copy serves two lanes, the even one through port A and the odd one through port B, and
neither reads in the write cycle. A write one cycle early takes port A from the even lane's
operation in PF, which then reads the committed profile in place of its own. Every operation that
leaves IS after the hold uses the new profile, every operation that left it before uses the old
one, and no operation sees a mix of the two. Seen from the ports the order between a commit and
the operations in flight is free.

The write cycle is the constant LANE_IS_TO_PF of the policer core, the number of stages from IS
to PF. If you add or remove a lane stage between them, change the constant with it. The simulation
checks that no lane holds an operation in PF when its copy is written, and reports the profile and
the lane, so a mismatch shows in any test that writes profiles beside traffic
(profile_write_beside_traffic).


SDRAM channels
==============

Each channel is a 512 Mbit x32 device (4 banks, 8,192 rows, 512 columns, 64 MB) at 125 MHz with
CAS latency 3. Every access is one burst of four words with auto-precharge (READA or WRITEA with
A10 high), and DQM is 0 on every beat. The mode register is written with 0x032 (burst length 4,
sequential, CAS latency 3).

.. list-table::
   :header-rows: 1

   * - Parameter
     - tRCD
     - tRP
     - tRAS
     - tRC
     - tWR
     - tRRD
     - tMRD
     - tRFC
   * - Cycles of 8 ns
     - 3
     - 3
     - 6
     - 8
     - 2
     - 2
     - 2
     - 9

The four lanes of a channel share one request FIFO through a round-robin arbiter. Its pointer and
the lanes' ready signals are registers, and a taken request waits one cycle in a register before it
is written into the FIFO, so the paths from the lanes end in flip-flops. Ready is asserted in a
cycle only if the FIFO level seen by the writer, the staged request, one more if ready was asserted
in the cycle before, and one for the new request fit the 16 entries. Completions and the epoch leave
the channel from registers. The request and completion FIFOs are 16 deep. The controller sorts
requests into a queue per bank, 16 deep, with the write data in 4 EBR. The write data reaches the
block RAM a cycle after its request enters the bank queue, from registers beside the RAM, and the
earliest WRITE of that request is seven cycles after it entered, so the data is always in place. An
entry index always maps to the same bank, and each bank queue is strictly first in, first out, so
requests to one entry execute in arrival order. A read can pass a write only in another bank. The
controller keeps one direction, reads or writes, and switches when no bank head matches it or after
8 ACTIVE commands while the other direction waits. It reserves room in the completion FIFO when it
issues ACTIVE. Beat k of a burst carries bits 32k+31 to 32k of the entry.

The controller refreshes every 937 cycles, and a refresh waits until every bank is idle, at most 25
cycles (200 ns) after it falls due. No ACTIVE issues once a refresh is due, so at worst four open
rows remain behind a read issued 7 cycles earlier. Their bursts (write, read, write, write) then
start 1, 5, 13 and 17 cycles after the due cycle, because a write follows a read by CL + BL + 1 = 8
cycles and any other burst follows by BL = 4, and the last bank is idle BL - 1 + tWR + tRP = 8
cycles after its write. Refreshes are therefore at most 962 cycles (7.70 us) apart, within the
7.8125 us interval of the SDRAM interface timing document, section Refresh and reset. The timer
reloads itself, so a late refresh does not delay the next one. After
power-on it waits 200 us with CKE high, precharges all banks, gives eight auto refreshes and writes
the mode register. After an sdram reset it starts 16 cycles after the release with a precharge
all, which ends any burst the reset interrupted, and then runs the same sequence. The host's
sdram reset request is registered on ``sdram_clk`` before the reset synchroniser, so the reset
asserts just after a clock edge and every SDRAM pin changes only on edges. The pin states during a
reset and the refresh margin are given in the SDRAM interface timing document, section Refresh
and reset.

Every executed request returns a completion. A read completes once all four beats have been
captured, and a write two cycles after its last beat leaves the I/O register. A write cut short by
an sdram reset has then not completed, so its lane still holds the entry and reissues it.

Each request carries the epoch that its lane last saw. The epoch is a three-bit counter in the
sdram domain, cleared only at power-on and advanced at each release of the sdram reset, so the
first epoch in service is 1. From the second cycle after the release, during initialisation as
well, the controller discards every request of another epoch that reaches the head of the request
FIFO, one per cycle. An old request could meet its own epoch again only if it survived eight
releases. A lane discards every completion of another epoch. When a lane sees the epoch change, it
sends every open fill and every open write-back again. The write-backs go first, by the rule of
section Victim choice and write-back, and new requests are not held back. A request already in the lane's output register may still leave with
the old epoch, and the controller then discards it and the lane sends it again.

The pin timing of the interface is budgeted in the SDRAM interface timing document.


Statistics
==========

The statistics unit keeps the counters and peak registers of the interface description's section
Counters. Each counter is 64 bits wide and lives in block RAM, in two DP16KD of 512 x 36 of which
22 words are used. Every event source counts first into a 16-bit running count in its own clock
domain, and the core domain moves what each running count has gained into the 64-bit value with a
read-modify-write of the RAM. You read a counter through the register port, which takes the whole
64-bit value at the read of the low word.

Counting
--------

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Counters
     - Counted at
     - Clock and crossing
   * - RX_FRAMES, RX_DESCRIPTORS, RX_COMMANDS
     - acceptance of a frame in the receive framer, with its type and payload count
     - rx_clk, the unit's mailbox
   * - RX_RETRAINS
     - each release of the receive reset
     - rx_clk, the unit's mailbox
   * - RX_CRC_ERRORS, RX_FRAMING_ERRORS, RX_NO_ROOM, RX_DUPLICATES, RX_ERROR_STORMS
     - the receive framer's own 16-bit counts
     - rx_clk, the receive link's mailbox (crossing 3)
   * - RX_CLOCK_LOSSES
     - the loss detector's 16-bit count
     - core_clk
   * - TX_FRAMES, TX_DROP_RANGES, TX_RESENT_FRAMES, TX_ACK_TIMEOUTS
     - the result framer
     - tx_clk, the unit's mailbox
   * - TX_RESULTS, TABLE_ERRORS, DROPPED
     - words taken by the result link from the core, up to two per cycle. The status is taken
       from the first word of each group only, because the data words of a table read carry no
       status.
     - core_clk
   * - HITS, MISSES, PARKED, ECC_CORRECTED, ECC_UNCORRECTABLE
     - the event pulses of the eight lanes, up to eight per counter and cycle
     - core_clk

A lane reports a hit as the operation passes FT, and a miss or a park as the replay of the parked
operation passes FT, the replay at the head of a miss's chain counting as the miss. An operation is
therefore counted when it can no longer be dropped. An operation that a forced drain answers as
dropped (section Forced drain of the meter lanes) is counted in DROPPED through its result and in
none of HITS, MISSES and PARKED. A dropped sweep operation has no result and is counted nowhere.
The fate at arrival, which tests need for latency, is on the lane's trace port (``trace_fate``:
0 hit, 1 miss, 2 park).

A flush takes one counter, adds the gain of its running count since the counter's last flush to
the value read from the RAM, and writes the sum back three cycles after the read. A scan flushes
the counters in turn in every cycle in which the host does not read one. A host read is itself a
flush of that counter whose sum is also returned, three core cycles after the request. A read
therefore includes every lane event and result taken at least three core cycles before it, and
every link count that has reached the core.

A flush issued one, two or three cycles after another flush of the same counter would read the
RAM before the earlier sum is written. It takes that sum from the pipeline instead, from the stage
that holds it (the write stage or one of the two registers after it). The scan alone never meets
this case, but a host read just after the scan passed the same counter does, and so do two reads
of one counter two cycles apart.

Sizes
-----

The register port sends at most one read request every 14 core cycles, and two requests must
never come in consecutive cycles. Each counter is therefore flushed at least every 44 cycles
(22 counters, half the cycles taken by reads at worst). In that time a lane counter gains at most
352 and a link count far less, well inside the 16 bits of a running count. The interface
description derives the 64-bit width of the counters.

Resets and special cases
------------------------

Power-on reset clears the running counts, the peaks and the record of what has been flushed. The
RAM is not cleared. Instead, the first flush of each counter after power-on starts from zero and
not from the RAM word. A core reset clears only the tracking of result groups, so the counters
survive it. Because rx_clk stops when the forwarded clock is lost, the counts of the last few
rx_clk cycles before the loss reach the registers only when the clock returns.

A peak register holds the highest occupancy since its last restart. A read returns it, and the
unit starts a second maximum for that register from the occupancy at that moment. When the
register port reports that the word has been sent in full, the peak is loaded from the second
maximum, so an occupancy seen between the read and the end of the word is kept for the next read.
A word that is fetched but never sent restarts nothing. Each register has its own second maximum,
because the port can have two words of a burst in flight.


Configuration and golden image
==============================

The configuration flash holds the primary image at address 0, the golden image at 0x800000 and a
jump command to the golden image in the last page. The device loads the primary and falls back to
the golden image when that load fails. The upper half of the flash is protected by the flash's
block protection and by the host port, which refuses program and erase commands addressed there,
commands sent without their address, and writes to the flash status register. The host port also
refuses every program and erase until it has read the flash's status registers since the last
core reset and found the block protection set. The golden image is
built with a parameter that sets the golden bit in STATUS, so you can see which image runs. The
layout, the size of an image, the protection settings and the update steps are given in the
Configuration flash document.


Resets
======

Each clock domain can be reset alone. No port accepts a transfer while the logic behind it is in
reset. The last column gives the port that is closed and the point from which it accepts again,
and a transfer offered in that first cycle must be taken.

.. list-table::
   :header-rows: 1
   :widths: 10 25 22 23 20

   * - Domain
     - What the reset does
     - Lost or reported dropped
     - Seen by the other domains
     - Port closed
   * - rx
     - Clears the deserialisers, delay taps, aligner, framer and CRC. It is applied at power-on,
       while the forwarded clock is lost, for 15 core cycles on a host retrain request and after
       an error storm. Power-on reset asserts it at once, also while rx_clk is stopped. A lost
       clock, a retrain and a storm assert it on an rx_clk edge, the lost clock on the third edge
       after rx_clk runs again. The receive logic runs those edges from its state before the
       loss, so a frame cut by the loss can be counted there as a CRC or framing error. The reset
       is released on rx_clk, and training follows.
     - The frame being received becomes part of a gap, and so does every frame sent until the link
       is ready. The first good frame after training produces a drop report for them. Accepted
       words stay in the receive FIFO, because the committed pointer, the expected sequence
       number, the counters and the crossings survive. A frame accepted in the cycle before the
       reset still sends its commit record or drop report.
     - The core keeps reading the receive FIFO. The transmitter reports state down while the clock
       is lost and training until ready, and acks stop advancing.
     - Receive link, until the state is ready.
   * - tx
     - Restarts the framer, CRC and serialisers. The resend buffer, the frame numbering, the ack,
       a partly filled frame and the two result words waiting in front of the framer survive. Idle
       words go out during the reset, and the forwarded clock keeps running. Host CONTROL bit 1
       holds it.
     - Nothing. The frame on the line is cut, so the DPU sees a bad CRC. After release the
       transmitter resends every unacknowledged frame from ack + 1.
     - The core-to-tx FIFO stops draining, the lane result FIFOs fill and intake stops, and the
       DPU's credit stops growing.
     - Result link (idle words only) and the read side of the result and drop-report FIFOs.
   * - sdram
     - Stops both controllers at once, then reruns initialisation. Host CONTROL bit 0 holds it.
       The epoch advances at release.
     - Nothing. Requests of the old epoch are discarded and sent again by the lanes.
     - Hits continue. Misses wait, so miss tables and park lists fill and intake stops.
       The initialisation-done bits in STATUS drop.
     - SDRAM pins, and the execution of requests until initialisation is done (about 200 us after
       release).
   * - core
     - On a host request, closes intake and pauses the sweep, drains the lanes and writes back
       every cached entry, then resets the core for 16 cycles. The cycle counter, the sweep index,
       the profile table and the counters survive.
     - Nothing when the drain completes. If it has not completed within 1 ms, every operation
       still held by a lane is answered with status dropped, and the table is marked invalid.
     - Accepted words wait in the receive FIFO. The result link carries the drained results.
     - Receive FIFO read side while draining and in reset. Register writes are dropped while the
       core is in reset, and a read then returns the last value captured.
   * - qspi
     - The shift logic is cleared while CS# is high, and its reset is released while CS# is high.
       A transfer that meets power-on reset at any SCLK edge posts nothing, so a transfer already
       running when power-on reset ends is ignored and the crossing's toggles leave their reset
       with nothing to change.
     - A word cut short by CS# is discarded.
     - Nothing.
     - None. The first transfer after CS# rises is accepted.
   * - power-on
     - The reset pin or a PLL not yet locked clears every domain, all crossing pointers, every
       sequence number and the epoch, and marks the table invalid. It is asserted at once in every
       domain and released on each domain's own clock. The rx domain stays in reset until rx_clk
       runs.
     - Everything not yet answered. Nothing reports it.
     - The link restarts in state down, then training, with sequence numbers from 0.
     - Every port until its domain is ready.

The clock counts as lost when rx_clk / 8 has not toggled for 90 core cycles (1 us). It counts as
back after 8 toggles. The rx edge clock is then restarted (ECLKSYNCB stopped and CLKDIVF reset),
and the rx reset is released. An error storm is more than 16 CRC or framing errors in any 4,096
words while the link is ready. Detection can come up to two errors late when errors fall in
nearby cycles.

Status dropped means that an accepted operation was discarded before it executed, so its bucket is
unchanged. It is used in exactly one case, the forced end of a host-requested core reset whose
drain did not finish within 1 ms (for example because an SDRAM channel is held in reset). Every
operation then held by a lane, in its input FIFO, park list or pipeline, is answered with its tag,
its kind, color red and status dropped, and a dropped table read carries four zero data words.
These results leave on the normal result path once the link is up, and the core reset is applied
only after they have left the lanes. Cached entries that could not be written back are lost, which
is why the table is then marked invalid.

A reset through the reset pin answers nothing. The DPU must restart its own sequence numbers at 0
and count every unanswered descriptor as dropped.

Keep the sdram reset shorter than the limit given in the SDRAM interface timing document, section
Refresh and reset. A longer reset can corrupt the table without any error being reported, and you
must then run the bulk initialisation.

Host core reset
---------------

A write of CONTROL bit 3 starts the drain, and STATUS bit 8 stays set from the next core cycle
until the core reset ends. The drain runs in these steps:

1. Intake closes within two core cycles of the request and the sweep pauses. Accepted words wait in
   the receive FIFO, and the sweep counts the visits that fall due (up to 16) to make up later.
2. When the dispatcher has handed its last operation to a lane and no sweep offer waits, every
   lane is asked to drain. It finishes and answers every operation that it holds, then writes back
   its cache (section Cache write-back before a core reset).
3. When every lane reports done, and the result merge, the dispatcher's error answers and the
   invalid-table answers are empty, the core is reset for 16 core cycles. A lane reports done from
   a register, a cycle after its walk has ended and its write-backs and results have left. A lane
   that drops (a forced drain, below) reports done whenever it is idle and holds no result, so its
   flag clears again when an operation reaches it. The core gathers the flags in a register of its
   own a cycle later and holds that register clear until the lanes have been asked to drain
   (step 2), because the operation that the dispatcher handed over last reaches its lane's flag
   only a cycle after the dispatcher reports empty.
4. STATUS bit 8 clears as the reset ends. Intake opens and the sweep resumes, and the lanes take
   operations again after clearing their tags for 256 cycles.

The reset is asserted from a core_clk register through the core reset synchroniser, so it starts
just after a clock edge. The synchroniser's last stage is built once for each lane and once for each
other unit on core_clk, and all copies release on the same edge. It clears the dispatcher, the
lanes, the result merge, the read side of the receive FIFO (which fetches again from its taken
pointer), the core side of both SDRAM channels and the flash window. A lane's request and a
channel's ready are registers, so a channel can still take a request at the first core edge at which
the reset is asserted. The channel holds that request in its staging register, which the core reset
does not clear, and writes it into its request FIFO at the next edge, while the reset is still
asserted. The FIFO's write side is cleared only at power-on, so the request is executed. The drain
control, the cycle counter, the sweep engine's index, pass count and waiting offers, the profile
table with a commit in flight, the statistics and the host registers are cleared only at power-on,
so they survive it. The pause lengthens the sweep pass by the drain's duration less 16 visit
intervals, at most 1 ms against the 6.0 s margin of section Sweep period.

If the lanes have not all reported done 90,000 core cycles (1 ms) after the request, the drain is
forced. STATUS bit 9 is set, which sets IRQ_STATUS bit 2. Every lane then stops sending requests to
SDRAM, gives up its fills that are still waiting, so that their parked operations replay, and
answers every operation that passes FT from then on as dropped (color red, a table read with four
zero data words), as section Forced drain of the meter lanes describes. Operations answered as
dropped count as dropped, not as hits, misses or parks. A request that a lane sent before the
forcing and that completes after the core reset changes nothing (section Requests in flight). The
core still waits until the dispatcher is
empty, every lane holds nothing and every word has left the merge for the transmitter's result FIFO,
and then applies the reset and clears STATUS bit 6. The results can still be unsent when the reset
ends, and a stopped result link delays the reset only while that FIFO is full. STATUS bit 9 clears
at the next request.


Sizes and margins
=================

The figures in this section are derived, not measured. The measured ones belong in the records of
the full-length Verilator runs and of the full place and route.

Link rates and frame efficiency
-------------------------------

Each link moves one word per 125 MHz cycle (4 bits per pair at 500 Mb/s).

.. list-table::
   :header-rows: 1

   * - Link
     - Word
     - Frame (words)
     - Efficiency
     - Payload rate
     - Margin over 100 M/s
   * - Receive, 16 pairs
     - 64 bits
     - 1 + 16 + 1 = 18
     - 16 / 18 = 88.9 %
     - 111.1 M descriptors/s
     - 11.1 %
   * - Result, 8 pairs
     - 32 bits
     - 1 + 16 + 1 = 18
     - 16 / 18 = 88.9 %
     - 111.1 M results/s
     - 11.1 %
   * - Result, while more than 16 results wait
     - 32 bits
     - 1 + 32 + 1 = 34
     - 32 / 34 = 94.1 %
     - 117.6 M results/s
     - 17.6 %

The requirements give the result link as 3.2 Gb/s of 4 Gb/s. That is the payload alone
(100 M x 32 bits). With one header word and a CRC word per 16 results the line carries
100 M x 18/16 x 32 bits, which is 3.6 Gb/s. The external figures, 100 M results/s on 8 pairs at
500 Mb/s, are kept, and the margin is 11.1 %, or 17.6 % while a queue drains, rather than 20 %. A
20 % margin would need frames of 48 results, which the header's five-bit count does not give, and
the first words of such a frame would wait 32 cycles longer than in a frame of 16.

The header word carries the frame's type, link state, a five-bit count, the low 8 bits of its
number and the low 11 bits of the taken count. Eight bits of the number are enough because at most
128 frames are outstanding, so the DPU extends the number against its own ack (section Result FIFO
and resend buffer), and 11 bits of the taken count because the DPU never has more than 512 words
unanswered. The last accepted receive sequence number moves into the payload word of status
frames. The DPU needs it only to follow the link, because a drop report names every lost receive
frame.

A frame carries what is waiting when it starts, so frames are short at low loads. A frame of n
results takes n + 2 cycles, in which 0.8 results arrive per cycle at 100 M/s, so the frames settle
at n = 0.8 (n + 2), which is 8 results and 10 words. The line is then busy all the time, and frames
of more results carry more, up to the 111.1 M/s of frames of 16. A frame carries up to 32 results,
117.6 M/s, only when more than 16 were already waiting as the frame before it started, and then
only those (section Latency gives the reason).

The spare above the load covers these items. Table reads are taken here at up to 0.25 M/s, which
is an assumption of this budget, because the requirements give no rate for them.

.. list-table::
   :header-rows: 1

   * - Item
     - M results/s
   * - Oscillator tolerance, 2 x 100 ppm of 100 M/s
     - 0.02
   * - Four data words of each table read, at 0.25 M reads/s
     - 1.0
   * - Status frames
     - 0, because they are sent only after 64 idle word cycles or a change of link state
   * - Drop reports
     - 0 in error-free operation, one frame per lost receive range
   * - Total
     - 1.0

The write-done word of a table write is its result and is part of the 100 M/s. Results held back by
a fill take what is left (section Latency).

Receive FIFO and credits
------------------------

The DPU learns the taken count from result-frame headers, so the receive FIFO must cover the
credit round trip at the full payload rate.

.. list-table::
   :header-rows: 1

   * - Step
     - ns
   * - Taken count crosses from core to tx
     - 40
   * - Wait for the next result-frame header
     - 144
   * - Result frame to its CRC word
     - 144
   * - DPU reaction (assumed)
     - 900
   * - Next descriptor frame, 18 words
     - 144
   * - Deserialisation and alignment
     - 80
   * - CRC check and commit
     - 16
   * - Commit record crosses to the core
     - 40
   * - Round trip
     - 1,508

At 111.1 M words/s the round trip holds 168 words, and store and forward adds up to two frames
(32 words), which is 200 of 512. The DPU may take up to 3.7 us to react (a round trip of 4.3 us)
before the credits limit the rate. A DPU that follows the credit rule never has a frame dropped for
lack of room, because the receiver sees each read pointer update long before the DPU can act on
the same update.

Dispatch and lane input FIFO
----------------------------

The dispatcher reads two words per core cycle (180 M words/s) against 111.1 M words/s, because one
word per 90 MHz cycle would fall short of 100 M/s. It places at most one operation per lane per
cycle and stops at the first word it cannot place, so a full lane input FIFO blocks every lane.

The dispatcher is a short pipeline, so that no path runs from the receive FIFO through the hash
multiplier into a lane. A pop takes up to two words into a register. The next cycle multiplies the
low 18 bits of both buckets by HASH_MULT, and the cycle after adds the cross terms of the upper five
bits, mixes the product and writes the pair into a queue of four pairs in distributed RAM. The head
pair is issued, in order and at most one operation per lane, into one output register per lane and
one for the error answers. The FIFO is popped only while the pairs already popped and not yet issued
number fewer than four. That count is a register, so the lanes' ready signals never reach the pop. A
pair is popped, hashed and issued in three consecutive cycles, so three pairs are in flight and four
keep two words per cycle moving.

An operation crosses from the dispatcher's output register straight into the write port of the
lane input FIFO and its head register. The lane takes every operation that it is sent, so its
output register holds an operation for one cycle only. Each lane offers a space flag from a
register, and the dispatcher issues from a copy of each flag registered on its own side, so no
path runs from one lane through the issue logic into another. An operation therefore reaches the
lane two cycles after the flag that allowed it. The flag for the next cycle is set only if the
entries held, one for each of the current cycle and the two before it in which the flag was set,
and one for the new operation fit the 32 entries. An entry is held from its write until its
operation passes FT, so the operations that a reject offers again never lose their slots. Pops are
seen a cycle late, and a stream of operations can still fill all 32 entries. The lane checks in simulation that every operation arrives two cycles after
its flag was set, and the dispatcher's bench fails an operation sent without that flag. The
output registers are placed beside their lanes, so the drain's test that the dispatcher is empty
reads a register of its own beside the issue logic. It is set when no pair is held or being popped,
no output register is loaded and no error answer waits, and a pair that waits for a lane's space
keeps it clear (a simulation assertion checks it against the pair count and the output registers).

The input FIFO absorbs bursts on one lane. A frame of 16 descriptors for one bucket arrives at one
per cycle and is served at one per two cycles, which leaves 8 in the FIFO. Thirty-two entries hold
the backlog of four such frames back to back. By Little's law a full FIFO at the hot lane's 30 M/s
(a 20 M/s bucket and its share of the rest) means a wait of 32 / 30 M/s = 1.07 us, already beyond
the hit budget, so a deeper FIFO would only add latency.

Miss table, park list and write-back buffer
-------------------------------------------

All three are sized by Little's law (L = arrival rate x time held) with the 4 us fill budget as the
time held. The write-back buffer is sized as if every miss, sweep misses included, evicted a valid
entry.

.. list-table::
   :header-rows: 1
   :widths: 40 20 15 25

   * - Load per lane
     - Arrival rate
     - Held
     - Entries
   * - Misses, 100 M/s x 15 % / 8
     - 1.875 M/s
     - 4 us
     - 7.5 miss-table entries
   * - Sweep misses, 468,750/s / 8
     - 0.06 M/s
     - 4 us
     - 0.2 miss-table entries
   * - Hot bucket parked during its fill
     - 20 M/s
     - 4 us
     - 80 park slots
   * - Other misses of that lane, 10 M/s x 15 %
     - 1.5 M/s
     - 4 us
     - 6 park slots
   * - Evictions, 1.875 M/s + 0.06 M/s
     - 1.93 M/s
     - 4 us
     - 7.7 write-back entries

The miss table needs 7.7 of its 16 entries, so it covers fills of up to 8.3 us at the rated miss
rate. The park list needs 86 of 128, so a 20 M/s bucket can wait 6.1 us for its fill before the
lane stops. The write-back buffer needs 7.7 of its 16 entries, so it covers writes held for up to
8.3 us.

A miss that waits for a way holds its entry and park slots through the rivals' fills as well as
its own. At the rated fill time of about 1.4 us a 20 M/s bucket then parks about
20 M/s x 2 x 1.4 us = 56 operations, which the 128 slots cover. A miss waits only when all four
ways of its set are reserved or pinned, which the rated load of 7.7 entries spread over 256 sets
makes rare, so the miss table's figure stands. The 56 slots hold at the rated fill time only. At
the 4 us fill budget a bucket that waits through a rival's fill and then its own parks
20 M/s x 8 us = 160 operations, more than the 128 slots, and its first operation takes more than
the 5 us miss budget. The earlier rules, which rejected the miss instead, had the same exposure
(section Known deviations). An entry or slot whose request is still in flight at a core reset
stays unusable until that request completes, the epoch changes or 364 us pass, which can happen
only after a forced drain.

Result FIFO and resend buffer
-----------------------------

A result slot is held from issue until the result leaves for the merge. The hot lane takes
30 M/s and holds an operation for at most the 5 us miss budget, which gives 150 of 256 slots. The
rest covers table reads (five slots each) and the replay burst of a long park chain, which produces
results at up to 45 M/s.

A word leaves a lane through a two-word skid buffer and enters the merge through another, and both
have a registered ready. The merge's ready therefore loads only the lane's output registers, and
the merge picks among its own registers. A word's result slot is released in the cycle after the
word enters the lane's output buffer, whose two words are not among the 256, so the buffer's choice
never reaches the slot count. The merge takes the first word of
a group a cycle after it picks the group, so a table read's words leave a cycle later than a single
word would.

The merge must move up to two words per core cycle into the transmitter's FIFO, either single
words of two lanes or two words of one group, which is 180 M words/s. One word per 90 MHz cycle
falls short of the 100 M results/s of the rated load with the write-done and read words on top.
The transmitter reads one word per tx cycle (125 M words/s), more than the 111.1 M results/s that
the link carries. The FIFO's full flag, which is the merge's ready, is a register. It is set while
either bank has fewer than two free entries, which leaves room for the write of the cycle in which
it is formed and for the write that it then allows.

The transmitter keeps up to 128 numbered frames holding up to 512 payload words, which fit one
EBR. The DPU must end the receive frame that acknowledges a result frame within 2 us of that
frame's end (Policer interface, section Acknowledgement and resend). The ack then reaches the
transmitter at most 2,174 ns after the result frame has left it (30 ns of serialisation, the 2 us,
then 80, 16 and 48 ns to deserialise, check, cross and register beside the framer). Counted from
the start of the first frame, that is 2,198 ns for frames of one result (24 ns each), 2,318 ns
for frames of 16 (144 ns each) and 2,446 ns for frames of 32 (272 ns each).
At most 92 frames, or 9 x 32 = 288 payload words, are then outstanding, so the window never fills
while the DPU meets its deadline. The window lasts shortest for frames of one result,
128 x 24 ns = 3.1 us, 4.6 us for frames of 16 and 4.4 us for frames of 32. With the DPU silent, the
20 us ack timeout resends the window once per timeout, at most 768 words (128 frames of four
results, 6.1 us of traffic).

The header carries the low eight bits of a frame's number. Every frame on the line lies within the
window, between ack + 1 and ack + 128 of the transmitter's ack, and the DPU's own ack is at least
that ack and at most the last frame sent. A frame's number therefore lies within ack - 127 and
ack + 128 of the DPU's ack, 256 values, and its low eight bits name it exactly.

SDRAM bandwidth
---------------

.. list-table::
   :header-rows: 1

   * - Load
     - MB/s
   * - Misses, 100 M/s x 15 % x (16 read + 16 written)
     - 480
   * - Sweep, 8,388,608 x 32 bytes per 17.9 s pass
     - 15
   * - Total, against 2 x 4 bytes x 125 MHz x 70 % = 700
     - 495 (71 %)

Per channel this is 247.5 MB/s, one burst every 8.1 cycles, so the data bus is busy 49.5 % of the
time. A burst holds the data bus for 4 cycles and its bank for longer. Counted from the ACT command,
a read issues READA at cycle 3, returns data at cycles 6 to 9 and frees the bank for the next ACT at
cycle 10 (precharge from cycle 7, tRP 3). A write issues WRITEA with its first beat at cycle 3, ends
its data at cycle 6 and frees the bank at cycle 11 (tWR 2, then tRP 3). Four bursts need 16 bus
cycles while no bank is busy for more than 11, so with requests spread over the banks the bus is
the limit. The command bus carries two commands per burst in four cycles, which meets tRRD.

The losses are bus turnarounds (3 cycles from a write to a read, because of the CAS latency, and 1
from a read to a write), a second burst to a busy bank (6 cycles for a read, 7 for a write) and
refresh (at most 20 cycles every 937, 2.1 %). Batches of two reads and two writes without bank
conflicts already give 16 / 20 x 97.9 % = 78 %. The per-bank queues avoid the conflicts whenever
more than one bank has work, so the 70 % of the requirements holds. With every miss table and
write-back buffer of a channel full, 64 fills and 64 write-backs are queued, and the last waits 512
bus cycles (4.1 us) at full efficiency or 5.9 us at 70 %. That is beyond the rated load, at which
about 30 fills and 31 write-backs are outstanding per channel.

Core reset drain
----------------

The drain of a host core reset must end within 1 ms, or it is forced. Its longest part is the
write-back of the caches, which the two channels carry side by side.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step, per channel
     - Time
   * - Operations held at the request finish, within the miss budget
     - 5 us
   * - 4 lanes x 1,024 entries x 16 bytes = 64 KiB at 350 MB/s (700 MB/s over two channels)
     - 187 us
   * - The same at full bus efficiency, 4,096 bursts x 4 cycles x 8 ns
     - 131 us
   * - One lane's requests, 1,024 at one per two core cycles
     - 22.8 us
   * - One lane's walk with free slots, 256 sets x 6 cycles
     - 17.1 us

The lanes' own limits overlap with the channel's, so a full drain takes about 0.2 ms, a fifth of
the limit. An sdram reset during the drain adds its initialisation of about 0.2 ms and still ends
inside the limit.

Sweep period
------------

2^23 buckets x 192 cycles / 90 MHz = 17.9 s per pass, which is 75 % of the half wrap
2^31 / 90 MHz = 23.9 s and leaves 6.0 s for delays. The requirements' figure of about 11 MB/s is
the least sweep traffic that meets the half wrap exactly (2^23 x 32 bytes / 23.9 s = 11.3 MB/s).
The shorter pass costs 15 MB/s.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Step of a hit
     - ns
   * - Deserialisation and alignment
     - 80
   * - Store and forward of one frame (18 words) and CRC
     - 160
   * - Crossing to the core and dispatch
     - 70
   * - Dispatch pipeline, 3 core cycles
     - 33
   * - Lane pipeline, 12 stages at 90 MHz
     - 133
   * - Lane output register, 1 core cycle
     - 11
   * - Merge input buffer and pick, 2 core cycles
     - 22
   * - Crossing to tx and the skid buffer in front of the framer, up to 7 tx cycles
     - 56
   * - Wait for the frame on the line to end, 17 tx cycles
     - 136
   * - Own result frame up to its CRC word in the line register, 18 tx cycles
     - 144
   * - Serialisation and output
     - 30
   * - Total, against 1,000
     - 875

A frame becomes readable as a whole when its commit record has crossed, so its first descriptor
waits longest, 160 ns from its arrival.

A result word that finds its lane's result FIFO empty skips the FIFO's block RAM, and a single word
goes straight into the lane's output register. The crossing to tx takes two synchroniser stages
and three block RAM and read-ahead registers. The read side compares the synchronised Gray pointer
with its own position in Gray code, so no binary pointer register lies on the path, and the
read-ahead offers a word as soon as it arrives. A result frame starts in the tx cycle after its
first word reaches the framer when the line is free, and otherwise right after the frame on the
line. It takes the words that have reached the framer by then, so a word waits at most for the
frame on the line and its own frame. The payload words are read from the resend buffer a cycle
ahead of their place in the frame. Every word then passes one register and goes into the line
register, beside which the CRC is formed, so the header reaches the line a cycle after its frame
starts. The framer takes a word in every tx cycle, also in the cycle in which a frame starts, and
that word begins the next fill.

The two frame rows are the worst case without a queue, a frame of 16 results (18 words) on the
line and one of its own. A frame takes the words that have reached the framer when it starts, so a
word waits for a further frame only when the next frame is already full as it arrives. At the rated
load frames settle at 8 results and 10 words (section Link rates and frame efficiency), and a
typical hit waits about 20 tx cycles (160 ns) for the two frames rather than the 35 of the table.

A frame carries more than 16 results only when more than 16 were already waiting as the frame
before it started, and then only those, up to 32. With frames of at most 16, those k results would
fill a frame of 16 and one of k - 16, which end k + 4 cycles after the first starts. The single
frame ends after k + 2 cycles, so every word behind it starts sooner. Its first 16 words end up to
k - 16 cycles later than before, but no word of the queue waits longer than its last word would
have with frames of 16. A frame that also took the words arriving while the frame before it is on
the line would break this. A word that found an empty fill behind a long frame could then be joined
by 31 more words, arriving at one per tx cycle, and wait up to 16 cycles (128 ns) longer than with
frames of 16.

A fill holds back the results of the operations parked behind it, and they leave as the lane
replays them, among the results of every other bucket. Section Meter lanes limits the replays of a
chain to 30 M/s while new operations on its bucket park. For a bucket at the arrival limit that
misses, the line then carries these results for as long as the chain replays:

.. list-table::
   :header-rows: 1

   * - Results
     - M/s
   * - The other seven lanes
     - 70
   * - The lane's other buckets
     - 10
   * - The chain's replays
     - 30
   * - Overheads (section Link rates and frame efficiency)
     - 1.0
   * - Total
     - 111.0

That is 99.9 % of the 111.1 M/s of frames of 16, so frames average 2 x 111 / (125 - 111) = 15.9
results, and the next fill is often full when a hit arrives. The queue does not grow past that,
because frames of up to 32 carry 117.6 M/s and drain it at up to 6.6 M/s. A hit that finds the
next fill full waits one more frame of 144 ns, so hits beside the bucket can take up to
875 + 144 = 1,019 ns while a chain replays. The chain shrinks at 30 - 20 = 10 M/s, so it replays for
2.3 to 5.5 us after the fill for the 23 to 55 results of the traced chains. How often a hit meets
that case is measured in the full-length runs (run record Full-length rate runs), and the hit bound
is not shown by this arithmetic. A parked operation's result can meet the same frame, so a miss
whose fill took its whole 4 us budget would take 5,019 ns. At the rated load a fill takes about
1.4 us.

A lane that replays faster makes the queue grow while the chain lasts. At 45 M/s the line would
carry 126 M/s, and the queue would grow by B x (1 - 16.6 / 25) = 0.34 B results for a chain of B,
where 16.6 M/s is the spare of frames of 32 less the overheads. Behind a bucket that also waits for
a way (0.7 to 0.9 us) and then for its fill (1.0 to 1.4 us), B is 34 to 46, and up to 56, so the
queue would grow by 12 to 19 results beyond a full fill, 100 to 160 ns more for a hit.

The results cannot yield to hits in the transmitter, because a result word does not show whether
it came from a replay. The lane's result FIFO holds its words in the order in which operations
reach WR, not in issue order, so a hit already overtakes the operations parked ahead of it and
waits only for replays that executed before it. A replay mark would have to be set at WR, carried
through the merge and the crossing, and kept apart in a second FIFO of the transmitter. It would
also let a hit overtake the replayed results of its own bucket, against the ordering rules of
Policer interface, section Conflicts and ordering.

A hit is an operation whose bucket is in the cache with no fill outstanding. An operation that
parks behind a fill is a miss, even when the tag of its bucket is already in the cache. A miss adds
its fill, for which 4 us of the 5 us miss budget are set aside, so a miss takes at most 4,875 ns
when its result finds room in the next frame.
An unloaded fill takes about 0.3 us (crossings, arbitration and 10 SDRAM cycles from ACT to the
last data beat). Operations parked behind a fill replay at one per three cycles (section Meter
lanes), so the first of them waits longest.

The totals leave out queueing behind other buckets in the receive and lane input FIFOs, which
should be a few cycles at the rated load. They hold for the first descriptor of a frame, which
waits longest for the frame's CRC word. A descriptor k words later waits 8k ns less there, but a
lane executes one bucket's new operations at one per two core cycles (22.2 ns). A burst on one
bucket that leads its frame therefore adds 22.2 - 8 = 14.2 ns for each descriptor after the
first, and the dispatcher, which places one operation per lane per cycle, holds the frame's later
descriptors by up to half a core cycle for each. The burst of 7 of the arrival limit (Policer
interface, section Latency) adds 85 ns, so a hit takes at most 960 ns and a miss 4,960 ns. A frame
of 16 descriptors for one bucket breaks the limit and adds 213 ns, 1,088 ns in all for a hit.
The queueing left out of the table adds to these sums, so the limit was set from the full-length
runs, which measure the whole latency.

Link recovery
-------------

A lost forwarded clock is detected after 1 us without clock activity, and an error storm is seen
within a window of 4,096 words (32.8 us). Training scans 128 delay taps for 80 words each
(82 us), settles each pair at the centre of its widest stable window of at least 16 taps, slips
bits in up to 8 ALIGNWD rounds, deskews the pairs by 0 to 3 cycles on the 1010 nibble and then
needs 256 good pattern words. In simulation the link is ready about 111 us after power-on and
after the clock returns. The DPU sees state training in the next status frame and sends the
training pattern until it reads ready. This stays well inside the 1 ms recovery limit.


Pin plan
========

.. list-table::
   :header-rows: 1

   * - Bank (side)
     - VCCIO
     - Use
     - Pins used
   * - 6 (left, lower)
     - 2.5 V
     - 16 receive pairs and the forwarded clock (PCLKT6_1, H3 and J3)
     - 34 of 48
   * - 3 (right, lower)
     - 2.5 V
     - 8 transmit pairs and the forwarded clock, A/B sites only
     - 18 of 48
   * - 0 (top, left), 7 (left, upper)
     - 3.3 V
     - SDRAM channel A
     - 57 of 64
   * - 1 (top, right), 2 (right, upper)
     - 3.3 V
     - SDRAM channel B, 25 MHz oscillator on C25
     - 58 of 72
   * - 4 (bottom)
     - 3.3 V
     - QSPI (6), reset, interrupt
     - 8 of 14
   * - 8 (bottom, configuration)
     - 3.3 V
     - flash chip select and four data pins
     - 5 of 13

The plan uses 180 pins. The requirements place SDRAM channel B on the bottom side, but the bottom
of the CABGA554 package has only 27 user pins (14 in bank 4 and 13 in bank 8), and a 32-bit SDR
channel needs 57 (32 DQ, 13 address, 2 bank address, 4 DQM, and CS#, RAS#, CAS#, WE#, CKE, CLK).
The package is kept and the placement changed. VCCIO is set per bank, so the lower banks of the left
and right sides belong to the 2.5 V links. The transmitter needs 9 true LVDS output drivers, which
exist only on A/B pairs. Bank 3 has 12 A/B pairs and bank 2 has 8, so the transmitter sits in bank
3. The receiver needs 17 input pairs, and bank 6 holds 24 (12 A/B and 12 C/D), with the forwarded
clock on its PCLK pair. The 3.3 V banks left are the top side and the upper banks of both sides, so
channel A takes the upper-left corner and channel B the upper-right corner. The channels are still
on opposite sides of the die, with the lanes and their multiplier rows between them. The control
and address pins of each channel sit next to its clock pin (C2 in bank 7 for channel A, A24 in
bank 1 for channel B). The flash pins are user I/O after configuration, with the master SPI port
disabled and the configuration banks at 3.3 V. The pin table in Policer interface gives every pin.

Every receive pair, the forwarded clock included, is terminated on the die by the 100 ohm
differential resistor of its input buffer (``DIFFRESISTOR=100`` in the constraint file), and the
board must fit no termination of its own on these 17 pairs. Two resistors in parallel would load
the DPU's drivers with 50 ohm and halve the swing. The device database has the resistor only in the
left and right banks, and bank 6 runs it at VCCIO 2.5 V. ``make test-pins`` fails on any receive
pair without it and on any other port that carries it. The transmit pairs must be terminated at
the DPU.


Floorplan
=========

Each unit is placed inside a rectangle of the die. The rectangles are listed in
``flow/regions.txt``, and ``flow/preplace.py`` runs in nextpnr before placement, gives each logic,
flip-flop, RAM and multiplier cell its region and prints the sites of every region against its
cells. The I/O cells are left at their pins. ``make pnr``, ``make pnr-seeds`` and the
placement-only targets ``make place`` and ``make place-seeds`` all use the regions, and each of them
runs the region check below. The flow keeps nextpnr's static placer, which honours the regions as
far as the HeAP placer does and placed the image in 39 to 42 minutes against 52 to 67.

Coordinates are nextpnr's, with X to the right and Y downwards. The logic grid covers columns 2 to
124 and rows 2 to 93, 123 columns by 85 rows of 8 logic cells each (83,640). Rows 10, 34 and 58 hold
the multipliers and rows 22, 46, 70 and 82 the block RAMs, 26 sites in each half row (columns 4 to
64 and 69 to 120), and columns 65 to 68 have neither. The pins sit around the edge as follows.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Place of the pins
   * - SDRAM channel A
     - top and left
     - columns 0 to 60 of the top edge, rows 0 to 44 of the left edge
   * - SDRAM channel B
     - top and right
     - columns 80 to 126 of the top edge, rows 0 to 44 of the right edge
   * - Receive link
     - left
     - rows 47 to 83
   * - Result link
     - right
     - rows 47 to 83
   * - Host port and flash
     - bottom
     - columns 107 to 116 and 9 to 15

Region sizes
------------

A lane needs about 6,890 logic cells, 19 EBR and 8 MULT18X18D (run record "Meter lane timing and
size, out of context", section Fields by slot and merged read registers). An eighth of the die has
10,455 logic sites, so a lane fills 66 % of it. The architecture's upper quarters hold 20,910
sites each against about 27,500 for four lanes, so the lanes fill both halves from top to bottom
instead. Lanes 0 to 3 take the left half beside channel
A and the receiver, and lanes 4 to 7 the right half beside channel B and the transmitter. Each
half holds the lanes in two columns of two, and the inner lanes meet the dispatcher and the
result merge in the middle.

The table gives each region, the sites inside it and the cells of the netlist of commit 431843f
that it holds (``make synth``). Logic counts the larger of the logic cells and the flip-flops,
and the logic cells include those that a distributed RAM's write port blocks.

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Units
     - Logic sites
     - Logic cells
     - EBR
     - MULT
   * - lane_0
     - 2 to 36
     - 2 to 49
     - lane 0
     - 12,320
     - 7,614 (62 %)
     - 15 of 30
     - 8 of 32
   * - lane_1
     - 30 to 66
     - 2 to 49
     - lane 1
     - 13,024
     - 7,672 (59 %)
     - 15 of 32
     - 8 of 32
   * - lane_2
     - 2 to 36
     - 42 to 93
     - lane 2
     - 13,440
     - 7,638 (57 %)
     - 15 of 45
     - 8 of 16
   * - lane_3
     - 30 to 66
     - 42 to 93
     - lane 3
     - 14,208
     - 7,728 (54 %)
     - 15 of 48
     - 8 of 16
   * - lane_4
     - 90 to 124
     - 2 to 49
     - lane 4
     - 12,320
     - 7,658 (62 %)
     - 15 of 28
     - 8 of 28
   * - lane_5
     - 60 to 96
     - 2 to 49
     - lane 5
     - 13,024
     - 7,750 (60 %)
     - 15 of 32
     - 8 of 30
   * - lane_6
     - 90 to 124
     - 42 to 93
     - lane 6
     - 13,440
     - 7,696 (57 %)
     - 15 of 42
     - 8 of 14
   * - lane_7
     - 60 to 96
     - 42 to 93
     - lane 7
     - 14,208
     - 7,642 (54 %)
     - 15 of 48
     - 8 of 15
   * - sdram_a
     - 2 to 34
     - 2 to 22
     - SDRAM channel A
     - 5,016
     - 1,905 (38 %)
     - 4 of 14
     - 0
   * - sdram_b
     - 92 to 124
     - 2 to 22
     - SDRAM channel B
     - 5,016
     - 1,907 (38 %)
     - 4 of 13
     - 0
   * - receiver
     - 2 to 34
     - 62 to 93
     - descriptor receiver (rx_clk logic)
     - 7,920
     - 2,389 (30 %)
     - 0 of 28
     - 0
   * - transmitter
     - 92 to 124
     - 62 to 93
     - result transmitter, receiver's tx_clk logic
     - 7,920
     - 2,190 (28 %)
     - 3 of 26
     - 0
   * - core
     - 46 to 80
     - 30 to 72
     - dispatch, result merge, sweep, statistics, core_clk logic of both links
     - 10,920
     - 3,408 (31 %)
     - 4 of 30
     - 6 of 28
   * - host
     - 60 to 110
     - 66 to 93
     - QSPI port, flash window
     - 10,608
     - 335 (3 %)
     - 0 of 44
     - 0
   * - profiles_0 to profiles_3
     - 24 to 44 and 84 to 102
     - 16 to 28 and 64 to 76
     - one profile copy each
     - 1,824 to 2,016
     - 10
     - 7 of 9 or 10
     - 0

Every region has at least 30 % more logic sites than its own cells, and each lane about 60 % more,
so a lane that shrinks or grows by a fifth still fits without a new rectangle. The regions overlap
because the whole image leaves no such margin. It needs 73,556 of the 83,640 logic sites (88 %),
and each half (columns 2 to 66 and 60 to 124) holds its four lanes, its SDRAM channel and its link
in about 80 % of its sites. The overlaps are these:

- Neighbouring lanes share 7 columns (30 to 36, 60 to 66 and 90 to 96) and 8 rows (42 to 49), so
  the placer can move the boundary between two lanes.
- The SDRAM channels lie inside the upper outer lanes next to their pins, and the receiver and the
  transmitter inside the lower outer lanes next to theirs.
- The core region covers the inner corners of the four inner lanes, and the host region the lower
  edge of lanes 3 and 7.
- Each profile copy sits on the block RAM row between the two lanes that read it (copy 0 for lanes
  0 and 1, row 22, and so on), inside both lane regions.

A prefix that ends in ``@clock`` in the region file takes only the cells of that clock domain.
The receiver's logic in the tx_clk domain (header mailbox, taken-count synchroniser, drop reports)
therefore sits with the transmitter, and its core_clk logic (the read side of the receive FIFO and
its 4 EBR) with the dispatcher. The transmitter's core_clk logic sits in the core region too.

Lanes 0, 1, 4 and 5 take their multipliers from rows 10 and 34. Lanes 2, 3, 6 and 7 reach only
row 58, which has 14 to 16 sites in each of their rectangles for 8. The dispatcher's 6 multipliers
sit in the core region on row 34 or 58.

Cell groups
-----------

nextpnr places a carry chain, a flip-flop fed from the logic cell of its own slice, and a
distributed RAM with its write port as one group, so a group must lie in one region. A logic cell
is named after a net that it drives, and after flattening that net can belong to another unit (a
lane's write-pointer adder is named after a dispatch signal, for example). The pre-place script
therefore gives a group the region of its flip-flops, RAMs or multipliers, whose names are those of
their registers and memories. A group of logic alone goes with the registers that it feeds, within
three logic levels, and otherwise with its name. Groups that the packer made by itself (carry
feed-ins) follow most of their neighbours. In the netlist of commit 431843f, 3,893 of about 127,000
placed cells go to another region than their name alone gives, the clock-domain prefixes
included. The region of each cell is kept in the placed netlist as the attribute
``PLACEMENT_REGION``.

Copies of shared registers
--------------------------

Synthesis merges flip-flops that have the same inputs. After flattening, the eight lanes hold many
registers driven only by the core reset and the drain's flags (the drain walk's state and dropping
flag, the tag initialisation), and a merged register then feeds all eight lanes across the die.
These inputs therefore come from flip-flops written once for each lane with the ``keep``
attribute, one bit per ``always_ff`` because Yosys drops the attribute when it splits a wider
register, and the lanes' own registers then differ in their inputs. The kept copies are the last
stage of the core reset (one per lane and one per other unit), the drain's flush and drop flags,
the profile hold, each profile copy's write strobe and a second copy of each sweep offer's valid
bit, which sits beside its lane while the engine's own copy stays with the engine. Where the core
keeps a copy for its own logic (the drain flags, the sweep valid bits), that copy is kept too,
because synthesis would otherwise merge it into one of the lanes' copies. The reset synchroniser's own flip-flops are
kept too, so that the synchronisers of the two SDRAM channels stay apart. ``make pack-check`` runs
``scripts/check_copies.py``, which fails when the lanes' copies of these inputs, their drain walk
state, the core's own drain flags and sweep valid bits or the two channels' resets share a
flip-flop in the synthesized netlist. On the netlist of bc116a4, before the copies, it finds every
group of lane copies merged into one flip-flop, and on that of 5814f8e the core's drain flags and
the sweep valid bits merged into the lanes' copies.

Region check
------------

``scripts/placement_report.py --regions flow/regions.txt`` reads the placed or routed netlist and
lists, for each region, its cells, the cells outside it and the farthest of them. It fails when a
unit of the placement report has no region, when a region holds no cell, when a cell whose name
belongs to a region carries no region, or when too many cells lie outside their regions (more than
10 % of a region and more than 5 cells, or 1 % of all). A placement of the flow without regions
fails it on every region.

The allowance is needed because nextpnr 0.11 does not keep every cell in its region. Its final
annealing pass, which both the static and the HeAP placer run, moves a cell into its own region and
puts the cell it displaces on the old place without testing that cell's region. About 0.3 % of the
cells end outside, most within a few tiles of their region and a few more than 30 tiles away. The
report lists the farthest three of each region.

You change the floorplan by editing ``flow/regions.txt``, and ``make place SEED=n`` then places the
image without routing in about 45 minutes and runs the check. The pre-place script stops nextpnr
when a region has fewer sites of any kind than its own cells. The placement-only runs are recorded
in the run record Floorplan regions.


Model-checked rules
===================

The ordering rules of the lane and the messages between lane, miss table, write-back buffer and
SDRAM controller were checked in two Murphi models before the lane RTL was written, and the
pipeline model was later brought in line with the RTL. You run both with ``make model``, which
takes about 12 minutes and is not part of CI. The results, state counts and traces are in the run
record Model checking of the lane protocols.

Rules checked
-------------

The models check that each bucket's data has a single owner, that every token value and previous
timestamp matches a sequential reference, that each bucket's operations execute in arrival order,
that no fill is installed twice, that each sweep offer enters the lane once, and that every state
can still reach the state in which every
operation has completed, which rules out deadlock and livelock. Token counts and timestamps are
abstracted to counters, so the k-th operation on a bucket must find k - 1 and leave k. The rules
under check are those of sections Fate at FT, Victim choice and write-back, Forwarding, Ordering
rules and Issue stalls, the issue priority of section Pipeline, and the epoch rule of section SDRAM
channels.

Every property was also seen to fail on a deliberately broken rule. ``make model`` builds 21 broken
variants of the message model and 31 of the pipeline model and passes only if each fails on its
named property. The pipeline variants are numbered 1 to 32, and number 9 is not used (run record
"Model checking", section Changed lane rules). The models also check that the write-back buffer
never holds two copies of one bucket.

Checks for the changed lane rules
---------------------------------

The pick register, the spacing stall that applies only when both operations execute, the wait for
a way with its claims, the registered tag and data RAM writes, the in-flight flags and the drop
decision at FT (section Meter lanes) were specified after the runs recorded above. The models
check them as follows, on the rules as first written (section Known deviations lists what came
later).

The pipeline model gains PK with its pick rule (a replay only while its entry has more parked
operations than replays in IS, TG and FT, none while PK holds one of the same entry, and IS taking
none while IS holds one), the spacing stall as predicted at issue from the search of the cycle in
which the later operation enters IS, the squash cycle that empties PK and returns every issued
fill, the state waiting for a way with claims that may be due in any step and the hold of a set
after a failed claim, the tag write register with TG's two forwarded writes, and DW with RD's
choice between WR, DW and the RAM. The replay hold to one per three cycles changes only the rate,
so a model that lets a replay wait any number of cycles covers it. Its properties stay those listed
above, with these added or sharpened:

* Two operations that execute on one bucket are never in TG and IS together (token value and
  previous timestamp catch a breach).
* A claim takes only a way that no entry holds and no operation in RD to WR uses (single owner).
* An entry waiting for a way always gets one, and every parked operation completes (all operations
  complete), with four buckets on one set of one or two ways so that every way can be reserved.
  Rivals that keep arriving and hitting must not starve a claim, which reachability alone does not
  show, so the model bounds the number of failed claims of one entry while the set is held.
* Claims that fail again and again must not keep the replays of installed entries out of FT, which
  reachability alone does not show either, because the model may mark an entry due at any step
  and so can always choose a path on which the replays pass. The model therefore fails "replay
  starved" when a second claim passes FT after the last replay while an installed entry has
  parked operations. With one set the model never holds two claims in PK to FT together, so this
  bound is tighter than the lane's bound of three for several sets (section Pick register).
* A replay never meets a freed entry, and an entry is freed only by its last parked operation
  (replay without its miss-table entry).

Broken variants must show that each of these fails: the stall dropped for a new operation behind
a replay that is the last of its chain, the stall predicted from the search of the first cycle of
the operation ahead in IS (with that operation held in IS by its own spacing stall or a table-write
stall while the last replay passes FT), a replay picked while PK holds one of its entry, a fill
picked in the cycle of a reject and not returned, a claim that ignores the pins, claims ranked
below the input, no hold of the set after a failed claim, TG without the older of its two
forwarded tag writes, and RD without DW's code word.

The message model gains the state waiting for a way and a host core reset with a forced drain. The
reset clears the lane's tables and keeps the in-flight flags and their epoch, and a completion of a
request sent before the reset may arrive at any later time, or never, as for a request in the
lane's register or in the channel's core side at the reset. The flags' expiry after 364 us is
modelled as a step that may clear the flags of free entries and slots only once no request sent
before the reset is left in the channel. Its properties gain that a completion never installs or frees anything for an entry or
slot that a new bucket holds (unexpected fill completion, single owner), and that an entry or slot
is not held forever by a lost request (all operations complete). A broken variant without the
flags, one without the expiry and one whose expiry also clears the flags of busy entries and slots
must fail them. Neither model covers the statistics.

Message model
-------------

The message model contains one lane with one cache set, its miss table (2 entries), park list
(3 slots) and write-back buffer (3 slots), the request and completion FIFOs, and the controller
with a bank queue of 3 requests and the SDRAM contents. Its epoch has three bits, as in the RTL.
An sdram reset clears the bank queue, and its release advances the epoch and starts
initialisation. From then on the controller drops every request of another epoch that reaches the
head of the request FIFO, during initialisation too, and a request of the current epoch waits at
the head until initialisation is done. The FIFOs survive the reset, and the lane sees the new epoch
some time later. A completion that the lane does not expect is an error.

.. list-table::
   :header-rows: 1

   * - Target
     - Ways
     - Operations
     - Resets
     - Epoch
     - Reset timing
   * - ``model-message``
     - 1
     - 4
     - 2
     - 3 bits
     - any
   * - ``model-message-5ops``
     - 1
     - 5
     - 1
     - 3 bits
     - any
   * - ``model-message-2way``
     - 2
     - 4
     - 1
     - 3 bits
     - any
   * - ``model-message-wrap``
     - 1
     - 4
     - 3
     - 1 bit
     - spaced

In the first three runs a reset can begin at any time, before the lane has seen the previous epoch
or during initialisation. No epoch number comes back in them, because that takes eight releases.
The wrap run narrows the epoch to one bit, so that every number comes back after two releases, and
spaces the resets instead. A spaced reset begins only after four controller cycles counted from
the moment the lane saw the epoch, in which the purge empties the model's request FIFO, and after
the lane has taken every completion of the old epoch. Without the spacing, a request or a
completion of the old epoch survives two releases and is taken as current.

The RTL needs a similar spacing, and its three bits leave a wide margin. Two host writes of
CONTROL bit 0 take effect at least about 170 ns (20 sdram cycles) apart, because each transfer
takes 14 SCLK cycles (280 ns) and a write takes effect within 10 core cycles. From the second
cycle after a release the purge drops one request every two cycles, at least 8 in such a window,
so a request at the back of the 16-entry request FIFO is dropped within two windows. The core pops
the completion FIFO in every cycle. A stale request of another lane can also reach the FIFO behind
a current request, which the intake register holds during initialisation, and it then survives
one more release. A request therefore survives at most three releases, against the eight that
bring its epoch back. This bound is derived here and is not model-checked.

The model leaves out the following:

- The other lanes of the channel. They use other addresses and meet the lane only through FIFO
  space, and the stale request held behind another lane's current one is not modelled.
- The intake register. A current request waits at the FIFO head instead, where a reset does not
  clear it, so the model allows more than the RTL.
- A write cut short by a reset, which leaves a mixed entry in SDRAM. The model executes a write
  whole or not at all.
- Three resets at three bits (3,782,829 states in 214 s), two ways with two resets (3,430,795
  states in 220 s) and five operations with two resets (4,777,526 states in 265 s). These runs
  of ``formal/murphi/check.sh`` with size overrides, on the working tree of 431843f, come too
  close to the five-minute limit.
- Power-on reset, which clears the epoch and every FIFO.

Pipeline model
--------------

The pipeline model steps the lane one core cycle per rule through IS, TG, FT, RD, EX, AD, DC and WR,
where EX stands for EC, PF and M1 to M3, which are pure delay for the protocol. It contains the
tags and data of one set, the miss table, the park chains, the write-back buffer, the sending of
fills and write-backs, fill returns and write-back completions at any time, the sweep port and the
input FIFO. Victim choice is free among
the legal ways, which covers every replacement policy. It runs 3 buckets with 2 miss-table
entries, 2 park slots and 2 write-back slots, in one-way and two-way sets.

The model leaves out SDRAM epochs, poison, the profile-write hold, the result FIFO reservation and
the limit of the lane input FIFO. It treats table reads as descriptors that change nothing and has
no arithmetic, which the testbench checks against the reference model. A miss makes no trip of its
own to RD. The model copies the victim into the write-back slot at FT and does not model the wait
for the slot to be loaded before its write is sent, nor the request register, the request FIFO and
the controller queue. All its buckets share one set, so the set compare of the table-write stall
always matches. The two-way run in ``make model`` has no sweep
operation. With one it passes in 281 s (``make model-pipeline-2way-sweep``), too close to the
five-minute limit to run every time. The model keeps a sweep offer valid for the step after its
operation passes FT, as the lane reports the take from a register, and broken variant 17, which
lets IS take the offer in that step, fails on a second entry of the offer. Four input operations were not run. The model empties
IS to FT in the step of the reject and offers no input operation in the next step. This matches
the RTL's registered squash, which empties the stages a cycle later but lets nothing in them act,
and its input staging register. The table-write stall was not shown to
be needed, because the model also passes without it as long as RD takes the profile of a table
write in flight, so it stays as a design choice.

Counterexamples and fixes
-------------------------

New requests during a reissue. The plan said only that open requests are sent again in their
original order after an sdram reset. When new requests could go out in between, an older
write-back of a bucket that had been filled from the write-back buffer, updated and evicted again
went out after the newer one, and SDRAM kept the stale entry ("current copy"). New requests now
wait until every marked request has been sent again.

A miss waiting at FT. When a miss without resources held FT, the fill and the replay that would
have freed a victim could not pass it ("all operations complete"). A miss without resources is now
rejected at FT, and the operations in IS to FT are given back to their queues.

Forwarding distance. With only the DC to AD bypass, an operation three stages behind another on
its bucket read the RAM before the older one wrote it and reached AD after the bypass had passed
("token value"). Every operation in RD to AD now takes the tokens of the operation in WR on the
same bucket.

A victim pinned by IS. When the operation in IS pinned its way, a sweep miss and a descriptor in
IS were rejected and issued again in the same order forever ("all operations complete"). Only
operations in RD to WR pin a way.

Order after a give-back. The first model returned given-back operations to the head of their
queue one at a time, so two operations of one bucket came back in reverse order. The model now
numbers input operations on arrival and checks their order at FT ("input order"). The RTL pops its
queues only at FT and was not affected.

Marked requests first. After an sdram reset the lane used to send every marked (reissued) request
ahead of any new one. Once fills waited for pending write-backs, a marked fill waited for a new
write-back that in turn waited for the marked fill, and the two-way message model ended short of
completion ("all operations complete"). The lane development bench hit the same deadlock after an
sdram reset. Marked requests now have no priority.

A fill ahead of a write-back. A fill sent while a write-back of its bucket was still waiting read
the old SDRAM entry ("token value"), and a fill that returned before the write completion of its
bucket left two copies of the bucket in the buffer ("one write-back copy per bucket").

A TG lookup without the same-cycle update from FT fails "single owner" in a variant of the aligned
model.

An old completion after a wrap. With a one-bit epoch and resets spaced only by the purge of the
request FIFO, a fill completion waited in the completion FIFO through two releases and was taken
as current while its fill was pending again ("unexpected fill completion"). A spaced reset now also
waits until the lane has taken every completion of the old epoch. The RTL needs no change, because
the core pops the completion FIFO in every cycle. The trace is ``message_completion_wrap``. The
reset storm of the SDRAM smoke bench (``make sdram-smoke``) and the top-level test
sdram_reset_burst run nine short sdram resets in a row, so that the epoch passes its starting
value again. The bench checks that no completion of an old epoch is taken, and the test checks
every result and the final table against the reference model.

Stale requests during initialisation. When the controller dropped requests of another epoch only
after initialisation, a reset during initialisation kept an old fill in the request FIFO until its
epoch came back, and it executed next to its reissue ("unexpected fill completion"). The purge runs
from the second cycle after the release, as the RTL does. The trace is
``message_no_purge_in_init``, and the reset storm of the SDRAM smoke bench is its test. On a copy
of the controller that drops stale requests only after initialisation, a request queued in the
first window meets its epoch again after the ninth release and completes twice
(``make sdram-smoke-bad``).

A reissued fill ahead of the write-backs. A fill sent again after an epoch change while write-backs
were pending read its bucket from SDRAM before the lost write-back of that bucket was sent again
("token value"). A fill waits for every pending write-back after an epoch change as well.

The traces of these runs are kept as test cases under ``tests/cases/murphi``, and each of them is
one of the broken variants that ``make model`` requires to fail. The lane development bench
(``make lane-ctl-test``) replays the reissue, forwarding-distance, missing-victim, overtaken-claim
and pinned-victim cases as scenarios against the lane RTL and checks every result against the
reference model. In scenario claim_order a simulation assertion fails when a claim takes a way
ahead of an entry of its set that began to wait before it, which it did on every seed while the
lane picked the lowest due entry.

The reissued fill ahead of the write-backs is not yet a test (section Known deviations).

Claims ahead of every replay. With the lane's pick order, a claim ahead of every replay, and a
squashed claim due again at once, the pipeline model fails "replay starved" (pipeline variant 32).
Bucket X takes the only way, Y waits for a way, and X's fill is installed. A new operation on X
finds the park list full and is rejected, and the reject squashes X's first replay behind it. Y's
claim, due again, is picked ahead of that replay after every reject, fails, and the operation on X
is rejected once more. The replays' turn of section Pick register removes the loop. The lane
development bench scenario replay_starve recreates the case on the lane RTL with a full miss table
on three crowded sets. The trace is not kept under ``tests/cases/murphi``, and
``make model-pipeline-breaks`` writes it again for variant 32.


Differences from the architecture
=================================

The design departs from the plan in Policing coprocessor architecture in these points:

1. The DPU acknowledges the last result frame received in unbroken sequence and sets a gap flag,
   and the transmitter resends after 20 us without progress. An ack of the last frame received
   could not show a frame lost before it, and a lost final frame showed no gap at all.
2. Each lane has its own result FIFO with a slot reserved per input operation at issue. Without it a
   long DPU outage filled the result path, stopped the pipelines and with them the sweep.
3. SDRAM requests and completions carry an epoch. After an sdram reset both the original fill and
   its reissue could complete, and the second install could land in a reused miss-table entry.
4. An operation waits at issue behind a table write to the same cache set. The forwarding of
   tokens alone let a descriptor close behind the write use the old profile, and a compare of the
   whole bucket across eight stages cost about 230 logic cells per lane.
5. The primary image sits at flash address 0 and the golden image higher, with a jump command in
   the last page. The device always starts at address 0, so a golden image there left the fallback
   guarding an image that is never updated.
6. Poison is the all-ones token mark stored with a valid code. Two inverted check bits turned back
   into a correctable pattern after one more bit error.
7. A result frame has one header word with the low 8 bits of its number and the low 11 bits of the
   taken count, and only status frames carry the last accepted receive sequence number. A frame of
   16 is then 16 / 18 = 88.9 % efficient, 111.1 M results/s against 100 M/s, and a frame of 32
   carries 117.6 M/s while a queue drains. With the whole fields in two header words and at most
   16 results it carried 105.3 M/s, and the results held back by a fill queued for several
   frames.
8. Credits count receive words, because a table command takes two words.
9. Table writes give the tokens in whole bytes, and a table read returns four extra words.
10. The Hsiao code uses all 56 weight-3, all 56 weight-5 and the 8 weight-7 columns for the
    data bits, because only 56 weight-5 columns exist. Every odd syndrome is then correctable.
11. A hit takes up to 875 ns rather than 680 ns, because a result waits both for the frame in
    progress and for its own frame's CRC word, a result frame is 18 words long, and registers
    separate the lanes from the dispatcher and the merge and the result FIFO from the framer.
12. The result merge and the result FIFO into the tx domain take two words per core cycle. One word
    per 90 MHz cycle is 90 M words/s, less than the 100 M results/s of the rated load.
13. The write-back buffer has 16 entries. At the rated load a lane holds 7.7 write-backs on
    average, and a full buffer of 8 left a miss no place for its victim.
14. Resources are taken only at FT. An operation that cannot get a miss-table entry or a park slot
    is rejected there and given back to its queue with everything behind it in IS and TG. A miss
    that finds no victim way, or no write-back slot for a valid victim, waits in its miss-table
    entry and claims a way later through the pipeline. A stall at issue on resources that FT
    allocates let two misses in consecutive cycles both pass for the last free entry, a miss that
    waited at FT for a victim blocked the fill that would have freed one, and a miss rejected
    until a way freed held the lane's input for up to 0.9 us beside a hot bucket.
15. The receive FIFO's committed pointer reaches the core as commit records through a small
    dual-clock FIFO. A commit moves the pointer by up to 16 words, and a Gray code that changes
    several bits at once can be sampled as a pointer beyond the committed words.
16. The resend window is bounded by 512 payload words and 128 frames rather than 32 frames, and the
    DPU must acknowledge within 2 us. Thirty-two frames of one result each last 1 us, less than an
    ack takes to return.
17. The SDRAM epoch has three bits, the controller discards old-epoch requests as soon as its reset
    is released, and a write completes after its last data beat. Four quick resets brought a
    two-bit epoch back to the value of a request still waiting in the FIFO, and a write that
    completed at its WRITEA command and was then cut short by a reset was never reissued.
18. The result idle word is 0xCCCC_CCCC. The nibble 0101 of 0xC5C5_C5C5 repeats after two bits, so
    the idle word did not fix the bit alignment of the even pairs.
19. Every fill reads SDRAM, and a lane sends a fill only while none of its write-backs waits to be
    sent. A fill served from the write-back buffer had to find the newest of several copies of one
    bucket and keep their writes in creation order, and with that logic each lane took about
    10,400 logic cells and the image did not fit the device. A bucket missed again soon after its
    eviction now costs one more SDRAM read.
20. The receive pairs are terminated on the die, not on the board. The die's resistor sits at the
    input buffer with no stub behind it, it needs no board part on 17 pairs, and only one of the
    two may be fitted.
21. The lanes fill both halves of the die from top to bottom, not only the upper quarters, and the
    lower lanes use the multipliers of row 58. Each lane takes about twice its estimated logic,
    so eight lanes need three quarters of the die (section Floorplan).


Known deviations
================

This build does not yet do the following, although the documents require it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requirement
     - State of this build
   * - Expiry of the in-flight flags after a host core reset
     - Completions that cross a forced drain change nothing in this build (test
       stale_fill_after_forced_drain and lane bench scenario drop_late_fill), and every entry is
       free again 400 us after a core reset that cut requests off (test
       entries_free_after_core_reset). Requests sent after a core reset keep their flags across the
       expiry (test requests_across_flag_expiry, lane bench scenarios flag_expiry and
       expiry_held_epoch). The 364 us expiry rests on the bound derived in section
       Requests in flight. The message model clears the flags of free entries and slots only once no
       request sent before the reset is left, and no test keeps such a request in a channel for longer than an
       initialisation.
   * - LUT budget, routing and timing closure
     - With the revised meter lane (about 8,000 cells each) the whole design packs into 80,727 of
       the device's 83,640 logic cells (96.5 %, commit 203bf81), too full to place inside the
       floorplan regions, so it has not been placed and routed. With the lane before it the design
       packed into 74,103 cells (88.6 %, commit c654947, run record "Seventh full place and
       route", no seed routed), against the customer's figure of about 47,900 LUTs. The best routed
       core clock was 71.36 MHz against 90, from the first place and route at 88 % (run record
       "First full place and route") before the copies of section Copies of shared registers and
       the registered hand-offs, and 86.10 MHz with them (commit 60c1328, one seed of four routed),
       with every other clock met. The critical path then lies inside a lane, from FT's replay
       marks through the replay pick into IS (run record "Fifth full place and route, and the
       registers that crossed the die").
   * - Hit latency of 1 us at full load
     - Met under uniform traffic at 100 M/s, and beside a bucket held to the arrival limit of the
       interface while it stays cached. Missed in the lane of such a bucket when it misses every
       10 us, because four rivals in its cache set take the ways. Hits then reach 1,178 ns in its
       lane with a burst of 7 leading a frame of 16 and 3 or 4 in each later frame, and 1,024 ns
       with bursts of 7 every 360 ns, while the other lanes keep them within 993 ns. A bucket at 20 M/s with the same rivals
       (``full_hot_bucket``) gives 1,089 ns in its lane. Misses in these runs take at most
       3,546 ns. The figures come from the full-length runs of commit 7d37505 (run record
       "Full-length rate runs", section Round 8), and section A bucket at 20 M/s beside a miss
       gives the arithmetic.
   * - Miss behind a fully reserved set at the fill budget
     - A bucket at 20 M/s whose set has all four ways reserved by rivals waits through a rival's fill
       and then its own. At the 4 us fill budget it needs 160 park slots, against 128, and its first
       operation exceeds the 5 us miss budget (section Miss table, park list and write-back
       buffer). At the rated fill time of about 1.4 us it needs 56. Once the park list is full, the
       bucket is answered at about 11 M/s for as long as it keeps arriving at 20 M/s, and the
       lane's input FIFO stays full (section A bucket at 20 M/s beside a miss).
   * - Model check of the meter lane rules of this document
     - Both protocol models follow the revised rules (run record "Model checking", section Revised
       lane rules), and the lane picks a claim only for the entry that began to wait first on its
       set, as the pipeline model does. The pipeline model has one cache set, so the lane's count of
       the entries waiting ahead on each set, and the vector of waiting entries carried from IS to
       FT, are checked only by the lane's simulation assertions. The message model keeps no order
       among waiting entries. The pipeline model follows the pick order of section Pick register
       (run record "Model checking", section Replays behind failing claims). With one set it stands
       for the claims of waiting entries on other sets only through due marks at any step, and it
       never holds claims of several sets in PK to FT together. The bound of three claims between
       two replays that such claims reach (section Pick register) is checked by the lane's
       simulation assertion and the lane bench scenarios, replay_starve among them, not by the
       model.
   * - A test for every counterexample of the models
     - The reissued fill ahead of the write-backs (trace ``message_reissued_fill_first``) is not
       yet a test. It needs a lane development bench scenario with an sdram reset between a
       write-back and the fill of its bucket.

The top-level tests do not run a whole-table bulk initialisation, which would take about 0.32 s
of simulated time. They mark the table valid through the host port over the all-zero entries of
the testbench's SDRAM, which are valid codewords. Test bulk_init_range initialises 4,096 buckets
and the full-length run full_bulk_init 65,536, and whole-table initialisations run in the sweep
engine's own bench at an index width of 10 bits.
