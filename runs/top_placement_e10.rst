Top placement at E = 10
=======================

The first placement of ``usedom_acl`` at E = 10, from the synthesized top
netlist (8,501 cells, 2,617 registers) with the placed slice as a block. The
slice's views were written from its placed database, one Liberty view per
corner, each from the flow SDC without its driving cells. The runs were made
on commit 905bc37 with the layout files and the top's flow SDC changed in the
working tree.

Floorplan
---------

The strip is 993.17 x 220.32 um: a 6.48 um west column, four slices of
206.93 um, two plain channels of 4.75 um, a 145.15 um centre and a 4.32 um
east column, with a 10.80 um south band and a 15.12 um north band. The
action memories, sensor and bands are as at E = 8, and the sensor sits
1.0 um from the middle of the strip.

Counted flat, the top reaches 46.9% against the 52% target. The slices are at
53.9% of their own outlines, and the 166.6 um action memories set the height
of a centre that holds little logic. This stands as the listed miss of the
design review.

Timing
------

The first run missed by 479 ps. Every failing path started at ``scan_en``,
timed against the sensor clock for the hold checks of the sensor domain's
flops::

    scan_en (input port clocked by clk_sensor) -> u_slice3    slack -479.0
    scan_en (input port clocked by clk_sensor) -> u_broadcast.req_data[494]    slack -215.1

Between the sensor and core clocks the flow SDC holds every path to one core
period, which a strip of 993 um cannot meet from its west edge. Shift runs at
100 MHz, so the paths from ``scan_en`` and the scan inputs are now held to
one shift period, whichever clock they are timed against, with hold left as
it was. The constraint stands in the flow SDC alone, and the functional and
shift SDCs that sign-off reads are unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold WNS before the tree (ps)
     - Worst path
   * - first
     - -479.0
     - -68,667
     - -8,878
     - scan_en to slice 3, on the sensor clock
   * - scan ports held to one shift period
     - +117.6
     - 0
     - -235.7
     - reset pins to their synchronizers

The congestion estimate finds the strip routable, the tightest place at
95% in the south band. The placement checks passed.

Checks
------

The floorplan check passed 14 of its 15 items: pin sides, key and result pins
at the middle, orientations, facing action pairs, plain channels of 4.75 um
without cells, the sensor halo and keep-out, the sensor 1.0 um from the
middle, layers M2 to M7 with supply pins on M9, and 16 chains with all 2,620
flops. Utilization failed at 46.9% flat, as above.

The early sign-off run on the synthesized top netlist gave SIGNOFF PARTIAL,
with lock, constrained, exceptions and sdc passed and placement not
applicable.

Not checked
-----------

Hold waits for the clock tree. The slice's views come from a placed slice
with ideal clocks, and the memories have a typical view only, so every slack
here is an estimate.
