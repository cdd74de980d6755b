Sign-off of usedom_acl and flat timing
======================================

The whole sign-off run of the top, ``signoff run signoff/usedom_acl.toml
--out build/signoff/pnr_top``, on the RTL of commit c519b88 and the layout
built from the flow files of commit bf173b5 with the signed-off slice views,
ended in SIGNOFF PASS with 29 checks passed, the levels check included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +0.030 ns
   * - hold slack, func and shift, FF
     - +0.010 ns
   * - setup slack, shift, SS
     - +3.25 ns
   * - clock latency, skew, port skew
     - 834 ps, 43 ps, 27 ps
   * - clock-pin slew, typical
     - 32.3 ps
   * - static drop (share 1.5%)
     - 0.73%
   * - power on the workload
     - 305 mW
   * - synthesized cells, registers, cells of all levels
     - 8,591, 2,621, 39,691
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants, all and control
     - 100%, 90%
   * - router and DRC violations
     - 0, 0

The project's own checks, ``make own-checks`` on both levels on the final
netlists and parasitics of these two sign-off runs, all passed::

    scan shift: PASS (16 chains, 701 cycles at 10 ns)
    vt share flat: SLVT 8.3% of 65247 standard cells, at most 32% pass
    flat timing func SS setup: WNS 0.025 ns TNS 0.000 ns pass
    flat timing func FF hold: WNS 0.010 ns TNS 0.000 ns pass
    flat timing shift SS setup: WNS 3.114 ns TNS 0.000 ns pass
    flat timing shift FF hold: WNS 0.010 ns TNS 0.000 ns pass
    sensor ir VDD: u_sensor/VDD drop 1.33 mV (0.21% of 0.63 V), at most 6.30 mV pass
    sensor ir VSS: u_sensor/VSS drop 3.96 mV (0.63% of 0.63 V), at most 6.30 mV pass

The floorplan check of the placed top, ``make check-floorplan
LEVEL=usedom_acl``, passed 15 items and left utilization open at 47.0% counted
flat against 52%, the listed miss in ``signoff/pending``.

The memories have a typical view only, so slack, power and drop are
estimates. Not run: a fresh ``make signoff`` from a clean checkout, which
would rebuild both levels in one sequence. The top carries 5,545 hold
buffers, mainly at the key and AXI inputs behind an 834 ps clock tree, and
its port skew of 27 ps leaves 3 ps to the 30 ps limit.
