Top placement
=============

The first placements of ``usedom_acl`` at E = 8, from the synthesized top
netlist (8,499 cells, 2,617 registers; 8,451 in the first run) with the placed
slice as a block. The slice's views were written from its placed database (LEF
with every used layer blocked, and one Liberty view per corner from an SDC
without driving cells). The runs were made on commit 1fafac5 with the
floorplan, flow and check files not yet committed.

Floorplan
---------

The strip is 865.30 x 220.32 um: a 6.48 um west column, four slices of
174.96 um, two plain channels of 4.75 um, a 145.15 um centre and a 4.32 um
east column, with a 10.80 um south band and a 15.12 um north band. Slices 2
and 3 are mirrored (MY), so all four rule columns face the centre. The action
memories stand in two facing pairs (MY and R0) around 11.66 um channels, and
the sensor sits 1.0 um from the middle of the strip with a 6 um halo that
cuts the rows around it.

Counted flat, the top reaches 46.7% against the 52% target. The slices are
at 53.7% of their own outlines (136,049 um2 of the 190,642 um2 core). The
rest of the strip, 54,593 um2 of centre column, bands, channels and columns,
holds only 16,019 um2: the action memories and sensor (14,124 um2) and the
top's cells (1,895 um2). The centre must be as tall as the 166.6 um action
memories, and that sets most of the shortfall that the design review
foresaw. It stands as a listed miss with that cause.

Timing
------

The first run used the functional SDC and stitched each domain's chains in
runs from west to east. Its worst path went from a west-edge scan input to
the head of the easternmost chain, 1,000 um away::

    scan_in[13] -> u_broadcast.req_data[385]/SI  slack -568.2  distance 1001.8 um

The chains are now dealt in turn from one loop through each domain's flops,
so every chain starts and ends beside the west-edge scan pins. The core reset
synchronizer had been placed by its west-edge pin and its output missed
slice 3 by 117 ps, so it now sits in a fence at the middle of the south band.
Setup repair after design repair (as in the slice) took the result-path
misses away.

.. list-table::
   :header-rows: 1

   * - Run
     - SDC
     - WNS (ps)
     - Worst functional path (ps)
     - Cause of the worst path
   * - first
     - functional
     - -568.2
     - -117.1
     - chain head far from scan_in; reset synchronizer at the west edge
   * - looped chains
     - functional
     - -183.2
     - -117.1
     - scan_in to slices 2 and 3; reset to slice 3
   * - reset fence
     - functional
     - -169.9
     - -74.4
     - scan_in to slice 3; SEC-DED and counters in O1
   * - setup repair
     - flow
     - -456.9
     - +52.7
     - scan_en to slice 3

The remaining misses all start at scan ports. The flow SDC times scan_en and
scan_in against the 1 GHz core clock with 400 ps of input delay, and the
strip is 865 um long, so scan_en misses by 457 ps at slice 3 (102 failing
ends, TNS -48.5 ns). Shift runs at 100 MHz, so these paths need a shift-mode
budget in the flow SDC, not a change of the layout.

The worst functional paths have 53 ps to spare: an AXI read of a core
register (``u_axi.read_address`` to ``u_registers.response_data``) and the
O1 stage (``u_actions.hit_a2`` to ``u_resolve.res_action``). Before setup
repair the O1 path missed by 74 ps with 648 ps of logic in 25 stages (slice
choice, syndrome XOR tree, correction decode and the counter increment).
Moving the syndrome into A2, one per action memory, would take most of it
out of O1.

Congestion and scan
-------------------

The congestion estimate finds the top routable. The tightest place is in the
south band at (84.4, 8.0) um at 94%. The 2,611 top flops form chains 8 to 13
on clk_core (359 or 360 flops), 14 on clk_axi (363) and 15 on clk_sensor (89).
The six stages of the three reset synchronizers stay off the chains. The
floorplan check passed every item but utilization.

Not checked
-----------

Hold waits for the clock tree (pre-tree hold WNS -245 ps). The slice's views
come from a placed, not routed, slice with ideal clocks, and the memories
have a typical view only, so every slack here is an estimate. Flat timing
across both levels was not run.
