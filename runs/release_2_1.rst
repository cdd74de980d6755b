Release 2.1 record
==================

Release 2.1 adds the square derivative ``usedom_acl_2x2``, which places the
release 2.0 netlist of ``usedom_acl`` and the release 2.0 slice in a slot of
at most 480 x 440 um and 200,000 um\ :sup:`2` (Usedom-ACL design
specification, Release 2.1). ``make signoff SIGNOFF_ARGS=--record`` on a
clean clone of commit 7e2eede, from an empty build folder and with an empty
HOME, took 71 minutes (4,271 s). It built the three levels from synthesis to
GDS, rebuilt release 1.3 from its commit and ended in ``make signoff:
PASS``::

    SIGNOFF PASS acl_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own checks acl_slice: PASS
    SIGNOFF PASS usedom_acl: 30 passed; not applicable: antenna, rebuilt, faults, record
    base compare: PASS, 10 of 10 files as released
    own checks usedom_acl: PASS
    SIGNOFF PASS usedom_acl_2x2: 30 passed; not applicable: antenna, rebuilt, faults, record
    base compare: PASS, 10 of 10 files as released
    own checks usedom_acl_2x2: PASS
    make signoff: PASS

The first compare holds the rebuilt release 1.3 to its checksums, the second
the slice and the strip to the release 2.0 checksums of the build of
388227e, so both are release 2.0's, file for file. The derivative's layout
of this run equals the working build of commit 7e2eede (R10 in Derivative
trial), file for file. Every figure below comes from this run unless a row
names another. The memories have a typical timing view only, so every
slack, power and drop figure is an estimate.

A first release run, of commit 46eb12f, had also ended in ``make signoff:
PASS`` (68 minutes), but the hand-off's slice budgets report then failed:
the core reset reached the north-west slice's ``rst_core_n`` 5 ps earlier
at FF than the slice's minimum input budget, because the reset synchronizer
stood 60 um from that pin. Flat timing's hold there was met, so only the
budget, the contract that both tops meet, was broken. The synchronizer was
moved to the middle band in the lane between the pairs (commit 7e2eede),
and the run was repeated. Its slice and strip are the same files as the
first run's, and their runs with the release bars were made on the first
run's build: ``SIGNOFF PASS acl_slice: 30 passed`` and ``SIGNOFF PASS
usedom_acl: 31 passed``. The derivative's run with the release bars was made
on this run's build: ``SIGNOFF PASS usedom_acl_2x2: 31 passed; not
applicable: antenna, rebuilt, faults``.

.. image:: ../doc/images/usedom_acl_2x2.png
   :width: 480

What was built and why
----------------------

The derivative is a third level, so that the strip and the slice keep
their release 2.0 builds, files and sign-off. Its flow files are its own
(``floorplan/derivative.py``, ``flow/derivative_macros.tcl``,
``flow/usedom_acl_2x2/config.mk``) or take the level as a parameter (the
grid, clock tree, scan, spares and repair scripts of the strip), and it reads
the strip's synthesized netlist and constraints unchanged. No RTL changed,
and every path was closed by the floorplan, the placement areas and repair
(Derivative trial). Four faults of the first outline and areas were found at
placement, global routing or the rail-end check and mended in turn: a south
band too low for the key and request wires, the pairs' edge 20 nm past a
strap's reach, the north row's group multiplexers and the staging register
in the wrong places, and halos with no strap pair inside. The hand-off of
the first release run then found the reset synchronizer too near one
slice.

Targets, derivative beside the strip
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip (release 2.0 layout, this run)
     - Derivative
     - Target
   * - setup slack at SS, top (sign-off) and flat with the slice
     - +63.9, +62 ps
     - +69.1, +62 ps
     - at least +20 ps each
   * - hold slack at FF, top and flat
     - +6.0, +5 ps
     - +5.1, +5 ps
     - not negative
   * - latency and results per cycle (locked bench)
     - 12, 1.0
     - 12, 1.0
     - 12, 1.0
   * - power on the workload
     - 376.2 mW
     - 376.3 mW
     - at most 390 mW
   * - top static drop; sensor pins VDD and VSS
     - 0.96%; 0.29 and 0.40%
     - 0.61% (VDD 0.53%); 0.27 and 0.32%
     - at most 1.25%; 1%
   * - clock slew at register pins, typical
     - 25.0 ps
     - 28.9 ps
     - at most 60 ps
   * - SLVT share, top and flat
     - 12.5, 17.0%
     - 16.1, 17.7%
     - at most 32% each
   * - placed cells
     - 13,863
     - 15,054
     - at most 15,500
   * - slice budget margins against what the top delivers, smallest setup
       and hold
     - +56 ps (``req_group``), +23 ps (``req_write``)
     - +54 ps (``req_group``), +19 ps (``scan_out``)
     - none negative
   * - outline
     - 881.28 x 220.32 um, 194,164 um\ :sup:`2`
     - 450.144 x 437.4 um, 196,893 um\ :sup:`2`
     - at most 480 x 440 um and 200,000 um\ :sup:`2`
   * - plain gaps; flat utilization
     - 4.75 um; 53.1%
     - 2.01 um the widest; 52.4%
     - at most 12 um; recorded
   * - clock insertion at SS (mean at the core port registers)
     - 510 ps
     - 432 ps (clk_axi 429 ps)
     - recorded
   * - port registers, largest distance from the mean
     - 12.9 ps
     - 14.9 ps
     - within the clocks check's window (sign-off clocks passed)
   * - hold buffers
     - 626
     - 427
     - recorded
   * - wire length (signal nets)
     - 454,407 um
     - 552,056 um
     - recorded
   * - cell area
     - 2,056 um\ :sup:`2`
     - 2,171 um\ :sup:`2`
     - recorded
   * - router and DRC violations
     - 0, 0
     - 0, 0
     - none
   * - global routing overflow
     - 0
     - 0
     - none
   * - routed ECO
     - clean in round 1
     - clean in round 1: +69.1 ps setup, +5.2 ps hold on its own extraction
     - recorded
   * - layout run time, floorplan to GDS (8 threads)
     - about 2.7 minutes
     - about 2.8 minutes
     - recorded
   * - mutants, all and control (own bench)
     - 100%, 95%
     - 100%, 95%
     - at least 26 of 30 and 14 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 90%

Flat timing of the derivative with its slices, worst path of each class at
SS in functional mode (``build/own/flat/usedom_acl_2x2/final/func_SS.classes``)::

    key input                     +0.098  key_valid                                  u_sequencer.row_waiting
    broadcast B1, slices 0,1      +0.091  u_axi.g_staging[3].value[22]               u_broadcast.data_b1[118]
    broadcast B1, slices 2,3      +0.090  u_axi.g_staging[3].value[16]               u_broadcast.data_b1[240]
    broadcast B2                  +0.159  u_broadcast.write_b1[1]                    u_broadcast.req_group[18]
    rule AND and priority         +0.062  u_slice0/s3_match[39]                      u_slice0/rsp_index[2]
    return R2                     +0.142  u_sequencer.slice[1]                       u_return.enable_r2[2]
    action read                   +0.100  u_actions.u_action0.u_macro/rd_out[14]     u_actions.word_a2[14]
    A2 to output                  +0.069  u_actions.word_a2[26]                      u_resolve.res_action[31]
    ECC counters                  +0.086  u_actions.word_a2[26]                      u_registers.corrected_count[4]
    result output                 +0.115  u_resolve.res_action[19]                   res_action[19]
    bus to core                   +0.073  u_axi.request_write                        u_sequencer.u_command_gate.u_cell/ENA

The worst path of the derivative with its slices is the slice's own rule
terms and priority tree (+0.062 ns), and the top's own classes stay at
+0.069 ns or more. The crossings between the bands keep their slack: the
north row's first hop +0.090 ns, the second hop +0.159 ns and the return
hops +0.142 ns or more. The south pair's read data reaches the A2 word
register at the north end through repeaters along the row column, and the
action read keeps +0.100 ns. Shift mode has +3.256 ns, and hold at FF is
least at +5 ps in flat timing.

The derivative's own checks in this run: scan shift through 16 chains in
701 cycles; the action memories' clock gates at +368 ps of setup or more and
+127 ps of hold or more, and their inputs at +16.6 ps of hold or more, with
15 hold buffers into memory 0's write data; no cut rail end short of a stack
(3,216 ends) and no clock cell on a stub (416 cells); the floorplan check
passed every rule (``make check-floorplan LEVEL=usedom_acl_2x2`` on the
working build of the same layout). ``make equiv-routed LEVEL=usedom_acl_2x2``
gave EQUIVALENT on the same layout. The routed ECO's reading of the level's
own extraction (+69.1 ps setup at SS, +5.2 ps hold at FF) equals sign-off's
(+69.1 and +5.1 ps) within 0.1 ps, so the strip's ECO margins of 60 and
5 ps were kept.

Hand-off
--------

``make handoff`` on this build (4 threads) gave the package of the three
levels, 68 files, with the derivative's views named ``usedom_acl_2x2``
beside the strip's and the slice's (Usedom-ACL integration notes,
Derivative usedom_acl_2x2). The renaming script renamed seven views (the
LEF, three Liberty files, two netlists and the stream) and no other cell,
since the 258 cells that the derivative's stream shares with the strip's
have the same shapes. The view check of the derivative's Liberty against a
timing run of its routed netlist is within -0.3 to +1.0 ps (5 ps allowed).
The slice budgets report shows each top's margins beside the other's (Slice
port budgets), and the flat timing and sensor excerpts have a section for
each top (Flat timing of the hand-off, Sensor drop and interface timing of
the hand-off).

In that package the derivative's SPEF files still named the design
``usedom_acl`` in their header. From commit f54b88a the renaming script
also renames the ``*DESIGN`` line of each SPEF file. ``make handoff`` of
commit 35acc38 on the same build (78 s) renamed ten views and gave the same
68 files, except for the three SPEF files (one header line each), the
renaming report and the manifest. No other file changed. The regenerated
reports in runs/ were equal to the committed ones.

``make spares-table`` on the same build wrote the Spare islands table of
the integration notes for all three levels (commit 16757cc). Until then the
table showed the release 1.3 layouts of the slice and strip. Each level's
islands are all unused: 162 cells in 6 islands in the slice and 216 in 8 at
each top.

CI
--

``.ci/run`` passed on a clean clone of 7e2eede in 1,203 s and on a clean
clone of 57406bf (the records commit) in 1,366 s, each with an empty HOME
and the shared folder beside it. Both runs compared the slice and the strip
with the release 2.0 checksums (10 of 10 files as released) and release 1.3
with its own.

The CI run that followed the first landing attempt, on c1fb939, failed
after 521 s: the disk filled while the slice was routed (``No space left on
device``), because the machine still held about 119 GB of working and
release builds. Those builds were removed, and ``.ci/run`` on a clean clone
of c1fb939 then passed in 1,343 s and filled 6.0 GB. Since commit 66418f1,
``.ci/run`` reports the free space first and stops at once when the build
has less than 15 GB free.

Repeat on commit 66418f1
------------------------

The commits after 7e2eede changed the hand-off (the SPEF headers), the
spare table's generator, a test in the view writing that only the
derivative's names missed, CI's space check and documents. The release was
therefore built once more, on a clean clone of 66418f1 with an empty build
folder, an empty HOME and the shared folder beside it:

* ``make signoff SIGNOFF_ARGS=--record``: ``make signoff: PASS`` in 73
  minutes (4,366 s), with SIGNOFF PASS at acl_slice (29 checks), usedom_acl
  (30) and usedom_acl_2x2 (30), every own check passing, release 1.3 and
  the release 2.0 checksums 10 of 10 each. runs/signoff.csv came out as
  committed, figure for figure.
* With the release bars, one level at a time on that build: ``SIGNOFF PASS
  acl_slice: 30 passed`` (346 s), ``SIGNOFF PASS usedom_acl: 31 passed``
  (1,545 s) and ``SIGNOFF PASS usedom_acl_2x2: 31 passed`` (1,639 s). All
  three runs with the release bars now stand on one build.
* ``make handoff``: 68 files in 85 s, ten views renamed. The package equals
  the one of the 7e2eede build with the SPEF headers renamed, dates and
  paths aside: the three streams are the same by ``base_compare.py
  --same``, each SPEF file differs only in its ``*DATE`` line, and the
  reports only in the folder that they name. Flat timing of the hand-off
  (runs/) was rewritten from this run; it now names the build's files by
  relative path.
* ``.ci/run`` on a clean clone of 66418f1 passed in 1,335 s, and on a
  clean clone of 60d1550 (these records) in 1,306 s.

Not checked, or left as it is
-----------------------------

* Hold at FF rests on about 5 ps at the derivative and flat, the routed
  ECO's margin, as on the strip.
* The derivative's 15,054 placed cells leave 446 under the target; the
  working build of commit 2c40250 had 15,590, so the count moves by a few
  hundred cells with the layout.
* The clock tree is the tree builder's, from the pin at the west end of the
  middle band, with the strip's skew bound. No trunk was laid by hand.
* The control mutant that holds the core reset of ``req_valid`` at 1
  survives at both tops with the design's own bench, as in release 2.0; the
  bars allow it.
* DRC ran on the deck's sampled windows (396 of 1,980 at the derivative).
* The derivative's macro script repeats the strip's cone-marking procedures
  rather than sharing them, since the strip's script is an input of its
  release 2.0 build and stays as it is.
