Sign-off of acl_slice
=====================

The whole sign-off run of the slice, ``signoff run signoff/acl_slice.toml -j 6
--record``, on commit be99c72 with the layout built from the flow files of
the commit that follows it, ended in SIGNOFF PASS. Its verdict lines::

    PASS  lock, placement, size, structure, design, grid, lvs, crossings,
          electrical, parasitics, slack, corners, rtl, equiv, coverage,
          clocks, exceptions, constrained, sdc, routing, macros, bench,
          power, gatesim, ir, mutants, drc
    N/A   rebuilt, frozen, antenna, levels, goals, faults, record
    SIGNOFF PASS acl_slice: 27 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +0.138 ns
   * - hold slack, func and shift, FF
     - +0.013 ns
   * - setup slack, shift, SS
     - +6.50 ns
   * - clock skew, port skew
     - 16 ps, 11 ps
   * - clock-pin slew, typical
     - 26.5 ps
   * - utilization
     - 54.1%
   * - static drop (share 1.0%)
     - 0.58%
   * - power on the workload
     - 67.4 mW, of which 62.8 mW in the memories
   * - synthesized cells, registers
     - 7,781, 1,274
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants, all and control
     - 100%, 85%
   * - router and DRC violations
     - 0, 0

The memories have a typical view only, so slack, power and drop are
estimates. The DRC deck ran on 84 of the 420 windows of the die. Three
control mutants survive (the write register's load enable with both halves'
flag stuck, and two on ``rsp_valid``, which the top does not read).
