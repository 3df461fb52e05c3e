Interface
=========

This is what the band recombiner shows at its ports and in its registers.
A testbench written from this page alone should be able to predict every
output bit. The arithmetic of the data path is given here exactly, and the
reference model in ``model/`` follows it.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 50

   * - port
     - dir
     - clock
     - description
   * - ``core_clk``
     - in
     -
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``band<i>_rx_clk``
     - in
     -
     - recovered lane clock of band i, 562.5 MHz, any phase
   * - ``band<i>_rx_rst_n``
     - in
     - async
     - lane reset of band i, active low
   * - ``band<i>_lane_data[47:0]``
     - in
     - ``band<i>_rx_clk``
     - lane word
   * - ``band<i>_lane_valid``
     - in
     - ``band<i>_rx_clk``
     - lane word present
   * - ``acq_clk``
     - in
     -
     - acquisition clock, 1.25 GHz
   * - ``acq_rst_n``
     - in
     - async
     - acquisition reset, active low
   * - ``comp_data[255:0]``
     - out
     - ``acq_clk``
     - eight composite samples
   * - ``comp_valid``
     - out
     - ``acq_clk``
     - composite word present
   * - ``comp_ready``
     - in
     - ``acq_clk``
     - memory controller takes the word
   * - ``cfg_in_data[31:0]``
     - in
     - ``core_clk``
     - configuration stream from the host
   * - ``cfg_in_valid``, ``cfg_in_ready``
     - in, out
     - ``core_clk``
     - handshake of ``cfg_in``
   * - ``cfg_out_data[31:0]``
     - out
     - ``core_clk``
     - response stream to the host
   * - ``cfg_out_valid``, ``cfg_out_ready``
     - out, in
     - ``core_clk``
     - handshake of ``cfg_out``
   * - ``scan_clk``
     - in
     -
     - scan clock, 100 MHz
   * - ``scan_mode``
     - in
     - static
     - 1 selects ``scan_clk`` on every clock mux and bypasses reset synchronizers
   * - ``scan_en``
     - in
     - ``scan_clk``
     - 1 shifts the chains and opens every clock gate
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``scan_clk``
     - eight scan chains

Both streams use valid/ready: a word moves at a rising clock edge at which
valid and ready are both 1. A source holds its word and valid until it moves,
and never waits for ready before it raises valid.
In functional use ``scan_mode`` and ``scan_en`` are 0.

Lane word
---------

A lane word carries two complex samples, ``s0`` first in time.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[11:0]``
     - ``s0_i``
   * - ``[23:12]``
     - ``s0_q``
   * - ``[35:24]``
     - ``s1_i``
   * - ``[47:36]``
     - ``s1_q``

Fields are 12-bit two's complement. A word whose four fields are all
``12'h800`` is an alignment marker, and carries no samples. The PHY sends a
marker in place of one word at a fixed period of at least 32 words, the same
for all bands. A word with ``lane_valid`` low is not written. In normal
operation ``lane_valid`` is 1 every ``rx_clk`` cycle, because the rx clock is
frequency-locked to half the core clock.

Sample stream and alignment
---------------------------

Each band writes its lane words into a 32-word elastic buffer at its rx clock
and reads them at the core clock. The read side has these states.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - state
     - behaviour
   * - CLEAR
     - The pointer handshake after a reset of either side is in progress. Nothing is read.
   * - DRAIN
     - One word is read every core cycle, markers included, until the buffer is empty.
   * - SEARCH
     - Each word is read as soon as it is present, until a marker is at the head. The marker is not read. The band then enters HOLD.
   * - HOLD
     - Nothing is read. The band reports ready to the alignment control.
   * - RUN
     - One word is read every second core cycle, and its two samples leave in two consecutive cycles.

CLEAR is left for DRAIN. A band leaves HOLD for RUN on ``algn_go`` and for
DRAIN on ``algn_hunt``, and leaves RUN for DRAIN on ``algn_hunt``. A reset of
the band's rx side sends the read side to CLEAR from any state.

The first word read in RUN is the held marker. Its slot in the sample stream
is filled with the two samples of the last word that the read side took out
of the buffer before it (zero after a core reset), and both samples of this
slot are flagged as marker samples. Every later marker is handled alike, so
the sample stream never has a gap. Sample ``n`` of a band is the ``n``-th
sample after ``algn_go``, counting the marker slot of the held marker as
samples 0 and 1.

The alignment control in the top collects the eight ready flags. It accepts
them only if all eight have risen within 22 core cycles of the earliest flag
that is still held. A band whose flag has been held for 22 cycles without
all eight being ready is sent ``algn_hunt``, and its ready flag is ignored
for the next 8 cycles. When all eight are ready the control waits 16 core
cycles and sends ``algn_go`` to all bands in one cycle. All bands then start
reading in the same core cycle and the top is aligned. Realignment starts
after a core reset, after a realign packet, and when any band's ready flag
falls while the top is waiting or aligned. The last case is how a band whose
lane is reset drops out: its read side goes to CLEAR, and the top sends
``algn_hunt`` to all bands and waits for a new set of flags.

A band raises its ready flag a fixed number of core cycles after its marker
reaches the lane pins. The flags of one marker are therefore as far apart
as its arrivals at the pins, rounded to whole core cycles, and one cycle
more where a pointer synchronizer resolves late. The control takes flags up
to 21 cycles apart. One marker may reach the eight lane pins up to 8 words
apart, with any rx phase and drift on top, as long as the first and the
last arrival are at most 19 core cycles (9.5 rx cycles) apart. That leaves
one cycle for the delays inside the block. Eight words at any rx phase
span less than 18 core cycles, so drift may add up to one more. In RTL
simulation no synchronizer resolves late, and arrivals up to 21 core
cycles apart are paired.

In RUN, a read side that sees fewer than 2 or more than 30 words in its
buffer when it reads a word sets its sticky ``BUF_ERROR``. The write side
never overwrites an unread word: a word that finds the buffer full is
dropped. When aligned, the top compares the marker flags of the eight sample
streams in every cycle, and a difference sets the sticky ``MARKER_MISMATCH``.

Tone discriminator
------------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right,
and ``[a:b]`` selects bits of the two's complement value.

The NCO of a band holds a 24-bit phase ``P``, cleared at ``algn_go``. Sample
``n`` uses ``P(n)``, and ``P(n+1) = P(n) + F`` modulo 2**24, where ``F`` is the
band's active ``NCO_FREQ`` for the window that holds sample ``n``. The phase
addresses a 1024-entry table with ``a = P(n)[23:14]``::

    COS[a] = round(2047 * cos(2*pi*a/1024))
    SIN[a] = round(2047 * sin(2*pi*a/1024))

with rounding half away from zero. The same table serves the derotator. The
sample ``x = x_i + j*x_q`` is mixed with ``exp(-j*2*pi*a/1024)``::

    m_i = x_i*COS[a] + x_q*SIN[a]
    m_q = x_q*COS[a] - x_i*SIN[a]

Window ``w`` holds samples ``16*w`` to ``16*w+15``. Its sums ``S_i`` and
``S_q`` add ``m_i`` and ``m_q`` over the window, with the marker samples left
out (they carry the tone two samples late). The sums are 28-bit.

The arctangent is a CORDIC in vectoring mode with 21-bit ``x`` and ``y`` and
a 20-bit angle ``z`` in units of 2**-20 turn, modulo one turn::

    X0 = S_i >>> 9;  Y0 = S_q >>> 9
    if X0 < 0:  x, y, z = -X0, -Y0, 2**19
    else:       x, y, z =  X0,  Y0, 0
    for i in 0..15:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    A[i] = round(atan(2**-i) / (2*pi) * 2**20)
    T(w) = z[19:4]

``T(w)`` is the window's tone phase in units of 2**-16 turn, in ``[-1/2,
1/2)``. The unwrap takes out the band's calibrated tone phase ``C``
(``TONE_CAL``) first, so that the start is never ambiguous near half a turn::

    D(w) = (T(w) - C) mod 2**16, read as signed 16-bit
    U(0) = D(0)                                  (the first window after algn_go)
    U(w) = U(w-1) + ((D(w) - D(w-1)) mod 2**16, read as signed 16-bit)

``U`` is 24-bit (8 bits of whole turns, 16 of fraction) and wraps modulo 256
turns. It leaves the band on ``tone_phase`` with a one-cycle ``tone_valid``
once per window.

Fusion and correction
---------------------

The top forms the LO phase of window ``w`` from the eight bands' ``U(w)``
and the active weights ``W[b]`` (16-bit signed, units of 2**-15)::

    L(w) = (sum over b of W[b] * U_b(w)) >>> 15, taken to 24 bits

and sends it to every band on ``lo_phase`` with ``lo_valid``. A band gets
``lo_valid`` only for a window for which it gave ``tone_valid``. When a hunt
or a lane reset cuts window ``w`` short in some bands only, ``L(w)`` is still
formed, and a band without a ``tone_valid`` for the window contributes its
last ``U`` (the value that its ``TONE_PHASE`` reads) and gets no
``lo_valid`` for it.

Each band forms its correction angle from its active ``HARMONIC`` ``h``
and ``STATIC_PHASE`` ``s``, and its rotation coefficient with its active
``GAIN`` ``G`` (unsigned, units of 2**-14)::

    c    = (s - h * L(w)[15:0]) mod 2**16
    b    = c[15:6]
    K_re = (COS[b] * G) >>> 14
    K_im = (SIN[b] * G) >>> 14

Every sample of window ``w`` is rotated by the coefficient of window ``w``::

    y_re = x_i*K_re - x_q*K_im
    y_im = x_i*K_im + x_q*K_re
    r_i  = sat12((y_re + 2**10) >>> 11)
    r_q  = sat12((y_im + 2**10) >>> 11)

``sat12`` clips to ``[-2048, 2047]``. ``{r_q, r_i}`` is the corrected sample.
Samples wait in a 48-cycle delay line, so that the coefficient of window
``w`` is ready in the cycle in which the window's first sample leaves it.
A window held by ``CORR_HOLD`` is the one exception.

Correction hold
---------------

``CORR_HOLD`` (bit 4 of ``HARMONIC``) freezes a band's rotation coefficient.
It is written, committed, read and checked with the rest of ``HARMONIC``.
While the band's active bit is 1, every ``lo_valid`` that reaches the band
is ignored and the band forms no coefficient. The samples of those windows
are rotated by the coefficient in use, which is that of the last window
whose ``lo_valid`` was taken, or zero if none was taken since the last core
reset (every sample then leaves as 0 with its marker flag). The tone discriminator, ``tone_commit``,
``TONE_PHASE``, the fusion and ``LO_PHASE`` are not affected.

The band reads the bit when ``lo_valid`` arrives, not when a window's
samples begin. Cycles in this section are core cycles at the partition
pins, counted as in the Partition interface document. A commit lands in the
cycle ``C`` in which the first sample ``n`` of its marker slot is in the
band's sample register, the band copies its shadows in cycle ``C+8``, and
the active bit has the committed value from ``C+9`` on. A ``lo_valid`` at
the pin in cycle ``X`` is ignored when the active bit is 1 in cycle
``X+1``, that is, when the last copy in cycle ``X`` or earlier set the bit.
The ``lo_valid`` of window ``w`` is at the pin in the cycle in which sample
``16*w+35`` is in the sample register, so in terms of samples window ``w``
follows the last copy of a commit whose marker slot starts at sample
``16*w+27`` or earlier. A copy that a hunt cancels changes no window of
that stream, and the windows that the stream completed before the hunt
keep forming coefficients. The other settings of a commit apply only from
the first window that starts at or after the slot.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - first window held
     - For a commit that sets the bit at a slot starting at sample ``n``,
       and is copied, the first window ``w`` with ``16*w+27 >= n``. Unless the slot is that
       of the held marker (below), the window's ``lo_valid`` is at the pin
       8 to 23 cycles after ``C``, and the window starts 12 to 27 samples
       before the slot, one or two windows before the first window with
       the commit's other settings.
   * - first window released
     - For a commit that clears the bit at a slot starting at sample ``n``,
       and is copied, again the first window ``w`` with ``16*w+27 >= n``. Its coefficient
       is formed from its own ``L(w)`` and the settings that apply to it,
       and rotates it from its first sample on.
   * - commit at the held marker that ``algn_go`` releases
     - The slot starts at sample 0, so the committed value applies from
       window 0 of the new stream.
   * - ``HARMONIC``, ``STATIC_PHASE`` or ``GAIN`` committed during a hold
     - No coefficient changes until the hold ends. The first window released
       uses the settings that apply to it, as any other window does.
   * - write of ``HARMONIC`` meeting a commit
     - At the block's ports they never meet, because a write packet taken
       before the commit packet reaches the shadows before the commit can
       land, and one taken while a commit is pending is refused. At the
       partition pins, a write whose ``cfg_valid`` is at the pin in cycle
       ``C+6`` or earlier is copied in cycle ``C+8``, and a later one waits
       in the shadow for the next commit. The top writes no shadow while
       ``cfg_commit`` is 1, because the window that starts at the slot
       takes ``NCO_FREQ`` from the shadow.
   * - write with ``BAD_PARITY``
     - ``HARMONIC``'s parity bit covers bits 4:0, and with ``BAD_PARITY``
       the shadow stores its inverse. The copy takes it and the bit acts
       as committed, since parity never blocks a commit. The band's
       ``PARITY_ERROR`` is set as for any other register.
   * - read
     - Address 0x01 returns the shadow bit and 0x09 the active bit, in bit 4,
       with bits 31:5 zero. A read of 0x09 whose ``cfg_valid`` is at the
       pin in cycle ``C+8`` or later returns the committed value, if the
       copy is made.
   * - core reset
     - The shadow and active bits return to 0 and the coefficient in use to
       zero, so the hold ends and samples leave as 0 until the first
       ``lo_valid`` after the reset.
   * - lane reset of any band
     - The bit and the coefficient in use are kept through the realignment.
       While the bit stays 1, every window of the new stream is held and
       rotated by the coefficient from before the reset.

Inverse DFT
-----------

The eight corrected samples of one sample index, ``X[k]`` from band ``k``,
give eight time samples ``x[n] = sum over k of X[k] * exp(+j*2*pi*k*n/8)``,
computed in three radix-2 stages (decimation in frequency)::

    stage 1, k = 0..3:  u[k] = X[k] + X[k+4]
                        v[k] = tw_k(X[k] - X[k+4])
    stage 2, k = 0..1:  for p in (u, v):
                        p0[k] = p[k] + p[k+2]
                        p1[k] = (p[k] - p[k+2]) * j**k
    stage 3:            x[0] = u0[0] + u0[1]   x[4] = u0[0] - u0[1]
                        x[2] = u1[0] + u1[1]   x[6] = u1[0] - u1[1]
                        x[1] = v0[0] + v0[1]   x[5] = v0[0] - v0[1]
                        x[3] = v1[0] + v1[1]   x[7] = v1[0] - v1[1]

``tw_0`` is 1 and ``tw_2`` is multiplication by ``j``. ``tw_1`` and ``tw_3``
multiply by ``(1+j)/sqrt(2)`` and ``(-1+j)/sqrt(2)``, with ``R(p) = (p +
8192) >>> 14``::

    tw_1(d) = R((d_re - d_im) * 11585) + j * R((d_re + d_im) * 11585)
    tw_3(d) = R((-d_re - d_im) * 11585) + j * R((d_re - d_im) * 11585)

The outputs are 16-bit, four bits wider than the inputs, and never wrap.

Polyphase synthesis
-------------------

Each IDFT output ``x[n]`` feeds branch ``n`` of the synthesis filter. With
``T = SYNTH_TAPS`` taps a branch and ``t`` counting sample indices::

    y[n](t) = sum over m = 0..T-1 of h[8*m + n] * x[n](t - m)
    o[n](t) = sat16((y[n](t) + 2**14) >>> 15)

applied to real and imaginary parts alike. ``h`` holds ``8*T`` fixed 16-bit
coefficients in units of 2**-15, as below. Each row is tap ``m`` of
branches 0 to 7. ``model/gen_tables.py`` writes the same values into
``rtl/brc_synth_coef_pkg.sv`` and ``model/coefficients.json``.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - ``SYNTH_TAPS``
     - ``m``
     - ``h[8*m]`` to ``h[8*m+7]``
   * - 2
     - 0
     - 916, 3808, 8085, 13434, 19238, 24683, 28915, 31231
   * - 2
     - 1
     - 31231, 28915, 24683, 19238, 13434, 8085, 3808, 916
   * - 3
     - 0
     - -478, -845, -995, -562, 853, 3550, 7607, 12780
   * - 3
     - 1
     - 18498, 23942, 28223, 30580, 30580, 28223, 23942, 18498
   * - 3
     - 2
     - 12780, 7607, 3550, 853, -562, -995, -845, -478

Inputs before the first aligned sample are zero. ``o[n]`` is composite
sample ``n`` of the cycle.

Composite output
----------------

Composite sample ``k`` of a word stands at ``comp_data[32*k+31:32*k]`` as
``{q[15:0], i[15:0]}``. One word is produced for every core cycle while the
top is aligned, starting with the word of sample index 0. The output FIFO
holds 64 words. A word that finds it full is dropped and counted in
``OVERFLOW_COUNT``, and ``FIFO_OVERFLOW`` is set. An unread word is never
overwritten. ``comp_data`` and ``comp_valid`` hold while ``comp_valid`` is 1
and ``comp_ready`` is 0.

Loss of alignment
-----------------

The top leaves the aligned state on a realign packet and when a band's
ready flag falls while it is waiting or aligned, which is how a lane reset
acts. A core reset ends it as well, but also clears the FIFO, as the
Resets section says. A lane reset ends the aligned state 6 to 8 core cycles
after its pin falls, whether or not its rx clock runs. The rx side raises
its clear request with the pin, and the request reaches the read side's
synchronizer within one core cycle. It then passes two synchronizer stages,
the read side's state register, the band's ready register, the top's input
register and the aligned register.

FIFO writes stop in the cycle in which the aligned state ends, so at most 8
words are written after a lane reset pin falls. The words fare as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - words
     - outcome
   * - written before the aligned state ends
     - Whole words of the stream, in order and without a gap. Each one is the
       word that the stream would have had without the loss. The first
       sample that a lane reset spoils would reach the FIFO input more than
       50 core cycles after the writes stop, so it is never written.
   * - still in the bands' delay lines, the inverse DFT or the synthesis filter
     - Discarded, and not counted in ``OVERFLOW_COUNT``.
   * - already in the FIFO
     - Kept and delivered on ``comp_data`` as usual.
   * - written after the top aligns again
     - The stream of the new held marker from its sample index 0. The
       synthesis filter starts again from zero inputs, as at the first
       alignment, so every stream is a prefix of the stream that the
       reference model computes from its marker.

While the top is not aligned, ``STATUS`` bit 8 reads 0 and the ready flag of
a band whose lane is in reset reads 0 in bits 23:16, and that band's own
``STATUS`` shows CLEAR.

Each exit from the aligned state on a realign packet or on a falling ready
flag is recorded, so that software which polls now and then cannot take two
streams spliced at a lane reset for one. The top's sticky ``ALIGN_LOST``
(``STATUS`` bit 5) is set in the cycle in which bit 8 falls, and
``ALIGN_LOSS_COUNT`` (register 0x13) counts the exits, saturating at 255.
Both are cleared together by a W1C of bit 5, and by a core reset, which
never sets them. Two bands whose lanes are reset in the same cycle, or a
realign packet that meets a falling flag, end the aligned state once and
count once. A realign packet or a lane reset while the top is collecting or
waiting sets nothing, since the top was not aligned. Release 1.0 had neither
the bit nor the count.

Configuration packets
---------------------

A packet is a header word and ``COUNT`` data words, on ``cfg_in``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[31:28]``
     - ``OP``: 1 write, 2 read, 3 commit, 4 realign
   * - ``[27:24]``
     - ``TARGET``: 0 to 7 band, 8 top, 15 every band
   * - ``[23:16]``
     - ``ADDR``, first register
   * - ``[15]``
     - ``BAD_PARITY``: a write stores the inverted parity bit (to test the checker)
   * - ``[14:8]``
     - reserved, 0
   * - ``[7:0]``
     - ``COUNT``

A write carries ``COUNT`` data words for registers ``ADDR`` to
``ADDR+COUNT-1`` and loads shadow registers only. A read has no data words.
It is answered on ``cfg_out`` by its own header and then ``COUNT`` words,
the contents of ``ADDR`` to ``ADDR+COUNT-1``. Commit and realign have no data
words and no answer. A header with another ``OP``, or a read of target 15, is
taken alone and sets ``BAD_PACKET``. A target from 9 to 14 reads as zero and
ignores writes.

A commit arms one pending commit. It lands at the next marker slot read by
the bands, or at the held marker that ``algn_go`` releases when the top is
not aligned, in all eight bands in the same core cycle. Eight core cycles
later the shadows of all eight bands are copied to their active registers,
again in the same cycle. A hunt that reaches the bands in between cancels
the copy in every band. Such a hunt follows, for example, a lane reset that
takes a band's stream away just before the slot, and it also cuts the
window that starts at the slot. The top's weights are copied when the first
window that starts at or after the slot reaches the fusion, and the commit
stops pending once such a window has reached the fusion from every band,
in this stream or an earlier one since the commit packet. Every active
setting applies from that window on. A commit lands at the first slot
whose sample is in the bands' sample registers at least three core cycles
after the commit packet's header is taken.

A realign, a falling ready flag or a lane reset can cut that window short,
in one band or in all, so that it never reaches the fusion from those
bands. The commit then stays pending and lands again at sample 0 of the
next stream, the held marker that ``algn_go`` releases, in all eight bands
in the same core cycle, and every setting and weight applies from window 0
of that stream in every band. A band whose buffer ran empty in RUN reads
its marker later than the others (``BUF_ERROR`` and ``MARKER_MISMATCH``
show it). It then lands, copies and takes the settings at its own first
slot, and the commit ends with that band's tagged window. For the NCO this means the phase increment of
that window's samples. For the fusion weights it means the LO phase of that
window, and for the other band settings the tone phase and coefficient of
that window. ``CORR_HOLD`` is the one exception: it acts from the first
window whose ``lo_valid`` comes after the copy (Correction hold).

Band registers
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 8 12 42

   * - addr
     - name
     - bits
     - access
     - reset
     - content
   * - 0x00
     - ``NCO_FREQ``
     - 24
     - RW
     - 0
     - NCO phase increment a sample (shadow)
   * - 0x01
     - ``HARMONIC``
     - 5
     - RW
     - 0
     - bits 3:0 harmonic number ``h``, bit 4 ``CORR_HOLD`` (shadow)
   * - 0x02
     - ``STATIC_PHASE``
     - 16
     - RW
     - 0
     - static phase ``s`` in 2**-16 turn (shadow)
   * - 0x03
     - ``GAIN``
     - 16
     - RW
     - 0x4000
     - gain ``G`` in 2**-14 (shadow)
   * - 0x04
     - ``TONE_CAL``
     - 16
     - RW
     - 0
     - calibrated tone phase ``C`` in 2**-16 turn (shadow)
   * - 0x08 to 0x0C
     - active copies
     - as above
     - RO
     - as above
     - the active register of 0x00 to 0x04
   * - 0x10
     - ``STATUS``
     - 16
     - W1C
     - 0
     - bit 0 ``BUF_ERROR``, bit 1 ``PARITY_ERROR`` (sticky); bit 8 ready, bit 9 RUN, bit 10 CLEAR (live)
   * - 0x11
     - ``OCCUPANCY``
     - 6
     - RO
     - 0
     - buffer occupancy as the read side sees it
   * - 0x12
     - ``TONE_PHASE``
     - 24
     - RO
     - 0
     - last ``U(w)``

Top registers (target 8)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 8 12 42

   * - addr
     - name
     - bits
     - access
     - reset
     - content
   * - 0x00 to 0x07
     - ``WEIGHT[b]``
     - 16
     - RW
     - 0
     - fusion weight of band ``b`` in 2**-15 (shadow)
   * - 0x08 to 0x0F
     - active copies
     - 16
     - RO
     - 0
     - the active weights
   * - 0x10
     - ``STATUS``
     - 32
     - W1C
     - 0
     - sticky: bit 0 ``MARKER_MISMATCH``, 1 ``FIFO_OVERFLOW``, 2 ``PARITY_ERROR``, 3 ``WRITE_REFUSED``, 4 ``BAD_PACKET``, 5 ``ALIGN_LOST``; live: bit 8 aligned, bit 9 commit pending, bit 10 any band error, bits 23:16 band ready flags
   * - 0x11
     - ``OVERFLOW_COUNT``
     - 16
     - RO
     - 0
     - words dropped at a full FIFO, saturating; cleared with ``FIFO_OVERFLOW``
   * - 0x12
     - ``LO_PHASE``
     - 24
     - RO
     - 0
     - last ``L(w)``
   * - 0x13
     - ``ALIGN_LOSS_COUNT``
     - 8
     - RO
     - 0
     - exits from the aligned state, saturating; cleared with ``ALIGN_LOST``

Addresses not listed read as zero and ignore writes. A W1C bit is cleared by
writing 1 to it, and the write takes effect at once, without a commit.

Every RW register, shadow and active, carries a parity bit equal to the XOR
of its value bits (with ``BAD_PARITY``, its inverse). The active registers
are checked in every cycle, and a mismatch sets the level's sticky
``PARITY_ERROR``. A band's ``STATUS`` sticky bits are ORed into the top's
live bit 10.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - write packet while a commit is pending
     - The whole packet is taken in and no shadow changes. ``WRITE_REFUSED`` is set. The packet never holds ``cfg_in``, so reads and realign packets behind it are served.
   * - read while a commit is pending
     - Served. Shadows read their new values and active registers their old ones until the copy.
   * - commit while a commit is pending
     - No effect. One commit stays pending.
   * - commit and realign together
     - The realign proceeds, and the pending commit lands at the marker that ``algn_go`` releases. The same holds when the commit has landed and the realign cuts the first window that uses it, in one band or in all.
   * - parity error during a commit
     - The copy takes the shadow and its parity bit. The error shows in ``PARITY_ERROR`` one cycle after the active register takes the bad value. A parity error never blocks a commit.
   * - W1C write in the cycle in which the same status event occurs
     - The event wins and the bit stays set.
   * - FIFO full while ``acq_rst_n`` is low
     - The write side learns of the reset only through a synchronizer. A word that finds the FIFO full at one of the first three core clock edges after the pin falls (the first two in RTL simulation), or the fourth where a synchronizer stage resolves late, is counted as overflow. Words dropped by the clearing after that are not counted, also while ``acq_clk`` is stopped. ``OVERFLOW_COUNT`` and ``FIFO_OVERFLOW`` are cleared only by ``core_rst_n`` or W1C.
   * - several requests on ``cfg_in``
     - Packets are served one after the other in arrival order. A read's answer leaves ``cfg_out`` before the next packet is taken.

Further rules
-------------

These settle cases that the sections above leave open.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - register address past 0xFF in a packet
     - ``ADDR+i`` wraps modulo 256.
   * - reserved header bits [14:8] not zero
     - Ignored.
   * - commit packet in the cycle in which the pending commit ends
     - Counts as a commit while pending and has no effect.
   * - W1C of ``STATUS`` while a commit is pending
     - Refused with the rest of the write packet, and ``WRITE_REFUSED`` is set.
   * - overflow in the cycle of a W1C of ``FIFO_OVERFLOW``
     - The bit stays set and ``OVERFLOW_COUNT`` restarts at 1.
   * - exit from the aligned state in the cycle of a W1C of ``ALIGN_LOST``
     - The bit stays set and ``ALIGN_LOSS_COUNT`` restarts at 1.
   * - marker flags compared
     - From sample 0 on, while aligned.
   * - go and hunt at a band in the same cycle
     - Hunt wins. Go outside HOLD is ignored, and hunt is ignored in CLEAR, DRAIN and SEARCH.
   * - buffer empty at a read in RUN
     - The read pointer stays, the slot repeats the last word's samples without a marker flag, and ``BUF_ERROR`` is set.
   * - the word that fills a marker slot
     - The last non-marker word that the read side took out. It survives CLEAR and is cleared only by a core reset, so after a lane reset whose first word is a marker the slot holds a word from before the reset.
   * - a window cut short by a hunt or a reset
     - Gives no ``tone_valid``. A band's ``smp_data`` and ``smp_marker`` are 0 in cycles without a sample. If it is the first window after a commit, in any band, the commit stays pending and lands again at sample 0 of the next stream in all bands.
   * - a window whose ``lo_valid`` does not reach a band
     - Its samples are rotated by the last coefficient that the band formed. A core reset sets that coefficient to zero, so until the first ``lo_valid`` after the reset every sample leaves as 0, with its marker flag. A ``lo_valid`` that arrives after a core reset and before the next stream forms a coefficient but puts out no sample.
   * - composite word in the output register at a core reset
     - Stays until it is taken. Until the write side's clear request reaches the read side, stored words go on leaving in order. The output register takes them at acq clock edges up to the fourth after the pin falls (the second in RTL simulation), or the fifth where a synchronizer stage resolves late. Then the skid stage and the read in flight are discarded, and only the word in the output register remains.
   * - reset pin falls
     - ``core_rst_n``: ``cfg_in_ready`` and ``cfg_out_valid`` fall at once, so a read answer in progress is cut. ``acq_rst_n``: ``comp_valid`` falls at once. At a core reset ``comp_valid`` follows the FIFO read side (row above).

A band's read side sees about 11 to 19 words in its buffer at
``algn_go``, because the write pointer reaches it through a synchronizer.

Resets
------

Each reset is asynchronous at its port and leaves its domain synchronously,
a few cycles after the pin rises. No port accepts a transfer while the logic
behind it is in reset: ``cfg_in_ready`` is 0 during a core reset,
``comp_valid`` is 0 during an acquisition reset, and lane words are dropped
while a band's rx side is in reset or in CLEAR.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``core_rst_n``
     - Every core-clock control and status register of the top and bands returns to its reset value: settings, status, alignment and the FIFO write side's control. The FIFO's write pointer keeps its value until the handshake clears it. The rx sides and the FIFO read side then clear through their handshakes. The FIFO write side raises its clear request with the pin, also while ``core_clk`` is stopped. Alignment restarts when the reset ends.
   * - ``acq_rst_n``
     - The FIFO read side, skid stage and output register clear, and ``comp_valid`` falls. The read side raises its clear request with the pin, also while ``acq_clk`` is stopped. Through the handshake the write side clears its pointer, so every stored word is discarded, and writes resume when the handshake ends. With ``acq_clk`` running that is by the 7th core clock edge after ``acq_rst_n`` rises, or by the 9th after it fell where that comes later, as it can for a reset of one or two ``acq_clk`` cycles, and one edge later for each synchronizer stage on the way that resolves late. A reset that falls less than 16 ``acq_clk`` cycles after the previous one rose can meet that handshake's acknowledge still up, and writes then resume by the 14th core clock edge after the rise. The words lost are those stored when the reset begins and one a core cycle from then until writes resume. Alignment and settings are unaffected.
   * - ``band<i>_rx_rst_n``
     - Band ``i``'s rx side clears and its read side goes to CLEAR. The top leaves the aligned state, stops FIFO writes and sends ``algn_hunt`` to all bands. If it was aligned, ``ALIGN_LOST`` is set and ``ALIGN_LOSS_COUNT`` counts one. Settings and status are kept. Alignment restarts by itself once the lane runs again.

A two-clock buffer (each elastic buffer, and the output FIFO) clears by
handshake. A side in reset raises a clear request at once, without a clock
edge, so the other side sees it even while that side's clock is stopped.
The core side of a band's elastic buffer is the one exception: its reset
reaches the band through the top's synchronizer and registers, so its
request rises only at core clock edges after ``core_rst_n`` falls.
The other side sees the request through a synchronizer, clears its own
pointer for as long as it sees it and answers with an acknowledge. An
acknowledge left over from an earlier request must never be taken as the
answer to a new one. In an elastic buffer the requesting side therefore
holds its request for 15 cycles of its own clock after its reset ends,
which is longer than the round trip, before it takes the acknowledge. The
output FIFO takes the acknowledge as soon as its reset has ended if it has
seen the acknowledge low since its previous request ended, and otherwise
only 8 cycles of its own clock after its reset ends. By then an
acknowledge that is still up answers the new request, because the other
side never saw the gap between the two requests and kept its pointer clear
throughout. A side in reset drops its own acknowledge and raises it again
only 8 cycles of its own clock after its reset ends, so that a low seen
through a reset is followed by an answer to a request that is still up.
A side clears its own pointer by the time it takes the acknowledge and
then drops its request, and neither side moves a word while a request or
acknowledge is up on either side. A reset pulse of one
cycle therefore clears both sides as surely as a long one, and two pulses
in a row clear them as surely as one.
