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

The die-area goal is missed: the least outline that routed is
201,850 um\ :sup:`2`, 3.5% over 195,000 um\ :sup:`2`, with 49.9% counted flat
at the plan's cell areas. What limits it is the north band's capacity at the
centre's west corner and the logic area of the centre between memories of
166.6 um. The goal stands in the pending list with this figure. The aspect is
4:1 by construction in every attempt.

Clock slew
----------

The first sign-off of attempt 6 failed its clocks check on slew alone:
94.9 ps at the typical corner against 60 ps, on 479 of 2,621 register clock
pins, all on leaf wires of the centre's registers. The tree builder had aimed
at 37.5 ps. A timing run at the typical corner traced one such leaf: its
BUFx12f drove 21 pins at 18 ps, and the wire to the last pin added 26 ps of
delay and took the slew to 79 ps. Four trees were tried on the same
placement, each checked by sign-off's clocks, slack and electrical checks:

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

A last try after the release build kept the stock tree and gave every clock
net a rule of double width and spacing on M4 to M7. It left 90.6 ps and 422
pins over, and broke hold at FF on 16 endpoints (-15.5 ps), so the leaf
wires' width is not what sets the slew; their short stubs on M2 and M3 and
the leaves' spread in the centre's column remain to be examined.

Every tree that met the slew more closely let the result registers drift
from the key registers by more than the 50 ps that sign-off allows the port
registers, and lengthened the tree. The stock tree stands, and the slew at
the typical corner is a listed miss. Setup, hold, slew at the slow and fast
corners against Liberty's limits, and port skew pass on it.
