Release 1.1
===========

The release runs applied the release bars, under which an open item fails,
to the build that ``make signoff SIGNOFF_ARGS=--record`` made on a clean
clone of commit 362d4a9, from an empty build folder and with an empty HOME
(Sign-off of acl_slice, Sign-off of usedom_acl and flat timing). That run
ended in ``make signoff: PASS``, both levels in SIGNOFF PASS and the
project's own checks passed. Each release run had a folder of its own and
compared its figures with the rows that the ``--record`` run had written::

    signoff run signoff/acl_slice.toml -j 8 --release
    SIGNOFF PASS acl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/usedom_acl.toml -j 8 --release
    SIGNOFF PASS usedom_acl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off, and the release commit is tagged ``v1.1``.

What changed since release 1.0
------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Change
     - Evidence
   * - top outline and die area
     - 881.28 x 220.32 um, 194,164 um\ :sup:`2`, against the goal of
       195,000; clock slew 29.1 ps against 60 ps; no overflow left by global
       routing
     - Top floorplan at 4:1, Sign-off of usedom_acl and flat timing
   * - planned size
     - 15,600 cells for the slice and 17,200 for the top, from the locked
       limits
     - the plan, Targets
   * - slice port budgets
     - one table read by the slice's constraints and the budgets report,
       set from flat timing at the slice pins with a stated margin; inputs
       0.53 to 0.69 ns in func; the slice hardened again on them
     - Slice port budgets: no negative margin in either mode, the least
       +0.070 ns for setup and +0.022 ns for hold
   * - the slice's own testbench
     - ten runs at the slice's ports, the slice level's bench; the top's
       bench stays an extra bench of that level
     - Sign-off of acl_slice: coverage 100%, mutants 30 of 30 and 20 of 20
       in control logic
   * - spare cells
     - 162 in six islands in the slice, 216 in eight at the top, inputs tied
     - Spare islands, the floorplan check, the layout pictures
   * - extraction and flat timing
     - routed levels extracted as sign-off extracts them; flat timing counts
       the top's ports as sign-off does; ECO setup margin 40 ps; the top's
       flow holds slew to 200 ps
     - Parasitics and port reference correlation

Hand-off
--------

``make handoff`` on the same build collected 42 files with their manifest,
from the sign-off runs in ``build/signoff`` (both PASS): the 41 of release
1.0 and the slice's budget table beside its SDCs. The top's views matched a
timing run of the routed top within 1 ps at each corner, and the slice
budgets report found no negative margin. Its excerpts are Slice port
budgets, Flat timing of the hand-off, and Sensor drop and interface timing of
the hand-off.

Not met or not checked
----------------------

* The clock-tree aim of half the first pass's insertion and a tenth of its
  hold buffers is met in part (532 against 834 ps, 1,151 against 5,545
  buffers).
* The key broadcast's ``req_valid`` reset mutant stays a survivor of the
  top's mutant check. No port of the top can show it (Usedom-ACL design
  specification, Verification).
* The top's drop is 1.47% against its 1.5% share, and hold at FF is +6 ps at
  the top and in flat timing; neither margin was widened.
* Every slack, power and drop figure rests on typical-only memory views and
  is an estimate. The DRC deck ran on 76 of 380 windows of the slice and 410
  of 2,047 of the top.
* A functional change through the spare cells was not tried.
