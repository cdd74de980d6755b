Release 2.2 record
==================

Release 2.2 makes the wait before the first settings transfer after a core
reset a count of four sensor clock edges, in the routing layers of the
release 2.0 strip and the release 2.1 derivative (Release 2.2 patch). The
release run is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit 7c9e5b3 with an empty build folder and an empty HOME, started at
17:13 in the session in which the patch was written. It took 83 minutes
(5,005 s). It built the slice from RTL, rebuilt release 2.1 from its commit
and patched both tops, rebuilt release 1.3 from its commit, and ended in
``make signoff: PASS``::

    SIGNOFF PASS acl_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own checks acl_slice: PASS
    SIGNOFF PASS usedom_acl: 30 passed; not applicable: antenna, rebuilt, faults, record
    own checks usedom_acl: PASS
    SIGNOFF PASS usedom_acl_2x2: 30 passed; not applicable: antenna, rebuilt, faults, record
    own checks usedom_acl_2x2: PASS
    make signoff: PASS

Among the strip's own checks, the compares of release 1.3, of this tree's
slice and of release 2.1's slice and strip with their checksums::

    base compare: PASS, 10 of 10 files as released
    base compare: PASS, 7 of 7 files as released
    base compare: PASS, 10 of 10 files as released

and among the derivative's, release 2.1's derivative::

    base compare: PASS, 3 of 3 files as released

Both tops' frozen checks passed against their rebuilt starts with no cell
added, removed, resized or moved, 24 nets rerouted at the strip and 26 at
the derivative. Their equiv and rtl checks proved the patched netlists
against the resynthesised RTL, and ``runs/signoff.csv`` holds the run's
figures. Commits after 7c9e5b3 add the sensor bench and CI's runs of it,
the hand-off's paths to the patched layouts, the records, documents and
pictures; no file that the release run reads changed.

Release bars
------------

On the same build, each level with ``--release`` and its own ``--out``, one
after the other::

    SIGNOFF PASS acl_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS usedom_acl: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS usedom_acl_2x2: 31 passed; not applicable: antenna, rebuilt, faults

The three runs took 306 s, 1,388 s and 1,340 s. ``make handoff`` then ran on
that build at commit 26ade2c, whose hand-off rules take the tops' views and
layouts from the patch variant (90 s). It gave the package of the three
levels, 67 files and the manifest, with the patched tops' views, and
rewrote the slice budgets report and the flat timing and sensor excerpts in
runs/, which moved by at most 1 ps against release 2.1's.

Targets, each patched top
-------------------------

Every figure is from the release run unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Strip
     - Derivative
   * - setup slack at SS, top and flat
     - at least +20 ps
     - +63.6 ps, +62 ps
     - +69.1 ps, +62 ps
   * - hold slack at FF, top and flat
     - not negative
     - +6.0 ps, +6 ps
     - +5.0 ps, +5 ps
   * - latency, results per cycle (locked bench)
     - 12, 1.0
     - 12, 1.0
     - 12, 1.0
   * - power on the workload
     - at most 390 mW
     - 376.2 mW
     - 376.3 mW
   * - static drop, worst rail
     - at most 1.25%
     - 0.96%
     - 0.61%
   * - drop at the sensor's pins, VDD and VSS
     - at most 1%
     - 0.29%, 0.40%
     - 0.27%, 0.32%
   * - clock slew at register pins, typical
     - at most 60 ps
     - 25.0 ps
     - 28.9 ps
   * - SLVT share, top and flat
     - at most 32%
     - 12.5%, 17.0%
     - 16.1%, 17.7%
   * - frozen check
     - passed; no cell added, removed, resized or moved; nets rerouted
       recorded
     - passed; 0, 0, 0, 0; 24
     - passed; 0, 0, 0, 0; 26
   * - slice budget margins against what the top delivers
     - none negative
     - none negative; smallest setup +0.056 ns, hold +0.023 ns
     - none negative; smallest setup +0.054 ns, hold +0.019 ns
   * - sensor bench
     - passes at every clock pair; the old RTL fails at the slow clocks
     - ``make sensor-bench`` and ``make sensor-bench-old`` pass (Release
       2.2 patch, Sensor bench)
     - the same RTL
   * - masks touched
     - recorded
     - M2 to M7, V1 to V6
     - M2 to M6, V1 to V5
   * - placed cells
     - at most 15,500
     - 13,863
     - 15,054
   * - coverage; mutants, all and control
     - 90%; at least release 2.0's control score (95%)
     - 100% lines and branches; 30 of 30, 19 of 20 (95%)
     - 100%; 30 of 30, 19 of 20 (95%)

Flat timing of each patched top with its four slices passed in both modes at
SS and FF (setup at SS +62 ps func and +2.70 ns (strip) or +3.26 ns
(derivative) shift, hold at FF +6 ps and +5 ps). The sensor interface is
part of each top's slack check at every corner and mode, timed against the
sensor's Liberty views. At FF in both modes the hold of EN, TRIM and SEL at
the sensor's pins is +22, +18 and +19 ps at the strip and +21, +26 and
+43 ps at the derivative, as before the patch, since the toggle joined
another leaf (Sensor drop and interface timing of the hand-off). The clocks check passed with the moved clock pin
among its 2,577 clock pins, and the port registers stand within 12.9 ps
(strip) and 14.9 ps (derivative) of the mean. Scan shifted through all 16
chains with the spare flops off them (Release 2.2 patch, Scan). The
four-state check after reset (``make xcheck``) passed on the release RTL,
whose new flops have no reset, and its broken variant failed as it must.

CI
--

CI (``.ci/run`` with an empty HOME and the shared folder beside it)
passed on a clean clone of commit 12465c6 in 2,209 s, filling 9.8 GB. It
rebuilt release 2.1 and release 1.3, held them and this tree's slice to
their checksums, patched both tops, compared their streams with their
starts, and ran the sensor bench on the 2.2, 2.1 and 1.3 RTL and its
mutants. It passed again on a clean clone of ef97595, which adds the
records, in 1,880 s; later commits change documents only.

Not checked, or left as it is
-----------------------------

* The equivalence checker of the flow gave no answer on the patched strip in
  four jobs (Release 2.2 patch, Equivalence), so the patch rests on
  sign-off's equiv and rtl proofs only.
* Hold at FF rests on about 5 ps at the derivative and at both flat runs,
  the routed ECO's margin, and the derivative's first synchronizer stage of
  the patch keeps +5.5 ps on its own extraction.
* The sensor bench runs on the RTL only, not on a patched netlist, and its
  latency bound holds for zero-delay RTL only.
* The stuck-at figure of the new flops counts one capture frame and only
  the pins that the flops drive directly.
* The slice's DRC and every top's DRC ran on sampled windows, and all
  figures rest on the memories' typical-only views, as before.
