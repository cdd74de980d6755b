Release 1.2
===========

Release 1.2 makes CR-1 (GROUP_OFF) and CR-2 (ALARM_SEEN) in metal only on
the release 1.1 layouts (Release 1.2 patch). ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of commit 4a0b7c1, from an empty
build folder and with an empty HOME, took 38 minutes. It rebuilt release 1.1
from its tag, patched both levels and ended in ``make signoff: PASS``: both
levels in SIGNOFF PASS with the frozen check, and the project's own checks
passed, flat timing across the levels closed among them (Sign-off of
acl_slice, Sign-off of usedom_acl and flat timing). The release runs applied
the release bars to that build, each in a folder of its own::

    signoff run signoff/acl_slice.toml -j 8 --release
    SIGNOFF PASS acl_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/usedom_acl.toml -j 8 --release
    SIGNOFF PASS usedom_acl: 31 passed; not applicable: antenna, rebuilt, faults

Both levels are signed off, and the release commit is tagged ``v1.2``. CI
(``.ci/run``, which runs ``make ci``) passed on a clean clone of commit
caaf7da with an empty HOME in 10 minutes, the rebuilt release 1.1 base, the
slice's patch, its masks and its equivalence with the RTL among its steps.
That commit changed, beside records, only the floorplan check, which traced
a slice chain to a stop at a clock inverter that repair had put on a data
net of the current RTL's placement.

What changed since release 1.1
------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Change
     - Evidence
   * - CR-1, GROUP_OFF
     - bit 255 of a group's row in rule macro E+2 turns the group off in its
       slice; every load of that macro writes bits 255:168, a change that
       drivers see
     - slice and top bench runs group_off; equiv and rtl of the patched slice
   * - CR-2, ALARM_SEEN
     - SENSOR_STATUS is RW, bit 2 holds any synchronized alarm since the last
       accepted write to it or the last core reset
     - top bench run alarm_seen; equiv and rtl of the patched top
   * - masks
     - M2 to M7 and V1 to V6 change (M2 to M6 and V1 to V5 in the slice);
       nothing up to M1, nor M8 and M9
     - frozen checks of both levels, own mask diff
   * - build
     - ``make final`` rebuilds release 1.1 from its tag and patches it;
       ``make bench`` runs both levels' benches; every bench run gives the
       same stimulus in both simulators
     - base compare (10 of 10 files as released), Release 1.2 patch
   * - review of release 1.1
     - the top's drop traced to a rail end past its last via stack; the
       scan record's count of spare flops corrected
     - Static drop of the top at the sensor's halo; Sign-off of usedom_acl
       and flat timing

Hand-off
--------

``make handoff`` on the same build collected 42 files with their manifest
from the sign-off runs (both PASS), with the patched views of both levels.
The slice's LEF in the package is the release 1.1 file (SHA-256
1efe9c36...), and its Liberty, netlist, GDS and parasitics are new. The
top's views matched a timing run of the routed top within 0.9 ps at each
corner, and the slice budgets report found no negative margin. Its excerpts
are Slice port budgets, Flat timing of the hand-off, and Sensor drop and
interface timing of the hand-off.

Not met or not checked
----------------------

* The cure of the top's drop needs the base layers and waits for the next
  release that rebuilds them. The drop is 1.47% against the 1.5% share, and
  hold at FF is +6 ps at the top and in flat timing.
* The clock-tree aim of half the first pass's insertion and a tenth of its
  hold buffers is met in part (532 against 834 ps, 1,151 against 5,545
  buffers).
* The key broadcast's ``req_valid`` reset mutant stays a survivor of the
  top's mutant check (Usedom-ACL design specification, Verification).
  Sign-off drew no mutant in the change requests' logic; the 14 mutants made
  by hand for it were run in a working copy and are not kept.
* The top bench's exact check of a clear against a set at the same edge
  rests on the bus engine's access latency of three core edges, which the
  RTL sets and the specification does not state.
* eqcheck gave no answer on the patched top's netlist; sign-off's equiv and
  rtl proved it.
* Every slack, power and drop figure rests on typical-only memory views and
  is an estimate. The DRC deck ran on 76 of 380 windows of the slice and 410
  of 2,047 of the top, so some of the patch's wiring may lie outside them;
  the router's own check found no violation.
