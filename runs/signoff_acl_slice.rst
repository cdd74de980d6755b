Sign-off of acl_slice
=====================

The slice at 4:1 (185.76 x 194.40 um), rebuilt from an empty build folder by
``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit ca6f597,
ended in SIGNOFF PASS, and the project's own checks of the slice passed. The
same layout had passed a whole run on the working build before (commit
02994db with the same layout files). Its verdict lines::

    PASS  lock, placement, size, structure, design, grid, lvs, crossings,
          electrical, parasitics, slack, corners, rtl, equiv, coverage,
          clocks, exceptions, constrained, sdc, routing, macros, bench,
          power, gatesim, ir, mutants, drc, goals
    N/A   rebuilt, frozen, antenna, levels, faults, record
    SIGNOFF PASS acl_slice: 28 passed

The same target on clean clones of commits 1282d37 and bf60006 rebuilt the
slice to the same DEF, byte for byte, and gave the same figures and SIGNOFF
PASS with 28 checks; the commits between changed only the top's flow and
floorplan, the placement of the layout tool's own commands in tools/, and
documents.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (be99c72)
     - At 4:1 (ca6f597)
   * - die
     - 206.93 x 194.40 um
     - 185.76 x 194.40 um (36,112 um\ :sup:`2`, goal at most 40,400)
   * - setup slack, func, SS
     - +0.138 ns
     - +0.165 ns
   * - hold slack, func and shift, FF
     - +0.013 ns
     - +0.014 ns
   * - setup slack, shift, SS
     - +6.50 ns
     - +6.50 ns
   * - clock latency at SS, skew, port skew
     - 289 ps, 16 ps, 11 ps
     - 201 ps, 19 ps, 9.9 ps
   * - clock-pin slew, typical
     - 26.5 ps
     - 32.4 ps
   * - utilization, as sign-off counts it
     - 54.1%
     - 60.2%
   * - static drop (share 1.0%)
     - 0.58%
     - 0.63%
   * - power on the workload
     - 67.4 mW
     - 67.4 mW, of which 62.8 mW in the memories
   * - synthesized cells, registers
     - 7,781, 1,274
     - 7,727, 1,273
   * - hold buffers in the routed netlist
     - 801
     - 499
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 100%, 85%
     - 100%, 95%
   * - router and DRC violations
     - 0, 0
     - 0, 0

The shorter tree comes from SLVT clock buffers. Own checks: scan shift
through both chains (637 and 636 flops) passed, and SLVT is 10.7% of the
slice's 11,990 standard cells.

The memories have a typical view only, so slack, power and drop are
estimates. The DRC deck ran on 76 of the 380 windows of the die. One control
mutant survives, the write register's low-half load enable with the request
valid and write stuck at 1 in its term, which the top's bench cannot reach
(Usedom-ACL design review, row 29).
