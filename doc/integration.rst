Integration notes
=================

These notes are for the chip team that places four recombiners, one per
scope channel, between the PHY row and the acquisition memory controller.
Ports and registers are in the Interface document.

Placement and pins
------------------

The block is a 6:1 strip. Its south edge faces the PHY row and carries the
eight lanes, each under its own partition in band order, with the band's
rx clock and rx reset beside its lane. The north edge faces the memory
controller. The composite output, the configuration streams, ``core_clk``,
``acq_clk``, the resets of those domains and the test ports stand at the
north center. Signals use M1 to M7 inside the block. M8 and M9 carry power
only.

Clocks
------

``core_clk`` comes from the digitizer reference PLL and ``acq_clk`` from
the memory controller. Each ``band<i>_rx_clk`` is the clock recovered by
that band's PHY, frequency-locked to half of ``core_clk`` with any phase.
The block treats every pair of these clocks as asynchronous, so no phase
relation is needed at the chip level. ``scan_clk`` runs only in scan
shift.

The port budgets assume the following at the block's pins.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - budget
     - counted from
   * - ``band<i>_lane_data``, ``band<i>_lane_valid``
     - 710 ps input delay
     - the ``band<i>_rx_clk`` pin
   * - ``comp_data``, ``comp_valid``
     - 360 ps output delay
     - the ``acq_clk`` pin
   * - ``comp_ready``
     - 360 ps input delay
     - the ``acq_clk`` pin
   * - ``cfg_in_*``, ``cfg_out_*``
     - 445 ps
     - the mean ``core_clk`` arrival at the port registers

Reset and start-up
------------------

The three kinds of reset are asynchronous at the pins and may be asserted
in any order. After ``core_rst_n`` rises, the host writes every band's
settings and the fusion weights, sends one commit packet, and lets the
lanes run. The bands align by themselves, the commit lands at the marker
that ``algn_go`` releases, and composite words start to flow. The top's
``STATUS`` register shows the aligned state and each band's ready flag.

A lane that goes down (its rx reset asserted, or its PHY stopped) takes
the block out of alignment. Composite words stop, and alignment restarts
by itself when the lane returns. Settings are kept.

Scan
----

Eight chains run from ``scan_in[j]`` through the top's own segment ``j``
and then through chain ``j`` of ``u_band0`` to ``u_band7`` to
``scan_out[j]``. Shift mode needs ``scan_mode`` and ``scan_en`` at 1,
which switches every clock to ``scan_clk``, opens every clock gate and
holds the reset synchronizers released.

Power
-----

The top's supply sources are bumps on its M9 straps. Its IR-drop figures
assume two rows of bumps, at a quarter and at three quarters of the die's
height (25.65 um and 76.95 um), in columns 24.192 um apart and centered on
the die, 25 to a row. The rails alternate along a row and between the
rows, so each rail has a bump every 48.384 um in a row and the nearest
bump of the same rail in the other row is 24.192 um to the side. Each bump
is taken as a 16 um pad that feeds every M9 strap of its rail beneath it
at three points. The chip's bump map must give each rail at least this
density over the block. ``scripts/bump_sources.py`` writes these feed
points from the top's DEF into the sign-off configuration.

The static IR-drop limit of 3% is shared as 1.0% in a partition and 2.0%
in the top, since the drops of the two levels add. The SRAMs are taken at
4 mW each.
