Project checks
==============

Sign-off judges most of the recombiner level by level. A few targets only
make sense for the whole strip, or need a simulation that sign-off does not
run, so we measure them with scripts of our own in ``scripts/``. Each
script prints one PASS or FAIL line per item and a last line with its
figure. It exits with 0 on a pass, 1 on a fail and 2 when it cannot run
(a missing file, tool or report line, a crash or a time-out), and a check
that cannot run never passes.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - make target
     - measures
     - limit
     - reads
   * - ``checks-scan``
     - shift length and polarity of the eight chains of each level
     - exactly the stitched length
     - both netlists and the chain reports of scan stitching
   * - ``checks-reset``
     - unknown samples of the control outputs after reset
     - none
     - RTL, synthesized netlists and layout netlists of both levels
   * - ``checks-utilization``
     - SLVT share over all nine pieces, utilization of the strip
     - 35%, area-weighted target within 0.05
     - both levels' DEFs
   * - ``checks-gray``
     - bit-to-bit arrival spread of every Gray pointer bus
     - 150 ps
     - both netlists and SPEFs, slow corner, ``func``
   * - ``checks-clocks``
     - insertion delay and skew of every functional clock
     - ``core_clk`` 595 and 100 ps, ``acq_clk`` and rx clocks 350 and 80 ps
     - both netlists and SPEFs, slow corner, ``func``
   * - ``checks-timing``
     - setup and hold WNS per clock, flat
     - no negative slack
     - both netlists and SPEFs at both corners, ``func`` and ``shift``

The targets live in ``scripts/checks.mk``, and reports go to
``build/checks/NAME/report.txt`` beside the logs of each run. The simulator
and the router are taken from ``SIMULATOR`` and ``ROUTER``, which the team
tools' make include in ``tools/`` sets. ``SIMULATOR`` holds ``{files}``
(a file list) and ``{top}``. ``ROUTER`` is the command that runs a Tcl
script in a session of the router. The flat scripts use only timer
commands, and OpenROAD's ``sta`` ran them too, on the small bad input
only.

Scan shift
----------

The bench (``scripts/scan_shift_tb.sv``) sets ``scan_mode`` and
``scan_en``, holds the functional clocks low and drives each ``scan_in``
bit with its own pseudo-random stream at 100 MHz. The netlist starts from
unknown values, so a chain's output stays unknown until the first driven
bit arrives. That cycle is the chain's measured length, and every later
output bit must then equal the input bit of exactly that many cycles
before. At the top, chain ``j`` runs through the top's own segment and
then through chain ``j`` of ``u_band0`` to ``u_band7``, so the simulation
takes the top's netlist with the partition's netlist linked eight times.

ASAP7's scan flip-flop SDFH has only a QN output, so every flop inverts.
A chain of an odd number of flops therefore returns the pattern inverted,
and the check expects exactly that polarity. The expected lengths come
from the stitching's chain report, and the script also checks that the
reports account for every SDFH in the netlist. Lockup latches pass their
bit in the low half of the cycle and add no shift cycle.

The placed netlists gave these lengths.

.. list-table::
   :header-rows: 1

   * - level
     - chains 0 to 7 (shift cycles)
   * - ``brc_band``
     - 617, 617, 617, 617, 617, 617, 617, 618
   * - ``brc_top``
     - 5501, 5502, 5502, 5502, 5501, 5502, 5502, 5510

Control outputs after reset
---------------------------

``scripts/reset_x_tb.sv`` starts the level in four states with every
register unknown, holds all resets for 20 core cycles, releases them
together and runs 800 core cycles with lane traffic (a marker every 40
words in all bands at once, no lane skew). Each control output is sampled
at every falling edge of its clock from the release on. At the partition
the bench stands in for the top: it sends ``algn_go`` once the band holds
its marker, returns each ``tone_valid`` as ``lo_valid`` six cycles later
and reads ``STATUS`` once. At the top it reads the top's ``STATUS`` through
``cfg_in`` and holds ``comp_ready`` high.

The control outputs are ``algn_ready``, ``tone_valid``, ``cfg_rvalid``,
``stat_error``, ``tone_commit`` and ``smp_marker`` at the partition, and
``comp_valid``, ``cfg_in_ready`` and ``cfg_out_valid`` at the top. The run
covers the RTL, the synthesized netlist and the layout's netlist of each
level, with the kit's cell models and the project's SRAM model. Note that
the kit ships RVT models only, so the script writes LVT and SLVT copies
into the check's build folder at every run. The report also counts the
samples at 1, which shows that the outputs toggled (``tone_commit`` and
``stat_error`` stay low, since the bench commits nothing and raises no
error).

SLVT share and strip utilization
--------------------------------

The SLVT share counts cells, without taps, fill and decap, in the
partition's DEF eight times and in the top's DEF once, and must stay at
or below 35%. The utilization of each level against its own target is
the floorplan check's (``scripts/check_floorplan.py``). This check sums
both levels over the whole strip: eight times the partition's cells over
eight partition cores, plus the top's own cells (channel repeaters
included) and its SRAMs over the center region. The target is the two
levels' targets weighted by those areas, about 0.569 for the placed
layouts, and the figure must lie within the floorplan check's band of
0.05 of it. The script uses that check's DEF reader and constants.

Flat checks
-----------

The gray, clock and timing checks load both levels as one design in the
timer: the top's netlist with the partition's netlist linked for each
copy, the top's SPEF, and the partition's SPEF read once for each copy
with ``read_spef -path``. The SDC is the top's for the mode
(``constraints/brc_top.func.sdc`` or ``brc_top.shift.sdc``), read before
the parasitics. With propagated clocks the port budgets follow the mean
clock arrival, as in sign-off.

Gray pointer spread
~~~~~~~~~~~~~~~~~~~

The buses are found by query as the first stages of the synchronizers
whose names contain ``gray``: ``u_elastic_buf.u_sync_wr_gray`` and
``u_sync_rd_gray`` in every partition copy, and
``u_out_fifo.u_write_gray_sync`` and ``u_read_gray_sync`` in the top. That
must give 18 buses of consecutive bits, each launched by one clock. For
each bit the script takes the latest arrival at the first stage's D pin,
counted from the launch clock's edge at its source, so the launch
registers' clock skew is part of the spread. The spread is the latest
minus the earliest arrival over the bus.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

A sink is the clock pin of a register, a latch or an SRAM. Clock gates are
not sinks. For every clock the script takes the latest arrival of the
rising edge at each sink, at the slow corner with the SDC's late derate.
Insertion is the largest of these, and skew is the largest minus the
smallest. ``core_clk`` is counted over the top and all eight partition
copies, and each ``band<i>_rx_clk`` over its own partition.

Flat timing
~~~~~~~~~~~

The timer reports the worst setup and hold slack of every path group at
the slow and fast corners in both modes, four sessions in all. Any
negative slack fails.

Inputs
------

The defaults in ``scripts/checks.mk`` read the placed levels. Their
netlists are written from the placed databases by ``flow/export_netlist.tcl``,
and their parasitics are estimated from placement by
``scripts/estimate_parasitics.py``. ASAP7 has one set of RC rules, so one
estimate serves both corners. A placed level has no clock tree, so
``CHECK_CLOCKS`` is ``ideal`` for the timing and Gray spread checks there.
For routed levels, set ``BAND_CHECK_NETLIST``, ``TOP_CHECK_NETLIST``,
``BAND_CHECK_DEF``, ``TOP_CHECK_DEF``, the four ``*_CHECK_SPEF_SLOW`` and
``*_CHECK_SPEF_FAST`` files and ``CHECK_CLOCKS = propagated``. The clock
check always propagates the clocks.

Bad inputs
----------

``make checks-bad-inputs`` runs every check on a deliberately bad input in
``tests/cases/checks/`` and passes only when each check says FAIL.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - bad input
     - what fails
   * - scan shift
     - ``scan_chains_wrong.txt``, a chain report with one flop moved from chain 3 to chain 4
     - chains 3 and 4 differ from the report in length and polarity
   * - reset
     - ``reset_x_band_stub.v``, a partition whose ``algn_ready`` flop has no reset
     - ``algn_ready`` unknown in all 800 samples
   * - SLVT and utilization
     - ``utilization_band.def``, ``utilization_top.def`` and ``utilization_band.lef``
     - 81% SLVT, strip utilization 1.156
   * - Gray, clocks, timing
     - ``flat_skewed/``, a small two-level netlist with delay chains, without parasitics
     - a spread of 486 ps, ``core_clk`` insertion of 630 ps, setup slack of -800 ps

Known limits
------------

* The clock check has run only on placed layouts, where the clock nets are
  still unbuffered (``core_clk`` insertion about 19 ns). It has not met a
  real clock tree yet.
* The Gray spread and flat timing have run on placed layouts with
  estimated parasitics and ideal clocks. Routed SPEFs and propagated clocks
  are untried.
* Flat timing reads only the top's SDC. Exceptions there that end at a
  partition pin (``set_false_path -to`` the ``scan_in`` pins and the
  ``rx_rst_n`` bounds) end at no path in the flat design, so the timer
  warns about them and times those paths. On the placed layouts this shows
  as a ``func`` setup miss of about 270 ps from the top's last lockup latch
  into the first flop of ``u_band0``'s chain 0. The partition's own
  120 ps bound on its Gray pointers is not applied flat either, which the
  Gray spread check covers.
* Skew is taken between late arrivals. With the early derate on the
  earliest sink it would read larger.
* The reset check drives one traffic pattern with aligned lanes and no
  configuration writes, so it shows unknown outputs on those paths only.
