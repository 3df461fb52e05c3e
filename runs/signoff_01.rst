signoff_01: first whole sign-off run of the routed top
======================================================

The top of top_route_04, with the partition of route_03 built again in the
same flow, went through a whole sign-off run (91 min 20 s on four
threads, 55 min of it in the DRC deck's 137 windows). The run was made at
commit ``3842daf``.

::

  SIGNOFF FAIL brc_top (not signed off): 25 passed; failed: equiv, rtl, crossings, levels, record
  FAIL  crossings    6 of 7 items passed, 293 s
          fail other/u_band*.scan_out*: scan_out*: matches no crossing that an earlier entry has not taken
  FAIL  equiv        5 of 6 items passed, 717 s
          fail macros: 8 of 1656 macro inputs differ from the synthesised netlist: u_band0/scan_in[0], ...
  FAIL  rtl          4 of 6 items passed, 990 s
          error registers: 554 of 4548 registers' next states are undecided, with differences elsewhere: ...
          fail macros: 8 of 1656 macro inputs differ from the RTL: u_band0/scan_in[0], ...
  FAIL  levels       0 of 1 items passed, 0 s
          fail brc_band: no run of its own has judged this GDS
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for brc_top: run once with --record, and commit it

Every timing, layout and deck check passed: setup +8.8 ps and hold +5.6 ps
over both modes and all three corners, the DRC deck found no violation
beyond the 86,803 markers of the rules that stock blocks break too, and
LVS, routing, grid, clocks, electrical, bench (25 items), gatesim (24),
coverage (99.2% of lines, 98.8% of branches) and mutants (86.7%, control
95.0%) passed.

Causes and fixes
----------------

The RTL drives the scan inputs of ``u_band0`` straight from the
``scan_in`` ports, and the layout puts the top's own chain segments in
between. Both comparisons treat the partitions as black boxes and compare
their inputs, so the eight pins differed, and the proof of 554 registers
was left undecided beside that difference. With ``scan_en`` at 0 no
partition reads its scan inputs, so the ``[[inserted]]`` entry now holds
``u_band*/scan_in*`` at 0 as it holds ``scan_en``. The scan crossing
entry named ``scan_out*`` as a target, which no crossing reaches since the
scan links are timed through the partition pins, and now names the
partition scan inputs alone. Partial runs on the same layout then gave
equiv 6 of 6, rtl 7 of 7 and crossings 7 of 7.

The partition had been built again in the main flow, which gives the same
layout but a GDS with a new time stamp, so its earlier whole run no longer
judged this GDS. That run also counted the partitions with no power, and
the drop analysis read 1.66%. A partial run on the layout before (top
build with the partitions' 9.835 mW each, top_route_04) read 1.83%. The
partition's whole run is made again ahead of the next run of the top,
which also writes the record row.
