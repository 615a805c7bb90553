Correlator
==========

The correlator computes, for each of the 144 subimages of a frame, the
squared-difference surface against the reference over the 81 shifts, and hands
the minimum, its four neighbours and the surface maximum to the fit. It has
twelve lanes, one per lenslet column, and one sequencer that drives all of them
in lock step. Every lane works on the same subimage row at the same time, so
the sequencer reads the reference once and broadcasts it. The arithmetic is
that of "Subimages and shifts" and "Minimum and surface maximum"; this chapter
describes how the unit carries it out and what it does at its ports. The mask
is not applied here. All 144 subapertures are correlated and the fit drops the
disabled ones.

Data flow
---------

Input and row queues
~~~~~~~~~~~~~~~~~~~~

The unit reads the pixel FIFO whenever it offers a word and keeps its own word
and line counters, which restart at every sof word. Word ``w`` of line ``y``
holds subimage columns ``2 (w mod 10)`` and ``2 (w mod 10) + 1`` of lane
``w // 10``, in subimage row ``y mod 20`` of band ``y // 20``.

Each lane keeps a queue of four subimage rows of ten words in distributed RAM.
The four slots are shared by all lanes, because the lanes move together. A slot
is taken by the first word of a line and is freed once the sequencer has copied
the row for its last pass. A line becomes a row to process when its last word,
word 119, has been read, so every lane holds it. ``pix_ready`` is low while
the next word would open a line and all four slots are taken, while the
sequencer's event queue (eight entries) is full, and for one cycle after a word
that aborts a frame.

Input control
~~~~~~~~~~~~~

``pix_ready`` is decided from flip-flops alone. The input side registers five
flags computed from the next position and the next queue levels: the next word
opens a line, closes a line, closes the frame, all four slots are taken, and
eight events are queued. The decode of the word taken (row end, wrong last
marker, slot allocation) therefore starts from these flags and no longer runs
through the stall logic. The two full flags are computed from the queue levels
without the cycle's own push and allocation, for the cases with and without
them, and the push or the allocation only selects one of the two results; in
the rewind cycle no word is taken and the levels decide alone. The worst path
of ``38aad8c`` seed 2 (119.27 MHz, 21 steps) ran from the event queue's full
flag through the handshake and the level's adder back into the flag. The unit
bench asserts in every cycle that each full flag equals its level's compare,
and the assertion was seen to fail with a planted rewind-cycle flag
(``full_flag`` in the bench's plant list).

A word that aborts a frame (an abort or sof word inside a frame, a last marker
off word 28,800, or word 28,800 without one) pushes no event in its own cycle.
In the next cycle, the rewind cycle, no word is taken, and the input side drops
the frame's rows that are still queued, frees their slots and the slot of the
partial line, and writes the abort event behind the events that remain. The
sequencer pops no event in that cycle, so a row of the aborted frame cannot
start in it. The rewind cycle is not a wait: ``overrun`` does not pulse and no
frame is marked. When all queued events are rows of the aborted frame, the
abort event is written at the read side and becomes the only event.

A sof word inside a frame is taken but held for one cycle. In its own cycle it
acts as an abort word for the frame in progress. Its line opens in the rewind
cycle: the word is written as word 0 of row 0 to the first slot that the rewind
frees, that slot is allocated, and every lane restarts its band sum from the
word. The sof word therefore needs no free slot of its own, also when it
arrives in mid-line with all four slots taken. It must not be written in its
own cycle, because it would land in the slot of the partial line while the rest
of row 0 goes to the rewound slot.

The queue sizes do not change: four slots of ten words per lane, eight events,
four jobs and sixteen results. There is at most one rewind cycle per aborted
frame. The pixel FIFO is written with at most one word per pixel clock (80 MHz)
and read at 120 MHz, so the lost read cycle is made up within three words of a
line. A normal frame has no such cycle, and its tail is unchanged.

Row passes
~~~~~~~~~~

Subimage row ``y`` is processed as ``P(y)`` passes, one for every shift ``dy``
from ``max(-4, y - 15)`` to ``min(4, y - 4)``, in increasing ``dy``. A pass
uses reference row ``v = y - 4 - dy`` and lasts 18 cycles, two for each ``dx``
from -4 to 4. In the first cycle of a pair multiplier ``k`` (0 to 5) squares
``I[y][4 + dx + k] - R[v][k]``, in the second ``I[y][4 + dx + k + 6] - R[v][k + 6]``.
The row sits in a 20-pixel window register that is loaded at the start of the
pass and moves one pixel every two cycles, so a multiplier chooses between two
window positions only. The six squares of a cycle are added in a three-stage
tree, the two halves of a shift are added, and the sum is added to ``E(dx, dy)``.
The pixels take the same path without the multipliers and are added to
``S1(dx, dy)``. The first row of a shift's window (``v = 0``) writes the sum
instead of adding it, so the accumulators never need clearing, also not after
an abort or a reset.

While a pass runs, the sequencer prepares the next one: it reads the twelve
reference pixels of the next ``v`` into a holding register and copies the next
row from the queue into every lane's load buffer. Passes therefore follow one
another without a gap, and the peak rows 8 to 11 take 162 cycles against a
shortest line of 181.5 cycles.

Reference buffer
~~~~~~~~~~~~~~~~

The reference is one block RAM of two halves of 256 words, of which words 0 to
143 are used. ``ref_write`` writes ``ref_data`` at ``ref_addr`` of the idle
half. ``SR`` is not kept per half. The sequencer adds up the reference pixels
it reads for the passes with ``dy = 0`` (rows 4 to 15 read ``v = 0`` to 11 once
each) and holds the sum for the combine of the band. ``SR`` therefore always
belongs to the half that the band was correlated with, and no extra RAM port is
needed.

Combine
~~~~~~~

The combine of a band starts after the last pass of its row 19 and runs in all
lanes at once:

#. ``m`` has been computed while the row waited. The lane adds the 400 pixels
   as they are written to its queue, starting from 200, and divides the sum by
   400 with a restoring divider of twelve steps.
#. For every shift in dy-major, dx-minor order, the lane reads ``E`` and
   ``S1`` and forms ``W = 2 S1 - (2 SR + 144 m)`` and ``SSD = E - m W``, which
   is the expression of "Subimages and shifts" rearranged. ``m W`` uses
   multipliers 0 and 1, which are idle during the combine, one for the low
   eleven bits of ``W`` and one for ``W >> 11``.
#. A running minimum takes a shift when its ``SSD`` is smaller, or equal with a
   smaller ``|dx| + |dy|``. Because the scan runs in dy-major, dx-minor order,
   the first shift wins the remaining ties. A running maximum gives ``Smax``.
   Both trackers decide in one cycle and load in the next, and a shift that is
   about to be loaded is compared in place of the tracker value it replaces.
#. The four neighbours of the minimum are read again from ``E`` and ``S1`` and
   pass through the same pipeline. A neighbour outside the shift range is 0.
#. The twelve results are shifted out through a chain of registers from lane
   11 to lane 0 into the result queue, in lane order.

The result queue holds sixteen records. The sequencer starts a combine only
when twelve places are free, so a fit that holds ``result_ready`` low stops the
sequencer, not the data.

Arithmetic
----------

The sizes below follow from 12-bit pixels and 14-bit signed reference pixels.

==============  ======  ======================================================
Value           Bits    Range
==============  ======  ======================================================
E               36      0 to 144 x 12,287\ :sup:`2` = 21,739,733,136
S1              20      0 to 589,680
SR              22 s    -1,179,648 to 1,179,504
sum + 200       21      200 to 1,638,200
m               12      0 to 4,095
2 SR + 144 m    24 s    -2,359,296 to 2,948,688
W               24 s    -2,948,688 to 3,538,656, ``W >> 11`` from -1,440 to 1,727
SSD             36      0 to 144 x 12,287\ :sup:`2`
==============  ======  ======================================================

``m W`` and ``SSD`` are computed modulo 2\ :sup:`36`. This is exact because
the true ``SSD`` lies in 0 to 2\ :sup:`35`.

The divider compares the remainder with ``400 x 2^i`` for ``i`` from 11 down to
0. It is exact for every dividend below ``400 x 2^12 = 1,638,400``, which
covers the largest dividend, 1,638,200. The unit test also runs every sum from
0 to 1,638,000 through it.

Timing
------

=============================================  ===========  ==================================
Step                                           Cycles       Note
=============================================  ===========  ==================================
Pass                                           18           9 shifts x 2 halves
Peak row, P = 9                                162          against 181.5 per line
Rows of one band                               1,944        against 3,630 per band
Combine                                        120          gap 8, scan 81, neighbours 19,
                                                            records 12
Last word of a frame to its last result        163          measured, ``result_ready`` high
Last word of a frame to its frame end record   165          measured, ``result_ready`` high
=============================================  ===========  ==================================

The tail of a frame is 163 cycles to its last subaperture record and 165 cycles
(1.38 us) to its frame end record. The figure used for the latency budget is
165. With the cycle in which the last word is read counted as cycle 0, the
steps are:

=========================================  ===========  ===========
Step                                       Cycles       Ends in
=========================================  ===========  ===========
event queue, reference row, job queue      19           cycle 18
only pass of the last row                  18           cycle 36
combine                                    120          cycle 156
last record through seven registers        7            cycle 163
frame end record                           2            cycle 165
=========================================  ===========  ===========

The seven registers are the issue and central registers of the broadcast, the
group and lane stages, the chain write, the result queue and the output
register. The last record is emitted in the last cycle of the combine. The
frame end record leaves two cycles after it, because its token waits until the
last chain write has been counted and then reaches the result queue through a
register.

The gap of 8 cycles before the scan keeps the last pass and the scan off the
same RAM port. The neighbour phase starts after a gap of 8 cycles, in which
the last shift of the scan is decided and loaded into the minimum tracker, and
its four reads are followed by a gap of 7 cycles for the last neighbour to
reach the chain.

The broadcast to the lanes passes through four register stages: an issue
register beside the sequencer, a central register, one for each group of three
lanes and one in each lane. The lane copies carry a keep attribute, because
synthesis would otherwise merge them into one register that drives all twelve
lanes.

Logic depth and fan-out
~~~~~~~~~~~~~~~~~~~~~~~

No register-to-register path of a processing unit has more than eight logic
levels, counted by ``tools/logic_depth.py`` on the synthesized netlist. A LUT4
counts one level. A carry chain counts one level where it is entered and an
eighth for every further CCU2C, because the carry of one CCU2C takes about a
tenth of a LUT with its route. A multiplier without registers counts three.
Flip-flops, block and distributed RAM ports and the unit's ports start and end
the paths. Eight levels leave about 0.7 ns for each level and its route in a
160 MHz cycle out of context, and about 1 ns at 120 MHz in the full device.

The sequencer's exec stage is placed by the broadcast tree and the result
queue by lane 0, so every signal between them passes a register. Combine starts
and frame tokens reach the queue a cycle later, and the queue levels are
compared on the queue's side and reach the exec stage as two registered flags.
No dependent event follows either within two cycles, so only the frame end
record moves, by one cycle. The load of the reference row register is
registered from the job pop that starts a pass and split over four copies, and
the scan position is held at zero while the exec stage waits, so a combine
start drives only the state register.

Inside a lane no clock enable drives more than 48 flip-flops. The window is
loaded and shifted in five parts of four pixels, the result chain in six field
groups, and the minimum and maximum trackers in five groups of at most 19
registers, each part on its own copy of the strobe. The trackers' 40-bit and
36-bit compares end in a flip-flop: the decision is registered, and the
trackers load the held shift in the next cycle from registered enables. The
shift that is about to be loaded is compared in place of the tracker value, so
the running minimum and maximum stay exact. ``SSD`` is registered twice, once
for the trackers and once for the neighbour values of the chain, and every
multiplier has its own copy of the half select. The four edge tests of the
minimum (``dx0 = -4`` and so on) are registered once the minimum is loaded, so
a neighbour value passes one gate on its way into the chain.

Fields that a lane needs only from pipeline stage 7 on (shift index, first
flag, direction, ``dx``, ``dy`` and ``|dx| + |dy|``), and ``E`` on its way to
the ``SSD`` subtraction, wait in distributed RAM rather than in chains of
registers. The multipliers hold their operands in their own input registers and
have their pipeline register enabled, so the product comes three cycles after
the operands and no fabric register stands before them.
Their clock enable, reset, sign and source selects come from two constant
look-up tables beside each block rather than from the image's one constant
net: the place and route tool writes no tie-off for an open clock, enable,
reset, sign or select pin of the block and routes a constant there from a
single driver, and those arcs were the ones that router1 could not place on
stalled seeds (``runs/pnr/integration.md``). The pins of CLK1 to CLK3, CE1
to CE3 and RST1 to RST3 stay open, because no register of the block selects
them.

Results
-------

Records follow the order of "Unit interfaces": the twelve results of a band in
lane order, bands in frame order, then one frame end record. The fields of a
record depend on its kind.

==================  ======================  ======================  ======================
Field               Subaperture (0)         Frame end (1)           Frame abort (2)
==================  ======================  ======================  ======================
result_subap        ``k``                   0                       0
result_dx, _dy      shift of the minimum    0                       0
result_min          ``S0``                  0                       0
result_xm to _yp    neighbours              0                       0
result_max          ``Smax``                0                       0
result_context      context of the frame    context of the frame    context of the frame
result_overrun      0                       overrun of the frame    0
==================  ======================  ======================  ======================

A record is held on the port until it is taken. ``frame_start``,
``frame_last`` and ``frame_abort`` are one-cycle pulses in the cycle after the
sof, last or abort word was read. ``frame_last`` pulses for every word read
with its last marker.

Special cases
-------------

Frame events
~~~~~~~~~~~~

==================================================  ==========================================================
Input                                               Result
==================================================  ==========================================================
abort word inside a frame                           its queued rows are dropped, one frame abort record
abort word outside a frame                          ``frame_abort`` pulse only
sof word inside a frame                             frame abort record for the old frame, no ``frame_abort``
                                                    pulse, and the new frame starts, its first word written
                                                    in the rewind cycle
last marker on a word other than word 28,800        frame abort record
word 28,800 without a last marker                   frame abort record
words outside a frame                               read and dropped
==================================================  ==========================================================

An abort removes the frame's rows that are still queued and frees their slots
at once, so the next frame is not held up by them. Bands whose row 19 had
already been taken by the sequencer are still combined, so an aborted frame
may send the records of its first bands before its abort record. The fit and
the reconstructor drop them on the abort. The context of an abort record is
that of the aborted frame.

Overrun
~~~~~~~

A word offered by the pixel FIFO waits when it would open a line while all four
slots are taken, or when the event queue holds eight events. Both waits are
overruns. The word is not lost: ``pix_ready`` stays low and the pixel FIFO
holds it. ``overrun`` pulses once in the first cycle of each wait, which sets
the lane overrun flag (STATUS_STICKY bit 2), and one frame is marked:

* a word of the frame being read marks that frame;
* a sof word marks the frame that it starts, also when it arrives inside a
  frame, because the frame in progress ends with an abort record;
* a word between frames marks the next frame.

The frame end record of a marked frame has ``result_overrun`` set. At the rates
of "Rates and sizes" the queues never fill. The slots fill when the fit holds
``result_ready`` low for several lines, and the event queue fills when frames
that abort after a few words arrive while the sequencer is held.

Reference swap
~~~~~~~~~~~~~~

``ref_swap`` sets ``ref_pending``. The swap takes effect when the sequencer
starts preparing the first pass of row 0 of the next frame. From then on that
frame and the ones after it use the new half, ``ref_active`` changes and
``ref_pending`` is cleared. A request while a swap is pending, also in the
cycle in which it takes effect, changes nothing. Writes are ignored while a
swap is pending, and ``ref_addr`` 144 to 255 are written but never read. A
frame aborted before its first line was complete never starts row 0, so a
pending swap waits for the next frame.

Processing reset
~~~~~~~~~~~~~~~~

``rst_proc`` empties the queues, the sequencer and the result queue and clears
``ref_pending`` and ``ref_active``. The frame in progress is lost, and so are
results that had not yet been taken, with no record for them. The next frame
that starts with a sof word is processed normally, also when its sof word is
offered in the first cycle after the reset. The reference RAM keeps its
contents, so after a reset half 0 is active with what was last written to it.
During the reset ``pix_ready`` and ``result_valid`` are low and ``ref_write``
and ``ref_swap`` are ignored.

The input side, the prep stage and the reference swap take ``rst_proc``
itself, so that a word, a write or a swap request in the first cycle after the
reset counts. The exec stage, the job and result queues and the lanes work from
registered copies: one in the sequencer, one per group of lanes and one in
every lane. They leave the reset a cycle after ``rst_proc``, while no row can
have reached them yet. Only the strobes of the broadcast are cleared. A command
issued in the first reset cycle is dropped at the central stage, one issued in
the cycle after at the issue stage, and a lane drops what reaches it while its
copy is asserted. ``result_valid`` stays low until the sequencer's copy
is released. This holds for a reset of any length.

Resources
---------

=====================  ============  ======  ======  ======  =======  ==========
Module                 TRELLIS_COMB  LUT4    CCU2C   FF      DPR16X4  RAM, mult
=====================  ============  ======  ======  ======  =======  ==========
``correlator_lane``    1,948         870     374     2,146   33       2, 6
``correlator``         24,882        11,256  4,539   28,148  489      25, 72
=====================  ============  ======  ======  ======  =======  ==========

LUT4, CCU2C, FF and DPR16X4 are from ``synth_ecp5 -nowidelut``, TRELLIS_COMB
from the packing of nextpnr-ecp5. A lane holds its row queue in 18
``TRELLIS_DPR16X4``, its stage 7 fields in 6 and its ``E`` delay in 9.
``correlator_lane`` placed and routed out of context reaches 184.06 MHz at
160 MHz on seed 1, limited by a window pixel through the half select and the
subtraction into a multiplier's input register (``make ooc`` with
``OOC_MODULES=correlator_lane``, 2026-12-21). The whole correlator misses
160 MHz out of context: it reaches 124.58 MHz on seed 1 and 120.13 MHz on seed 2
(``make ooc-units``, 2026-12-21). Its worst paths are routes of 5 to 7 ns
between the sequencer and the broadcast registers and inside the lanes, and
about a thousand endpoints miss the target.
