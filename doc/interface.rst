=================
Policer interface
=================

The coprocessor talks to the DPU over two source-synchronous LVDS links, drives two SDR SDRAM
devices, serves the host on a QSPI port and reads and writes its own configuration flash. This
document gives everything seen at those pins and in the registers, in enough detail to write a
testbench from it. The design behind it is described in the Policer specification.


Ports
=====

The top-level module is ``policer_top``. Only the P side of each LVDS pair is a port, and the
tools place the N pin of the same pair.

.. list-table::
   :header-rows: 1
   :widths: 26 8 7 12 9 38

   * - Port
     - Dir
     - Width
     - I/O standard
     - Bank
     - Function
   * - osc_25m
     - in
     - 1
     - LVCMOS33
     - 2
     - 25 MHz board oscillator on a PLL input pin
   * - rst_n
     - in
     - 1
     - LVCMOS33
     - 4
     - power-on reset, active low, asynchronous
   * - irq_n
     - out
     - 1
     - LVCMOS33
     - 4
     - interrupt, open drain, driven low while an enabled interrupt is pending and released
       otherwise, needs a pull-up on the board
   * - rx_clk_p
     - in
     - 1
     - LVDS
     - 6
     - forwarded 250 MHz clock from the DPU
   * - rx_data_p
     - in
     - 16
     - LVDS
     - 6
     - receive pairs, pair p carries word bits 4p+3 to 4p
   * - tx_clk_p
     - out
     - 1
     - LVDS
     - 3
     - forwarded 250 MHz clock to the DPU
   * - tx_data_p
     - out
     - 8
     - LVDS
     - 3
     - result pairs, pair p carries word bits 4p+3 to 4p
   * - sda_clk
     - out
     - 1
     - LVCMOS33
     - 0, 7
     - channel A clock, 125 MHz, phase-shifted
   * - sda_cke, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n
     - out
     - 1 each
     - LVCMOS33
     - 0, 7
     - channel A control
   * - sda_ba
     - out
     - 2
     - LVCMOS33
     - 0, 7
     - channel A bank address
   * - sda_a
     - out
     - 13
     - LVCMOS33
     - 0, 7
     - channel A address
   * - sda_dqm
     - out
     - 4
     - LVCMOS33
     - 0, 7
     - channel A byte masks, 0 on every beat and high during an sdram reset
   * - sda_dq
     - inout
     - 32
     - LVCMOS33
     - 0, 7
     - channel A data
   * - sdb_clk, sdb_cke, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, sdb_ba, sdb_a, sdb_dqm, sdb_dq
     - as channel A
     - as channel A
     - LVCMOS33
     - 1, 2
     - channel B, same widths and use as channel A
   * - qspi_sclk
     - in
     - 1
     - LVCMOS33
     - 4
     - host clock, up to 50 MHz
   * - qspi_cs_n
     - in
     - 1
     - LVCMOS33
     - 4
     - host chip select, active low
   * - qspi_io
     - inout
     - 4
     - LVCMOS33
     - 4
     - host data
   * - flash_cs_n
     - out
     - 1
     - LVCMOS33
     - 8
     - configuration flash chip select (CSSPIN)
   * - flash_io
     - inout
     - 4
     - LVCMOS33
     - 8
     - configuration flash data D0 to D3 (MOSI, MISO, WP#, HOLD#)

The flash clock has no port. It leaves on the dedicated CCLK pin through the USRMCLK primitive.
The ports use 180 pins. Every receive pair is terminated on the die, so the board fits no
termination on these pairs (section Pin table, Board notes).

Pin table
---------

The pin table is generated from the constraint file and lists both pins of every pair with its
A/B or C/D site.

.. include:: pin_table.rst


Link signalling
===============

Both links move one word per 125 MHz word cycle. The forwarded clock runs at 250 MHz and data
changes on both of its edges, so each pair carries four bits per word at 500 Mb/s. Pair p carries
bits 4p+3 to 4p of the word, and bit 4p+3 is sent first.

The DPU's forwarded receive clock may have any fixed phase to its data, because the receiver
searches the eye of every pair. The transmitter forwards its clock through the same ODDRX2F
gearbox as the data, sending the pattern 1010, and delays it by 40 DELAYG taps (about 1 ns at an
assumed 25 ps per tap, half a bit), so its edges are centred in the data bits. The result link has no training pattern. The DPU finds the bit alignment of each pair
on the idle word 0xCCCC_CCCC, in which every pair carries the nibble 1100 (first bit on the left).
The four rotations of 1100 all differ, so only one alignment matches. The DPU then keeps the word
alignment at which frames pass their CRC.

The oscillator is assumed to be within 100 ppm. Offsets between the two ends of a link are covered
by the credits, the acknowledgements and the rate margins.


Receive link
============

Receive words
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Word
     - Value
   * - Idle
     - 0xC5C5_C5C5_C5C5_C5C5
   * - Training, word 0 of 8
     - 0xAAAA_AAAA_AAAA_AAAA
   * - Training, words 1 to 7 of 8
     - 0xCCCC_CCCC_CCCC_CCCC
   * - Frame header
     - bits 63:56 are the marker 0xA7

Outside a frame the receiver skips idle and training words. It skips any other word without the
marker as well, and counts each run of such words as one framing error. Frames may follow each
other without idle words. Bit 63 of every payload word is 0, so a payload word is never taken for a
header while the receiver hunts for a frame.

Receive frames
--------------

A frame is a header word, 0 to 16 payload words and a CRC word.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Header field
   * - 63:56
     - marker 0xA7
   * - 55:53
     - type: 0 descriptors, 1 table commands, 2 ack only, 3 to 7 reserved
   * - 52:48
     - payload word count, 0 to 16
   * - 47:32
     - frame sequence number
   * - 31:16
     - result ack, the last numbered result frame received in unbroken sequence (0xFFFF before the
       first)
   * - 15
     - result gap flag
   * - 14:0
     - reserved, send 0

Every frame takes the next sequence number, ack-only frames included, starting from 0 after
power-on. A table-command frame has an even count, and an ack-only frame has count 0. A header
with a count above 16, an odd command count or a nonzero ack-only count is not taken as a header,
and a frame of a reserved type is read up to its CRC word and dropped. Both count as framing
errors, and neither takes a sequence number. A rejected header and the words after it up to the
next header count as one framing error.

The CRC word carries the CRC in bits 31:0 and its complement in bits 63:32, and the receiver
compares all 64 bits. The CRC is CRC-32C
(Castagnoli, polynomial 0x1EDC6F41, reflected input and output, initial value 0xFFFFFFFF, final
XOR 0xFFFFFFFF) over the header and payload words. Each word is fed as eight bytes, bits 7:0
first. The check value of the ASCII string 123456789 is 0xE3069283.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame
     - Words
   * - Ack only, sequence 0, ack 0xFFFF, no gap
     - 0xA740_0000_FFFF_0000, 0xEB92_1AA3_146D_E55C
   * - One descriptor, sequence 1, ack 0xFFFF (bucket 1, 1,500 bytes, green, tag 0x00ABCD)
     - 0xA701_0001_FFFF_0000, 0x0055_E682_EE00_0001, 0xBD77_65EF_4288_9A10

Descriptor word
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 22:0
     - bucket index
   * - 36:23
     - length in bytes, 0 to 16,383
   * - 38:37
     - pre-color: 0 green, 1 yellow, 2 red, 3 reserved and treated as red
   * - 62:39
     - tag, returned unchanged in the result
   * - 63
     - reserved, send 0

Table command words
-------------------

A command takes two words and is one operation.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Word
     - Bits
     - Field
   * - 0
     - 22:0
     - bucket index
   * - 0
     - 36:23
     - reserved, send 0
   * - 0
     - 38:37
     - opcode: 0 write entry, 1 read entry, 2 and 3 reserved
   * - 0
     - 62:39
     - tag
   * - 1
     - 22:0
     - committed tokens in whole bytes (write)
   * - 1
     - 45:23
     - peak tokens in whole bytes (write)
   * - 1
     - 55:46
     - profile index (write)
   * - 1
     - 63:56
     - reserved, send 0

Word 1 of a read is ignored. A write sets the fraction bits to zero, the last visit to the
operation's timestamp, and clears the poison mark. The tokens are stored as given, even above the
burst size of the profile.

A command with a reserved opcode, and a word 0 that is not followed by its word 1 in the same
frame, is answered by the dispatcher with the word 0x1600_0000 plus the tag (kind 1, status table
error, color red) and never reaches a lane. A word 1 without its word 0 is dropped unanswered.

Acceptance
----------

A frame is accepted when all of these hold:

* its CRC is good and it has no framing error,
* its sequence number is the expected one or ahead of it by 1 to 32,767 (modulo 2^16),
* the receive FIFO has room for its whole payload,
* the commit-record queue has room, if the frame has a payload,
* the drop-report queue has room, if the frame is ahead of the expected number.

Each of the two queues holds 15 entries.

Acceptance is the moment the frame's words are committed to the receive FIFO. The expected number
then becomes the frame's number plus one. A frame ahead of the expected number also produces a
drop report for the range from the expected number to its own number minus one. A frame behind
the expected number is a duplicate. It is discarded and counted, and it is not reported. A frame
that fails any other condition is dropped whole and becomes part of the next reported range. The
ack fields of every frame with a good CRC are used, even when its payload is dropped or it is a
duplicate.

The expected number is 0 at power-on, and the last accepted number and the result ack that the
transmitter reports start at 0xFFFF. The expected number, the committed write pointer and the
accepted word count are cleared only at power-on. A retrain or a lost clock therefore keeps every accepted word, and the first good frame
after the link is ready reports the frames lost in between.

Credits
-------

Credits count payload words, not descriptors, so a table command costs two. Every result-frame
header carries ``taken``, the count modulo 2^11 of words the core has read from the receive FIFO.
Let ``sent`` be the count modulo 2^11 of payload words the DPU has sent in frames not reported as
dropped. The DPU may send a frame of n payload words when ``(sent + n - taken) mod 2^11 <= 512``.
Ack-only frames need no credit. A frame in a reported range gives its words back, and the DPU may
send those descriptors again in new frames. A DPU that follows this rule never has a frame dropped
for lack of room.

When the DPU has nothing to send, it sends an ack-only frame at least every 1 us, so that its acks
keep the transmitter moving and a gap at the end of a burst is reported.

Training and link states
------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Value
     - State
     - Meaning
   * - 0
     - training
     - the receiver is searching for the eye and alignment, and no frame is accepted
   * - 1
     - ready
     - frames are accepted
   * - 2
     - down
     - the forwarded clock is lost
   * - 3
     - reserved
     -

The state is reported in every result-frame header. The DPU sends the training pattern (one word
0xAAAA_AAAA_AAAA_AAAA, then seven words 0xCCCC_CCCC_CCCC_CCCC, repeated) whenever the state it
reads is not ready. Each pair first
scans its delay taps for the widest window in which the pattern is sampled stably and settles at
its centre. It then slips bits until every nibble it sees is 1100 or 1010 and both occur, and is
delayed by 0 to 3 whole word cycles so that the 1010 nibble lines up on all 16 pairs. The link is
ready when all pairs agree for 256 consecutive words, and framing starts with the next word.

The receiver retrains after power-on, after the forwarded clock returns, on a host retrain request
and after more than 16 CRC or framing errors in any window of 4,096 words. The clock counts as lost
after 1 us without activity, and the rx domain is reset from the third rx_clk edge after it
returns, so a frame cut by the loss can count as a CRC or framing error.


Result link
===========

Result frames
-------------

A result frame is a header word, 1 to 32 payload words and a CRC word. Idle words (0xCCCC_CCCC)
fill the time between frames. The CRC word is CRC-32C as on the receive link, over the header and
the payload, each word fed as four bytes with bits 7:0 first.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Header field
   * - 31:28
     - marker 0xA
   * - 27:26
     - type: 0 results, 1 drop report, 2 status, 3 reserved
   * - 25:24
     - link state
   * - 23:19
     - payload count minus one (1 to 32 words, always 0 for status)
   * - 18:11
     - frame number, bits 7:0
   * - 10:0
     - taken, bits 10:0

Result and drop-report frames are numbered, from 0 after power-on, and are kept for resend. The
header carries the low eight bits of the number, and you extend them to 16 bits against your own
ack, the last numbered frame that you took (section Acknowledgement and resend). At most 128
frames are outstanding, so a frame's number lies between ack - 127 and ack + 128. If d is the
header's number minus the low eight bits of the ack, modulo 256, the frame is number ack + d for d
up to 128 and ack + d - 256 otherwise. The taken count needs only 11 bits, because it never falls
more than 512 words behind what you have sent (section Credits).

A status frame has one payload word, which is not numbered and not kept. It carries the last
accepted receive sequence number in bits 31:16 (0xFFFF before the first) and zero in bits 15:0. Its
header repeats the number of the last numbered frame sent (0xFF before the first), so that you can
see a lost final frame. The first status frame after power-on in state training, before any
numbered frame, is 0xA807_F800, 0xFFFF_0000, 0xD466_DFA9.

A results frame starts as soon as the link is free and a result word waits. It carries the words
waiting when it starts, up to 16, and never splits a table-read group of five words. Words that
arrive while a frame is on the line wait for the next frame, so frames grow with the backlog and a
frame never waits for more words. At the rated load they settle at about 8 words. When more than 16
words were already waiting as the frame before it started, a frame carries all of those words, up
to 32, and none that arrived later. Drop-report frames go out as soon as a range waits and carry up
to 16 ranges. Status frames are sent when no frame has started for 64 word cycles (512 ns) and at
once after a change of the link state.

At the rated load frames follow each other without idle words, so you find the start of a frame
from the end of the frame before it. After a frame fails its CRC, or a word between frames is
neither idle nor a header, you lose that boundary. You then take every following word with marker
0xA, a type from 0 to 2 and a legal count as a candidate header, follow each candidate to its CRC
word, and keep the first whose CRC passes. The next frame starts after its CRC word. Candidates
that start inside the frame you keep are dropped. Unless further words are corrupted, this finds
the boundary again within 68 words of the word at which it was lost, idle words not counted,
because the next intact header follows within 34 words and its CRC word within another 34.

Result words
------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 23:0
     - tag of the descriptor or command
   * - 25:24
     - color: 0 green, 1 yellow, 2 red
   * - 27:26
     - status: 0 ok, 1 table error, 2 dropped, 3 reserved
   * - 31:28
     - kind: 0 descriptor result, 1 table write done, 2 table read, 3 to 15 reserved

.. list-table::
   :header-rows: 1
   :widths: 40 8 12 15 25

   * - Operation
     - Kind
     - Color
     - Status
     - Words that follow
   * - descriptor, metered
     - 0
     - decision
     - ok
     -
   * - descriptor on a poisoned entry, a reserved profile mode or an invalid table
     - 0
     - red
     - table error
     -
   * - table write
     - 1
     - 0
     - ok
     -
   * - command with a reserved opcode, word 0 without word 1, or a table write on an invalid
       table
     - 1
     - red
     - table error
     -
   * - table read
     - 2
     - 0
     - ok, or table error on a poisoned entry
     - four data words
   * - table read on an invalid table
     - 2
     - 0
     - table error
     - four zero words
   * - any operation discarded by a forced core reset
     - its own
     - red
     - dropped
     - four zero words for a read

The data words of a table read are bits 31:0, 63:32, 95:64 and 127:96 of the entry, in that order,
with the check bits replaced by zero. A poisoned entry shows both token fields as all ones. The
color of kinds 1 and 2 carries no decision and the DPU should ignore it, but the values above are
exact so that a testbench can compare whole words.

When status dropped is used, and what a reset through rst_n leaves unanswered, is given in Policer
specification, section Resets.

Drop reports
------------

Each payload word of a drop-report frame names one range of receive frames that were not
accepted, with the first sequence number in bits 31:16 and the last in bits 15:0. A range may wrap
from 0xFFFF to 0. Every descriptor and command in those frames was discarded and will never be
answered, and the DPU may send them again in new frames.

Acknowledgement and resend
--------------------------

The DPU acknowledges in every receive-frame header. The ack is the 16-bit number of the last
numbered frame it received in unbroken sequence with a good CRC, extended from the header's eight
bits as section Result frames describes. The DPU takes numbered frames only in that order,
and it discards a numbered frame whose number it already has or that arrives after a missing one.
It sets the gap flag when a numbered frame is missing or corrupted, or when a status frame names a
frame that it has not received, and it clears the flag when its ack advances.

The DPU must acknowledge every numbered frame within 2 us. A receive frame whose ack covers the
numbered frame must end at the DPU's pins no later than 2 us after the CRC word of the numbered
frame arrived there, unless an earlier numbered frame is still missing. The ack-only frames of
section Credits let the DPU meet this when it has no descriptors to send.

The transmitter keeps every numbered frame until it is acknowledged, at most 128 frames holding at
most 512 payload words, and frees every frame up to the ack. An ack that names no outstanding frame
changes nothing. The transmitter resends every outstanding frame in order, starting at ack + 1, when
either of these occurs:

* a header arrives with the gap flag set, and its ack differs from the ack at the start of the
  previous gap-triggered resend or that resend finished more than 2 us ago,
* frames are outstanding and the ack has not advanced for 20 us.

A resent frame keeps its sequence number and payload, and carries fresh header fields and a new
CRC. No other frame starts until a resend has finished. A tx reset cuts the frame on the line, so
the DPU sees a bad CRC, and sends idle words until its release. The transmitter then starts with a
resend from ack + 1. A new numbered frame starts only if the outstanding frames, the new one
included, stay within 128 frames and 512 payload words. Until then the transmitter takes no new
results, which back-pressures the lanes and in the end the DPU. A DPU that meets the 2 us deadline
never causes this.

DPU behaviour
-------------

The testbench's DPU model behaves as follows, and a DPU must do the same:

* It finds the bit alignment of each of the eight result pairs on whole idle words, then keeps the
  word alignment at which frames pass their CRC.
* It extends the eight-bit number of every result and status header against its own ack before it
  compares the number, and it compares credits modulo 2^11.
* It finds frame boundaries again after a failed CRC by the candidate headers of section Result
  frames.
* It sends the descriptors and commands of a reported drop range again in new frames under new
  tags, and it counts the old tags as dropped.
* It counts credits in payload words only, headers, CRC words and ack-only frames excluded.
* After a reset through rst_n it restarts its own sequence numbers at 0, expects result frames from
  0 and counts every unanswered operation as dropped, because the reset answers nothing.


Latency
=======

Latency is measured from a descriptor word at the receive pins to the CRC word of the result frame
that carries its result at the transmit pins. An operation is a hit when its bucket is in its
lane's cache and no fill of the bucket is outstanding. Every other operation is a miss, including
one that parks behind the fill of an earlier operation on its bucket.

At the rated load a hit takes at most 1 us and a miss at most 5 us, as long as the DPU meets its
credit rule and ack deadline and the descriptors of each bucket keep to this arrival limit:

* In any interval of length T, one bucket receives at most 7 + T x 20 M/s descriptors, a rate of
  20 M/s with a burst of 7.

A frame is released to the core as a whole, so for this limit every descriptor of a frame arrives
with the frame's CRC word. A lane executes the new operations of one bucket at one per two core
cycles (22.2 ns, 45 M/s), while the frame brings them one word (8 ns) apart, so each descriptor of
a burst that leads its frame takes 14.2 ns longer from its own word at the pins to FT than the one
before it. A burst of 7 adds 6 x 14.2 ns = 85 ns to the 875 ns hit path of Policer
specification, section Latency. Because 20 M/s is below the 45 M/s at which the lane serves one
bucket, the queue of a burst drains before the limit allows another. A frame of 16 descriptors
for one bucket breaks the limit, and its last descriptor can take a hit to about 1.16 us.

The hit limit is met at this arrival limit only while the bucket stays in its lane's cache. The
full-length runs (run record Full-length rate runs, round 8) held a bucket to the limit at the pins,
at 19.95 M/s with a burst of 7 leading a frame and at 19.44 M/s in bursts of 7 every 360 ns, and
kept every hit within 954 ns, while bursts of 8 every 480 ns reached 1.02 us. When the bucket misses
every 10 us, because four rivals in its cache set take the ways, hits in its lane can take more
than 1 us, which is a known miss of the design. Policer specification, section Known deviations,
row Hit latency of 1 us at full load, gives the measured figures.

The results of operations parked behind a fill leave in the order in which their lane executes
them, among the results of every other bucket. The result link carries 111.1 M results/s in frames
of 16 and up to 117.6 M/s in frames of 32 while results wait, so the results held back by a fill
queue in the transmitter only while the lanes release them faster than that. Policer
specification, section Latency, derives the queue for a bucket at the arrival limit, and the
full-length runs measure it.


Host port
=========

Protocol
--------

The port runs in SPI mode 0 with every phase on the four IO lines. SCLK idles low, each IO line is
sampled on the rising edge and changes after the falling edge, and IO3 carries the most significant
bit of each nibble. A transfer starts when CS# falls.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Phase
     - Clocks
     - Content
   * - command
     - 2
     - 0x02 write or 0x0B read
   * - address
     - 4
     - 16-bit word address
   * - turnaround (read only)
     - 4
     - IO released by both sides
   * - data
     - 8 per word
     - 32-bit words, most significant nibble first, address incremented after each word

CS# high ends the transfer, and a word cut short is discarded. Any other command byte is ignored
until CS# rises, and the port keeps IO released. A read returns the value captured at the end of
the address phase, and each further word is captured while the one before it is shifted out. The
port therefore also captures the word after the last one that the host reads. A word counts as
read only when its last nibble has been clocked out, so that extra capture restarts no peak
register (section Counters). A write takes
effect in the core domain within 10 core cycles (111 ns) after the rising edge that completes its
word. While the core is in reset, writes are dropped and a read returns the last value captured
before the reset. Writes to read-only or unmapped addresses are ignored, and unmapped addresses
read as zero.

The port ignores a transfer in which power-on reset is asserted at any rising SCLK edge, and it
takes every transfer whose rising edges all come after power-on reset. A transfer that is already
running when power-on reset ends is therefore ignored, and the next one is taken. An ignored
transfer leaves IO released. A read that power-on reset meets partway releases IO at the first
falling SCLK edge after a rising edge that sees the reset.

Register map
------------

Power-on reset sets every register to its reset value. A core reset leaves the registers as they
are, except those of the flash window (section Flash access). RW registers reset to zero except
INIT_COUNT and FLASH_BUFFER, whose contents are undefined after power-on. Bits not listed read as
zero.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x504F_4C43
   * - 0x0001
     - VERSION
     - RO
     - 0x0001_0000
   * - 0x0002
     - STATUS
     - RO
     - bits 1:0 link state, 2 golden image running, 3 both PLLs locked (the only sign of a later
       loss of lock), 4 channel A initialised, 5 channel B initialised, 6 table valid, 7 bulk
       initialisation running, 8 core reset in progress, 9 last core reset forced
   * - 0x0003
     - CONTROL
     - RW
     - bit 0 sdram reset (held while 1), 1 tx reset (held while 1), 2 retrain the receive link
       (pulse), 3 core reset request (pulse), 4 bulk initialisation start (pulse), 5 mark the table
       valid (pulse). Pulse bits act once per write in which they are 1 and read as 0.
   * - 0x0004
     - TIME_LOW
     - RO
     - bits 31:0 of the core cycle counter. The read also captures bits 63:32.
   * - 0x0005
     - TIME_HIGH
     - RO
     - bits 63:32 of the core cycle counter (section Counters gives how a pair reads)
   * - 0x0006
     - IRQ_STATUS
     - RW1C
     - bit 0 link state changed, 1 uncorrectable ECC error, 2 core reset forced, 3 bulk
       initialisation done, 4 SDRAM initialisation done
   * - 0x0007
     - IRQ_ENABLE
     - RW
     - bits 4:0, one enable per IRQ_STATUS bit
   * - 0x0008
     - INIT_COMMITTED
     - RW
     - bits 22:0 committed bytes for bulk initialisation
   * - 0x0009
     - INIT_PEAK
     - RW
     - bits 22:0 peak bytes for bulk initialisation
   * - 0x000A
     - INIT_PROFILE
     - RW
     - bits 9:0 profile index for bulk initialisation
   * - 0x000B
     - INIT_FIRST
     - RW
     - bits 22:0 first bucket of a bulk initialisation
   * - 0x000C
     - INIT_COUNT
     - RW
     - bits 23:0 number of buckets of a bulk initialisation, reset value 0x0080_0000 (the whole
       table)
   * - 0x0010
     - PROFILE_INDEX
     - RW
     - bits 9:0
   * - 0x0011
     - PROFILE_CIR
     - RW
     - CIR in bytes per core cycle, unsigned 16.16
   * - 0x0012
     - PROFILE_PIR
     - RW
     - PIR in bytes per core cycle, unsigned 16.16
   * - 0x0013
     - PROFILE_CBS
     - RW
     - bits 22:0 CBS in bytes, bits 25:24 mode
   * - 0x0014
     - PROFILE_PBS
     - RW
     - bits 22:0 PBS in bytes
   * - 0x0015
     - PROFILE_COMMIT
     - WO
     - any write stores the five fields above into profile PROFILE_INDEX
   * - 0x0020
     - FLASH_ADDRESS
     - RW
     - bits 23:0 flash byte address
   * - 0x0021
     - FLASH_COMMAND
     - WO
     - bits 7:0 flash opcode, 8 send the address, 15:9 data words (0 to 64), 16 direction
       (1 writes the buffer to the flash, 0 reads into it). A write starts the command unless it
       is refused (section Flash access). Reads as zero.
   * - 0x0022
     - FLASH_STATUS
     - RO
     - bit 0 busy, 1 last command refused, 2 protection confirmed
   * - 0x0040 to 0x007F
     - FLASH_BUFFER
     - RW
     - 64 words (one 256-byte page), byte 0 in bits 7:0 of the first word
   * - 0x0100 to 0x01FF
     - counters
     - RO
     - see section Counters

The profile registers hold the window, not the table, and read back what was written to them.
No reset clears the profile table, so its contents are undefined after power-on, and every profile
must be written before an operation uses it. Every profile write takes effect for the operations
that issue after it (Policer specification, section Profile writes).

TIME is read as a low word followed by a high word, as the counters are (section Counters). The
core cycle counter counts core_clk cycles from power-on
reset and is cleared only by it. Its bits 31:0 are the timestamp that the lanes use.

Table valid and bulk initialisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After power-on reset the table is invalid (STATUS bit 6 is 0). The core then still reads the
receive FIFO, but it answers every operation with status table error (section Result words)
without passing it to a lane, so neither SDRAM nor the cache is touched, table writes included.
The sweep makes no visits while the table is invalid. The table becomes valid in one of two ways.

A bulk initialisation writes a range of entries through the lanes. You write INIT_COMMITTED,
INIT_PEAK, INIT_PROFILE, INIT_FIRST and INIT_COUNT and then set CONTROL bit 4. The range starts at
bucket INIT_FIRST and holds INIT_COUNT buckets, wrapping from 0x7F_FFFF to 0. A count of 0x80_0000
or more covers the whole table, and a count of 0 writes nothing. Every entry of the range gets the
committed and peak tokens in whole bytes, the profile index, the timestamp of its write as last
visit and no poison mark, exactly as a table write leaves it. The registers are taken at the
start, so later writes to them do not change a run. Within 10 core cycles of the write, STATUS bit
7 is set and intake closes, so descriptors wait in the receive FIFO and the credits hold the DPU
back. The sweep pauses. When every lane has taken its last write, bit 7 clears, IRQ_STATUS bit 3
is set and intake opens. A run over the whole table clears STATUS bit 6 at its start and sets it
at its end, and it takes about 0.4 s. A run over a smaller range leaves bit 6 as it was.

CONTROL bit 5 marks the table valid at once, without writing anything. Use it when the SDRAM
already holds a table that you trust, or when you write every bucket that you will use by table
writes before any descriptor or read on it, or after a range initialisation that covers every
bucket you use. The testbench starts its tests this way from the all-zero table of its SDRAM
model, because an all-zero entry is a valid codeword (zero tokens, profile 0, last visit 0).

CONTROL bits 4 and 5 are ignored while an initialisation runs or a core reset is in progress,
and bit 3 is ignored while an initialisation runs. Operations that entered a lane before an
initialisation starts are answered normally, and their order against the initialisation's writes
is free, so start an initialisation only after every earlier operation has been answered. Reads
of SDRAM that has never been written count as corrected or uncorrectable errors and set
IRQ_STATUS bit 1, so clear that bit and take the ECC counters as a baseline after the
initialisation.

Interrupt
~~~~~~~~~

An event sets its IRQ_STATUS bit whether or not the bit is enabled, and the bit stays set until
the host writes 1 to it. irq_n is driven low while any bit is set in both IRQ_STATUS and
IRQ_ENABLE, and released otherwise. It follows a change of either register within 2 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Bit
     - Source
     - Event that sets it
   * - 0
     - link state changed
     - STATUS bits 1:0 change, as seen in the core domain
   * - 1
     - uncorrectable ECC error
     - a lane reads an entry with an uncorrectable error (every event counted by
       ECC_UNCORRECTABLE)
   * - 2
     - core reset forced
     - the drain of a host core reset is forced after 1 ms (STATUS bit 9 rises)
   * - 3
     - bulk initialisation done
     - STATUS bit 7 falls at the end of a bulk initialisation
   * - 4
     - SDRAM initialisation done
     - STATUS bit 4 or bit 5 rises, after power-on or after an sdram reset

Power-on reset leaves both registers at zero. The link leaves state down and both channels finish
their initialisation after power-on, so bits 0 and 4 are set soon after it. Clear them before you
enable them.

Core reset request
~~~~~~~~~~~~~~~~~~

CONTROL bit 3 requests a core reset, which closes intake, drains the lanes and then resets the
core for 16 core cycles (Policer specification, section Host core reset). STATUS bit 8 is set
within 10 core cycles of the write and intake closes at the same time. STATUS bit 8 clears when the
core reset ends, and bit 9 then tells whether the drain was forced. Bit 9 is set when the drain is
forced, 1 ms after the request, and cleared by the next request. A request while the drain runs
is ignored.

A drain that completes answers every operation normally and leaves the table valid. A forced
drain answers what the lanes hold with status dropped and clears STATUS bit 6, so you must
initialise the table again (section Table valid and bulk initialisation). The core reset waits
until the results of the drain have entered the transmitter's result FIFO, not until they are sent,
so a stopped result link delays the end of the reset only while that FIFO is full.

Flash access
~~~~~~~~~~~~

You reach the configuration flash through a page buffer of 64 words and a command register. Write
the address to FLASH_ADDRESS and, for a program, the data to FLASH_BUFFER, then write FLASH_COMMAND.
The window lowers CS#, sends the opcode, then FLASH_ADDRESS bits 23:0 if FLASH_COMMAND bit 8 is
set, then 4n data bytes, where n is FLASH_COMMAND bits 15:9, and raises CS# again. Every byte goes
most significant bit first, and the address goes most significant byte first. Data byte k is bits
8(k mod 4) + 7 to 8(k mod 4) of buffer word k / 4, so byte 0 is bits 7:0 of the first word. When
bit 16 is set, the data bytes come from the buffer. When it is clear, IO0 is held high and the
bytes read on IO1 are written to buffer words 0 to n - 1, and the other words keep their values.

The flash is driven in single-bit SPI mode 0 at core_clk / 4 (22.5 MHz). IO0 is an output, IO1 an
input, and IO2 and IO3 (WP# and HOLD#) are driven high at all times. The clock leaves through
USRMCLK on the CCLK pin. Between commands CS# and IO0 are high and the clock is low.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Time in core cycles
   * - CS# falls
     - at the edge that takes the FLASH_COMMAND write
   * - one bit
     - 4, the clock high in the last 2
   * - IO0 changes
     - with each falling clock edge, and at the fall of CS#
   * - IO1 is sampled
     - 3 after the start of its bit, 1 after the rising edge
   * - CS# rises
     - 2 after the last falling edge
   * - FLASH_STATUS bit 0
     - set for 4N + 10 from the edge that takes the write, with N = 8 + 24 (bit 8 set) + 32n bits
   * - CS# high between commands
     - at least 9

A full page program (N = 2,080) therefore keeps the window busy for 8,330 cycles (92.6 us). Bit 0
covers only the transfer. Poll the flash's own busy bit (bit 0 of status register 1, opcode 0x05)
until a program or erase has finished.

A write to FLASH_COMMAND is refused when any of these holds:

* the opcode is not one of 0x03 read, 0x05 read status register 1, 0x35 read status register 2,
  0x06 write enable, 0x9F read ID, 0x02 page program, 0x20 4 KB erase and 0xD8 64 KB erase,
* n is above 64,
* the opcode is 0x02, 0x20 or 0xD8 and bit 8 is clear, FLASH_ADDRESS is 0x800000 or above, or
  FLASH_STATUS bit 2 is clear,
* FLASH_STATUS bit 0 is set.

A refused command never reaches the pins and leaves a running command alone. It sets FLASH_STATUS
bit 1, and the next accepted command clears it. The opcode list also keeps the host from writing
the flash's status registers, so the host port cannot lift the block protection.

FLASH_STATUS bit 2 reports that the flash's block protection has been seen set, as the
Configuration flash document, section Protection, describes. It is set when the latest 0x05
command and the latest 0x35 command since the last core reset both found their register as
required. Such a command counts only when bit 16 is clear and n is at least 1, and only its first
data byte is checked. Status register 1 must have bits 6:2 equal to 00110 (SEC 0, TB 0, BP2 to BP0
110), and status register 2 must have bit 6 (CMP) clear. A later read that fails clears bit 2.
Before an update you must therefore read both status registers, and after a core reset you must
read them again.

While FLASH_STATUS bit 0 is set, writes to FLASH_ADDRESS and FLASH_BUFFER are ignored and
FLASH_BUFFER reads as zero. A core reset stops a running command at once, possibly in the middle of
a byte. CS# rises and the clock falls at the first core clock edge of the reset. FLASH_ADDRESS and
FLASH_STATUS are cleared, and the buffer keeps its contents. A program or an erase that was cut off
may or may not have been done by the flash, so you must repeat it.

Counters
~~~~~~~~

The event counters are 64 bits wide, held as a low word at the even address and a high word at
the odd one. They are cleared only by power-on reset and never by a read, so a read returns a
snapshot and a lost or repeated read loses no count. At 64 bits no counter wraps in practice.
Thirty-two bits would wrap within a minute on the fastest ones: the lanes can report up to eight
hits in one core cycle (720 M/s, 6 s), the rated load gives two results per core cycle (180 M/s,
24 s), and the link counts descriptors and result words at up to 111 M/s (39 s).

A capture of a low word also captures the high word of the same snapshot, whether the host reads
the low word or the port captures it after the last word of a burst. A read of a high word returns
that captured value when the last low word captured was of the same counter, and the counter's
present high word otherwise. A burst of two words from the low address, or two single reads in
that order, therefore gives one coherent value. TIME_LOW and TIME_HIGH follow the same rule, and
the two kinds share one capture.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Address
     - Name
     - Counts
   * - 0x0100, 0x0101
     - RX_FRAMES
     - accepted receive frames, ack-only frames included
   * - 0x0102, 0x0103
     - RX_DESCRIPTORS
     - descriptors in accepted frames
   * - 0x0104, 0x0105
     - RX_COMMANDS
     - table commands in accepted frames, two words each
   * - 0x0106, 0x0107
     - RX_CRC_ERRORS
     - frames with a bad CRC
   * - 0x0108, 0x0109
     - RX_FRAMING_ERRORS
     - framing errors (runs of words without the marker, bad headers, reserved types)
   * - 0x010A, 0x010B
     - RX_NO_ROOM
     - good frames in sequence refused for lack of FIFO or drop-report room
   * - 0x010C, 0x010D
     - RX_DUPLICATES
     - good frames behind the expected sequence number, discarded
   * - 0x010E, 0x010F
     - RX_RETRAINS
     - trainings started, the first after power-on included
   * - 0x0110, 0x0111
     - RX_CLOCK_LOSSES
     - losses of the forwarded clock
   * - 0x0112, 0x0113
     - RX_ERROR_STORMS
     - error storms
   * - 0x0120, 0x0121
     - TX_RESULTS
     - result words handed to the result link, the data words of table reads included and
       resends not included
   * - 0x0122, 0x0123
     - TX_FRAMES
     - numbered frames sent for the first time
   * - 0x0124, 0x0125
     - TX_DROP_RANGES
     - ranges taken into drop reports
   * - 0x0126, 0x0127
     - TX_RESENT_FRAMES
     - frames sent again, a frame cut by a tx reset included
   * - 0x0128, 0x0129
     - TX_ACK_TIMEOUTS
     - resends started by the ack timeout
   * - 0x0140, 0x0141
     - HITS
     - operations that hit and were answered normally, all lanes, counted as they pass FT, sweep
       visits included
   * - 0x0142, 0x0143
     - MISSES
     - operations that allocated a miss-table entry and were answered normally, counted when
       their replay passes FT, up to one fill time after the miss, sweep visits included
   * - 0x0144, 0x0145
     - PARKED
     - operations parked and answered normally, counted when their replay passes FT, sweep visits
       included
   * - 0x0146, 0x0147
     - ECC_CORRECTED
     - corrected reads
   * - 0x0148, 0x0149
     - ECC_UNCORRECTABLE
     - uncorrectable reads
   * - 0x014A, 0x014B
     - TABLE_ERRORS
     - results with status table error, counted once per result group
   * - 0x014C, 0x014D
     - DROPPED
     - results with status dropped, counted once per result group
   * - 0x0150
     - SWEEP_PASSES
     - completed sweep passes, 32 bits
   * - 0x0151
     - SWEEP_INDEX
     - next bucket of the sweep, bits 22:0 (a position, not a count)
   * - 0x0160 to 0x0167
     - PARK_PEAK
     - highest park-list occupancy of lanes 0 to 7 since the last read of that register, bits
       7:0
   * - 0x0168 to 0x016F
     - MISS_PEAK
     - highest miss-table occupancy of lanes 0 to 7 since the last read of that register, bits
       4:0

Addresses from 0x0100 to 0x01FF that are not listed read as zero. The link counts reach the
registers within 20 core cycles of the event and the lane and result counts within 45, so every
counter is exact once traffic has stopped for 1 us. The counters, the sweep position and the pass
count survive a core reset. The answers for an invalid table are counted in TABLE_ERRORS.

A peak register restarts from the present occupancy when the host has clocked out the last nibble
of a word read from it, and a peak that occurs after the word was captured is kept for the next
read. A word that is captured but not read to its end, because CS# rose or the port captured it
after the last word of a burst, restarts nothing.


Conflicts and ordering
======================

Wherever two requests can meet on one bucket, one address or one resource, the outcome is fixed as
below, or the order is free and every outcome listed is correct. Arrival order on the link is the
order of sequence numbers, then of words within a frame.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests that meet
     - Outcome
   * - Two descriptors on one bucket
     - Executed in arrival order. Each sees the tokens left by the one before, and their results
       leave in arrival order. One bucket takes up to 45 M descriptors/s.
   * - Descriptors on different buckets of one lane
     - Order of results free. A hit can overtake a descriptor parked behind a fill.
   * - Results of different lanes
     - Order free. Match results to descriptors by tag.
   * - Table write, then descriptor on one bucket
     - The descriptor waits at issue until the write has left DC, and sees the written tokens, profile
       and last visit.
   * - Descriptor, then table write on one bucket
     - The descriptor is colored from the old entry, and the write then replaces the tokens it
       left.
   * - Table read and descriptor on one bucket
     - Arrival order, and their results leave in arrival order. A read returns the entry as left
       by every earlier operation on the bucket and before any later one, and it changes nothing.
   * - Two table writes on one bucket
     - Arrival order, and their results leave in arrival order. The later write wins.
   * - Table write and table read on one bucket
     - Arrival order, and their results leave in arrival order.
   * - Sweep visit and descriptor or command on one bucket
     - Order free for operations not yet in the lane, because the sweep enters ahead of the input
       FIFO. A visit in between never changes a color while the profile is unchanged, because the
       refill products are exact. The testbench sees the order in the lane-entry trace.
   * - Fill and write-back of one SDRAM address
     - Every fill reads SDRAM. A lane sends a fill only while none of its write-backs waits to be
       sent, and the controller executes requests to one address in arrival order and reports
       completions in execution order. A fill never returns data older than the last write-back of
       its bucket.
   * - Two write-backs of one address
     - Never both open. The write-back buffer holds at most one copy of a bucket, because a
       bucket's write completes before the fill that brings it back.
   * - Requests of different addresses in one channel
     - Order free.
   * - Requests and completions across an sdram reset
     - Requests and completions of the old epoch are discarded, and the lanes reissue their open
       fills and write-backs, every write-back ahead of every fill. Each fill is installed once. A write completes
       only after its last data beat, so a write cut short by the reset is issued again.
   * - Host profile write and lane reads
     - Operations issued after the one-cycle hold use the new profile, those issued before it the
       old one, never a mix. Against the descriptors in flight the order is free.
   * - Two frames with one sequence number
     - The first good one is accepted if it is expected or ahead. The second is a duplicate,
       discarded and counted, and its ack fields are still used.
   * - Frame ahead of the expected number
     - Accepted, and the skipped range is reported dropped.
   * - Resend and new frames
     - A resend sends every outstanding frame in sequence order before any other frame.
   * - Resent frame and its first copy both arriving
     - The DPU keeps the first good copy and discards the other.
   * - Drop report and results of later frames
     - Order free. A report may arrive before or after results of the frame that revealed the gap.
   * - Acks that move backwards or name no outstanding frame
     - Ignored.
   * - Gap flag during a resend
     - The resend is restarted only when the ack has changed or 2 us have passed since the last
       one finished.
   * - Retrain or lost clock during a frame
     - The frame is dropped whole and reported after the link is ready. Accepted words are kept.
   * - Core reset request and traffic
     - Intake stops at once, accepted words wait in the receive FIFO, and operations in the lanes
       finish and are answered normally unless the drain is forced.
   * - Bulk initialisation and traffic
     - Intake stops from the start until every lane has taken its last write, then resumes in
       arrival order. The order of operations already in a lane against the writes is free.
   * - Operations on an invalid table, then the table becoming valid
     - Every operation taken from the receive FIFO before the table is valid is answered with
       table error, and every later one goes to its lane. The order of the table-error answers
       against the results of the later operations is free.
   * - More than one of CONTROL bits 3, 4 and 5 in one write
     - Only the lowest-numbered of them acts.
   * - Counter read and counted events
     - The snapshot is taken in one core cycle between the rising edge that requests the word and
       10 core cycles after it. An event near that cycle is in this read or the next, never in
       both and never in neither.
   * - Peak register read and a new peak
     - A peak that occurs after the word is captured is kept for the next read.
   * - IRQ_STATUS write of 1 and a new event on that bit in the same cycle
     - The event wins and the bit stays set.
   * - Command with a reserved opcode and operations on its bucket
     - Order of its answer against the results of that bucket is free. The table is unchanged.
   * - Table write on a poisoned entry, then descriptor
     - The write clears the mark, and the descriptor is metered with status ok.
   * - Host register write and a core-domain update of one register
     - The host write wins for RW bits. Pulse bits act once per write, and RW1C bits clear only the
       bits written as 1.
