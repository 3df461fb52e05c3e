route_05: partition hold repair at its cause
==============================================

route_04 closed the partition with 2,256 hold buffers, 9% of its cells.
The router's logs of that build show where they came from::

  cts    hook repair, flow constraints   RSZ-0032 Inserted 1138 hold buffers.
  cts    shift / func repair             66 / 62
  grt    stock repair, flow constraints  RSZ-0032 Inserted 388 hold buffers.
  route  shift / func repair             299 / 303

Two causes dominate. The flow's own repairs after the tree and at global
route ran on the flow's constraints, where ``scan_mode`` and ``scan_en``
are free, and repaired hold to a margin of 10 ps on the tree's estimates,
which read the short scan links worse than extraction does. And the
router's hold repair also pads ends that already meet hold, if narrowly:
after routing, the func repair reported that it padded such ends and added 303 buffers
while its worst end stayed at the same slack before and after.

Changes
-------

* The hook after the tree repairs setup only. Hold is repaired in the two
  sign-off modes alone, before routing only beyond 25 ps (the mode repairs
  after the tree and the stock repair at global route), and to the margins
  of 2 ps (shift) and 4 ps (func) once the wires are extracted.
* Every mode repair pads only ends that miss its margin, and may use the
  kit's delay cells, which the platform's list of weak cells bars.
* The chains are stitched again by clock leaf once the tree stands, latest
  leaf first, so that no link between leaves launches before it captures.
  A lockup latch whose last flop's leaf is already full takes its clock
  from the net above that leaf, since a 25th sink broke the fanout limit of
  24 in sign-off's electrical check.

The outline is now the frozen one (61.128 x 99.360 um), which the old
build had as well.

Figures
-------

Router figures are from each build's final stage (``timing_func.txt``,
``timing_shift.txt``), the rest from ``make checks-routed``. The before
column is the route_04 build.

.. list-table::
   :header-rows: 1

   * - figure
     - route_04
     - route_05
   * - hold buffers (cts / grt / route)
     - 1,266 / 388 / 602, 2,256 in all
     - 5 / 0 / 127, 132 in all
   * - cells after routing, without taps and fill
     - 24,395
     - 22,386
   * - power at the workload (sign-off, typical)
     - 9.84 mW
     - 9.82 mW (signoff_03)
   * - utilization, placed / routed
     - 57.9% / 62.1%
     - 57.9% / 59.7%
   * - setup WNS, func SS / FF
     - +0.5 / +56.9 ps
     - -0.0 / +53.9 ps
   * - hold WNS, func SS / FF
     - +16.1 / +2.7 ps
     - +22.9 / +3.4 ps
   * - setup WNS, shift SS / FF
     - +438.9 / +571.3 ps
     - +469.2 / +581.8 ps
   * - hold WNS, shift SS / FF
     - +13.8 / +2.0 ps
     - +20.4 / +3.0 ps
   * - global-route overflow at the end / router violations
     - 1 track (M4) / 0
     - 0 / 0

Each step on its own, on the same placement: the repair in the modes only
took the buffers from 2,256 to 819, the padding option to 301 and the
stitching by leaf to 133. The stitching lengthens the partition's wires by
about 8%, since a leaf's flops are not a row of the placement. What is
left is the shift repair of the scan inputs of the chains' first flops and
of the lane inputs, and the func repair of the configuration inputs. The
router reads the functional setup at SS just under 0 ps (it prints -0.0
with one failing end), where sign-off reads +4.1 ps (signoff_03).

Not checked here
----------------

The router's hold figures are a few picoseconds below what sign-off reads
on the same layout (route_01). The whole sign-off run of this layout is
recorded in signoff_03.
