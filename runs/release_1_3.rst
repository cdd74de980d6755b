Release 1.3 record
==================

Release 1.3 rebuilds both levels from RTL on a new base and recovers power
and area, with the abstract, the function and the cycle timing at the ports
of release 1.2 (Usedom-ACL design specification, Release 1.3). ``make
signoff SIGNOFF_ARGS=--record`` on a clean clone of commit e6c820d, from an
empty build folder and with an empty HOME, took 44 minutes (2,634 s). It
built both levels from synthesis to GDS, rebuilt release 1.2 from its commit
and ended in ``make signoff: PASS``::

    SIGNOFF PASS acl_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own checks acl_slice: PASS
    SIGNOFF PASS usedom_acl: 30 passed; not applicable: antenna, rebuilt, faults, record
    own checks usedom_acl: PASS
    make signoff: PASS

Every release 1.3 figure below comes from that run unless a row names
another. The release 1.2 figures are those of its build of 4a0b7c1 (Release
1.2). The memories have a typical timing view only, so every slack, power
and drop figure is an estimate.

What changed and why
--------------------

Four action memories were clocked in every cycle, although at most one word
is used. Each memory's clock pin draws its Liberty energy on every edge
whatever its enables, so each memory now takes its clock through a gate
whose enable is an R2 register, set for the lowest slice with a hit or for
an action operation's target, and the A2 word registers are gated from an A1
copy of it (commit efd8877). The saving rests on the workload's hit and read
rates (Power recovery of release 1.3).

The routed ECO repaired on the router's extraction, which on the release
1.2 layouts read up to 43.6 ps more setup and 25.8 ps more hold slack than
sign-off at the top and 98 ps less slew on a coupled wire (Parasitics and
port reference correlation, Release 1.2 layouts at SS and FF). It now runs
in rounds on the level's own extraction, which equals sign-off's, with a
setup margin of 60 ps (the release's 50 ps and 10 ps for the nets that a
round changes) and a hold margin of 5 ps, and keeps its best round. This
made the top's blanket 200 ps slew limit unnecessary, and it is gone. The
first release 1.3 layout with the old ECO failed sign-off's slew limit at
two pins (325.3 and 324.5 ps); the routed ECO mended both with repeaters.

The rail ends that a halo cuts short of a strap now end on a via stack in
the grid script, and clock cells are moved off rail stubs after the tree,
the cure that Static drop of the top at the sensor's halo gave.

Rebuilt levels got their pins in new places from the pin placer (154 of the
slice's moved), so each level's signal pins are now placed fixed from a
table generated from the rebuilt release 1.2 layout. In the slice, hold
repair on the global route's estimate is left out, since it added some 240
buffers that the routed ECO on true parasitics did not need.

Targets, before and after
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Target
   * - top placed cells
     - 16,966
     - 14,447
     - at most 15,500
   * - hold buffers, top and slice
     - 1,151 and 797
     - 734 and 776
     - not above release 1.2's
   * - top power on the workload
     - 313.5 mW
     - 302.7 mW
     - at most 305 mW
   * - slice power on the workload
     - 69.746 mW
     - 69.722 mW
     - not above 69.7 mW (release 1.2's)
   * - setup slack at SS, slice, top and flat
     - +89, +81, +80 ps
     - +56.7, +83.0, +80 ps
     - at least +50 ps each
   * - hold slack at FF, slice, top and flat
     - +12, +6, +6 ps
     - +5.7, +4.6, +5 ps
     - not negative
   * - top static drop
     - 1.47%
     - 0.77%
     - at most 1.0%
   * - slice static drop, sensor pins VDD and VSS
     - 0.62%, 0.29 and 0.40%
     - 0.33%, 0.29 and 0.40%
     - within 1.0% and 1%
   * - clock slew at register pins, typical, slice and top
     - 35.8 and 29.1 ps
     - 23.8 and 27.0 ps
     - at most 60 ps
   * - SLVT share, slice, top and flat
     - 2.1, 9.1 and 3.9%
     - 1.5, 14.0 and 4.3%
     - at most 32%
   * - insertion at SS, top
     - 532 ps
     - 509 ps
     - recorded
   * - signal wire, slice and top
     - 380,360 and 506,252 um
     - 377,610 and 502,908 um
     -
   * - standard cell area, slice and top
     - 1,479.4 and 2,429.4 um\ :sup:`2`
     - 1,479.5 and 2,153.9 um\ :sup:`2`
     -
   * - utilization, slice and top (sign-off's figure)
     - 60.4 and 83.0%
     - 60.4 and 82.8%
     -
   * - router and DRC violations, both levels
     - 0 and 0
     - 0 and 0
     -
   * - global routing overflow, slice and top
     - 2 and 0 edges
     - 2 and 2 edges, cleared in detailed routing
     -
   * - ``make signoff`` from an empty build
     - 38 minutes
     - 44 minutes
     -

All targets are met. The slice's setup slack fell from +89 to +56.7 ps. Its
worst paths run from ``req_data`` to the S1 key register through the hold
buffers that the input budgets' -30 ps minimum asks for, and the routed ECO
holds them at its margin, where release 1.2's slice had more slack from a
different placement of those chains. Hold at FF rests on a few picoseconds
at both levels and flat, as in release 1.2, on the 5 ps margin of the routed
ECO on true parasitics. Power is taken with the 3.0 mW that the limits add
to each action memory and the 2.0 mW that they add to each slice memory.

Routed ECO
----------

Each round is a line of ``build/<level>/eco/rounds.txt`` (ps, on the level's
own extraction and the flow constraints)::

    acl_slice
    round  setup_ss  hold_ff  slew  cap  fanout  action     added  resized  rerouted  minutes
    0      51.3      -1.4     0     0    0       repaired   0      36       66        0.2
    1      39.8      5.3      0     0    0       repaired   11     27       88        0.2
    2      56.7      5.3      0     0    0       repaired   0      1        2         0.2
    3      56.7      5.3      0     0    0       unchanged  0      0        0         0.2

    usedom_acl
    round  setup_ss  hold_ff  slew  cap  fanout  action     added  resized  rerouted  minutes
    0      80.3      5.0      0     0    0       clean      -      -        -         0.2

The slice kept round 2, and its sign-off read the same +56.7 ps. The top's
routed layout needed no repair on its own extraction. On earlier builds of
this release the top's rounds placed 3 to 6 repeaters on the long wires
between the bands and ended clean.

Action memory gates
-------------------

The own check ``memory-timing`` reads the routed top on its own extraction.
Release 1.2 figures are from the same check on the build of 4a0b7c1, which
has no gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - memory gate enables, setup at SS and hold at FF
     - no gates
     - +530.2 ps and +154.1 ps at worst
   * - word register gate enables, setup at SS and hold at FF
     - no gates
     - +646.7 ps and +92.1 ps at worst
   * - memory clock against the core registers' mean, SS and FF
     - 30 to 37 ps and 16 to 24 ps early
     - 32 to 39 ps and 25 to 26 ps early
   * - hold at the memory inputs, FF
     - +35.0 ps at worst
     - +29.6 ps at worst (``u_action1``, ``we_in``)
   * - hold buffers on the memory inputs
     - 0
     - 0

Abstract and release 1.2
------------------------

The frozen check of each level against the rebuilt release 1.2 layout
passed: ports, pins, pin order and outline are those of release 1.2. The
slice LEF check passed (size 185.76 x 194.4 um and all 162 pins with their
footprint at the outline). It lists what a new base changes: 130 pins carry
other wire shapes inside the outline, and the blockages differ in count on
every layer (M1 34,247 shapes against 32,198, M5 475 against 439). The top
routes over the slice only on M7 and reaches its pins from outside, so
neither changes how the top connects to it. ``make release-1-2`` rebuilt
release 1.2 from its commit in 4.3 minutes, and its ten files equal the
release's checksums::

    base compare: PASS, 10 of 10 files as released

Tests
-----

* Both levels' benches pass unchanged, coverage is 100% of lines and
  branches, and the mutants score 30/30 and 20/20 in the slice and 30/30
  and 19/20 at the top. The top's survivor is the key broadcast's
  ``req_valid`` reset, as in release 1.2; the mutant that holds the word
  gates' enable at 1 is proved equivalent.
* Sign-off's equiv and rtl pass at both levels. The equivalence checker
  proved the release 1.3 top equal to its RTL (EQUIVALENT, exit 0, in a few
  seconds), where it gave no answer on release 1.2's patched top.
* Scan shifts through all 16 chains, and ALARM_SEEN is a scan flop on a
  core chain. The flops off the chains are the six synchronizer stages and
  the 128 unused spare flops.
* The rail-end check finds 0 of 1,530 cut rail ends without a via stack and
  0 of 483 clock cells beyond a rail's last stack.

Release runs
------------

The release bars were applied to the same build, each in a folder of its
own::

    signoff run signoff/acl_slice.toml -j 8 --release
    SIGNOFF PASS acl_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/usedom_acl.toml -j 8 --release
    SIGNOFF PASS usedom_acl: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` then collected 42 files from the signed-off databases of
both levels. The top's Liberty matched a timing run of the routed top within
0.6 ps at each corner, and the slice budgets report found no negative margin
in its 24 port groups (Slice port budgets, Flat timing of the hand-off,
CI (``.ci/run``, which runs ``make ci``) passed on a clean clone of commit
e6c820d with an empty HOME in 14 minutes, with the slice built through the
whole flow, its routed netlist proved equal to the RTL, and release 1.2
rebuilt and equal to its checksums among its steps. It passed again in 13
minutes on commit 2ba5a48, which calls the routed slice's equivalence
through a target of its own. The release commit is tagged ``v1.3``.

Not checked
-----------

* Every slack, power and drop figure rests on the memories' typical-only
  views. The DRC deck ran on sampled windows of both levels.
* The slice's power is within its target by 0.024 mW of release 1.2's
  69.746 mW. Builds of this release that differed only in placement read
  69.71 to 69.89 mW, so the margin is within the spread of a rebuild.
* The saving of the memory gates was estimated from the workload, not
  measured on a gated netlist before the build, and it equals the estimate
  (10.2 mW).
