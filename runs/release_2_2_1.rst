Release 2.2.1 record
====================

Release 2.2.1 meets hold at the registers that take the sensor's TEMP, VOLT
and VALID for any launch from 0 to 1.2 ns after the sensor's CLK, on both
release 2.2 tops, by a routed ECO that adds hold buffers (Usedom-ACL design
specification, Release 2.2.1). It also states the skew that the chip may
leave between the clk_axi and clk_core pins.

The fault on the release 2.2 layouts
------------------------------------

The fast view of the sensor launched the codes 0.2 ns after CLK. With the
fast view at 0 ns (commit 274afe6) the checks were run on the release 2.2
layouts, rebuilt from committed files in this session's working build and
equal to the checksums of a build of release 2.2's own tree
(``runs/release_2_2_checksums.txt``, 6 of 6 files):

* sign-off, ``--only slack,clocks`` on the strip and ``--only slack`` on the
  derivative, each with its own ``--out``::

      fail hold/func/FF: -0.13679 ns (at least 0), u_sensor/VOLT[4] to u_sensor_side.latest_volt[4]$_DFF_P_/D; 25 of 5884 endpoints miss, by 3.231 ns in all
      fail hold/shift/FF: -0.13679 ns (at least 0), u_sensor/VOLT[4] to u_sensor_side.latest_volt[4]$_DFF_P_/D; 25 of 8450 endpoints miss, by 3.231 ns in all
      fail hold/func/FF: -0.13953 ns (at least 0), u_sensor/VOLT[1] to u_sensor_side.latest_volt[1]$_DFF_P_/D; 25 of 5884 endpoints miss, by 3.303 ns in all
      fail hold/shift/FF: -0.13953 ns (at least 0), u_sensor/VOLT[1] to u_sensor_side.latest_volt[1]$_DFF_P_/D; 25 of 8450 endpoints miss, by 3.303 ns in all

  (strip, then derivative; the strip's clocks check passed)
* flat timing with the slices, on the level's own extraction: hold at FF
  ``WNS -0.137 ns TNS -3.243 ns FAIL`` (strip) and ``WNS -0.140 ns TNS
  -3.315 ns FAIL`` (derivative), in both modes; setup and SS hold passed;
* the own sensor timing check, launch at 0 ns for hold at both corners:

  .. list-table::
     :header-rows: 1

     * - Top
       - FF, worst
       - SS, worst
     * - strip
       - -0.137 ns, u_sensor/VOLT[4] to latest_volt[4]
       - -0.214 ns, u_sensor/VOLT[4] to latest_volt[4]
     * - derivative
       - -0.140 ns, u_sensor/VOLT[1] to latest_volt[1]
       - -0.216 ns, u_sensor/VOLT[1] to latest_volt[1]

The 25 endpoints at each top are the twelve latest_temp and ten latest_volt
registers, fresh, the alarm register and the enable of the latest-sample
clock gate (strip at FF: -0.134, -0.137, -0.127, -0.108 and -0.066 ns at
their worst). The sensor's CLK pin arrives at 110 ps at FF and those
registers at 223 to 256 ps, the skew that the hold time and the 8 ps of hold
uncertainty add to. EN, TRIM and SEL keep +18 to +22 ps of hold at FF on
both tops, as in release 2.2.

Release 1.3, timed the same way on its rebuilt layout (the release 1.3
build of this session, the 1.0 ns constraints of its commit and the new
views): -0.170 ns at FF (latest_volt[5]) and -0.263 ns at SS. It is not
mended.

A change in metal only
----------------------

The mend needs about 0.14 ns at FF and 0.21 ns at SS on each of 25 paths of
each top.

* Spare cells: the sensor island keeps 12 free gates after release 2.2, three
  of them BUFx2 of 13 to 15 ps each at FF by the kit's Liberty at light
  load; the eight islands of a top have
  24 buffers in all. The repair below took 99 and 96 buffers.
* Clock pins: with the sensor's CLK moved onto the capture registers' leaf,
  the 113 ps of skew goes but about -21 ps remains at FF, and EN, TRIM and
  SEL lose the same 113 ps of their hold against the sensor's 0.3 ns.
* The sensor on the falling edge of clk_sensor, one spare inverter in front
  of its CLK: the RTL with ``.CLK(~clk_sensor)`` passed the sensor bench
  (0 failing phases) and failed the locked testbench, run by sign-off's
  bench check (``--only bench``, its own ``--out``)::

      run/test=alarm_seen: BENCH FAIL 1 errors, 6227 checks, after: ERROR at 4916.020 ns (core edge 6145): no write of SENSOR_STATUS met the last sample of an alarm

  Its stimulus places a write against the alarm's last sample from the
  conversions that it sees at the rising edge, and with the sensor on the
  falling edge every one of 16 tries missed. The RTL change was taken back.

So the delay is made of new cells, and the base layers change.

The ECO
-------

``make sensor-eco`` runs the routed ECO on each top's release 2.2 database
(the release 2.1 tree's layout patched by ``flow/patch_2_2.tcl``), reading
the level's own extraction at SS and FF with the new fast view. One round
repaired and the next read clean:

.. list-table::
   :header-rows: 1

   * - Top, round
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Added
     - Nets routed again
   * - strip, 0
     - 63.0
     - -136.8
     - 99
     - 124
   * - strip, 1
     - 63.0
     - +5.2
     - clean
     -
   * - derivative, 0
     - 69.1
     - -139.5
     - 96
     - 120
   * - derivative, 1
     - 69.1
     - +5.2
     - clean
     -

The new cells are the kit's RVT hold buffers: 65 HB4, 18 HB3, 5 HB2 and 11
HB1 at the strip, 66 HB4, 14 HB3 and 16 HB1 at the derivative, placed and
legalized alone with every other cell locked. Hold buffers in all: 626 to 725 at the strip and 427 to 523 at
the derivative.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 6c85aa0,
with an empty build folder, an empty HOME and the shared folder beside it,
took 102 minutes (6,126 s). It built the slice from RTL, rebuilt release 2.1
from its commit, patched both tops into their release 2.2 layouts and ran
the ECO on them, rebuilt release 1.3 from its commit, and ended in ``make
signoff: PASS``::

    SIGNOFF PASS acl_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own checks acl_slice: PASS
    SIGNOFF PASS usedom_acl: 30 passed; not applicable: antenna, rebuilt, faults, record
    own checks usedom_acl: PASS
    SIGNOFF PASS usedom_acl_2x2: 30 passed; not applicable: antenna, rebuilt, faults, record
    own checks usedom_acl_2x2: PASS
    make signoff: PASS

The strip's own checks compared release 1.3, this tree's slice with release
2.1's slice and strip, and the strip's release 2.2 start with their
checksums, and the derivative's its release 2.1 and 2.2 starts::

    base compare: PASS, 10 of 10 files as released
    base compare: PASS, 7 of 7 files as released
    base compare: PASS, 10 of 10 files as released
    base compare: PASS, 3 of 3 files as released
    base compare: PASS, 3 of 3 files as released
    base compare: PASS, 3 of 3 files as released

Both frozen checks passed against the rebuilt release 2.2 layouts (logic,
placement, clock tree, pins, pin order, outline): 99 and 96 cells added, 0
removed, resized or moved, 126 and 129 nets routed again. equiv and rtl
proved each netlist against the RTL, which release 2.2.1 does not change.
The slack check timed hold at FF with the new fast view in both modes. The
run wrote its figures to ``runs/signoff.csv``: against release 2.2 only the
tops' cell area (+9.2 and +8.9 um2), wire length (+142 and +135 um), the
strip's power in its third decimal and the derivative's hold slack
(+0.004961 to +0.005115 ns) moved.

Sensor timing, own check, both modes alike, worst hold for a launch at
0 ns and of EN, TRIM and SEL against their 0.3 ns:

.. list-table::
   :header-rows: 1

   * - Top
     - TEMP, VOLT, VALID at FF
     - TEMP, VOLT, VALID at SS
     - EN, TRIM, SEL at FF
   * - strip
     - +0.006, +0.008, +0.007 ns
     - +0.081, +0.080, +0.061 ns
     - +0.022, +0.018, +0.019 ns
   * - derivative
     - +0.007, +0.006, +0.018 ns
     - +0.083, +0.083, +0.123 ns
     - +0.021, +0.026, +0.043 ns

Setup of the codes for a launch at 1.26 ns (1.2 ns with the late derate)
keeps 5.728 ns or more (strip, TEMP to the alarm register at SS). Flat timing with the slices, setup at
SS and hold at FF: strip +0.062 and +0.006 ns (func), +2.697 and +0.006 ns
(shift); derivative +0.062 and +0.005 ns, +3.256 and +0.005 ns.

Skew between the clk_axi and clk_core pins
------------------------------------------

From the paths between the registers of the two domains in the same flat
timing (``make clock-skew``), the smaller of the two modes each way:

.. list-table::
   :header-rows: 1

   * - Top
     - clk_axi early at most
     - clk_axi late at most
   * - strip
     - 14.7 ps: hold at FF, u_axi.g_staging[3].value[18] to
       u_registers.response_data[18] (shift 22.5 ps)
     - 23.7 ps: hold at FF, u_registers.response_data[15] to
       u_axi.read_data[15] (both modes)
   * - derivative
     - 19.6 ps: hold at FF, u_axi.g_staging[6].value[6] to
       u_broadcast.data_b1[70] (shift 22.8 ps)
     - 51.8 ps: hold at FF, u_registers.response_data[12] to
       u_axi.read_data[12] (both modes)

The setup terms are larger: at the strip 71.3 ps from clk_axi into the core
and 183.4 ps back at SS in functional mode. The release 2.2 layouts give
the same four figures, since the ECO touched no path between the two
domains.

Masks
-----

``make mask-diff``, each stream against release 2.2 and against the release
2.0 or 2.1 base, with the slices merged in:

* strip against release 2.2: 19 of 49 layers (GCut, Active, LIG, LISD, V0,
  SDT, SLVT, LVT, M1 to M6, V1 to V5); against release 2.0: 21 (the same,
  and M7 and V6);
* derivative against release 2.2 and against release 2.1: 19 of 49 (GCut,
  Active, LIG, LISD, V0, SDT, M1 to M7, V1 to V6).

Wells, fins, gates, selects, M8 and M9 are as released.

Release bars
------------

On the same build, each level with ``--release`` and its own ``--out``, one
after the other::

    SIGNOFF PASS acl_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS usedom_acl: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS usedom_acl_2x2: 31 passed; not applicable: antenna, rebuilt, faults

The three runs took 296 s, 1,264 s and 1,241 s.

Hand-off
--------

``make handoff`` on the same build wrote the package of the three levels,
67 files and the manifest, with the release 2.2.1 tops' views (view check
within 1.0 ps at every corner), and rewrote the slice budgets report and the flat timing
and sensor excerpts in runs/. The slice budgets moved by at most 1 ps, and
no margin is negative: smallest setup +0.056 and +0.054 ns, hold +0.023 and
+0.019 ns (strip, derivative). The sensor excerpt now times the codes for a
launch at 0 ns for hold and 1.2 ns for setup at SS and FF, and the full
report in the package lists every endpoint of each code and VALID pin.

CI
--

``.ci/run`` on a clean clone of commit 4abf83c (records included), with an
empty HOME and the shared folder beside it, passed in 2,412 s and filled
12 GB. Besides the earlier targets it rebuilt release 2.2 and held it to
its checksums, ran the ECO of both tops and listed the layers that each
changes.

Not run
-------

* The equivalence checker of the flow was not run on the release 2.2.1
  tops; sign-off's equiv and rtl prove them.
* Release 1.3 was only timed, with this tree's check and views on its
  rebuilt layout; it has no new layout.
* The metal-only designs above were weighed on the layouts' figures, and
  only the falling-edge sensor clock was built, in RTL, and run in the
  benches.
