Release 1.0
===========

The release runs applied the release bars, under which an open item fails,
to the build that ``make signoff`` made on a clean clone of commit ca6f597,
with the top redone from its ECO stage on commit 9f34bab (Sign-off of
acl_slice, Sign-off of usedom_acl and flat timing). Both compared their
figures with the record of that build.

::

    signoff run signoff/acl_slice.toml -j 10 --release
    SIGNOFF PASS acl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/usedom_acl.toml -j 10 --release
    FAIL  clocks  slew/func/TT, slew/shift/TT: 94.864 ps (at most 60); 479 of 2621 pins over
    FAIL  goals   die_area_um2: 2.0185e+05 (at most 1.95e+05)
    SIGNOFF FAIL usedom_acl (not signed off): 28 passed; failed: clocks, goals

The slice is signed off. The top fails the release bars on exactly the two
items of the pending list, the clock slew at the typical corner and the
die-area goal (Top floorplan at 4:1), and passes every other check, the
record and levels checks included. The design is therefore not signed off.

What the release holds and builds
---------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - RTL, testbench, reference model and their tests
     - in the repository; bench 12 runs, coverage 100%, mutants 30 of 30
       and 19 of 20 at each level
   * - constraints of the func and shift modes, both levels
     - in the repository
   * - synthesis, floorplan, grid, placement, clock tree, routing, ECO and
       stream scripts, both levels
     - in the repository; ``make signoff`` rebuilt both levels from them
   * - GDS, netlists, LEF, Liberty (three corners), SPEF (three extraction
       corners) and SDC of both levels, sensor views, slice budgets, flat
       timing and sensor reports
     - built by ``make handoff`` (41 files with a manifest); the top's
       Liberty matched a timing run of the routed top within 1.6 ps at each
       corner
   * - run records and the figures file of sign-off
     - in runs/

Not met or not built
--------------------

* The die-area goal: 201,852 um\ :sup:`2` against 195,000 um\ :sup:`2`,
  and 51.0% counted flat against the 52% start figure. Six floorplans were
  tried, and the smaller outlines overflowed global routing at the centre.
* The clock slew at the top's register pins at the typical corner:
  94.9 ps against 60 ps. Four other trees traded it for port skew.
* The top's clock tree is the builder's, not a designed trunk. Its latency
  fell by a third (834 to 567 ps) and its hold buffers by a quarter (5,545
  to 4,034), against the aim of half and a tenth.
* The slice's inputs arrive in flat timing up to 0.30 ns later than the
  0.35 ns budget that hardened the slice, while flat timing closes.
* Two control mutants cannot be reached at the top's ports (Usedom-ACL
  design review, row 29).
* Every slack, power and drop figure rests on typical-only memory views and
  is an estimate. The DRC deck ran on a fifth of the windows of each die.
