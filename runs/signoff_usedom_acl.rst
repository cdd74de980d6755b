Sign-off of usedom_acl and flat timing
======================================

The top at the die-area goal's outline (881.28 x 220.32 um) was rebuilt with
the slice from an empty build folder by ``make signoff SIGNOFF_ARGS=--record``
on a clean clone of commit bf60006, with an empty HOME, and ended in SIGNOFF
PASS with 29 checks; the make target ended in PASS, with the project's own
checks of both levels passed. Since release 1.0 the floorplan's areas are
released after global placement (commit f94f661), the top's repairs before
routing pad no end that meets hold (5dff48e), and the strip takes the
goal's outline with rows in the column between the action pairs and the B1
stage in it (2130645). Its verdict lines::

    PASS  lock, placement, size, structure, design, grid, equiv, parasitics,
          electrical, slack, corners, crossings, bench, constrained, clocks,
          exceptions, sdc, rtl, macros, coverage, gatesim, power, lvs, ir,
          routing, mutants, drc, levels, goals
    N/A   frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS usedom_acl: 29 passed

The same target on commit 1282d37 (the outline of release 1.0 with the
areas released and the hold margin dropped) had ended in SIGNOFF OPEN on the
die-area goal alone; its figures are the third column below.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (bf173b5)
     - Release 1.0 (9f34bab)
     - Areas released (1282d37)
     - Goal's outline (bf60006)
   * - die
     - 993.17 x 220.32 um (218,818 um\ :sup:`2`)
     - 898.56 x 224.64 um (201,852 um\ :sup:`2`)
     - 898.56 x 224.64 um (201,852 um\ :sup:`2`)
     - 881.28 x 220.32 um (194,164 um\ :sup:`2`)
   * - setup slack, func, SS
     - +0.030 ns
     - +0.084 ns
     - +0.109 ns
     - +0.093 ns
   * - hold slack, func and shift, FF
     - +0.010 ns
     - +0.012 ns
     - +0.010 ns
     - +0.012 ns
   * - setup slack, shift, SS
     - +3.25 ns
     - +2.47 ns
     - +2.83 ns
     - +2.91 ns
   * - clock latency at SS, skew
     - 834 ps, 43 ps
     - 567 ps, 146 ps (the slices' own insertion included)
     - 513 ps, 26 ps
     - 486 ps, 28 ps
   * - port skew, clk_core, SS
     - 27 ps
     - 32 ps
     - 11 ps
     - 7.6 ps
   * - clock-pin slew, typical
     - 32.3 ps
     - 94.9 ps (open)
     - 29.0 ps
     - 30.8 ps
   * - static drop (share 1.5%)
     - 0.73%
     - 1.30%
     - 0.72%
     - 0.75%
   * - power on the workload
     - 305 mW
     - 303 mW, of which 294 mW in the memories and slices
     - 302 mW, of which 294 mW in the memories and slices
     - 304 mW, of which 294 mW in the memories and slices
   * - synthesized cells, registers, cells of all levels
     - 8,591, 2,621, 39,691
     - 8,559, 2,621, 39,443
     - 8,559, 2,621, 39,443
     - 8,559, 2,621, 39,443
   * - placed cells of the top, hold buffers among them
     - 17,835, 5,545
     - 17,705, 4,034
     - 14,025, 1,647
     - 14,869, 1,153
   * - signal wire
     -
     - 462,214 um
     - 404,406 um
     - 512,904 um
   * - global routing overflow
     - 7
     - 5
     - 0
     - 0
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 100%, 90%
     - 100%, 95% (one proved equivalent)
     - 100%, 95% (one proved equivalent)
     - 100%, 95% (one proved equivalent)
   * - router and DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The hold buffers fell in three steps. With the areas kept, the tree builder
and the legalizer had put the centre's clock and repair buffers on the rows
outside the centre's area, 60 to 75 um from what they drove, which spread
the centre's clock arrivals over 340 ps at the tree and cost hold buffers on
every path between them. Released, the core tree's own skew is 22 ps by the
tree builder and 26 ps by sign-off, and hold repair at the tree inserted 845
buffers in place of 2,203. The second step dropped the 10 ps hold margin
of the repairs before routing, which at global routing had padded ends that
already met hold (Top floorplan at 4:1, Hold buffers): 622 buffers there in
place of 2,274, and 180 at the ECO. On the goal's outline the strip is
17 um shorter and its tree 27 ps shorter, and the tree, global routing and
ECO repairs inserted 460, 571 and 120, 1,153 in all. The wire grew by a
quarter, since the nets between the bands now run through the column
between the pairs. The drop fell from 1.30% to 0.72% once the areas were
released, with the same grid; the displaced buffers had crowded the rows at
the centre's edges, but the cause of the earlier rise was not traced further.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func, SS, setup and hold
     - +0.089 ns, +0.037 ns
   * - flat timing, func, FF, setup and hold
     - +0.295 ns, +0.013 ns
   * - flat timing, shift, SS and FF
     - setup +2.84 and +3.34 ns, hold +0.037 and +0.013 ns
   * - scan shift through all 16 chains
     - pass, 701 cycles at 10 ns
   * - SLVT share
     - 12.0% of the top's 14,869 cells, 11.0% flat of 62,829
   * - drop at the sensor's pins
     - 0.29% (VDD) and 0.40% (VSS) of 0.63 V, against 1%
   * - floorplan check of the placed top
     - 16 passed, flat utilization 53.1% against at least 52%

In release 1.0 the first run on commit ca6f597 had flat setup at SS of
-0.011 ns on ``res_action[17]``: flat timing counts the result ports from a
mean clock arrival about 60 ps earlier than the top's own run, and the path
carried a chain of repair buffers around the sensor's halo. The ECO has
repaired setup to 70 ps since commit 9f34bab.

The memories have a typical view only, so slack, power and drop are
estimates. The DRC deck ran on 410 of the 2,047 windows of the die.

Release bars
------------

On the same build, ``signoff run --release`` was run once for each level,
each with a folder of its own: SIGNOFF PASS for acl_slice with 29 checks and
for usedom_acl with 30, the record check included, which compared each
run's figures with the rows that the ``--record`` run had written::

    SIGNOFF PASS acl_slice: 29 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults
    SIGNOFF PASS usedom_acl: 30 passed; not applicable: frozen, antenna,
                 rebuilt, faults
