Derivative trial
================

The square derivative ``usedom_acl_2x2`` was built from the release 2.0
netlist of ``usedom_acl`` and the release 2.0 slice views (commit a0445cc
onward), placed and read before anything was changed, then routed. Setup
figures at placement are at SS with ideal clocks, OCV, uncertainty, scan
flops and clock gates in, on estimated parasitics. Routed figures are the
routed ECO's reading of the level's own extraction. Everything rests on the
typical-only memory views.

Floorplan
---------

The first outline was 447.984 x 426.6 um: bands of 10.8 (south), 10.8
(middle) and 16.2 um (north), the slices in two rows of two with the west
column mirrored, and the centre column of 65.664 um holding a 13.34 um row
column west of the two action pairs. The first placement and routes showed
two faults of the outline itself.

* The south band was too low. Global routing over-filled it by up to two
  tracks a cell across the 10.8 um band at x = 189 um, where the key and
  the request wires leave for the south-west slice, and detailed routing
  left 749 markers, among them shorts in the slice's edge ring at
  (188.6, 13.4). At 16.2 um, 12 cells were still one track over. The band
  is now 21.6 um, four strap pitches, which leaves one cell one track over
  with free tracks.
* The pairs' west edge stood 20 nm past the reach of the rails that the
  pairs' halo cuts (the VSS M5 strap at x = 205.5 um). The rails were carried
  on to that strap, and its via stack's M4 pad stood 28 nm from the memory,
  which gave 613 M4 spacing markers along both pairs. The centre is now
  66.528 um wide, so the pairs' west edge keeps at least 0.3 um from every
  M5 strap pair (``floorplan/derivative.py``).

Rail ends
---------

With R5's outline the project's rail-end check found 1,705 of 3,238 rails
that a halo cut ending short of a via stack (1,442 at the row column's west
end by the west slices, 244 by the east slices, 19 by the north pair). The
grid's script carries a cut rail on to the next M5 strap pair, and there the
next pair lay inside a slice. The generator now picks the narrowest west
column, row column and gap before the east slices that put a whole strap
pair inside each halo that rows face, 0.3 um from the macro (R6: 18 left).
The last 18 lay at the top of the north band beside the north pair, above
the point where the grid's M5 straps beside the pair stop, about 5 um below
the die's edge, and a leaf clock buffer stood on one of them. The sensor's
halo now reaches 1 um into the middle band and the north pair stands right
on it, 5 um below the edge (R7: none left, and no clock cell on a stub).
The outline became 450.144 x 437.4 um, with a 13.104 um row column and a
1.652 um gap between the pairs and the east slices.

Placement areas
---------------

Synthesis keeps registers by unit, so the macro script steers each unit's
registers and their fan-in cones into areas of the floorplan. Each step
below was judged at placement, or at global routing where routing was the
question.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed setup
     - Global routing
     - Cause found
   * - P1 (cbbb803, before the fix)
     - first areas
     - -0.072 ns
     - not run
     - the area script read the first hop's flattened register names as
       two-dimensional, so the north row's first hop was left free; an AXI
       read of an extract select ran 824 um for 5.5 um between its registers
   * - P2 (cbbb803)
     - each register's side from its flattened index
     - +0.041 ns
     - 34 cells over (10.8 um band)
     - first route: 749 markers (above)
   * - R2 (f0060e4)
     - 16.2 um band, pairs clear of the straps
     - -0.027 ns
     - 5 cells over
     - 35 markers left, all at slice edges by the row column; 960 gates
       of the north row's 128-bit group multiplexers had followed their
       registers into the row column
   * - P5
     - every group extracted in the south band
     - -0.105 ns
     - not run
     - the bus engine drifted to the north end, 439 um from the extract
       selects' clock gates that it enables
   * - P6
     - bus engine by the middle band, staging with the first stage
     - -0.231 ns
     - not run
     - the SEC-DED cone scattered to (260.9, 418.0), pulled by ECC
       registers that no area held
   * - P7
     - every ECC register at the north end, row slot with the first stage
     - -0.018 ns
     - not run
     - ``key_valid`` to ``row_t1`` ran 594 um through the free sequencer
   * - P8 and R3
     - sequencer's claim logic with the first stage
     - +0.064 ns
     - 115 edges over by 123 tracks
     - the staging register stood west of the key pins, so its 256 bits
       crossed the request wires at x = 185 um; detailed routing did not
       converge (130 to 175 markers) and was stopped
   * - P9 and R4 (33c6dc9)
     - staging east of the key pins
     - +0.024 ns
     - 12 cells over by one track
     - detailed routing clean; routed ECO +60.1 ps setup, +5.4 ps hold
   * - P10 and R5 (2c40250)
     - 21.6 um south band
     - +0.033 ns
     - 1 cell over by one track, with free tracks
     - detailed routing clean; routed ECO +62.2 ps setup at SS, +11.1 ps
       hold at FF; sign-off passed but for the record, with 15,590 placed
       cells against the target of 15,500
   * - R6 (15c0a70)
     - a strap pair in every halo that rows face
     - +0.040 ns
     - none over
     - routed ECO +60.2 ps, +8.9 ps; 18 rail ends short of a stack
   * - R7 (d1d9fb0)
     - north pair on the sensor's halo
     - +0.033 ns
     - 1 cell over by one track, with free tracks
     - routed ECO +60.3 ps, +6.0 ps; every rail end on a stack; 15,255
       placed cells
   * - G8 (not committed)
     - staging area moved 26 um east
     - -0.013 ns
     - 3 cells over
     - worse on both counts, and withdrawn
   * - release run of 46eb12f (R7's layout)
     - none
     - as R7
     - as R7
     - every sign-off check passed, but the hand-off's slice budgets report
       failed: the core reset reached the north-west slice's ``rst_core_n``
       5 ps earlier at FF than its minimum input budget, from the
       synchronizer 60 um away in the row column
   * - R8 (not committed)
     - synchronizer halfway down the row column
     - +0.032 ns
     - none over
     - the reset margin positive, but the north-west slice's ``req_group``
       2 ps short of its setup budget, and flat setup down to +40 ps
   * - R9 (not committed)
     - R8 with areas for the second hop at each slice
     - -0.351 ns
     - none over
     - placement broke: the first stage's row multiplexer and the reset
       fan-out were pulled apart (1,431 um for 11 um); withdrawn
   * - R10 (7e2eede)
     - synchronizer on the middle band in the lane between the pairs
     - -0.032 ns (before the tree)
     - none over
     - detailed routing clean; routed ECO +69.1 ps setup, +5.2 ps hold in
       round 1; flat +62 ps setup at SS and +5 ps hold at FF; every slice
       budget margin positive; 15,054 placed cells with 427 hold buffers

Paths by class
--------------

Worst setup path of each class of ``scripts/path_classes.tcl`` at SS in
functional mode, from the project's flat timing on the placed top with the
routed slice.

.. list-table::
   :header-rows: 1

   * - Class
     - P2 (ns)
     - P10 (ns)
     - Worst path at P10
   * - key input
     - +0.092
     - +0.074
     - ``key_valid`` to the tag line's action bit
   * - broadcast B1, slices 0 and 1
     - +0.042
     - +0.064
     - ``key_t1`` through extraction to ``group_b1``
   * - broadcast B1, slices 2 and 3
     - (one class)
     - +0.065
     - ``key_t1`` through extraction to ``group_b1``
   * - broadcast B2
     - +0.136
     - +0.129
     - ``write_b1`` to slice 3's ``req_valid``
   * - slice input
     - +0.201
     - +0.092
     - ``req_group`` to slice 3's ``s1_group``
   * - return R1
     - +0.298
     - +0.338
     - slice 0's ``rsp_index`` to ``index_r1``
   * - return R2
     - +0.154
     - +0.136
     - sequencer's slice to ``address_r2``
   * - action memory inputs
     - +0.163
     - +0.211
     - ``action_word`` to memory 2's write data
   * - action read
     - +0.113
     - +0.102
     - memory 1's read data to ``word_a2``
   * - A2 to output
     - (no class)
     - +0.061
     - ``word_a2`` through SEC-DED to ``res_action``
   * - ECC counters
     - +0.041
     - +0.033
     - ``word_a2`` to ``uncorrectable_count``
   * - result output
     - +0.052
     - +0.053
     - ``res_rule`` to its pin
   * - bus to core
     - +0.047
     - +0.068
     - staging to the sequencer's action word
   * - core to bus
     - +0.293
     - +0.288
     - ``ack`` to ``response_slverr``
   * - sensor interface
     - +6.261
     - +6.243
     - the sensor's TEMP to the alarm register

The slice's own classes (memory inputs, memory read to compare, rule AND
and priority) are those of the release 2.0 slice and do not move.

Not checked here
----------------

Hold at placement is before the clock tree and not read. The placed figures
of the slice's classes come from its routed netlist and extraction, the
top's from estimated parasitics.
