Release 2.2 patch
=================

Release 2.2 counts the wait before the first settings transfer after a core
reset in sensor clock edges, and makes the change in the routing layers of
the release 2.0 strip and the release 2.1 derivative. Up to release 2.1 the
wait was 31 core cycles after the core domain's reset ended, so the new
request rose about L + 33 core cycles after the cut, L being the reset's low
cycles. Where two sensor periods are longer than that, the new request can
rise just before the acknowledge of the cut one is seen, the core side takes
that acknowledge for its own, and the sensor keeps its old settings while
SENSOR_CONTROL shows the new ones. With an 8-cycle reset that needs a sensor
clock below about 65 MHz at 0.8 ns or 52 MHz at 1.0 ns (Usedom-ACL design
specification, Release 2.2). The sensor bench below confirms both bounds.

Start
-----

The start of each top is its release 2.1 routed database, rebuilt by ``make
release-2-1`` from the tree of commit 107cd82 in ``build/release_2_1``, at
8 threads (633 s for the slice, the strip and the derivative). The rebuilt
slice and strip equal release 2.0's checksums (10 of 10 files). The
derivative's checksums were not recorded at release 2.1, so
``runs/release_2_1_checksums.txt`` was written from this build by
``scripts/base_compare.py --write``. The same three files came out of the
working build of release 2.1 and of its repeat on a clean clone of 66418f1,
so the list holds the released derivative::

    base compare: usedom_acl_2x2/final/final.def same (7ef6781b608c9c9c)
    base compare: usedom_acl_2x2/final/final.gds same (7e6583fb7b87c365)
    base compare: usedom_acl_2x2/final/final.v same (7738a587bed496b2)
    base compare: PASS, 3 of 3 files as released

The slice of the current tree is built from RTL as before and equals release
2.0's seven slice files. ``make release-2-0-compare`` and ``make
release-2-1-compare`` hold all of them to the lists in sign-off and CI.

Patch
-----

``flow/metal_eco.tcl`` reads the top's ``6_final.odb`` of the start, moves
the pins that ``flow/patch_2_2.tcl`` names, destroys the wiring of every
touched net, routes those nets again globally and in detail, and writes the
fill-stage database of the flow variant ``patch_2_2``, which the stock final
report and stream take. Both tops hold the release 2.0 netlist, so one table
serves both. It finds the base nets by their pins and checks that the sensor
leaf drives the handshake synchronizer and no clock gate or sensor pin. The
stage prints every move (``patch: INSTANCE/PIN from NET to NET``) and ends
with ``17 cells changed, 24 nets routed again`` at each top.

Spare cells used
~~~~~~~~~~~~~~~~

Both tops use the same 13 cells of the island ``sensor``, which stands beside
the sensor logic (Spare islands). No cell of another island is used, and
the three spare buffers stay free.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Role
   * - ``spare_sensor_dff_0``
     - DFFHQNx1
     - toggle, clock pin moved onto the sensor leaf; QN is
       ``u_sensor_side.tick_n``
   * - ``spare_sensor_nand2_0``, ``spare_sensor_inv_0``
     - NAND2x1, INVx1
     - the toggle's next state, tick_n AND the sensor domain reset
   * - ``spare_sensor_dff_1``, ``spare_sensor_dff_2``
     - DFFHQNx1
     - the two synchronizer stages in clk_core
   * - ``spare_sensor_dff_3``
     - DFFHQNx1
     - the change detector, one core cycle behind the synchronizer
   * - ``spare_sensor_nor2_0``, ``spare_sensor_aoi21_0``
     - NOR2x1, AOI21x1
     - ``no_edge``, the XOR of the synchronizer and the detector
   * - ``spare_sensor_nor2_1``, ``spare_sensor_inv_1``,
       ``spare_sensor_aoi21_1``
     - NOR2x1, INVx1, AOI21x1
     - the increment enable: guard[0] AND edge in place of guard[0] for the
       carries of bits 1 to 4 and the all-ones term, and guard[0] XOR edge
       for bit 0
   * - ``spare_sensor_nand2_1``, ``spare_sensor_oai21_0``
     - NAND2x1, OAI21x1
     - the start's guard term, NOT (core reset released AND guard at least
       four)

Four pins of the base move: the three loads of guard[0]'s QN in the
counter (``_09798_/A`` and ``_14011_/B1`` to the carry, ``_14010_/A1`` to
the XOR) and the start's OR3 (``_09806_/A``, from the all-ones term to the
new one). The count needed the five guard registers and no flop from
another island. The rest of each flop's wiring and the scan chains are
those of the start.

Sensor clock leaf
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Top
     - Leaf net
     - Driver
     - Sinks before the patch
   * - ``usedom_acl``
     - ``clknet_leaf_2_clk_sensor``
     - ``clkbuf_leaf_2_clk_sensor`` (BUFx16f, SLVT)
     - 9: the settings and sample handshake registers and their
       synchronizers, ``up``, ``loaded``, ``fresh``
   * - ``usedom_acl_2x2``
     - ``clknet_leaf_6_clk_sensor``
     - ``clkbuf_leaf_6_clk_sensor`` (BUFx8, SLVT)
     - 7: the settings handshake registers and its synchronizer, ``up``,
       ``loaded``, ``fresh``, ``alarm``

Neither leaf is behind the settings or sample clock gate, and neither is on
the branch to the sensor's CLK pin (``clknet_leaf_0_clk_sensor`` at both
tops). The moved flop left ``clknet_leaf_112_clk_core`` (strip) and
``clknet_leaf_78_clk_core`` (derivative). The clocks check passed with no
spare buffer.

Masks
~~~~~

``make mask-diff`` compares each patched stream with its start layer by
layer, the slices merged in, and fails on any layer under M1. Polygons that
differ on the main build, whose layouts equal the release run's:

.. list-table::
   :header-rows: 1

   * - Layer
     - ``usedom_acl``
     - ``usedom_acl_2x2``
   * - M2, V1
     - 336, 87
     - 329, 93
   * - M3, V2
     - 323, 143
     - 299, 134
   * - M4, V3
     - 185, 71
     - 157, 83
   * - M5, V4
     - 143, 51
     - 34, 19
   * - M6, V5
     - 44, 27
     - 3, 2
   * - M7, V6
     - 6, 4
     - none

The strip's patch touches M2 to M7 and V1 to V6, the derivative's M2 to M6
and V1 to V5. Every base layer, M1, M8 and M9 are as released, which
``[frozen]`` (base_layers) confirms for the cells and fill.

Scan
~~~~

The four flops are spares, so they stay off the chains, and the scan shift
check exempts them with the other spare flops; the 16 chains are those of
the start. ``scripts/unscanned_faults.py`` on the patched netlists counts the
pin faults that no scan test reaches through them: the four flops, the
toggle's NAND2 and inverter, and the pins that the flops drive, 42 of
102,256 pin faults at the strip (0.041%) and 42 of 107,004 at the derivative
(0.039%). The count is for one capture frame and takes only the pins that a
flop drives directly as unset, so the edge detector's outputs and the
counter's enable inputs, which only these flops set, are not in it: the loss
for a single-frame test is somewhat larger than this figure.

Results
-------

Before is the release 2.0 strip (run of 388227e) and the release 2.1
derivative (run of 7e2eede). After is the release run of 7c9e5b3 (Release
2.2 record), whose layouts the main build repeats file for file. Setup is
at SS, hold at FF, in functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip before
     - Strip after
     - Derivative before
     - Derivative after
   * - setup slack, top
     - +0.0639 ns
     - +0.0636 ns
     - +0.0691 ns
     - +0.0691 ns
   * - setup slack, flat with the slices
     - +0.062 ns
     - +0.062 ns
     - +0.062 ns
     - +0.062 ns
   * - hold slack, top
     - +0.0060 ns
     - +0.0060 ns
     - +0.0051 ns
     - +0.0050 ns
   * - hold slack, flat
     - +0.005 ns
     - +0.006 ns
     - +0.005 ns
     - +0.005 ns
   * - worst path through the patch (patch timing), setup and hold
     -
     - +104.0 ps, +12.5 ps
     -
     - +267.0 ps, +5.5 ps
   * - static drop, worst rail; sensor pins VDD, VSS
     - 0.96%; 0.29%, 0.40%
     - 0.96%; 0.29%, 0.40%
     - 0.61%; 0.27%, 0.32%
     - 0.61%; 0.27%, 0.32%
   * - power on the workload
     - 376.2 mW
     - 376.2 mW
     - 376.3 mW
     - 376.3 mW
   * - clock slew at register pins, typical
     - 25.0 ps
     - 25.0 ps
     - 28.9 ps
     - 28.9 ps
   * - frozen: cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - frozen: nets rerouted
     -
     - 24
     -
     - 26
   * - wire length
     - 454,407 um
     - 454,834 um
     - 552,056 um
     - 552,158 um
   * - SLVT share, top and flat
     - 12.5%, 17.0%
     - 12.5%, 17.0%
     - 16.1%, 17.7%
     - 16.1%, 17.7%

The patch routed 24 nets at each top. The frozen check counts two more at
the derivative, neighbours whose wiring the router moved. The worst patch
path at SS is the start's new guard term at the strip, where the decode
sits 35 um from the sensor logic in the island; its hold at FF is the first
synchronizer stage, whose D is its neighbour's QN in the island. At the
derivative the two synchronizer stages hang on different clk_core leaves
(78 and 80), which leaves that hold at +5.5 ps, the margin that the routed
ECO keeps elsewhere. The top's hold, setup and drop are those of the start
within 0.3 ps, since the patch changes no cell, no supply shape and no other
net. The patch stage took 4 s of routing at each top, and ``make final`` of
the strip, with its final report, stream and extraction, 225 s on the main
build, the slice's build from RTL included.

Equivalence
-----------

Sign-off's equiv (against the resynthesised RTL) and rtl checks proved both
patched tops, 2,544 registers' next states each. The equivalence checker of
the flow gave no answer on the patched strip: INCONCLUSIVE (exit 2) after 30
minutes with the job of ``make equiv-routed``, and again with the three
resets named, with registers without a reset chosen after the reset, and in
the settled mode. Its diagnosis is that it found no relation between the
new registers of the RTL (``u_sensor_side.u_tick``,
``u_sensor_core.u_tick_sync``, ``u_sensor_core.u_tick_seen``) and the spare
flops that hold them, whose names differ and which have no reset. Its run on
the derivative was stopped unfinished. The patched tops therefore rest on
sign-off's proofs, as release 1.2's did, and CI runs no equivalence check
of the flow on them.

Sensor bench
------------

The sensor bench (``tb/usedom_acl_sensor_tb.sv``) drives the top
``usedom_acl`` at its ports only. Each phase loads settings and lets them
settle, writes SENSOR_CONTROL after a ``clk_sensor`` edge to start a
transfer, and pulls ``rst_core_n`` low for the reset length at a delay
counted from that edge. As soon as the port opens again, new settings are
written to SENSOR_THRESHOLD and SENSOR_CONTROL. After 40 sensor cycles both
registers are read back and compared with EN, TRIM and SEL at the sensor's
pins and with the sensor side's SET and CLEAR thresholds. A phase fails where
any of them differs. The delay steps by 0.4 ns from the edge to one sensor
period past the end of an undisturbed handshake, and never less than two
sensor periods. Each sensor period is 4 ps longer than nominal (8.004 ns at
125 MHz), so the sensor clock drifts slowly against the core clock over a
sweep.

The delays count from the sensor edge, not from the write. The write's own
alignment to ``clk_axi`` moves it by up to two core cycles against the
sensor edges, which is as wide as the window in which a cut request is
answered too late. Counted from the write, a first sweep stepped over that
window at 25 MHz (0.8 ns) on the release 2.1 RTL, although the same phase
run alone failed.

``make sensor-bench`` runs every scenario on the current RTL with the wait
judged, the settings latency scenario included. ``make sensor-bench-old``
extracts the RTL of release 2.1 (commit 107cd82) and release 1.3 (commit
e6c820d) into the build folder and runs the main scenario with 8-cycle resets
on each, without the wait check. It passes only where every 125 MHz pair
passes and 50, 25 and 10 MHz at 0.8 ns and 25 MHz at 1.0 ns show failing
phases.

Failing phases
~~~~~~~~~~~~~~

Core reset of 8 cycles, failing phases of those run.

.. list-table::
   :header-rows: 1

   * - Core period
     - Sensor clock
     - Release 2.2
     - Release 2.1
     - Release 1.3
   * - 0.8 ns
     - 125 MHz
     - 0 of 156
     - 0 of 156
     - 0 of 156
   * - 0.8 ns
     - 70 MHz
     - 0 of 266
     - 0 of 266
     - 0 of 266
   * - 0.8 ns
     - 60 MHz
     - 0 of 307
     - 5 of 307
     - 5 of 307
   * - 0.8 ns
     - 50 MHz
     - 0 of 366
     - 4 of 366
     - 4 of 366
   * - 0.8 ns
     - 25 MHz
     - 0 of 716
     - 4 of 716
     - 4 of 716
   * - 0.8 ns
     - 10 MHz
     - 0 of 1766
     - 4 of 1766
     - 4 of 1766
   * - 1.0 ns
     - 125 MHz
     - 0 of 158
     - 0 of 158
     - 0 of 158
   * - 1.0 ns
     - 55 MHz
     - 0 of 336
     - 0 of 336
     - 0 of 336
   * - 1.0 ns
     - 25 MHz
     - 0 of 718
     - 6 of 718
     - 6 of 718

Every failing phase of the earlier releases ends the same way: the sensor
holds the settings of the cut transfer while both registers read back the new
ones, for example::

    PHASE 62 delay 24.80 ns FAIL sensor EN 0 TRIM 0x2a SEL 1 SET 0x3a5 CLEAR 0x2c4,
      registers EN 1 TRIM 0x0b SEL 3 SET 0x5c3 CLEAR 0x1e7

Releases 2.1 and 1.3 share the sensor RTL and give the same phases. With
8-cycle resets they keep 125 and 70 MHz at 0.8 ns and 125 and 55 MHz at
1.0 ns, and fail from 60 MHz down at 0.8 ns and at 25 MHz at 1.0 ns. Release
2.2 keeps every listed pair, and passed the longer resets of the make rule
too (20, 50 and 100 cycles at some pairs).

Longer resets move the limit down, as expected where two sensor periods must
exceed about (reset cycles + 33) core cycles. The release 2.1 figures below
were run by hand on the extracted RTL with ``+reset_cycles``, outside the
make rule:

.. list-table::
   :header-rows: 1

   * - Core period
     - Sensor clock
     - Reset cycles
     - Release 2.1
     - Release 2.2
   * - 0.8 ns
     - 50 MHz
     - 20
     - 0 of 366
     - 0 of 366
   * - 0.8 ns
     - 25 MHz
     - 20
     - 4 of 716
     - not run
   * - 0.8 ns
     - 25 MHz
     - 50
     - 3 of 716
     - not run
   * - 0.8 ns
     - 10 MHz
     - 50
     - 3 of 1766
     - not run
   * - 0.8 ns
     - 10 MHz
     - 100
     - 4 of 1766
     - 0 of 1766
   * - 1.0 ns
     - 25 MHz
     - 20
     - 6 of 718
     - not run
   * - 1.0 ns
     - 25 MHz
     - 50
     - 0 of 718
     - 0 of 718

Wait after a core reset
~~~~~~~~~~~~~~~~~~~~~~~

On the current RTL the bench judges the first settings request after every
core domain reset. Sensor edges are counted from the core edge two cycles
before ``core_rst_n`` rises, because the change detector counts, at the
first two core edges after the reset, sensor edges that reached the first
synchronizer stage at the last two core edges of the reset. The request must
not rise before the fourth edge so counted. Where the sensor domain is out of
reset at every counted edge and its clock runs, nothing else holds the start
back, and the request must also come with exactly four. Counted strictly
after ``core_rst_n`` rises, a request sees only three edges where a sensor
edge falls in the last two core cycles of the reset, which is not judged.

No request came early or late in any run. Every judged request came with
four edges. The phases with three edges after the rise match two core cycles
per sensor period:

.. list-table::
   :header-rows: 1

   * - Core period
     - Sensor clock
     - Phases
     - Three edges after the rise
     - Share
     - Two core cycles per period
   * - 0.8 ns
     - 125 MHz
     - 156
     - 32
     - 0.205
     - 0.200
   * - 0.8 ns
     - 70 MHz
     - 266
     - 35
     - 0.132
     - 0.112
   * - 0.8 ns
     - 60 MHz
     - 307
     - 26
     - 0.085
     - 0.096
   * - 0.8 ns
     - 50 MHz
     - 366
     - 31
     - 0.085
     - 0.080
   * - 0.8 ns
     - 25 MHz
     - 716
     - 29
     - 0.041
     - 0.040
   * - 0.8 ns
     - 10 MHz
     - 1766
     - 25
     - 0.014
     - 0.016
   * - 1.0 ns
     - 125 MHz
     - 158
     - 39
     - 0.247
     - 0.250
   * - 1.0 ns
     - 55 MHz
     - 336
     - 36
     - 0.107
     - 0.110
   * - 1.0 ns
     - 25 MHz
     - 718
     - 33
     - 0.046
     - 0.050

On the release 2.1 RTL the same count falls to 0 edges at 25 and 10 MHz,
since the old wait of 31 core cycles is shorter than one sensor period there.

Further scenarios
~~~~~~~~~~~~~~~~~

Each runs at all nine clock pairs with 8-cycle core resets, judged on the end
state and the wait, and passed on the current RTL.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Sweep
     - Phases a pair
     - Failed
   * - sensor reset
     - ``rst_sensor_n`` low for 4 sensor cycles, from the start of the
       transfer to past the end of the wait, in quarter sensor periods; the
       core reset about ten sensor periods after the write, so both orders
     - 74 to 83
     - 0
   * - sensor clock stopped
     - clock stopped from two sensor periods before the core reset to about
       four after it, held until 200 core cycles after the new settings are
       written, then started; stopped inside the wait in 43 to 52 phases a
       pair
     - 78 to 105
     - 0, no request while stopped
   * - AXI reset
     - ``rst_axi_n`` low for 4 AXI cycles, from the end of the core reset
       through the wait, the interrupted writes repeated
     - 78 to 105
     - 0

Settings latency
~~~~~~~~~~~~~~~~

Each phase resets the core domain for 8 cycles, waits until the first
transfer after the reset (the reset values) has ended its handshake, and then
writes one register with a value apart from the reset values,
SENSOR_CONTROL in even phases and SENSOR_THRESHOLD in odd ones. The write is
timed from the rise of the core domain reset, from two sensor periods after
the end of that handshake up to 44 sensor periods, in quarter sensor
periods. The bench notes the core edge at which the sensor block takes the
write and the sensor edge after which EN, TRIM and SEL at the sensor and the
sensor side's SET and CLEAR hold the new settings. A phase fails where that
takes longer than the bound, or where the settings never arrive.

The bound is one core period and three sensor periods. The request rises at
the core edge after the one that takes the write, the first sensor edge
after it comes within one sensor period, the second passes the request out
of its synchronizer, and at the third the sensor side takes the settings. A
write that waits for four more counted edges takes at least one core period
and five sensor periods, so it fails. The bound has no margin, because the
zero-delay RTL comes within a few picoseconds of it, and it does not suit a
netlist with cell delays as it stands.

The sensor edges of a write are counted from the rise of the core domain
reset to the core edge that takes it. Every pair passed:

.. list-table::
   :header-rows: 1

   * - Core period
     - Sensor clock
     - Writes
     - Sensor edges
     - Bound
     - Shortest
     - Longest
     - Over the bound
   * - 0.8 ns
     - 125 MHz
     - 264
     - 12 to 45
     - 24.812 ns
     - 16.841 ns
     - 24.797 ns
     - 0
   * - 0.8 ns
     - 70 MHz
     - 266
     - 11 to 44
     - 43.664 ns
     - 29.405 ns
     - 43.661 ns
     - 0
   * - 0.8 ns
     - 60 MHz
     - 266
     - 12 to 45
     - 50.804 ns
     - 34.149 ns
     - 50.797 ns
     - 0
   * - 0.8 ns
     - 50 MHz
     - 264
     - 12 to 45
     - 60.812 ns
     - 43.289 ns
     - 60.137 ns
     - 0
   * - 0.8 ns
     - 25 MHz
     - 262
     - 12 to 44
     - 120.812 ns
     - 83.297 ns
     - 114.509 ns
     - 0
   * - 0.8 ns
     - 10 MHz
     - 260
     - 12 to 44
     - 300.812 ns
     - 218.485 ns
     - 294.413 ns
     - 0
   * - 1.0 ns
     - 125 MHz
     - 258
     - 13 to 45
     - 25.012 ns
     - 17.037 ns
     - 24.985 ns
     - 0
   * - 1.0 ns
     - 55 MHz
     - 266
     - 11 to 44
     - 55.552 ns
     - 37.393 ns
     - 55.521 ns
     - 0
   * - 1.0 ns
     - 25 MHz
     - 262
     - 12 to 44
     - 121.012 ns
     - 81.129 ns
     - 113.157 ns
     - 0

Every shortest time lies above one core period and two sensor periods, the
least that the handshake allows. The first request after each reset was judged on the wait as in
the other scenarios and came with four edges. A run fails too where its
writes do not reach from edge 32 or earlier to edge 40 or later.

Mutants
~~~~~~~

Each mutant changes one line of the new logic in a copy of the RTL and runs
seven short configurations (main and settings latency at 0.8 ns and 125 MHz
and at 1.0 ns and 25 MHz, sensor reset at 50 MHz, clock stop and AXI reset
at 125 MHz). The unmutated copy passed all seven.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
     - Failing check
   * - count three
     - start at a count of three
     - caught
     - early request
   * - count five
     - start at a count of five
     - caught
     - late request
   * - decode all ones
     - start at a count of 31
     - caught
     - first settings not loaded
   * - edge inverted
     - the increment enabled when no edge is seen
     - caught
     - early request
   * - increment always
     - the increment enable removed
     - caught
     - early request
   * - no saturation
     - the count wraps after 31
     - caught
     - settings late
   * - toggle held
     - the toggle keeps its value
     - caught
     - first settings not loaded
   * - toggle not reset
     - the sensor reset no longer clears the toggle
     - caught
     - first settings not loaded
   * - synchronizer of one stage
     - one synchronizer register instead of two
     - caught
     - late request

The wrapping count delays a later start by up to four sensor edges in one
of every 32, which the end state does not show, so only the settings latency
scenario catches it. At 0.8 ns and 125 MHz 29 of 264 writes came late, all
taken at sensor edges 32 to 35, and at 1.0 ns and 25 MHz 32 of 262, eight at
each of those edges::

    PHASE 156 write at edge 32 FAIL at the pins after 54.361 ns, bound 24.812 ns

The one-stage synchronizer passes the latency scenario, since it only makes
the transfer faster. Every other mutant fails it. The
toggle without its reset is caught only because the four-state simulator
keeps a flop without a reset pin unknown, so no request ever rises. From a
random two-state start it passed the sensor reset scenario at 50 MHz with
two seeds. The one-stage synchronizer is caught only by the exact count of
four, which ties the counting window to the synchronizer's depth.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Runs
     - Wall time (4 at once)
     - Result
   * - ``make sensor-bench``
     - 54
     - 19 s (longest run 8.8 s, main at 10 MHz; settings latency 0.6 to
       1.4 s)
     - pass
   * - ``make sensor-bench-old``
     - 18
     - 17 s
     - pass (expected pattern, phases as before)
   * - ``make sensor-mutants``
     - 70
     - 10 s
     - 9 caught
   * - ``make bench``
     - 11 slice and 12 top runs in Verilator
     - 8 min 11 s with both builds
     - pass

All sweeps ran in the project's four-state simulator. Five runs on the
current RTL and three on the release 2.1 RTL were repeated in Verilator (its
build takes 15 s) and gave the same figures and the same failing phases,
before the settings latency scenario was added. ``make bench`` was not run
again after it.

Not run or unchecked: gate-level netlists, the derivative's netlist, the
longer resets on the release 1.3 RTL, the settings latency scenario in
Verilator and on the RTL of the earlier releases, and settings latency with
resets longer than 8 cycles. The latency scenario judges a single write into
an idle handshake, so a write during a transfer, or two writes in a row, is
judged only on the end state by the other scenarios. It sets no lower bound,
and its bound holds for zero-delay RTL only.
