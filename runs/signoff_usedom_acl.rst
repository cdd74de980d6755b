Sign-off of usedom_acl and flat timing
======================================

Release 1.3 built the top again from RTL on the new slice's views, with
release 1.2's pins, the action memories' clock gates, the routed ECO on its
own extraction and the rail ends mended (Release 1.3 record). ``make
signoff SIGNOFF_ARGS=--record`` on a clean clone of commit e6c820d ended in
SIGNOFF PASS, and the make target in PASS with the own checks of both
levels passed::

    PASS  lock, placement, size, structure, grid, equiv, parasitics,
          electrical, slack, frozen, corners, crossings, design,
          constrained, clocks, exceptions, rtl, sdc, macros, lvs, power, ir,
          routing, gatesim, mutants, drc, levels, goals, bench, coverage
    N/A   antenna, rebuilt, faults, record
    SIGNOFF PASS usedom_acl: 30 passed

    figures: setup +0.083 ns (SS), hold +0.005 ns (FF), 302.7 mW,
             drop 0.77%, 14,447 placed cells, 734 hold buffers
    flat timing func SS setup: WNS 0.080 ns TNS 0.000 ns pass
    flat timing func FF hold: WNS 0.005 ns TNS 0.000 ns pass
    scan shift: PASS (16 chains, 701 cycles at 10 ns)
    vt share flat: SLVT 4.3% of 64943 standard cells
    sensor ir VDD: u_sensor/VDD drop 1.80 mV (0.29% of 0.63 V), at most 6.30 mV pass
    sensor ir VSS: u_sensor/VSS drop 2.52 mV (0.40% of 0.63 V), at most 6.30 mV pass
    pass rail_ends: 0 of 1530 cut rail ends without a stack at the end
    pass clock_cells_on_stubs: 0 of 483 clock cells beyond a rail's last stack
    base compare: PASS, 10 of 10 files as released

Release 1.2 patched the top's release 1.1 layout in metal only, on the
patched slice's views (Release 1.2 patch). ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of commit 4a0b7c1, from an empty
build folder and with an empty HOME, ended in SIGNOFF PASS with 30 checks,
and the make target ended in PASS with the project's own checks of both
levels passed::

    PASS  lock, placement, size, structure, design, equiv, grid, parasitics,
          electrical, slack, crossings, frozen, corners, power, macros, rtl,
          constrained, clocks, exceptions, sdc, coverage, lvs, ir, gatesim,
          routing, mutants, drc, bench, levels, goals
    N/A   antenna, rebuilt, faults, record
    SIGNOFF PASS usedom_acl: 30 passed

    frozen: base_layers 0 changes, pins 0 changes, pin_order 0 changes,
            outline 0 changes; cells added, removed, resized, moved 0;
            nets rerouted 37

Release 1.1 had rebuilt the top on the slice's new views, with eight spare
islands, the flow's slew limit of 200 ps and the router's ECO margin of
40 ps (build of 362d4a9, 29 checks passed).

The column of commit bf60006 is the whole build that signed off the goal's
outline before release 1.1 (Top floorplan at 4:1).

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (bf173b5)
     - Release 1.0 (9f34bab)
     - Goal's outline (bf60006)
     - Release 1.1 (362d4a9)
     - Release 1.2 (4a0b7c1)
   * - die
     - 993.17 x 220.32 um (218,818 um\ :sup:`2`)
     - 898.56 x 224.64 um (201,852 um\ :sup:`2`)
     - 881.28 x 220.32 um (194,164 um\ :sup:`2`)
     - same, with 216 spare cells
     - same, 19 spare cells in use
   * - setup slack, func, SS
     - +0.030 ns
     - +0.084 ns
     - +0.093 ns
     - +0.085 ns
     - +0.081 ns
   * - hold slack, func and shift, FF
     - +0.010 ns
     - +0.012 ns
     - +0.012 ns
     - +0.006 ns
     - +0.006 ns
   * - setup slack, shift, SS
     - +3.25 ns
     - +2.47 ns
     - +2.91 ns
     - +2.67 ns
     - +2.67 ns
   * - clock latency at SS, skew
     - 834 ps, 43 ps
     - 567 ps, 146 ps (the slices' own insertion included)
     - 486 ps, 28 ps
     - 532 ps, 26 ps
     - 532 ps, 26 ps
   * - port skew, clk_core, SS
     - 27 ps
     - 32 ps
     - 7.6 ps
     - 7.4 ps
     - as in release 1.1 (tree unchanged)
   * - clock-pin slew, typical
     - 32.3 ps
     - 94.9 ps (open)
     - 30.8 ps
     - 29.1 ps
     - 29.1 ps
   * - static drop (share 1.5%)
     - 0.73%
     - 1.30%
     - 0.75%
     - 1.47%
     - 1.47%
   * - power on the workload
     - 305 mW
     - 303 mW, of which 294 mW in the memories and slices
     - 304 mW, of which 294 mW in the memories and slices
     - 314 mW, of which 304 mW in the memories and slices
     - 314 mW, of which 304 mW in the memories and slices
   * - synthesized cells, registers, cells of all levels
     - 8,591, 2,621, 39,691
     - 8,559, 2,621, 39,443
     - 8,559, 2,621, 39,443
     - 8,559, 2,621, 39,443
     - 8,885, 2,622 (resynthesised)
   * - placed cells of the top, hold buffers among them
     - 17,835, 5,545
     - 17,705, 4,034
     - 14,869, 1,153
     - 16,966, 1,151
     - 16,966, 1,151
   * - signal wire
     -
     - 462,214 um
     - 512,904 um
     - 505,530 um
     - 506,252 um
   * - global routing overflow
     - 7
     - 5
     - 0
     - 0
     - 0 (patch routed incrementally)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 100%, 90%
     - 100%, 95% (one proved equivalent)
     - 100%, 95% (one proved equivalent)
     - 100%, 95% (one proved equivalent, one survivor)
     - 100%, 95% (one proved equivalent, one survivor)
   * - router and DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The spare islands and the slew limit took the top from 14,869 to 16,966
placed cells: 216 spares and about 1,960 more repair buffers, which the
200 ps limit asks for on the long nets between the bands (Parasitics and
port reference correlation). Setup slack fell from +0.093 to +0.085 ns, and
hold at FF from +0.012 to +0.006 ns; the routed ECO keeps 5 ps of hold on the
router's extraction. The tree is 46 ps longer, since the spare flops are
sinks of it and the bus clock is matched to the core clock. The drop rose
from 0.75% to 1.47% of the supply against the top's share of 1.5%; its cause
was not traced then (Static drop of the top at the sensor's halo traces it).
Release 1.2 changes no cell and no supply shape, so its clock, drop and
hold figures are those of release 1.1, and setup fell by 4 ps where the
patch's decode loads nets of the register file's address path.

The hold buffers of earlier builds fell in three steps (Top floorplan at
4:1, Hold buffers): the floorplan's areas were released before
legalization, the repairs before routing stopped padding ends that met
hold, and the goal's outline shortened the strip and its tree.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func, SS, setup and hold
     - +0.080 ns, +0.040 ns
   * - flat timing, func, FF, setup and hold
     - +0.254 ns, +0.006 ns
   * - flat timing, shift, SS and FF
     - setup +2.67 and +3.28 ns, hold +0.040 and +0.006 ns
   * - scan shift through all 16 chains
     - pass, 701 cycles at 10 ns; 134 flops listed off the chains: the six
       reset synchronizer stages, the ALARM_SEEN flop and 127 unused spare
       flops (release 1.1's record said 124 spare flops, where the check
       had listed all 128)
   * - SLVT share
     - 9.1% of the top's 16,966 cells, 3.9% flat of 67,458
   * - drop at the sensor's pins
     - 0.29% (VDD) and 0.40% (VSS) of 0.63 V, against 1%
   * - floorplan check of the placed top (release 1.1 build, base layers
       unchanged since)
     - 18 passed, flat utilization 53.2% against at least 52%, 216 spare
       cells in 8 islands
   * - timing of the patch's paths
     - worst setup +89.6 ps at SS, hold +29.2 ps at FF
   * - layers that differ from release 1.1, with the slices
     - M2 to M7, V1 to V6; none under M1
   * - rebuilt release 1.1 layouts
     - 10 of 10 files equal to the release's checksums

Flat timing now counts the top's ports as the top's sign-off run does, so
its slack at the ports equals sign-off's, and the routed ECO repairs setup
to 40 ps in place of the 70 ps that covered the difference since release
1.0 (Parasitics and port reference correlation).

The memories have a typical view only, so slack, power and drop are
estimates. The DRC deck ran on 410 of the 2,047 windows of the die.

Release bars
------------

On the same build, ``signoff run --release`` was run once for each level,
each with a folder of its own (Release 1.1).
