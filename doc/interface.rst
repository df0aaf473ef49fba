Channelbill-USP interface
=========================

This document gives what is seen at the ports of ``channelbill`` and in its
registers, in enough detail to verify the block from. The arithmetic that
produces the data (windowing, transform, estimates, coefficients and offset) is
specified in the plan, in the sections on the units.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_dsp``
     - in
     - 1
     -
     - south
     - 1.024 GHz root clock
   * - ``div_sync``
     - in
     - 1
     - clk_dsp
     - south
     - divider alignment pulse from the chip clock controller
   * - ``rst_dsp_n``, ``rst_est_n``, ``rst_ctl_n``
     - in
     - 1
     - any
     - south
     - domain resets, active low
   * - ``fe_clk``
     - in
     - 1
     -
     - west
     - 102.4 MHz converter clock, asynchronous
   * - ``rst_fe_n``
     - in
     - 1
     - any
     - west
     - front-end reset, active low
   * - ``fe_valid``
     - in
     - 1
     - fe_clk
     - west
     - ``fe_data`` holds one sample of every channel
   * - ``fe_start[3:0]``
     - in
     - 4
     - fe_clk
     - west
     - bit c marks the first cyclic-prefix sample of a symbol on channel c
   * - ``fe_data[127:0]``
     - in
     - 128
     - fe_clk
     - west
     - channel c in bits 32c+31 to 32c, I in the upper half, two's complement
   * - ``ds_in[255:0]``
     - in
     - 256
     - clk_dsp
     - north
     - modulator sample bus
   * - ``ds_out[255:0]``
     - out
     - 256
     - clk_dsp
     - south
     - ``ds_in`` delayed by exactly two clk_dsp cycles
   * - ``bur_valid``
     - out
     - 1
     - clk_est
     - east
     - a subcarrier pair is offered
   * - ``bur_data[63:0]``
     - out
     - 64
     - clk_est
     - east
     - subcarrier 2i in bits 31 to 0, 2i+1 in bits 63 to 32, I in the upper half of each
   * - ``bur_tag[15:0]``
     - out
     - 16
     - clk_est
     - east
     - tag of the pair (see below)
   * - ``bur_ready``
     - in
     - 1
     - clk_est
     - east
     - the burst receiver takes the pair
   * - ``pkt_in_valid``, ``pkt_in_data[63:0]``, ``pkt_in_last``
     - in
     - 66
     - clk_ctl
     - east
     - request words from the fabric
   * - ``pkt_in_ready``
     - out
     - 1
     - clk_ctl
     - east
     - the block takes the request word
   * - ``pkt_out_valid``, ``pkt_out_data[63:0]``, ``pkt_out_last``
     - out
     - 66
     - clk_ctl
     - east
     - response words to the fabric
   * - ``pkt_out_ready``
     - in
     - 1
     - clk_ctl
     - east
     - the fabric takes the response word
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - clk_dsp
     - south
     - scan shift enable and scan mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - clk_dsp or fe_clk
     - south
     - scan chains; ``scan_out`` is low until the chains are stitched

A transfer on a valid/ready port takes place at a rising edge of its clock where
valid and ready are both high. Valid never waits for ready, and the offered word
is held until it is taken. Every output is driven from a register, and every
input is taken into a register of its clock's domain, except ``bur_ready`` and
``pkt_out_ready``, which also select the next output word. The clk_est and
clk_ctl ports are timed against those clocks as they leave the block's dividers.
``ds_out[i]`` is placed at the same x as ``ds_in[i]``.

Clocks and divider alignment
----------------------------

clk_est (512 MHz) and clk_ctl (256 MHz) are divided from clk_dsp in the block.
Each is a clk_dsp pulse passed by a clock gate on every second or fourth edge,
high for half a clk_dsp period. Both rise together on every second clk_est
edge. ``div_sync`` is sampled by a register on every clk_dsp edge. The second
clk_dsp edge after the one that samples it high is a rising edge of both
clk_est and clk_ctl. The chip's clock controller sends the pulse during reset,
and each later pulse at the same phase, so a pulse never changes a running
phase.

In scan mode (``scan_mode`` = 1) both divided clocks are replaced by clk_dsp,
and every synchronized reset follows its reset port directly.

Resets
------

Each reset is asserted and released at a clock edge of its own domain, through a
two-register synchronizer and one more register. A reset port must be held low
for at least the length in the table. While a domain is in reset its reset
register is high, and the other related domains read that register.

The valid and ready registers of the ports clear one edge before the logic
behind them, so no word crosses a port at the edge where that logic clears, and
they stay clear until it leaves reset. The edges are counted from K1, the first
rising edge of the domain's clock at which the reset port is low. A fall within
the setup time of K1 can move every edge one later.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports and logic
   * - K1, K2
     - ports and logic run on
   * - K3
     - last edge at which a word can cross; ``pkt_in_ready``, ``pkt_out_valid``
       and ``bur_valid`` clear here
   * - K4
     - the logic behind the ports clears, and the valid and ready outputs are
       low from here on

On release, with R1 the first edge at which the reset port is high, ports and
logic stay in reset through R3 and run from R4 on.

A request word taken at C3 (the clk_ctl K3) is counted by the request framing,
so its packet is discarded through its ``last``. A response word taken at C3
counts as sent. clk_dsp and fe_clk have no valid/ready port, and their logic
clears at K4 too.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_dsp_n``
     - 64 clk_dsp cycles
     - Clears the capture state, the transform and the readout. The front-end
       FIFO is flushed: the reader takes the writer's pointer, and each channel
       drops samples up to its next ``fe_start``. Capture buffers are emptied
       and their symbols lost, as may be a symbol whose ``fe_start`` reaches
       the port while the reset holds. A twiddle write that is waiting for
       clk_dsp ends with status ``ABORTED``. Twiddle tables keep their
       contents.
   * - ``rst_est_n``
     - 64 clk_dsp cycles
     - ``bur_valid`` falls at E3, the third clk_est edge that samples
       ``rst_est_n`` low, and the offered pair is lost unless it is taken
       there. The probe estimator and timing estimator return to
       idle: an armed probe ends, estimates, coefficients and offset become
       invalid. A waiting arm, update or coefficient read ends with
       ``ABORTED``. The readout in clk_dsp drops the rest of the symbol that it
       is sending, and pairs resume with the next symbol's first pair.
   * - ``rst_ctl_n``
     - 64 clk_dsp cycles
     - ``pkt_in_ready`` and ``pkt_out_valid`` fall at C3, the third clk_ctl
       edge that samples ``rst_ctl_n`` low. Configuration registers return to
       their reset values, which disable every channel from its next symbol boundary. An arm or update
       in progress is aborted in clk_est. A request packet that was open is
       discarded through its ``last``; a response that was open is closed with
       one abort word carrying ``pkt_out_last`` (see Packet framing).
   * - ``rst_fe_n``
     - 16 fe_clk cycles
     - The FIFO writer stops writing and keeps its pointer. The reader in
       clk_dsp takes the writer's pointer, and each channel drops samples up to
       its next ``fe_start``. A symbol whose ``fe_start`` reaches the port while
       the reset holds may be lost.

Both FIFO pointers return to zero only when ``rst_fe_n`` and ``rst_dsp_n`` are
low at the same time for at least the longer of their two minimum lengths.
A full reset (all four resets low together for at least 64 clk_dsp cycles and
16 fe_clk cycles) also clears the packet framing state, and is required once
after power-up. ``pkt_in_ready`` stays low while clk_dsp, clk_est or clk_ctl
is in reset (a reset of fe_clk alone does not hold it), and for four clk_ctl
cycles after. After ``rst_ctl_n`` alone the first request word can cross at R8.

Subcarrier stream
-----------------

Each transformed symbol leaves as 2,048 pairs in subcarrier order (FFT bins 0
and 1 first, bins 4094 and 4095 last). The stream is stopped only by
``bur_ready``.

.. list-table:: ``bur_tag``
   :header-rows: 1

   * - Bits
     - Field
   * - 15:14
     - channel
   * - 13
     - first pair of the symbol
   * - 12
     - last pair of the symbol
   * - 11:7
     - block exponent, 0 to 18
   * - 6:0
     - symbol number

The block exponent e means that the true transform output is the stream value
times 2^e. Symbol numbers count ``fe_start`` marks on each channel modulo 128.
The first mark after a full reset is number 0, and a dropped symbol uses up its
number. Symbol numbers and the status counters are cleared only by a full
reset. A mark that arrives while ``rst_dsp_n`` or ``rst_fe_n`` holds may go
uncounted, and a symbol that such a reset cuts may be counted as dropped.

A symbol is dropped at its ``fe_start`` when its channel's next capture buffer
still holds an earlier symbol that pass 0 has not read. Steady traffic with the
shortest prefix (96 samples) needs ``bur_ready`` high in at least 77% of
readout cycles; below that, symbols are dropped and counted in status.

Packets
-------

Packets are framed by ``last`` alone. A request is one header word followed by
``length`` data words. Every request gets exactly one response, and responses
leave in request order. A response is one header word followed by its data
words, and ends with ``pkt_out_last``.

.. list-table:: Request and response header
   :header-rows: 1

   * - Bits
     - Request
     - Response
   * - 63:60
     - opcode
     - opcode of the request
   * - 59:58
     - channel
     - channel of the request
   * - 57:56
     - reserved, 0
     - 0
   * - 55:40
     - address
     - address of the request
   * - 39:24
     - length, data words that follow
     - length, data words that follow
   * - 23:16
     - tag
     - tag of the request
   * - 15:12
     - reserved, 0
     - 0
   * - 11:8
     - reserved, 0
     - status
   * - 7:1
     - reserved, 0
     - 0
   * - 0
     - parity
     - parity

Parity makes the exclusive OR of all 64 header bits zero.

.. list-table:: Opcodes
   :header-rows: 1

   * - Code
     - Request
     - Request data
     - Response data
   * - 1
     - write configuration register ``address`` of ``channel``
     - 1 word, the value
     - none
   * - 2
     - write twiddle words from table word ``address``
     - 2n words, n from 1 to 4; words 2k and 2k+1 are bits 63:0 and 127:64 of
       table word ``address`` + k
     - none
   * - 3
     - arm a probe on ``channel``
     - 1 word: bits 6:0 first symbol number, 15:8 count (1 to 32), 31:16
       seed (not 0), 34:32 shift m
     - none
   * - 4
     - start a coefficient update
     - none
     - none
   * - 5
     - read coefficients
     - 1 word: bits 10:0 first pair (0 to 2047), 27:16 number of pairs (1 to
       2048)
     - one word a pair, entry 2j in bits 31:0 and 2j+1 in bits 63:32
   * - 6
     - read the timing offset
     - none
     - 1 word: bits 31:0 offset in 1/64 sample (two's complement), 39:32
       symbols summed, 40 valid
   * - 7
     - read status of ``channel``
     - none
     - 3 words (see Status)
   * - 8
     - read identification (from release 1.3)
     - none
     - 1 word (see Identification)

Data bits that the table does not assign must be zero (bit 7 and bits 63:35 of
the arm word, bits 15:11 and 63:28 of the coefficient-read word). A twiddle
write needs ``address`` + n at most 256, and a coefficient read needs first
pair + number of pairs at most 2,048. A request that breaks either rule gets
``BAD_VALUE``.

A response to a rejected request carries no data words. Its status code says
why.

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - When
   * - 0
     - ``OK``
     - the request was carried out
   * - 1
     - ``BAD_HEADER``
     - parity fails or a reserved bit is set
   * - 2
     - ``BAD_LENGTH``
     - the words up to ``last`` do not match ``length``, or ``length`` is not
       allowed for the opcode
   * - 3
     - ``BAD_OPCODE``
     - opcode 0 or 9 to 15 (0 or 8 to 15 up to release 1.2)
   * - 4
     - ``BAD_VALUE``
     - an address, count, seed or register value out of range
   * - 5
     - ``BUSY``
     - the resource is in use (see Collisions)
   * - 6
     - ``NO_DATA``
     - no valid estimate, coefficients or probe symbols
   * - 7
     - ``ABORTED``
     - a reset of a domain that the request needs ended it

Checks are made in the order of the table, so a packet with a bad header is
reported as ``BAD_HEADER`` whatever its length.

A twiddle write answered ``ABORTED`` may have written a leading part of its
table words, into both copies. An arm answered ``ABORTED`` may have armed its
probe, which the reset then ended: status word 1 then shows its channel,
nothing averaged, exponent 0 and bit 19.

Identification
--------------

Opcode 8 lets software tell this block and its revision apart before it loads
the twiddle table. Its response carries one data word. The block code is the
same in every release, and the revision fields give the release.

.. list-table:: Identification word, release 1.6
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 15:0
     - block code
     - ``0xCB04``
   * - 23:16
     - major revision
     - 1
   * - 31:24
     - minor revision
     - 6
   * - 63:32
     - reserved
     - 0

The revision changes with every revision of the layout, a metal-only one
included, so that software can tell each die apart. The revision bits are
driven by tie cells that a metal change can reconnect.

.. list-table:: Revision of each release
   :header-rows: 1

   * - Release
     - Major
     - Minor
     - Layout change
   * - 1.0 to 1.2
     - none
     - none
     - opcode 8 is ``BAD_OPCODE``
   * - 1.3
     - 1
     - 3
     - functional ECO (identification read)
   * - 1.4
     - 1
     - 4
     - all-layer ECO (revision cells and spare cells)
   * - 1.5
     - 1
     - 5
     - all-layer ECO (resets against requests)
   * - 1.6
     - 1
     - 6
     - all-layer ECO (hand-over of a captured symbol)

Opcode 8 is answered like any other request. It takes its turn in the request
order, and the rules on packet framing and on a reset of clk_ctl alone apply to
it as to every request.

Configuration registers
-----------------------

Written by opcode 1. The front end loads the whole set of a channel at each
``fe_start``, so a symbol is always processed with one consistent set. A write
answered before an ``fe_start`` reaches the port is used from that symbol on. A
write still in progress at the ``fe_start`` is used from that symbol or from the
next, always as one set.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Reset
     - Allowed values
   * - 0
     - channel enable, bit 0
     - 0
     - 0, 1
   * - 1
     - cyclic-prefix length in samples, bits 9:0
     - 96
     - 96 to 640, and greater than the roll-off
   * - 2
     - roll-off length in samples, bits 7:0
     - 0
     - 0 to 224 in steps of 32, and less than the prefix length

A value out of range, or one that breaks the relation with the channel's other
register, is rejected with ``BAD_VALUE`` and the register keeps its value. Bits
above the field must be zero. Other addresses give ``BAD_VALUE``.

Twiddle table
-------------

Table word w (0 to 255) holds entries 4w to 4w+3, entry 4w+k in bits 32k+31 to
32k, cosine in the upper half and sine in the lower half, both Q15. Entry r is
expected to hold cos and sin of 2 pi r / 4096 for r from 0 to 1023; the block
uses what it is given. A write puts each word into both copies of the table.
The table is not reset. A write that ``rst_ctl_n`` cuts leaves each of its own
words old or new, and no other word changes.

Probe and update
----------------

An arm names channel, first symbol number n, count c (1 to 32), seed and shift
m. It covers the symbol numbers n to n+c-1 modulo 128 on that channel. For a
symbol of that channel numbered s, let d = (s - n) modulo 128:

- d < c: the symbol is in the window. The first one received loads the
  average, and later ones are averaged in. Numbers below d that were never
  received (dropped symbols) are used up.
- c <= d < 64: the symbol is past the window, which ends without it.
- d >= 64: the symbol comes before the window and is ignored.

The probe ends after the symbol with d = c-1, or at the first symbol past the
window. The number of symbols averaged is kept in status. A probe symbol that
is cut short (a first pair with no last pair, or a reset of clk_dsp or clk_est)
ends the probe as aborted, and the estimates are then not valid. The response
to an arm returns at once with ``OK``; progress is seen in status. An arm clears
estimates valid (status word 1 bit 11), offset valid (word 2 bit 40) and the
symbols summed (word 2 bits 39:32).

An update computes a coefficient for every subcarrier from the average and
replaces the average by it. Its response is sent when it is finished, at most
4,096 / lanes + 64 clk_est cycles after the request reaches the estimator.
The block has one lane, so the bound is 4,160 clk_est cycles.
After a full update the coefficients are valid and the estimates are not, so a
second update is rejected with ``NO_DATA`` until another probe completes.

Each coefficient entry is 32 bits, two mantissas and an exponent of its own,
computed as the plan's probe estimator section gives.

.. list-table:: Coefficient entry
   :header-rows: 1

   * - Bits
     - Field
   * - 31:18
     - real mantissa, two's complement
   * - 17:4
     - imaginary mantissa, two's complement
   * - 3:0
     - exponent x, 0 to 15

The entry stands for (re + j im) times 2^(x-2), which is close to 2^26 conj(A)
/ \|A\|^2 for the average A. With the exponent E that status word 1 gives
before the next arm, the coefficient for the true transform output is the
entry's value times 2^-E, since an arm sets the exponent field to 0. For every
nonzero average, from \|A\| = 1 to full scale, the value differs from 2^26 / A
by at most 2^-13 of its size plus 1.5 mantissa steps (1.5 times 2^(x-2)), so no
probe level clips it. An average of exactly zero gives the entry 0.

Status
------

.. list-table:: Status response of ``channel``
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15:0
     - symbols dropped on ``channel``
   * - 0
     - 31:16
     - symbols captured on ``channel``
   * - 0
     - 32
     - capture idle: no channel is capturing a symbol or handing one to the
       engine
   * - 0
     - 33
     - engine idle
   * - 1
     - 0
     - probe armed
   * - 1
     - 2:1
     - probe channel
   * - 1
     - 10:3
     - symbols averaged by the current or last probe
   * - 1
     - 11
     - estimates valid
   * - 1
     - 12
     - coefficients valid
   * - 1
     - 13
     - update running
   * - 1
     - 18:14
     - exponent of the average or coefficients
   * - 1
     - 19
     - last probe ended by an abort
   * - 2
     - 31:0
     - timing offset, as opcode 6
   * - 2
     - 39:32
     - symbols summed for the offset
   * - 2
     - 40
     - offset valid

Bits 32 and 33 of word 0 are the block's, whatever ``channel`` is, and both
read 1 while clk_dsp is in reset. Once a channel accepts a symbol's first
beat, at least one of them reads 0 until the readout has read the symbol's last
pair from memory, or until the symbol is cut, flushed or ended by a reset.

Collisions
----------

Where two requests or a request and the sample stream meet on one resource, the
outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - twiddle write while a channel is enabled, a symbol is being captured or
       the engine is busy
     - ``BUSY``; nothing is written. The engine is busy until its readout has
       read the last pair of its symbol from memory, also while ``bur_ready``
       stalls the readout. Twiddles are written at boot, with every channel
       disabled and the engine idle.
   * - arm while a probe is armed or an update runs
     - ``BUSY``; the running probe or update goes on
   * - update while a probe is armed
     - ``BUSY``
   * - update with no completed probe since the last update or reset
     - ``NO_DATA``
   * - coefficient read during an update
     - ``BUSY``
   * - coefficient read with no valid coefficients
     - ``NO_DATA``
   * - configuration write in the middle of a symbol
     - written at once; the front end uses it from the next ``fe_start`` of
       that channel
   * - two requests in one packet stream
     - executed one at a time in order; the second is taken only after the
       first's response has been queued

Packet framing
--------------

A request is the words up to and including the word with ``pkt_in_last``. It is
checked when ``last`` arrives and carried out only if it is complete and well
formed. A packet with an unknown opcode, bad parity or a wrong length gets one
response with the status code and no data, and the next word is taken as a new
header.

If ``rst_ctl_n`` alone is asserted while a request packet is open, the words up
to its ``last`` are discarded after the reset, with no response. If a response
packet is open, it is closed after the reset by one abort word with
``pkt_out_last``: a response header with opcode 15, status ``ABORTED``, length
0 and correct parity. The fabric recognises the abort word by its opcode. Only a
full reset clears both flags.

Further rules
-------------

- ``fe_start`` is read only on a beat with ``fe_valid`` high. An ``fe_start``
  on or before beat CP + 4095 of an open symbol cuts that symbol short. An
  ``fe_start`` on a disabled channel still uses up a symbol number.
- The address field is ignored by opcodes 3 to 8, and the channel field by
  opcodes 2, 4 to 6 and 8. A response echoes the fields as they were received.
- An unknown opcode with a word count that matches its ``length`` gets
  ``BAD_OPCODE``, whatever the length.
- A timing-offset read always answers ``OK``. Whether the offset is valid is bit
  40 of its data word.
- A coefficient read while a probe is armed is carried out. The probe may
  overwrite entries during the read, so software reads coefficients before it
  arms the next probe.
- A request that was fully received but not yet answered when ``rst_ctl_n``
  asserts gets no response.
- If ``rst_est_n`` cuts a coefficient read after its header has left, the
  response is closed by the abort word.
- ``rst_ctl_n`` or ``rst_est_n`` alone ends an armed probe as aborted (status
  word 1 bit 19). The probe's channel, symbols averaged and exponent stay
  readable until the next arm or a full reset.
- Coefficients stay valid across an arm until the first window symbol starts
  to overwrite them.
- A window symbol whose number lies below one already used is ignored.
- Status bits that the tables do not list read 0. The offset field has a
  meaning only while its valid bit is set.
