Sign-off of acl_slice
=====================

Release 1.3 built the slice again from RTL with release 1.2's pins and
repaired it in the routed ECO on its own extraction (Release 1.3 record).
``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit e6c820d,
from an empty build folder and with an empty HOME, ended in SIGNOFF PASS,
and the project's own checks of the slice passed::

    PASS  lock, placement, grid, size, structure, macros, parasitics,
          crossings, electrical, slack, design, corners, frozen, equiv, lvs,
          rtl, clocks, exceptions, constrained, sdc, routing, gatesim,
          power, ir, mutants, drc, goals, bench, coverage
    N/A   antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_slice: 29 passed

    figures: setup +0.057 ns (SS), hold +0.006 ns (FF), 69.72 mW,
             drop 0.33%, 12,624 placed cells, 776 hold buffers
    frozen: ports, pins, pin_order and outline as in release 1.2
    scan shift: PASS (2 chains, 701 cycles at 10 ns)
    lef compare: size 185.76 x 194.4 um, 162 pins
    lef compare: 130 pins have other shapes inside the outline than before
    lef compare: PASS

Release 1.2 patched the slice's release 1.1 layout in metal only (Release
1.2 patch). ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit 4a0b7c1, from an empty build folder and with an empty HOME, rebuilt
the release 1.1 base, patched it and ended in SIGNOFF PASS, and the project's
own checks of the slice passed::

    PASS  lock, placement, grid, size, structure, design, macros, equiv,
          parasitics, electrical, slack, crossings, frozen, corners, lvs,
          clocks, exceptions, constrained, sdc, rtl, bench, coverage,
          routing, power, gatesim, ir, mutants, drc, goals
    N/A   antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acl_slice: 29 passed

    frozen: base_layers 0 changes, pins 0 changes, pin_order 0 changes,
            outline 0 changes; cells added, removed, resized, moved 0;
            nets rerouted 7

    off chain: 24 flops, 0 not listed
    scan shift: PASS (2 chains, 701 cycles at 10 ns)
    mask diff: 10 of 36 layers differ: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6
    slice LEF: PASS, the same file as in release 1.1

Release 1.1 hardened the slice again on its new port budgets, with six
spare islands in its base layers and its own testbench as the level's
bench (build of 362d4a9, 28 checks passed).

Release 1.0's layout of the slice (commit ca6f597) was rebuilt byte for
byte by the whole builds of commits 1282d37 and bf60006, with the same
figures and 28 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (be99c72)
     - At 4:1 (ca6f597)
     - Release 1.1 (362d4a9)
     - Release 1.2 (4a0b7c1)
   * - die
     - 206.93 x 194.40 um
     - 185.76 x 194.40 um (36,112 um\ :sup:`2`, goal at most 40,400)
     - same, with 162 spare cells
     - same, one spare cell in use
   * - setup slack, func, SS
     - +0.138 ns
     - +0.165 ns
     - +0.089 ns
     - +0.089 ns
   * - hold slack, func and shift, FF
     - +0.013 ns
     - +0.014 ns
     - +0.012 ns
     - +0.012 ns
   * - setup slack, shift, SS
     - +6.50 ns
     - +6.50 ns
     - +4.25 ns
     - +4.25 ns
   * - clock latency at SS, skew, port skew
     - 289 ps, 16 ps, 11 ps
     - 201 ps, 19 ps, 9.9 ps
     - 203 ps, 29 ps, 21 ps
     - 203 ps, 29 ps, 21 ps
   * - clock-pin slew, typical
     - 26.5 ps
     - 32.4 ps
     - 35.8 ps
     - 35.8 ps
   * - utilization, as sign-off counts it
     - 54.1%
     - 60.2%
     - 60.4%
     - 60.4%
   * - static drop (share 1.0%)
     - 0.58%
     - 0.63%
     - 0.62%
     - 0.62%
   * - power on the workload
     - 67.4 mW
     - 67.4 mW, of which 62.8 mW in the memories
     - 69.9 mW, of which 63.4 mW in the memories
     - 69.7 mW, of which 63.3 mW in the memories
   * - synthesized cells, registers
     - 7,781, 1,274
     - 7,727, 1,273
     - 7,727, 1,273
     - 7,762, 1,273 (resynthesised)
   * - hold buffers in the routed netlist
     - 801
     - 499
     - 797
     - 797
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100% (own bench)
     - 100%, 100% (own bench)
   * - mutants, all and control
     - 100%, 85%
     - 100%, 95%
     - 100%, 100% (own bench)
     - 100%, 100% (own bench)
   * - router and DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The input budgets of 0.53 to 0.69 ns leave the slice less of the cycle than
0.35 ns did, so its setup slack fell from +0.165 to +0.089 ns. The hold
minimums of down to -30 ps at the inputs and the output minimums of -30 and
-70 ps took the hold buffers from 499 to 797. The shift-mode setup slack is
that of ``scan_en`` against its new 5.2 ns budget. Own checks: scan shift
through both chains passed with the 24 spare flops listed off the chains,
and SLVT is 2.1% of the slice's 12,623 standard cells.

The memories have a typical view only, so slack, power and drop are
estimates. The DRC deck ran on 76 of the 380 windows of the die. The
slice's own bench catches every mutant drawn, the write register's low-half
load enable included (Usedom-ACL design review, row 29).
