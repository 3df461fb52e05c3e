Partition interface
===================

The top and the eight ``brc_band`` partitions talk over registered ports.
Every partition port is registered inside the partition, and every top-side
end is registered inside the top, so each crossing of the boundary costs
exactly two cycles (one register on each side) for every band, near or far.
Broadcasts from the top therefore land in all bands in the same cycle.

Ports of ``brc_band``
---------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - port
     - dir
     - clock
     - description
   * - ``rx_clk``, ``rx_rst_n``
     - in
     -
     - lane clock and its asynchronous reset, straight from the top pins
   * - ``lane_data[47:0]``, ``lane_valid``
     - in
     - ``rx_clk``
     - lane word, straight from the top pins
   * - ``core_clk``
     - in
     -
     - core clock from the top's spine
   * - ``core_rst_n``
     - in
     - ``core_clk``
     - synchronous core reset, active low, from the top's reset synchronizer through a fixed register chain
   * - ``algn_go``, ``algn_hunt``
     - in
     - ``core_clk``
     - one-cycle pulses from the alignment control
   * - ``algn_ready``
     - out
     - ``core_clk``
     - 1 in HOLD and RUN
   * - ``smp_data[23:0]``, ``smp_marker``
     - out
     - ``core_clk``
     - corrected sample ``{r_q, r_i}`` and its marker flag, one a cycle
   * - ``tone_phase[23:0]``, ``tone_valid``
     - out
     - ``core_clk``
     - unwrapped tone phase ``U(w)``, one-cycle valid a window
   * - ``tone_commit``
     - out
     - ``core_clk``
     - 1 with ``tone_valid`` of the first window that uses newly committed settings
   * - ``lo_phase[23:0]``, ``lo_valid``
     - in
     - ``core_clk``
     - fused LO phase ``L(w)``, one-cycle valid a window
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``, ``cfg_bad_parity``
     - in
     - ``core_clk``
     - register access, one cycle each
   * - ``cfg_commit``
     - in
     - ``core_clk``
     - level, 1 while a commit is pending
   * - ``cfg_rdata[31:0]``, ``cfg_rvalid``
     - out
     - ``core_clk``
     - read answer
   * - ``stat_error``
     - out
     - ``core_clk``
     - OR of the band's sticky status bits
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``
     - in
     -
     - test
   * - ``scan_out[7:0]``
     - out
     -
     - test

Timing at the partition pins
----------------------------

Cycles are core cycles, counted at the partition pins. ``g`` is the cycle in
which ``algn_go`` is 1 at the pin.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - event
     - cycle at the pin
   * - sample ``n`` in the band's sample register (read side output)
     - ``g + 2 + n``
   * - ``tone_valid`` of window ``w``
     - ``g + 31 + 16*w``
   * - ``lo_valid`` of window ``w``, driven by the top
     - ``g + 37 + 16*w``, exactly 6 cycles after ``tone_valid``
   * - ``smp_data`` and ``smp_marker`` of sample ``n``
     - ``g + 54 + n``
   * - ``cfg_rvalid`` for a read
     - 2 cycles after its ``cfg_valid``

The loop from the tone phase register to the correction register is 11
cycles: partition output 1, top input 1, fusion 4, top output 1, partition
input 1, harmonic multiply and add 2, correction register 1. It is bounded
at 13.

A window whose ``lo_valid`` does not reach the band has its samples rotated
by the last coefficient that the band formed. A core reset sets that
coefficient to zero, so until the first ``lo_valid`` after the reset every
sample leaves as 0, with its marker flag. A ``lo_valid`` that arrives after
a core reset and before the next stream forms a coefficient but puts out
no sample.

The band lands a commit at the first marker slot whose first sample ``n``
is in the sample register, in cycle ``g+2+n``, with ``cfg_commit`` at 1 at
the pin in cycle ``g+1+n`` or earlier. It lands again at sample 0 of each
later stream for as long as ``cfg_commit`` stays 1. The landing tags the
first window that starts at or after the slot, and that window's NCO takes
``NCO_FREQ`` from the shadow at the window's first sample. The band copies
its shadows to its active registers at the end of cycle ``g+10+n``, unless
``algn_hunt`` is at the pin in any cycle from ``g+1+n`` to ``g+9+n``, in
whatever state the read side is. Such a hunt reaches every band in the
same cycle, so all bands copy together or none does, and it cuts the
tagged window. A hunt at the pin in cycle ``h`` stops the stream, and the
last sample is in the sample register in cycle ``h+1``. A committed value
with a bad parity bit reaches the active register at the end of cycle
``g+10+n``, and ``stat_error`` and the sticky ``PARITY_ERROR`` both show it
from ``g+12+n``, since both registers load from the same parity check. The derotator takes ``HARMONIC``, ``STATIC_PHASE``
and ``GAIN`` at the tagged window's ``tone_commit``, and the discriminator
takes ``TONE_CAL`` with that window's sum, both after the copy.

The top keeps ``cfg_commit`` at 1, and writes no shadow, until
``tone_commit`` has arrived from every band, in one stream or over
several. A write at the partition pins while ``cfg_commit`` is 1 is
outside the partition's contract. It loads its own active
weights from the shadows with each tagged window, before it fuses that
window.
