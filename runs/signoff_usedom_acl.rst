Sign-off of usedom_acl and flat timing
======================================

The top at 4:1 (898.56 x 224.64 um) was rebuilt with the slice from an empty
build folder by ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit 1282d37, with an empty HOME, and ended in SIGNOFF OPEN: 28 checks
passed, and the one open item is the die-area goal, which stands in the
pending list. The make target ended in PASS, with the project's own checks
of both levels passed. Since release 1.0 the floorplan's areas are released
after global placement (commit f94f661), the top's repairs before routing pad
no end that meets hold (5dff48e), and the clock slew row left the pending
list. Its verdict lines::

    PASS  lock, placement, size, structure, design, equiv, parasitics,
          electrical, slack, corners, grid, crossings, rtl, coverage, bench,
          macros, power, gatesim, clocks, constrained, exceptions, sdc, lvs,
          ir, routing, mutants, drc, levels
    OPEN  goals   die_area_um2: 2.0185e+05 (at most 1.95e+05)
    SIGNOFF OPEN usedom_acl (not signed off): 28 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (bf173b5)
     - Release 1.0 (9f34bab)
     - Areas released (1282d37)
   * - die
     - 993.17 x 220.32 um (218,818 um\ :sup:`2`)
     - 898.56 x 224.64 um (201,852 um\ :sup:`2`)
     - 898.56 x 224.64 um (201,852 um\ :sup:`2`)
   * - setup slack, func, SS
     - +0.030 ns
     - +0.084 ns
     - +0.109 ns
   * - hold slack, func and shift, FF
     - +0.010 ns
     - +0.012 ns
     - +0.010 ns
   * - setup slack, shift, SS
     - +3.25 ns
     - +2.47 ns
     - +2.83 ns
   * - clock latency at SS, skew
     - 834 ps, 43 ps
     - 567 ps, 146 ps (the slices' own insertion included)
     - 513 ps, 26 ps
   * - port skew, clk_core, SS
     - 27 ps
     - 32 ps
     - 11 ps
   * - clock-pin slew, typical
     - 32.3 ps
     - 94.9 ps (open)
     - 29.0 ps
   * - static drop (share 1.5%)
     - 0.73%
     - 1.30%
     - 0.72%
   * - power on the workload
     - 305 mW
     - 303 mW, of which 294 mW in the memories and slices
     - 302 mW, of which 294 mW in the memories and slices
   * - synthesized cells, registers, cells of all levels
     - 8,591, 2,621, 39,691
     - 8,559, 2,621, 39,443
     - 8,559, 2,621, 39,443
   * - placed cells of the top, hold buffers among them
     - 17,835, 5,545
     - 17,705, 4,034
     - 14,025, 1,647
   * - global routing overflow
     - 7
     - 5
     - 0
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 100%, 90%
     - 100%, 95% (one proved equivalent)
     - 100%, 95% (one proved equivalent)
   * - router and DRC violations
     - 0, 0
     - 0, 0
     - 0, 0

The hold buffers fell in two steps. With the areas kept, the tree builder
and the legalizer had put the centre's clock and repair buffers on the rows
outside the centre's area, 60 to 75 um from what they drove, which spread
the centre's clock arrivals over 340 ps at the tree and cost hold buffers on
every path between them. Released, the core tree's own skew is 22 ps by the
tree builder and 26 ps by sign-off, and hold repair at the tree inserted 845
buffers in place of 2,203. The second step dropped the 10 ps hold margin
of the repairs before routing, which at global routing had padded ends that
already met hold (Top floorplan at 4:1, Hold buffers): 622 buffers there in
place of 2,274, and 180 at the ECO. The drop fell back from 1.30% to 0.72%
with the same grid; the displaced buffers had crowded the rows at the
centre's edges, but the cause of the earlier rise was not traced further.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func, SS, setup and hold
     - +0.109 ns, +0.042 ns
   * - flat timing, func, FF, setup and hold
     - +0.338 ns, +0.010 ns
   * - flat timing, shift, SS and FF
     - setup +2.77 and +3.29 ns, hold +0.042 and +0.010 ns
   * - scan shift through all 16 chains
     - pass, 701 cycles at 10 ns
   * - SLVT share
     - 3.5% of the top's 14,025 cells, 9.0% flat of 61,985
   * - drop at the sensor's pins
     - 0.14% (VDD) and 0.45% (VSS) of 0.63 V, against 1%
   * - floorplan check of the placed top
     - 16 passed; flat utilization 51.0% against 52%, open under the
       die-area row

In release 1.0 the first run on commit ca6f597 had flat setup at SS of
-0.011 ns on ``res_action[17]``: flat timing counts the result ports from a
mean clock arrival about 60 ps earlier than the top's own run, and the path
carried a chain of repair buffers around the sensor's halo. The ECO has
repaired setup to 70 ps since commit 9f34bab, and in this run flat setup at
SS equals the top's own (+0.109 ns).

The memories have a typical view only, so slack, power and drop are
estimates. The DRC deck ran on 414 of the 2,070 windows of the die. The die
area stands in the pending list with its reasons (Top floorplan at 4:1).
