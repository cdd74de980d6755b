Top floorplan at 4:1
====================

The strip of the first pass was 993.17 x 220.32 um (4.51:1) and held 47.0% of
its area counted flat. These runs reshaped it to 4:1 toward the die-area goal
of 195,000 um\ :sup:`2`, which is the 52% start figure over the flat content
of 100,773 um\ :sup:`2`. The slice was reshaped with it to 185.76 x 194.40 um
(58.9% of its own outline): the outline that the 4:1 strip at 52% leaves it,
with four columns of memories as before and channels of 19.4, 16.8 and
16.6 um. Its layout routed with no overflow and no violation at 52.8 um of
channels, against 57.6 um that the wire count at a routing share of 0.5 asks.

Every attempt was judged after placement, the clock tree and global routing
on the RTL of commit 10e5a95, with the floorplan, fence and pin scripts
changed in the working tree between them. Slack is the worst setup slack at
the slow corner after placement with ideal clocks, and overflow is the total
of global routing after the tree.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Outline (um)
     - Area (um2)
     - Flat utilization (plan)
     - Arrangement
     - Slack after placement (ps)
     - Overflow
   * - 1
     - 872.64 x 218.16
     - 190,374
     - 52.9%
     - sensor above the pairs' back-to-back line, only the staging register
       fenced at the centre
     - -1,043.9
     - not routed
   * - 2
     - 872.64 x 218.16
     - 190,374
     - 52.9%
     - sensor above the east pair, the centre units and the gates of their
       fan-in cones fenced to the centre, reset inverters with the
       synchronizer, bus ports at the north end of the west edge
     - -298.7
     - 1,995
   * - 3
     - 872.64 x 218.16
     - 190,374
     - 52.9%
     - as 2, and the first stage in the south band at the centre, the centre
       units in the north half of the centre
     - -36.1 to -90.3
     - 3,442 to 4,520
   * - 4
     - 881.28 x 220.32
     - 194,166
     - 51.9%
     - the die-area goal's own outline, the added width as a 13 um column of
       rows between the back-to-back pairs
     - -96.4
     - 2,977
   * - 5
     - 889.92 x 222.48
     - 197,990
     - 50.9%
     - a 21.6 um column and a 12.96 um north band, M7 holding back less
     - -157.1
     - 3
   * - 6
     - 898.56 x 224.64
     - 201,850
     - 49.9%
     - as 5, with the slices on the supply strap pitch
     - -93.4
     - 5

Cause
-----

The first attempt kept the centre of the first pass without its sensor gap.
Its 109 um centre holds four memories of 166.6 um, two thin pair channels and
rows above the memories, and no block of rows. The placer spread the bus
engine, register file and sequencer over the west half of the strip, and
paths between them ran 1,000 to 1,700 um for 5 to 250 um of distance::

    u_registers.inject_position_b -> u_sequencer.action_word   slack -1043.9
      26 buffers, 1000 ps of wire, 1727 um of wire over 3.6 um

Synthesis names only the registers by unit, so a fence on a unit holds its
registers and lets its gates float. The centre units are now fenced together
with the gates of their fan-in cones (a gate joins an area when every
register, memory or port that it feeds lies there), and the inverters on the
synchronized reset stand with the synchronizer. Left free, these had put the
root of the reset net by the north band, and the reset to slice 0 ran north
and back (1,110 um over 360 um).

From attempt 2 on, what bounded every attempt was global routing at the
centre's edges. With the bus ports spread over the west edge, their wires
filled the west column (2,576 overflowed edges). Grouped at the edge's north
end, the overflow moved to the south band at the centre's edges, where the
key spine and the extract selects leave the centre (1,995), and with the
first stage split from the rest, to the north band at the centre's west
corner, where the bus and the first return hop meet the register file and
bus engine (3,442 to 4,520). The die-area goal's outline added 8.6 um of width
and 2.2 um of height to the centre and the bands, and the overflow at that
corner stayed (2,977). A 21.6 um column between the pairs and a 12.96 um
north band, which need an outline of 197,990 um\ :sup:`2`, were the first to
route (overflow 33, then 3 once M7, which carries under 3% of the top's
wires, held back 0.1 of its tracks in place of 0.25).

That layout left 662 violations after detailed routing, 649 of them cuts on
V5 and V6 in the slices' edge bands. The slices stood at 15.12 um, off the
5.4 um pitch of the supply straps, so the top's M6 straps ran inside each
slice's edge band beside its own and their vias struck the cuts that the
slice's view closes there. The first pass had its slices at 10.80 um, on the
pitch. The south band is now a whole number of strap pitches (16.20 um),
which takes the outline to 898.56 x 224.64 um.

Result
------

After six attempts the least outline that routed was 201,850 um\ :sup:`2`,
3.5% over 195,000 um\ :sup:`2`, with 49.9% counted flat at the plan's cell
areas. The north band at the centre's west corner seemed to bound it; the
later attempts showed that this corner had filled with buffers that the
centre's area kept out (next section). The aspect is 4:1 by construction in
every attempt.

Attempts after the areas were released
--------------------------------------

The areas of the floorplan had kept every clock, repair and hold buffer out
of them (see Clock slew below). With the areas released after global
placement, the north band at the centre's west corner no longer filled with
displaced buffers, and the goal's own outline was tried again, with the
rest of the flow as in commit 1282d37 and the changes below in the working
tree. Slack is the worst setup slack after placement with ideal clocks, and
overflow is that of global routing after the tree and its repairs.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Outline (um)
     - Arrangement
     - Slack after placement (ps)
     - Overflow
   * - 7
     - 881.28 x 220.32 (194,162 um\ :sup:`2`, 51.9% flat at the plan's cell
       areas)
     - the goal's outline: 185.76 um slices leave a 12.96 um column between
       the pairs, bands of 10.80 and 15.12 um; the sensor on its pins' M6
       track pitch (off it, 23 of its pins had no access)
     - -202.8
     - 10
   * - 8
     - 881.28 x 220.32
     - as 7, the first stage's area reaching 10.8 or 21.6 um past the
       centre's edges, where its cells had piled up; hold repair padding no
       end that meets hold
     - +39.8 to +65.9
     - 2 to 4; sign-off passes slack and clocks, and fails slew on 4 pins
       (up to 355 ps against 320 ps)
   * - 9
     - 881.28 x 220.32
     - as 8, bands of 16.20 and 9.72 um
     - +65.8, -142.5
     - 17, 20
   * - 10
     - 881.28 x 220.32
     - as 8, the B1 registers and the gates that feed only them held to the
       south band
     - +33.1
     - 5, with 33% more wire
   * - 11
     - 881.28 x 220.32
     - as 8, wires over 100 um buffered at placement (1,294 buffers), or
       every slew repair keeping 40% of the limit in hand
     - -93.1, +54.8
     - 4 and 5; slew fails on 8 and 5 pins
   * - 12
     - 881.28 x 220.32
     - as 8, the staging register in the first stage's area
     - +60.2
     - 419
   * - 13
     - 881.28 x 220.32
     - as 8, the first stage's area over the whole south band
     - +52.6
     - 68
   * - 14
     - 881.28 x 220.32
     - a 30.24 um column as in attempt 6, and slices 4.32 um narrower
       (181.44 x 194.40 um)
     - +116.0
     - top 0; the slice's own global routing 772 tracks over on 705 edges
   * - 15
     - 881.28 x 220.32
     - as 8, the column's 8.96 um of rows kept (row pieces down to 8 um, a
       tap at each end), and the B1 stage held to the column's south half
     - -17.6
     - 0; sign-off's placement, grid, slack, electrical and clocks checks
       pass (setup +93 ps, hold +12 ps), floorplan check 53.1% flat

On the goal's outline the slices of 185.76 um leave the column between the
pairs 12.96 um, and 8.96 um of rows between the memories' halos. The tap
setting of both levels dropped row pieces under 14 um, so in attempts 7 to
13 that column held no row at all. The staging register sits in the north
half of the centre, and the key in the south band, and the gates that
choose between them for the B1 registers (a row half or the key) went north
by the staging, with a third of the B1 registers. Their nets to the south
band then ran 200 um along the edges of the memories and the slices, on M5
in the slices' edge bands, where no row lay for a buffer. The router's
extraction read such a wire at 202 ps of slew, so nothing repaired it, and
sign-off's read it at 355 ps against the 320 ps limit. Holding the B1
registers or the staging register to the south band moved the crossing
rather than removing it, and with more wire (attempts 10 and 12). The south
band of 10.80 um kept two to five edges over by one track at the first
stage's corners, and bands of 16.20 and 9.72 um made that worse. With the
column at the width that routed, the top routed clean (attempt 14), but the
narrower slices' channels asked for 70% more wire than their routing could
give.

Attempt 15 kept the row pieces of the column: at the top the least row
piece is 8 um, and each piece has a tap cell at each end (1,248 taps on the
column's 633 row pieces in the routed layout), while the slice keeps its
14 um. The B1 stage is held to the column's south half, between the staging
register and the key, so the nets between the bands cross through rows
where repairs can buffer them. Global routing ended with no overflow, and
the die-area goal is met. The whole build of that tree is recorded in
Sign-off of usedom_acl and flat timing.

Clock slew
----------

The first sign-off of attempt 6 failed its clocks check on slew alone:
94.9 ps at the typical corner against 60 ps, on 479 of 2,621 register clock
pins, all on leaf wires of the centre's registers. The tree builder had aimed
at 37.5 ps. Five trees were tried on the same placement, each checked by
sign-off's clocks, slack and electrical checks:

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst slew, typical (ps)
     - Pins over 60 ps
     - Port skew, slow (ps)
     - Mean clk_core arrival, slow (ps)
   * - stock, skew bounded to 40 ps (sign-off of 4ec3446)
     - 94.9
     - 479
     - within 50
     - 624
   * - aim 30 ps, leaves at most 20 um across
     - 64.6
     - 13
     - 79
     - 668
   * - stock, then the routed tree evened out to 70 ps
     - 115.9
     - 587
     - 55
     - 628
   * - aim 25 ps, leaves of 16 pins at most 15 um across
     - 66.6
     - 33
     - 111
     - 682
   * - aim 20 ps, as above, tree built without timing
     - 60.9
     - 11
     - 169
     - 818
   * - stock, rule of double width and spacing on every clock net
     - 90.6
     - 422
     - within 50
     - about 624

Cause. A timing run of the release layout with sign-off's parasitics at the
typical corner traced each slow pin to its leaf buffer. The leaves of the
centre's registers stood 60 to 75 um from their registers: a BUFx4f at
y = 111 um drove 19 guard registers of the sensor logic at y = 166 to 176 um
(94.9 ps), and the leaves of the action store's index registers
(y = 182 to 189 um) stood at x = 376 and 525 um in the north band. Some
branches ran there and back: a buffer at the centre drove a buffer 110 um
away in the north band, which drove leaves back at the centre (197 ps at
that buffer's input). All these buffers stood on the rows just outside the
centre's area. The legalizer and the tree builder keep every cell outside an
area that it does not belong to, and the clock, repair and hold buffers
belong to none, so the rows inside the centre's area, about 40% full, were
closed to them.

Fix. The areas steer global placement only: they are released once global
placement has used them (flow/top_release_areas.tcl, commit f94f661), and
every later buffer goes next to what it drives. On the layout of attempt 6:

.. list-table::
   :header-rows: 1

   * - Figure
     - Areas kept (release build)
     - Areas released (f94f661)
   * - worst clock slew, typical (ps)
     - 94.9
     - 28.8
   * - port skew, clk_core, slow (ps)
     - 31.8
     - 11.8
   * - port skew, clk_axi, slow (ps)
     - 94.2
     - 3.7
   * - largest slew at a register by the tree builder (ps)
     - 161.8
     - 57.5
   * - clk_core registers by the tree builder, slow (ps)
     - 367 to 707
     - 321 to 557
   * - mean arrival at the top's registers, sign-off, slow (ps)
     - 567
     - 516
   * - hold buffers at the tree, at global routing, at the ECO
     - 2,203, 1,836, about 0
     - 916, 2,274, 33
   * - global routing overflow
     - 5
     - 0

The slew row of the pending list went.

Hold buffers
------------

With the areas released, hold repair at global routing still inserted 2,274
buffers. Its table showed the worst hold slack at +1.0 ps after 755 buffers,
and the other 1,500 went to ends that already met hold by up to 10 ps,
mostly scan inputs, because the flow's hold margin was 10 ps. The top's
repairs before routing now aim at no margin (``HOLD_SLACK_MARGIN = -1``,
commit 5dff48e), so that they mend the ends that miss and pad none that
meet, and the routed ECO keeps its 5 ps against extraction. On the same
layout this gave 845, 622 and 180 hold buffers at the tree, at global
routing and at the ECO, 1,647 in all, and sign-off read hold +10.4 ps at FF
and setup +109 ps at SS.

Of the remaining buffers, 702 feed the key's first-stage registers
(``u_broadcast.key_t1``), traced from each hold buffer to the register that
it serves. The key's budget counts from the mean arrival at the port
registers with a minimum input delay of 0, and the 5% derates of a 515 ps
tree take some 26 ps off its hold before the 8 ps of uncertainty, which left
those inputs 52 ps short before repair. A shorter tree is the only cure, and
the tree is bounded by the slices: their pins are reached at 337 to 355 ps
through ten BUFx12f stages along the strip, and their own tree adds about
200 ps. On the goal's outline (attempt 15) the key's inputs took 280 of
1,153 hold buffers.
