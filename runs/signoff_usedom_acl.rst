Sign-off of usedom_acl and flat timing
======================================

The top at 4:1 (898.56 x 224.64 um), rebuilt with the slice from an empty
build folder by ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit ca6f597, ended in SIGNOFF OPEN: 27 checks passed, and the two that
failed are both on the pending list. That run's flat timing missed by 11 ps
on one result output, so the ECO's setup margin was raised (commit 9f34bab)
and the top was redone from its ECO stage in the same build, all earlier
stages unchanged, and signed off again with its own checks. The figures
below are that second run's. Its verdict lines::

    PASS  lock, placement, size, structure, design, crossings, grid, equiv,
          parasitics, electrical, slack, corners, rtl, constrained,
          exceptions, coverage, sdc, macros, gatesim, bench, power, mutants,
          ir, lvs, routing, drc, levels
    OPEN  clocks  slew/func/TT, slew/shift/TT: 94.864 ps (at most 60),
                  u_tag_line.valid[3]$_SDFF_PP0_/CLK; 479 of 2621 pins over
    OPEN  goals   die_area_um2: 2.0185e+05 (at most 1.95e+05)
    SIGNOFF OPEN usedom_acl (not signed off): 27 passed; open: clocks, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (bf173b5)
     - At 4:1 (9f34bab)
   * - die
     - 993.17 x 220.32 um (218,818 um\ :sup:`2`)
     - 898.56 x 224.64 um (201,852 um\ :sup:`2`)
   * - setup slack, func, SS
     - +0.030 ns
     - +0.084 ns
   * - hold slack, func and shift, FF
     - +0.010 ns
     - +0.012 ns
   * - setup slack, shift, SS
     - +3.25 ns
     - +2.47 ns
   * - clock latency at SS, skew
     - 834 ps, 43 ps
     - 567 ps, 146 ps (the slices' own insertion included)
   * - clock-pin slew, typical
     - 32.3 ps
     - 94.9 ps (open)
   * - static drop (share 1.5%)
     - 0.73%
     - 1.30%
   * - power on the workload
     - 305 mW
     - 303 mW, of which 294 mW in the memories and slices
   * - synthesized cells, registers, cells of all levels
     - 8,591, 2,621, 39,691
     - 8,559, 2,621, 39,443
   * - hold buffers in the routed netlist
     - 5,545
     - 4,034
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 100%, 90%
     - 100%, 95% (one proved equivalent)
   * - router and DRC violations
     - 0, 0
     - 0, 0

The drop rose from 0.73% to 1.30% with the new outline and stays within the
top's share of 1.5%. Its cause was not analysed further.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func, SS, setup and hold
     - +0.029 ns, +0.041 ns
   * - flat timing, func, FF, setup and hold
     - +0.197 ns, +0.008 ns
   * - flat timing, shift, SS and FF
     - setup +2.40 and +3.16 ns, hold +0.041 and +0.008 ns
   * - scan shift through all 16 chains
     - pass, 701 cycles at 10 ns
   * - SLVT share
     - 4.5% of the top's 17,705 cells, 9.0% flat of 65,665
   * - drop at the sensor's pins
     - 0.14% (VDD) and 0.45% (VSS) of 0.63 V, against 1%

The first run on commit ca6f597 had flat setup at SS of -0.011 ns on
``res_action[17]``: flat timing counts the result ports from a mean clock
arrival about 60 ps earlier than the top's own run, and the path carried a
chain of repair buffers around the sensor's halo. With the ECO repairing
setup to 70 ps the top's own slack rose from +0.049 to +0.084 ns and flat
setup to +0.029 ns.

The memories have a typical view only, so slack, power and drop are
estimates. The DRC deck ran on 414 of the 2,070 windows of the die. The
clock slew and the die area stand in the pending list with their reasons
(Top floorplan at 4:1).
