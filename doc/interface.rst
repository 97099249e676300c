.. ============================================================================
.. interface.rst : ports, registers and cycle behaviour of dmap_top
.. ============================================================================

==========================================
Eryngium-DMAP interface specification
==========================================

1. Overview
===========

``dmap_top`` accepts one word of 16 dual-polarization symbols per core clock
cycle, returns the 16 hard-decision labels to carrier recovery a fixed six
registers later, and delivers the soft decisions (LLRs) to the FEC as beats of
128 four-bit LLRs. A register ring on its own clock programs the slot format
pattern and the per-tile LLR scales. This document gives everything that is
seen at the ports and in the ring registers. Data formats and arithmetic are
in the specification (section 3), and the reference model in ``model/`` is
the reference for every bit.

Cycle terms used below: edge *n* is a rising edge of ``clk``. A signal is
*sampled at edge n* when its value just before that edge is the one that
counts. An output *is driven from edge n* when the register behind it loads
at edge n. Every port is registered directly at the pins.

2. Ports
========

The ports of ``dmap_top`` are listed in the table below. Budgets are for the
``func`` mode and count from the mean clock arrival at the port registers.
In ``shift`` mode every budget is 50% of the 10 ns shift period.

============================ ===== ======= ========== ============ =======
Port                         Dir   Width   Clock      Budget       Edge
============================ ===== ======= ========== ============ =======
``clk``                      in    1                               south
``rst_n``                    in    1       clk        470 ps in    south
``sym_valid``                in    1       clk        376 ps in    south
``sym_data``                 in    384     clk        376 ps in    south
``slot_strobe``              in    1       clk        423 ps in    south
``label_valid``              out   1       clk        376 ps out   south
``label_data``               out   128     clk        376 ps out   south
``llr_valid``                out   1       clk        470 ps out   south
``llr_data``                 out   512     clk        470 ps out   south
``llr_gap``                  in    1       clk        470 ps in    south
``ring_clk``                 in    1                               west
``ring_rst_n``               in    1       none                    west
``ring_in_valid``            in    1       ring_clk   2.5 ns in    west
``ring_in_data``             in    32      ring_clk   2.5 ns in    west
``ring_out_valid``           out   1       ring_clk   2.5 ns out   east
``ring_out_data``            out   32      ring_clk   2.5 ns out   east
``scan_en``                  in    1       clk        50% (shift)  west
``test_mode``                in    1       static                  west
``scan_in``                  in    9       clk        50% (shift)  west
``scan_out``                 out   9       clk        50% (shift)  east
============================ ===== ======= ========== ============ =======

Symbol position *k* (0 to 15) owns ``sym_data[24k+23:24k]``,
``label_data[8k+7:8k]`` and ``llr_data[32k+31:32k]``. Tile *t* serves
positions 2t and 2t+1 and uses the scale of ring node t+1. The pins of one
position stand side by side on the south edge, in position order, as the
pin-order file ``flow/dmap_top/pin_order.csv`` gives them.

``rst_n`` must be asserted and released synchronously to ``clk`` within its
470 ps budget, so that every slice of the DSP leaves reset on the same edge.
``ring_rst_n`` is asynchronous, except with ``test_mode`` high, where it is
sampled on ``ring_clk`` within 50% of the shift period. ``scan_en`` and ``test_mode`` must be 0 in
functional operation. ``scan_out`` reads 0 until the scan chains are
stitched in layout.

3. Symbol and label interface
=============================

A word is accepted at edge *n* when ``sym_valid`` is sampled high at edge n
and the core is out of reset (section 7). The word's symbols are taken from
``sym_data`` at the same edge. ``slot_strobe`` is sampled at the same edge
and counts only together with ``sym_valid``.

The labels of a word accepted at edge *n* are driven from edge *n+5*, with
``label_valid`` high for exactly that one cycle, and the label of position k
in ``label_data[8k+7:8k]``. The label path has six registers, listed in the
table below, against the limit of eight.

======= ================================== =====================
Edge    Register                           Unit
======= ================================== =====================
n       ``sym_data`` port register         top, beside the pins
n+1     tile input register                tile
n+2     distance metrics                   tile lane
n+3     hard decisions, parity, penalty    tile lane
n+4     constrained label                  tile
n+5     ``label_data`` port register       top, beside the pins
======= ================================== =====================

Labels are never held back, reordered or dropped. While ``label_valid`` is
low, ``label_data`` holds the last labels driven. After power-up it is
undefined until the first label.

4. Slot sequencer
=================

The slot table holds up to 16 slots. Slot *s* has a format bit (0 for
SP-128, 1 for Gray PM-16QAM) and a length of 1 to 256 accepted words.
``SLOT_COUNT`` gives the number of slots in the pattern. Each accepted word
takes the format of the slot it falls in, and the format travels with the
word, so a format switch costs no cycle.

A *pattern start* is an accepted word with ``slot_strobe`` high, the first
word accepted after a core reset, or the word after the last word of the last
slot. At a pattern start the pending slot table is copied to the active
table, and the word becomes the first word of slot 0 under the new active
table. A strobe in the middle of a pattern therefore restarts the pattern,
and a strobe on the word where the pattern would wrap anyway has the same
effect as the wrap.

5. LLR interface
================

5.1 Stream order
----------------

Each symbol position *k* has its own LLR stream. For every accepted word, in
order, the stream takes the LLRs of label bits 0 to 6 (SP-128) or 0 to 7
(Gray), bit 0 first. The stream is cut into slices of eight LLRs, and LLR *j*
of a slice is carried in bits 4j+3:4j of ``llr_data[32k+31:32k]``. LLRs are
4-bit two's complement in the range -7 to +7. All 16 positions see the same
sequence of formats, so their slices complete together. A slice that is not
complete waits for the next accepted word and is never padded.

5.2 Beats
---------

In each cycle with ``llr_valid`` high, ``llr_data`` carries the next slice of
every position (a beat). While ``llr_valid`` is low, ``llr_data`` holds the
last beat. ``llr_gap`` sampled high at edge *n* forbids a beat driven from
edge *n+2* (a gap in pin cycle *c* forbids a beat in pin cycle *c+3*, so
G = 3). A beat is driven whenever slices are waiting and no gap forbids it,
so with a backlog a gap costs exactly one beat. The time from a word to its
beat is not fixed, because it depends on the format sequence and the gaps.
With no other set waiting and no gap, the beat of a set is driven from edge
n+13 at the latest, where n is the edge at which the word that completes the
set was accepted.

5.3 Buffering and overflow
--------------------------

Complete slices wait in a FIFO of 256 entries per position, held in the two
SRAMs of each tile column, and in a read-ahead buffer. A set of slices that
completes while the FIFO holds 256 entries is dropped for all 16 positions
alike. The drop sets the sticky overflow flag and counts in the drop counter
(16 bits, saturating), both reported through ``STATUS`` and ``DROPS``
(section 6). The streams then continue with the next set, so each position
loses the same slice indices. 256 entries cover 256 cycles of Gray input
with no beat taken.

6. Register ring
================

6.1 Ring words
--------------

The ring carries one 32-bit word per ``ring_clk`` cycle, qualified by
``ring_in_valid``. A word sampled at ring edge *r* (a rising edge of
``ring_clk``) leaves on ``ring_out_data`` with ``ring_out_valid`` high from
ring edge *r+9*, after passing nodes 0 to 8 in order, so words never overtake
each other. Cycles
without a word pass through as bubbles, and ``ring_out_data`` holds the last
word while ``ring_out_valid`` is low. The fields of a ring word are listed
below.

======= ========== ======================================================
Bits    Field      Meaning
======= ========== ======================================================
31      DONE       set by the node that executed the access
30      BUSY       set together with DONE when a write was refused
29      WRITE      1 for a write, 0 for a read
28:25   NODE       target node, 0 to 8 (9 to 15 address no node)
24:21   reserved   passed through unchanged
20:16   ADDR       register address within the node
15:0    DATA       write data, or read data on the way out
======= ========== ======================================================

Node *n* executes a valid word with DONE clear and NODE equal to n. The
executing node writes both DONE and BUSY. A read returns the register in
DATA, zero-extended, sets DONE and clears BUSY. A write to a
configuration register sets DONE, clears BUSY and updates the register,
unless a commit is open, in which case it sets DONE and BUSY and changes
nothing. A write to
a read-only or unmapped address sets DONE and has no effect, and a read of
an unmapped address returns 0. Words with DONE already set, and words for no
node, pass unchanged.

6.2 Registers
-------------

Node 0 holds the slot table, the commit register and the status. Nodes 1 to
8 each hold the scale of one tile. The registers are listed below. All
configuration registers are shadows in the ring domain, and reads return the
shadow, not the value in use.

====== ======= ============== ====== ==============================================
Node   ADDR    Name           Access Bits
====== ======= ============== ====== ==============================================
0      0x00+s  ``SLOT_s``     RW     [8] format (0 SP-128, 1 Gray), [7:0] length - 1
0      0x10    ``SLOT_COUNT`` RW     [3:0] number of slots - 1
0      0x11    ``COMMIT``     RW     write: open a commit, [0] clears the status;
                                     read: [0] commit open
0      0x12    ``STATUS``     R      [0] overflow flag at the last commit
0      0x13    ``DROPS``      R      [15:0] drop counter at the last commit
1 to 8 0x00    ``SCALE``      RW     [7:0] LLR scale of tile n-1
====== ======= ============== ====== ==============================================

6.3 Commit
----------

A write to ``COMMIT`` while no commit is open opens one. Node 0 marks the
word, and each later node locks its shadows as the marked word passes it.
When the word has passed node 8, every write sent before the commit has been
executed, and the ring raises a request to the core. On the request the core
copies the scale shadows into the scales in use, copies the slot table
shadows into the pending slot table, takes a snapshot of the overflow flag
and the drop counter, clears both if ``COMMIT`` was written with bit 0 set,
and acknowledges. The snapshot and the clear are one step, so each drop is
counted in exactly one snapshot taken with bit 0 set. A drop of a set whose
last word is accepted within 16 cycles of the load may fall in either. The ring then loads ``STATUS`` and ``DROPS`` from the
snapshot, and the commit closes when the four-phase handshake has completed,
which unlocks every node. A new scale applies from the next word to enter its
tile, and every LLR of one word uses one scale. A new slot table applies
from the next pattern start. The first word to use the new scales also takes
the new slot table if it is a pattern start.

While a commit is open, ``COMMIT`` reads 1, writes to configuration
registers and to ``COMMIT`` are refused with BUSY, and reads proceed. A
write sent in the ring cycle after a commit therefore returns BUSY. Software
polls ``COMMIT`` until it reads 0 and then retries refused writes. Once a
commit has closed, every word accepted afterwards uses the committed scales.

7. Resets
=========

7.1 Core reset
--------------

Let K1 be the first edge at which ``rst_n`` is sampled low. From edge K3,
every valid and state register of the core domain is cleared and stays
cleared while ``rst_n`` is low, so ``label_valid`` and ``llr_valid`` are low
from K3. ``label_data`` and ``llr_data`` are not cleared and keep their last
values. Words sampled at K1 and K2 are discarded. A word accepted at an
earlier edge *n* still gives its labels if n+5 is before K3, and every LLR
that has not been driven by K3 is discarded, including partial slices, the
FIFO and the read-ahead buffer. ``sym_valid``, ``slot_strobe`` and
``llr_gap`` are ignored during reset.

Let E1 be the first edge at which ``rst_n`` is sampled high again. The first
word that can be accepted is the one sampled at E5, and it is a pattern
start. A core reset alone keeps the scales in use and the pending slot table
with its count, because these are cleared only while both resets are
asserted, and the first word after the reset loads the active table from
them. It clears the overflow flag and the drop counter. The
ring keeps running, and a commit that is open during a core reset is
completed after it, because the ring ignores the acknowledge while the core
is in reset and the core answers an open request at E20, 15 cycles after
E5, so that the word accepted at E20 is the first to use it. The delay lets the ring see the end of a short core reset before the
snapshot is taken again.

Both internal reset signals pass two asynchronous-assertion flops and then
two more flops, and only the last flop, or a register copy of it, drives
synchronous resets, input masking and clock-gate enables. This avoids a partial reset when an
assertion lands close to an edge. With ``test_mode`` high the two
asynchronous flops are bypassed, and the first word accepted after a release
is the one sampled at E3, and on the ring the word sampled at the third ring
edge with ``ring_rst_n`` high.

7.2 Ring reset
--------------

Let R1 be the first ``ring_clk`` rising edge at which ``ring_rst_n`` is
sampled low. From R3 the ring ignores ``ring_in_valid``, drives
``ring_out_valid`` low, closes any open commit and unlocks the nodes, and
clears ``STATUS`` and ``DROPS``. ``ring_out_data`` keeps its last word. Words
sampled at R1 and R2, and words in the ring at R3, are discarded, and a write
among them may or may not have been executed. The shadows are kept. After ``ring_rst_n``
rises, the first word accepted is the one sampled at the fifth ring edge at
which ``ring_rst_n`` is high (the sixth if the release falls within the
synchronizer's recovery window). The core keeps running. A ring reset alone
never makes the core load, because the core loads only on a rising request
and ignores the request while it sees the ring in reset. A commit whose
request the core had already taken before the ring reset completes its load
from the unchanged shadows. A commit whose request rises within the two
core cycles before the core sees the ring reset may or may not load, and if
it loads, it loads the unchanged shadows, so the configuration in use is
either the old one or the committed one.

7.3 Both resets
---------------

The shadows, the scales in use and the pending slot table with its count
are cleared only while both resets are asserted together, as at power-up.
Whenever both resets are low together, both must stay low together for at
least eight ``ring_clk`` cycles. A reset of one domain that does not overlap
the other's must be asserted no earlier than the other domain's first
accepted transfer after its release: E5 of the core, or the fifth ring edge
with ``ring_rst_n`` high (the sixth in the recovery window). Six
``ring_clk`` periods after that release always meet this. Every cleared
register reads 0, so the default configuration is one SP-128 slot of one
word and a scale of 0 in every tile.

8. Requests that meet
=====================

The outcomes where requests can meet on one resource are listed below.

============================================ ==========================================================
Case                                         Outcome
============================================ ==========================================================
``slot_strobe`` on the word of a wrap        one pattern start, the same as the wrap alone
``slot_strobe`` in the middle of a pattern   the pattern restarts at slot 0 with that word
``slot_strobe`` without ``sym_valid``        ignored
commit written while a commit is open        refused with BUSY, the open commit is unchanged
write to a shadow while a commit is open     refused with BUSY
write sent just before a commit              executed before the commit takes the shadows
``llr_gap`` while the FIFO is full           no beat, and a set of slices completing then is dropped
a set of slices reaching a full FIFO         dropped in all 16 positions, flag set, counter advanced
pause after a partial slice                  the partial slice waits for the next word, never padded
core reset during an open commit             commit completes after the core leaves reset
ring reset during an open commit             commit abandoned, shadows kept (section 7.2)
============================================ ==========================================================
