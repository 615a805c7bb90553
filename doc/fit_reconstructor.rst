Fit and reconstructor
=====================

The fit unit (``slope_fit``) turns the correlator's result records into scaled
slope pairs, and the reconstructor (``reconstructor``) multiplies the slope
pairs of a frame by the frame's matrix and sends the 96 outputs to the
integrators. Both run on the processing clock and meet on the slope stream.
Their ports are listed in "Unit interfaces", their arithmetic in "Fit and
slope scaling" and "Reconstructor", and the set rules in "Double buffers and
the frame start". This chapter describes how the two units carry them out and
what is seen at their ports where those sections leave it open.

Fit unit
--------

A result record is taken into an input slot once it has been offered for
three cycles. An enabled subaperture then issues its x division and its y
division in consecutive cycles, so the unit accepts one record every four
cycles at most. A disabled subaperture leaves the slot in one cycle and gives
no record. ``result_ready`` is a register, set for a cycle in which the slot
will be empty and the record will have been offered for three cycles, and the
count of offered cycles restarts from a registered copy of the take. The
result buffer's pop therefore starts at a flip-flop of the fit, and neither
the slot's wide enable nor the handshake reaches the count (the worst
processing paths of ``83b1936`` seeds 1 and 4, 119.30 and 109.49 MHz, ran from
the slot's phase through its free flag and the handshake into the count's
reset or the buffer's read pointer, with 5.2 to 6.9 ns of route). A slot that
frees in the cycle of a take is refilled a cycle later than before, which the
three cycles of the lookup hide. The unit bench asserts at every take that the
record was offered for three cycles and that the slot is empty; the assertion
was seen to fail with the age loaded one count high and with the slot's state
left out of ``result_ready``. The slot loads the offered record in every
cycle in which it is empty, so its wide enable is the inverse of one
flip-flop and no longer the handshake; because a take only ever comes while
the slot is empty, the last load before a record is used is its own. The
operand muxes read an inverted copy of the slot's phase, so that the phase
stays with the handshake loop it closes (seeds 1 and 5 of the run before
``07bc6f7`` and seed 3 of ``07bc6f7`` had their worst processing path in
that loop, 8.3 to 9.5 ns with up to 5.6 ns of route). A simulation assertion
checks the copy. A frame end or abort issues once and passes through with its
context and overrun bit.

The mask bit is looked up from ``mask_set0`` or ``mask_set1``, as bit 16 of
the record's context selects, in three registered steps while the record is
offered: the subaperture index is registered, a 16-bit mask word is selected,
then the bit. The flat compare is registered the same way. The full-device
run showed the single-cycle lookup from the correlator's record register as
the worst path of the processing clock (84 MHz). The enabled index
``e`` is counted as records issue. It starts at 0 after a processing reset and
after every frame end or abort, and stops at 127. Because the correlator
delivers ``k`` in increasing order within a frame, the count equals the rank
of ``k`` among the enabled subapertures.

The datapath is one pipeline shared by x and y. Four stages form
``n = Sm - Sp``, ``q = Sm - 2 S0 + Sp``, ``|n|``, the numerator
``2048 |n| + q`` (49 bits) and the divisor ``2q`` (38 bits). An 11-stage
restoring divider gives one quotient bit a stage, which is enough because the
numerator is always below ``2048 * 2q``. The signed fraction is added to
``2048 * dx0``, multiplied by the frame's scale in one MULT18X18D, rounded and
saturated. A flagged subaperture gives 0 for the slopes and for the fit slopes.

Records wait in a record store of 16 entries whose place is taken when the
record issues. The pipeline never stops. When ``slope_ready`` is low the
output register holds, and once 15 records are held no record issues and
``result_ready`` falls.

================  ==============================  ==============================
Field             Slope pair (kind 0)             Frame end (1) or abort (2)
================  ==============================  ==============================
slope_subap       ``k``                           0
slope_pair        ``e``                           pairs given in the frame
slope_x, slope_y  scaled slopes, 0 when flagged   0
slope_fit_*       ``fit``, 0 when flagged         0
slope_edge, flat  flags                           0
slope_context     context of the record           context of the record
slope_overrun     the record's overrun bit        the record's overrun bit
================  ==============================  ==============================

The correlator cannot hand over a minimum that is above a neighbour, a shift
outside -4 to 4, or a subaperture index above 143. The unit still gives a
defined result for them. A shift with ``|d| >= 4`` counts as an edge, an index
above 143 counts as disabled, ``q <= 0`` gives ``f = 0``, and ``|n|`` is
limited to ``q``, so ``f`` stays within -1024 to 1024. A record of kind 3 is
dropped.

==============================================  ============
Fit timing                                      Cycles
==============================================  ============
Result accepted to its slope pair out           22
Enabled results accepted, one each              2
Disabled results accepted, one each             1
First result of a band to its last pair out     37 to 44
==============================================  ============

The band figure is measured with 112 enabled subapertures and no stalls.

Reconstructor
-------------

Bank ``b`` holds outputs ``12b`` to ``12b + 11``. It has its own coefficient
memory of six DP16KD blocks (5,376 words of 18 bits), one multiplier and
twelve 48-bit accumulators in distributed memory. Coefficient ``M[i][j]`` of
set ``s`` is kept in bank ``i div 12`` at word

    ``s * 2688 + (i mod 12) * 224 + j``

so a host address ``i * 224 + j`` is turned into its word by subtracting
``2688 * (i div 12)`` and adding ``2688 * s``.

A sequencer reads the slope stream from a 16-entry FIFO and runs passes of
twelve operations, one a cycle, one for each output row of a bank. All eight
banks run the same pass. A slope pair runs two accumulate passes, column ``2e``
with ``slope_x`` and column ``2e + 1`` with ``slope_y``, so a pair takes 24
cycles and a band of twelve takes 288. A frame end runs a drain pass that
rounds and saturates every accumulator into the bank's output memory and
clears it. An abort runs a clear pass, and a clear pass also runs in the 12
cycles after the processing reset. Pairs with ``e >= 112`` and records of
kind 3 are dropped.

An operation is broadcast from one register in the sequencer to every bank,
and each bank takes it into its own registers first. From there the bank's
memory read, multiplier and accumulator are local to it. An operation takes
nine cycles from the broadcast register to the bank's output memory, with a
register on each side of the multiplier.

The readout of a frame starts 9 cycles after its drain pass and reads the
banks in increasing ``i``, one output a cycle. It sends the 96 value records
and then the frame end record through a 16-entry record memory, and it waits
while ``recon_ready`` holds 15 records in the memory. The wait is decided from
a register that compares the memory's pointers a cycle earlier, so one entry
stays free. A frame end or abort waits in the
FIFO until the previous readout has issued all its reads, so a frame's records
are never interleaved with another's. The next frame's pairs are accumulated
while a readout runs.

=============  ==========================  ========================
Field          Value record (kind 0)       Frame end (1) or abort (2)
=============  ==========================  ========================
recon_index    ``i``                       0
recon_value    ``c_i``                     0
recon_context  context of the frame end    context of the record
recon_overrun  overrun of the frame end    overrun of the record
=============  ==========================  ========================

The sizes follow from the arithmetic and the band rate.

* No accumulator can overflow, because 224 products of at most
  ``2^17 * 2^15`` stay below ``2^40``. Only the output saturates.
* A band gives at most 12 pairs and is followed by at most a frame end. The
  FIFO of 16 and its head register therefore hold a band with room to spare,
  and the fit never waits on the banks while a band is being reconstructed.
* The tail is the rest of the last band's passes, the drain and the readout.
  With ``p`` pairs in the last band it is ``24 p + 102`` cycles, 390 cycles
  (3.25 us) for a full band.

==========================  =================================================
Pairs in the last band      Tail, frame end record in to frame end record out
==========================  =================================================
8                           298 cycles
10                          344 cycles
12                          390 cycles
==========================  =================================================

A coefficient write reaches its memory 5 cycles after ``coef_write``. Slopes of
a frame come at least a band after its frame start, so a write that a swap
follows is always in place before the frame reads it.

Set control
-----------

Each set has its matrix in the banks and its 144-bit mask in registers. The
host writes only the idle set, and ``swap_request`` asks for the idle set to
become active at the next frame start.

===============================================  ===================================
Event in cycle t                                 Seen at the ports
===============================================  ===================================
``swap_request`` accepted                        ``next_set`` and ``swap_pending`` change at t + 1
``swap_request`` refused                         ``swap_refused`` high in t + 1 only
``frame_start`` with a swap waiting              the frame takes ``next_set`` of t, ``active_set`` changes at t + 1
``frame_start`` in the cycle of the request      the frame keeps the old set, the swap waits
last old-set frame end or abort transferred      ``swap_pending`` falls at t + 2
write refused                                    ``write_refused`` high in t + 1 only
swap taking effect                               ``enabled_count`` follows at t + 2
===============================================  ===================================

A request is refused when the idle mask enables more than 112 subapertures or
when a swap is already pending. An accepted mask word is stored one cycle
after it is written, from a register with one write enable per set and word,
so that the swap state does not drive the 288 mask registers in the same
cycle. It is counted three cycles after it is stored, and a request that
arrives in those four cycles is held until the count is known. Repeated
requests while it is held count as one. The register bus cannot write a mask
word and request a swap within four cycles, so in service a request is always
evaluated in the cycle it arrives.

A write is refused when a swap is pending, when it comes in the same cycle as
an accepted request, when ``coef_addr`` is 21,504 or more, or when
``mask_word`` is above 4. Bits 31 to 16 of mask word 4 are ignored. Frames in
flight are counted per set from ``frame_start`` to the transfer of their frame
end or abort record on the recon stream. Every frame start must be followed by
exactly one such record. A frame end or abort of a set with no frame in flight
leaves the count at 0.

A processing reset keeps both sets' matrices, because the memories are not
cleared. It makes set 0 active, clears the pending swap and the frame counts,
and clears both masks, so no subaperture is enabled until the host writes a
mask and swaps it in. The host must therefore write the idle set's mask, and
its matrix where it is not known, before the first swap after a reset. A
coefficient write accepted in the last three cycles before a reset can be lost.
Slopes accepted during the clear pass wait in the FIFO.

The set control takes ``rst_proc`` itself, because its writes, requests and
frame starts come without a handshake, and its ports are usable in the first
cycle after the reset. The rest of the reconstructor, each bank and the whole
fit unit work from a registered copy of the reset, so ``result_ready``,
``slope_valid``, ``slope_ready`` and ``recon_valid`` stay low for one cycle
after ``rst_proc`` falls. The streams have a handshake, and nothing is lost in
that cycle. A bank's write strobe is not cleared by its copy, because the set
control clears it already, so a write that has left the set control before a
reset still reaches its block.

Verification
------------

Each unit has a self-checking testbench that builds the unit with Verilator,
drives it from a generated stimulus and compares every record and every
set-control output with its own Python computation of the specification's
expressions.

``python3 tb/unit/fit/run.py`` covers random surfaces, edges at 4 and -4, flat
surfaces, ``q = 0``, ``n = q`` and ``n = -q``, the rounding ties of ``f``,
large and negative scales, masks of 0, 1, 7, 112, 113 and 144 enabled, aborts,
overrun, inputs outside the correlator's guarantee, stalls on both streams, a
reset in traffic and a record in the first cycle after reset.

``python3 tb/unit/reconstructor/run.py`` covers a full random matrix and one of
extreme coefficients with extreme slopes, the rounding ties of ``c_i``, frames
of 0, 1, 3 and 112 pairs, a pair with ``e = 112``, swap requests in the cycle
before a frame start and in its cycle, a request held by a mask write, refused
sets and writes, back-to-back frames, aborts, stalls on both streams, a full
FIFO, a reset in traffic and writes in the first cycle after it, and a reset
while the output register holds a record and the record memory is full,
followed by a frame. The bench asserts that no record is held in the first
cycle after a reset (the set control counts a frame's end from the record
register without the reset gate); with the output register planted to keep
its record through the reset, the assertion fails.

``--seed`` chooses the stimulus and ``--rtl`` a directory of sources to test in
place of ``rtl/fit`` or ``rtl/reconstructor``. A missing source, a failed
build, a time-out or a protocol error fails the run.

Resources and timing
--------------------

The figures are from ``make ooc-units`` (``synth_ecp5 -nowidelut``, nextpnr-ecp5
out of context at 160 MHz, heap placer, seed 1) and are recorded in
``runs/timing``. A bank is counted inside the whole reconstructor.

=============  ======  =====  ========  =====  ======  ==========  ==========
Unit           LUT4    CCU2C  DPR16X4   FF     DP16KD  MULT18X18D  Fmax (MHz)
=============  ======  =====  ========  =====  ======  ==========  ==========
slope_fit      955     358    38        1,800  0       1           165.3
recon_bank     157     41     16        532    6       1
reconstructor  2,205   479    166       5,198  48      8           153.4
=============  ======  =====  ========  =====  ======  ==========  ==========

No path of either unit has more than 6 logic levels (bound 8, see "Logic depth
and fan-out" in the correlator chapter). The divider's tag and the readout's
record tags wait in distributed RAM. The enabled count of a set adds 16 mask
bits per half word in the first step, up to five of these counts in the second
and the two halves of the set with the compare against 112 in the third, so the
count is ready three cycles after the mask word is written.

The whole reconstructor misses 160 MHz on the path from a coefficient block to
its fabric register. A DP16KD without its output register takes 4.26 ns from
clock to output, which leaves 1.9 ns at 160 MHz, and the heap placer routes 2.0
to 2.3 ns. At 120 MHz the path has about 2 ns to spare.

On the whole device the worst processing path of ``38aad8c`` seeds 1 and 3
(8.23 and 8.34 ns) ran from the record memory's pointers through their
difference, the read issue and the bank counter, with 2.4 to 3.0 ns of route
to the bank counter beside the bank select. The credit of the record memory is
now a register, computed from the pointers before the cycle's read is issued:
it allows a read while fewer than 15 records are held, so one more read always
finds its place and one of the 16 entries stays free. The unit bench asserts
that no read is issued into a full memory, and the assertion was seen to fail
with the credit planted at 17.
