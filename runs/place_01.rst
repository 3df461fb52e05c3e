place_01: first run of both levels to placement
================================================

This run took the partition and the top from synthesis through detailed
placement with the project's floorplan, pin, power grid and scan hooks, on
the RTL as it stood while the units were still being written. It decided
the shape of the top's floorplan step and how the partition's outline
follows the top.

Top power grid
--------------

The first top floorplan stopped in the power grid step. The SRAM grid had a
halo of 0.5 um, wider than the rows' halo, and the grid tool refused it::

  [ERROR PDN-0008] srams - u_out_fifo.g_sram\[0\].u_sram.u_macro halo overlaps row ROW_230_5 (and 211 other row(s))

Without that halo the grid was built, but the rails at the partitions' north
and south edges and at the SRAMs' edges lay on the blocks' obstructions::

  [WARNING PDN-9522] The rail VSS (0.0000, 2.1510) - (600.9120, 2.1690) on M2 lies on an obstruction of macro u_band0.
  [WARNING PDN-0252] The grid shorts to 8 other shapes.

We now cut the rows one row short of every block's north and south edge
(``MACRO_ROWS_HALO_Y`` of 0.27 um) and keep 0.216 um at their sides, so that
the 2.16 um channels keep their rows for repeaters. The north margin has no
rows at all, since only wires cross it, and the M8 straps that were meant to
feed it are gone.

Macro placement
---------------

The lane ports line up with the partitions' lane pins, so the partitions and
SRAMs are placed in the floorplan step, ahead of the pins. The stock macro
step then finds nothing left to place::

  [INFO MPL-0017] No unfixed macros.

Partition outline
-----------------

The partition's height is the strip's, which depends on the top's area too.
At first the partition's floorplan took the top's synthesis as an input, so
every edit of the top's RTL laid out the partition again. The height is now
worked out in a step of its own (``build/strip_height.txt``), and the
partition's floorplan follows the content of that file, which moves only in
steps of 2.16 um.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - worst setup (ps)
     - worst hold, fast (ps)
   * - partition
     - 60.264 x 97.200
     - -3.1
     - -6.7
   * - top
     - 589.248 x 100.440
     - -572.8
     - -17.0

The top's figure comes from the scan links, as described in the record of
place_03. Areas were not recorded in this run. Routing, DRC and sign-off
were not run.
