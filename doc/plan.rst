Usedom-ACL design specification
===============================

Usedom-ACL is the ingress ACL classifier of one pipeline of a 6.4 Tb/s
switch, built on ASAP7 at 1.25 GHz (release 2.0). Release 1.3 remains its
1.0 GHz grade, and release 2.1 places the same top level in a square outline
as well. Release 2.2 changes the sensor interface's wait after a core reset
in the routing layers of both tops. It classifies one 128-bit key in each
core cycle and returns the result 12 cycles later. The design has two
levels. The classifier slice ``acl_slice`` holds 64 rule groups with their
entry and rule memories. It is hardened once and placed four times
(``u_slice0`` to ``u_slice3``). The top ``usedom_acl`` holds the key
broadcast and group extraction, the cross-slice resolve, the action memories
under SEC-DED, the AXI4-Lite port, the configuration registers and the
interface to the thermal and voltage sensor ``tvsensor``, which is a black
box. What is seen at the ports and registers is specified in Usedom-ACL
interface.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Contents
     - Routing
     - Supply pins
   * - top
     - ``usedom_acl``
     - once
     - key broadcast, extractors, resolve, four action memories, AXI4-Lite
       engine, registers, write sequencer, tag and operation lines, sensor
       interface
     - M1 to M7
     - M9
   * - slice
     - ``acl_slice``
     - four times
     - ten entry memories, three rule memories, masked compare, rule terms,
       priority encoder, two write registers
     - M1 to M6
     - M6
   * - sensor
     - ``tvsensor``
     - once, in the top
     - black box of 24 x 24 um
     - signal pins on M6, M1 to M5 obstructed
     - M7

Lookup
------

A lookup reads one group in each slice. The top forms the group index with
six 128-to-1 multiplexers per slice, one for each EXTRACT select, from the
key at T1 at the centre, and registers it at B1 (``group_b1``). B2 carries
the key and the group to the slice as wire and registers alone.

In the slice, S1 registers the request and drives the group as the row
address of all 13 macros. The macros are read at S2, while a copy of the key
is held beside the entry columns. At S3 each entry's value and mask are
compared with the key and reduced to one match bit per field, which gives 50
match bits, and the 672 bits of the 32 rule words are registered beside
them. At S4 each rule picks for each field the match bit that its code
names, ANDs the five picks with its valid bit, and a 32-input priority
encoder returns the lowest matching rule. The comparators serve all 32 rules
of the group, so the compare array grows with E and not with the number of
rules.

At the top, R2 turns the result of slice s into an address of action memory
s, and registers the enable of that memory. Of the four hit bits that return
at R1, only the lowest slice with a hit enables its memory, so at most one
memory is read at A1, and no other resolve is needed before the read. The
word of the memory that was read is chosen before A2 by the A1 copy of the
memory enables, and the lowest slice with a hit and its index are registered
beside it. At O1 the word is checked and corrected, and the action,
DEFAULT_ACTION or ERROR_ACTION is registered at the result pins.

CONTROL.ENABLE is captured with the key at T1 and travels with the tag to
O1, where a cleared bit forces the miss result and holds the ECC counters.
Applying the bit at O1 instead would let keys that had passed B1 with an old
EXTRACT give hits before configuration was complete.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Row or word (address is the group or rule index)
   * - entry e
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 10 per slice
     - value and mask of entry e
   * - rule m
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 3 per slice
     - rule words 12m to 12m + 11 (memory 2 holds eight)
   * - action s
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 4 at the top
     - action and check bits of slice s's 2048 rules

A slice holds 13 memories, and the design holds 56 SRAMs (4 x 13 in the
slices and four at the top). The row and word layouts are given in
Usedom-ACL interface, Loads. Each macro sits in a wrapper
(``acl_sram_64x256``, ``acl_sram_2048x39``) with a behavioural model, because
the kit ships no model for the 64x256. The macros have a typical timing view
only. Paths through them carry a 10% derate, and figures that rest on them
are estimates.

Each action memory takes its clock through a clock gate of its own
(``u_actions.g_memory_clock[s]``, an ICGx1 in the ``acl_clock_gate``
wrapper), because only a stopped clock saves the power of its clock pin (see
Power). The gate's enable is the R2 register ``enable_r2[s]``, which also
drives the memory's ``ce_in``. It is set for the lowest slice with a hit
(``hit_r1 & ~(hit_r1 - 1)``) or for the target of an action operation's
slot, so memory s is clocked at A1 only when it is read or written. At most
one memory is read in a slot, so a single 39-bit A2 word register serves all
four. ``enable_a1``, a copy of the enables taken at A1 and reset to 0,
selects the word of the memory that was read, and the register's own gate
(``u_actions.u_word_gate``) is open when any of its bits is set. The A2
index, slice number and hit registers are not gated. A word register that
did not load holds an older word, which O1 never uses. Every gate is open
while ``scan_en`` is high.

Loads
-----

Software loads rows through STAGING and COMMIT. The core-domain write
sequencer puts the operation into the next T1 slot without a key, and it
travels down the pipeline in place of the missing key. Action writes and
reads take one slot each and travel on the operation line, beside the tag
line, from T1 to A1, in order with the lookups around them. No macro sees a
read and a write in the same cycle.

A row load takes two slots, one for each 128-bit half. The slice has a write
register for each half (``write_low`` and ``write_high``), each behind its
own clock gate. A register loads straight from ``req_data`` at the edge at
which the slice registers the request of its half. In the slot of the second
half the named macro is written from the two registers and no macro is read,
so a lookup never sees a half-written row.

The macro writes at the edge after the one that loaded the second half.
The write registers change only at the edges of the half slots, and the next
row half can only come with a later COMMIT, which is refused until the row
is written. The write-data pins carry no timing exception, and their hold is
checked and repaired like that of any other path in both modes.

Pipeline
--------

One stage is one core cycle, and all four slices see a key in the same cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Place
     - Work
   * - T1
     - 1
     - top, centre of the south band
     - key, tag, valid and CONTROL.ENABLE captured at the pins, or an
       operation placed in a free slot
   * - B1
     - 2
     - top, south band
     - group extraction, first broadcast hop (the outer slices register at
       the midpoint)
   * - B2
     - 3
     - top, south band at each slice
     - second hop
   * - S1
     - 4
     - slice
     - input registers and write registers, macro addresses driven
   * - S2
     - 5
     - slice
     - macros read or written, key copy held
   * - S3
     - 6
     - slice
     - masked compare into 50 match bits, rule words registered
   * - S4
     - 7
     - slice
     - rule terms, priority encoder, output registers
   * - R1
     - 8
     - top, north band
     - first return hop
   * - R2
     - 9
     - top, centre
     - second return hop, action addresses, enable of the lowest slice with
       a hit
   * - A1
     - 10
     - top, centre
     - the enabled action memory read or written
   * - A2
     - 11
     - top, centre
     - the word of the memory read, the lowest slice with a hit, its index
       and the hit registered
   * - O1
     - 12
     - top, centre of the north band
     - SEC-DED, action choice, output registers

The tag runs through a 12-stage line at the centre. The latency is 12 cycles
against the 16 allowed, which leaves four stages spare for timing closure.
Moving a stage changes this table, the interface and the testbench together.

Sizing parameter E
------------------

E is the number of entries per field in a group, and it is 10. It was chosen
within the allowed 6 to 10 by the trial synthesis (Synthesis trial of the
slice), which synthesized the slice once for each value. Each step of E adds
or removes one entry memory per slice and five match bits. It changes no port
width, only the range of COMMIT.MACRO and the value of INFO.E.

.. list-table::
   :header-rows: 1

   * - E
     - Entry columns
     - Memories per slice
     - SRAMs in the design
     - Match bits per slice
     - Read bits per slice
     - Cells per slice (trial synthesis)
   * - 6
     - 3 + 3
     - 9
     - 40
     - 30
     - 2,208
     - 5,797
   * - 7
     - 4 + 3
     - 10
     - 44
     - 35
     - 2,464
     - 5,966
   * - 8
     - 4 + 4
     - 11
     - 48
     - 40
     - 2,720
     - 6,412
   * - 9
     - 3 + 3 + 3
     - 12
     - 52
     - 45
     - 2,976
     - 7,008
   * - 10
     - 4 + 3 + 3
     - 13
     - 56
     - 50
     - 3,232
     - 7,781

No allowed E comes near the planned 21,000 cells per slice, because the slice
is mostly memory and its standard cells take 4 to 6% of its area. E = 10
comes nearest and is set. The planned size is corrected to the measured
counts at E = 10, which are 7,781 cells per slice (Synthesis trial of the
slice) and 8,501 at the top (Top placement at E = 10). Nothing is padded. The
netlist that the slice signed off with at release 1.0 has 7,727 cells and
1,273 registers, and the top's netlist has 8,559 cells. The planned size is
now 15,600 cells per slice and 17,200 at the top, twice those counts, in
place of the first estimate of 21,000 and 14,000.

Floorplan
---------

The block is a strip of 4:1 between the parser on its south long edge and
the next stage on its north long edge. The sizes below are derived for
E = 10 from the macros, the wire counts and the cell area of the synthesized
netlists (1,042 um\ :sup:`2` in the slice and 1,545 um\ :sup:`2` at the top,
with scan flops counted). The floorplan generator sizes the strip in two
steps. It first sizes the slices on the 4:1 strip at which the flat content
just fills the 52% start figure, and then takes the least 4:1 outline that
routed around those slices (Top floorplan at 4:1). It computes the same
quantities for every E from 6 to 10, with the cell area scaled by the read
bits.

.. list-table::
   :header-rows: 1

   * - E
     - Entry columns
     - Compare channels (um)
     - Rule channel (um)
     - Slice (um)
     - Slice utilization
     - Top (um)
     - Top counted flat
   * - 6
     - 3 + 3
     - 30.6
     - 25.2
     - 155.5 x 149.0
     - 63.5%
     - 769.0 x 192.2
     - 50.4%
   * - 7
     - 4 + 3
     - 34.8
     - 29.6
     - 164.2 x 194.4
     - 51.3%
     - 881.3 x 220.3
     - 41.8%
   * - 8
     - 4 + 4
     - 40.1
     - 32.9
     - 172.8 x 194.4
     - 53.6%
     - 881.3 x 220.3
     - 45.1%
   * - 9
     - 3 + 3 + 3
     - 17.2 and 14.9
     - 14.2
     - 179.3 x 149.0
     - 73.5%
     - 864.0 x 216.0
     - 50.5%
   * - 10
     - 4 + 3 + 3
     - 19.4 and 16.7
     - 16.6
     - 185.8 x 194.4
     - 58.9%
     - 881.3 x 220.3
     - 51.9%

Channel widths in this table are the generator's shares before the columns
are put on the site grid. Every top outline has an aspect of 4.00.

Slice
~~~~~

The slice is 185.76 x 194.40 um (36,112 um\ :sup:`2`). Its entry memories
stand in columns of at most four, and E = 10 gives three columns of 4, 3 and
3. Stacked memories stand 0.24 um apart, because with abutted memories the
router could not reach the write enable, 0.26 um under a memory's top edge,
without touching the memory above. A column of four is therefore
4 x 46.8 + 3 x 0.24 = 187.92 um tall.

From west to east the slice holds the first entry column (four memories, MY),
the first compare channel, the second entry column (R0), the rule channel,
the rule column (R0), the third entry column (MY) and the second compare
channel on the east edge. The first two entry columns face the first compare
channel. The three rule memories (140.4 um) stand at the north end of their
column and face the rule channel. The third entry column stands back to back
with the rule column and faces the second compare channel. The match bits
reach the rule channel on M5 and M6, over the second entry column or over
the third entry column and the rule column.

The height is the tallest column plus a band of rows on each long edge. The
south band (4.32 um) holds the request registers by the request pins, and the
north band (2.16 um) holds the response registers by the response pins, each
with the 2 um macro halo. Together they give 4.32 + 187.92 + 2.16 = 194.40 um,
a whole number of the 2.16 um groups of eight rows.

The width is set by the top, where the 4:1 strip at the 52% start figure
leaves each slice 185.76 um (see Top). The 13 memories take 20,229 um\ :sup:`2` and the
cells 1,042 um\ :sup:`2`, so the slice fills 58.9% of its outline, above its
own start figure of 53%. The four macro columns take 4 x 33.25 = 133.0 um and
leave 52.76 um for the three channels. Each channel needs half of the M3 and
M5 tracks for the wires that run along it (392 in a compare channel for key,
row, group and control, 314 in the rule channel with the 50 match bits),
room for the cells of the read bits that it receives (1,792 into the first
compare channel, 768 into the second and 672 into the rule channel), and at
least 18 um for a tap row and two halos. That comes to 21.3, 18.3 and
18.0 um, 57.6 um in all. The 52.76 um are shared in proportion, and on the
site grid the channels are 19.4, 16.8 and 16.6 um. The slice routes at these
widths without overflow or violation (Top floorplan at 4:1).

The floorplan check measures 60.1% on the placed slice, and sign-off counts
60.2% (Sign-off of acl_slice). The check holds the slice between 53% and
62% at placement, two points above the figure at which it routed clean.
Global routing ends with two overflowed edges
once M5 and M6, which carry both the supply straps and the match bits across
the columns, hold back 15% and 10% of their tracks (Slice first pass), and
the detailed router clears them.

Requests enter on the south edge, under the first compare channel and the
inner halves of its two entry columns, and results leave on the north edge
above the rule channel. The clock, reset and scan inputs are on the south
edge among the requests.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Column, west to east
     - x (um)
     - Width (um)
     - Contents
   * - west column
     - 0
     - 6.48
     - entry of the AXI4-Lite port, clk_core, clk_axi, resets and test ports
   * - slice 0
     - 6.480
     - 185.76
     - ``u_slice0``, R0
   * - plain channel
     - 192.240
     - 4.75
     - no cells
   * - slice 1
     - 196.992
     - 185.76
     - ``u_slice1``, R0
   * - centre
     - 382.752
     - 117.94
     - two action pairs, a column of rows between them, sensor, centre logic
   * - slice 2
     - 500.688
     - 185.76
     - ``u_slice2``, MY
   * - plain channel
     - 686.448
     - 4.75
     - no cells
   * - slice 3
     - 691.200
     - 185.76
     - ``u_slice3``, MY
   * - east column
     - 876.960
     - 4.32
     - entry of clk_sensor and rst_sensor_n, sensor_alarm

The mirrored slices are put on the routing track by the placer, which moves
them 0.024 um east of the positions above. Every slice stands at
y = 10.80 um.

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - Height (um)
     - Contents
   * - south band
     - 10.80
     - key spine, B2 registers, T1 and the extract selects at the centre,
       core reset synchronizer
   * - slices and centre
     - 194.40
     - as above
   * - north band
     - 15.12
     - R1 registers, result return, AXI4-Lite bus to the centre

The west column carries the 152 west-edge pins at half of the M3 and M5
tracks (6.25 um, rounded to the 0.432 um grid). The east column is two macro
halos, and a plain channel is two halos and its few wires. None of the three
holds rows.

The centre holds the four action memories as two facing pairs. In each pair
the west memory is mirrored (MY) and the east one is not (R0), and both sets
of pins face a shared channel of 11.66 um, which carries the 2 x 92 address,
data and read pins of the pair at half of the M3 and M5 tracks between two
halos. The pairs stand back to back with a 12.96 um column between them,
and the memories stand on the south band. The column keeps 8.96 um of rows
between the memories' halos: the top keeps row pieces down to 8 um, each
with a tap at both ends, where the slice drops those under 14 um. These rows
hold the B1 stage and the buffers of the nets that cross between the bands.

A band carries its wires lengthwise on half of the M2, M4 and M6 tracks
above four rows of registers (1.08 um), and is rounded up to the 2.16 um
grid. The south band carries the 141-wire request bus (key or row half,
group, macro and three controls) and the 84 extract selects of two slices,
225 wires that take 7.25 um. The north band carries two 12-wire response
buses and the 114 AXI4-Lite ports, 138 wires that take 4.4 um, but it is held
to at least 12.96 um, the least at which it routed. M7 runs north to south,
and no top-level signal runs lengthwise over a slice.

The strip is derived in two steps. The flat content (the contents of all
levels) is 4 x (20,229 + 1,042) + 14,124 + 1,545 = 100,755 um\ :sup:`2`, the
third term being the action memories and the sensor. At 52% and 4:1 it
would fill a strip 220.1 um high, which the 2.16 um grid brings to
872.64 x 218.16 um. With the pairs back to back at their halos (a centre of
109.30 um), the centre, end columns and channels take 129.60 um, and each
slice gets (872.64 - 129.60) / 4 = 185.76 um. That strip leaves no rows
between the pairs. The least outline that gives the column between the
pairs 12.96 um (8.96 um of rows) and the north band at least 12.96 um asks
for 4 x 185.76 + 129.60 - 4.32 + 12.96 = 881.28 um of width, which is
220.32 um of height at 4:1 on the grid, and 194,162 um\ :sup:`2`: the
outline of the die-area goal. The bands share the height that the slices
leave in proportion to their wires, and the south band is a whole number of
the 5.4 um supply strap pitch, which gives 10.80 + 194.40 + 15.12 =
220.32 um.

The south band is held to the strap pitch because the slices stand on it,
and their own 5.4 um straps must line up with the top's. With the slices at
y = 15.12 um, off the pitch, the top's M6 straps ran inside each slice's
edge band and their vias struck the cuts that the slice's view closes there,
which gave 649 cut violations on V5 and V6 (Top floorplan at 4:1).

The top's logic is kept in three areas. The centre units (bus engine, staging,
register file, sequencer, tag line, action store, resolve and sensor logic)
are fenced to the north half of the centre, by the result pins. The first
stage (the T1 registers) and the extract selects are fenced to the south band
at the centre and 21.6 um past its edges, by the key pins: held to the centre
alone, their cells piled up at the area's edges, where the key spine leaves
the centre, and global routing overflowed there. The B1 stage, which takes a
row half from the staging register in the north half or the key from T1 in the
south band, is fenced to the south half of the column between the pairs, so
that the nets between the bands cross through rows; left free, its select
gates went north by the staging register, and their nets to the south band ran
200 um beside the memories with no row for a buffer, which sign-off read at up
to 355 ps of slew against 320 ps (Top floorplan at 4:1). The group extraction
feeds only the B1 group registers and so joins the B1 stage's area. The
claimed row slot (``row_t1`` and ``half_t1``) is the exception among the T1
registers and is fenced with the write sequencer in the north of the centre,
because the claim is decided there from ``key_valid`` and the south band reads
it only a cycle later. Held to the south band, it sent ``key_valid`` north and
back, 665 um of wire for 17 um between pin and register (Speed grade trial at
0.8 ns). The core reset synchronizer and the inverters on its output sit in a
20 um box at the middle of the south band. Synthesis names only the registers
by unit, so a gate is assigned by what it feeds, and it joins an area when
every register, memory or port that it feeds lies there. Without the fences
the placer spread the centre units over the west half of the strip, with paths
of 1,000 to 1,700 um between them (Top floorplan at 4:1). The areas steer
global placement only, and they are released before the placement is
legalized. Kept, they closed their rows to every clock, repair and hold
buffer, since these belong to no area: the leaves of the centre's registers
stood 60 to 75 um away from them on the rows just outside, which gave 94.9 ps
of clock slew at the typical corner, and the displaced buffers filled the
north band at the centre's west corner (Top floorplan at 4:1, Clock slew).

Counted flat, the design fills 51.9% of the 194,162 um\ :sup:`2` outline at
the cell areas above, and 53.1% as the floorplan check measures it on the
placed top, against the 52% start figure. The die-area goal of at most
195,000 um\ :sup:`2` is met after fifteen attempts (Top floorplan at 4:1).
The first pass was 993.17 x 220.32 um (4.51:1) at 47.0%. The aspect is 4:1
by construction.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Position
   * - key_valid, key_data, key_tag
     - south
     - middle of the edge
   * - res_valid, res_hit, res_rule, res_action, res_tag
     - north
     - middle of the edge
   * - AXI4-Lite port
     - west
     - north end
   * - rst_core_n, rst_axi_n, scan_mode, scan_en, scan_in, scan_out
     - west
     - south end, above the clocks
   * - clk_core, clk_axi
     - west
     - south end, where the trunks start along the south band
   * - clk_sensor, rst_sensor_n, sensor_alarm
     - east
     - anywhere on the edge

The bus ports run to the bus engine in the north half of the centre, so they
sit at the north end of the west edge. Spread over the whole edge, their
wires filled the west column on their way to the north band (Top floorplan
at 4:1). The pin layers and exact positions are given in Usedom-ACL
integration notes, Outline and pins.

Since release 1.3 both levels keep the pins of release 1.2 exactly. A table
of each level's signal pins, generated from its release 1.2 layout, places
every pin fixed at its release 1.2 place together with the floorplan, and the
pin placer moves none of them. Left to the pin placer, a rebuilt level got
many of its pins in other places, which would change the abstract that the
chip has placed. Release 2.0 places its pins from the same tables. Its
sign-off holds the top's ports, pins, pin order and outline to release 1.3,
and the slice's ports and outline only, so that a slice pin may move where a
path needs it (see Release 2.0).

Sensor
~~~~~~

The sensor stands above the east action pair, at (470.448, 185.408) um, with
its 6 um halo at the centre's east edge. Its centre lies 41.8 um east of the
middle of the strip, within the tenth of the strip's length that the
floorplan check allows, between the two inner slices.
Standing at the east edge of the centre, it leaves the north half of the
centre one block of rows for the logic between the result pins and the
memories. The halo holds no cells. Its LEF obstructs M1 to M5 over the whole
box. No signal crosses it below M6, and no grid metal of the top lies on M1
to M6 above it. Its inputs (CLK, EN, TRIM, SEL) are on its west edge and its
outputs (TEMP, VOLT, VALID) on its east edge, all within 3.5 um of its north
edge, towards the sensor-domain logic in the north half of the centre. The
signal pins lie on M6 tracks (offset 0.016 um, pitch 0.064 um from the die
origin) because the sensor's origin is placed on a multiple of 0.064 um in
y.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port edge
     - func
     - shift
     - Relation
   * - ``clk_core``
     - west
     - 0.8 ns
     - 10 ns
     -
   * - ``clk_axi``
     - west
     - 1.6 ns
     - 10 ns
     - from the source of clk_core, rising with every other clk_core edge
   * - ``clk_sensor``
     - east
     - 8.0 ns
     - 10 ns
     - asynchronous

clk_core and clk_axi arrive on ports of their own. The constraints define
both at their ports with their first rising edge at time zero, not clk_axi
as a clock generated from clk_core, because the chip delivers them from one
source with aligned edges. Paths between the two domains are ordinary timed
paths of 0.8 ns at worst. In shift mode both run at 10 ns from one source.

Each clock tree is built after placement by the tree builder, from SLVT
buffers (BUFx4f to BUFx16f). Negative latencies set on the memory and
sensor clock pins beforehand are built into the tree as skew, and the
constraints are then read again against the built tree before setup and
hold are repaired. Port budgets count from the mean clock arrival at the
port registers and are not charged with the insertion delay. The reference
and the launching or capturing register are derated apart, with no common
path credit, which costs a port path about 50 ps of setup at SS and 37 ps of
hold at FF (see Release 2.0). Sign-off checks the spread of the port
registers around that mean (port skew).

Inside the slice the tree runs from the clock pin on the south edge, and the
memories are clocked 40 ps before the registers. A first tree that clocked
them with the registers left their address and enable pins 13 ps of hold at
the fast corner before repair, against the 50 ps that they ask, while the
paths into those pins had 188 ps of setup to spare. With the early clock the
hold at those pins rose to 25 ps before repair, and no hold buffer stands at
a memory's address or enable (Slice first pass). SLVT buffers in place of
RVT took the slice's tree from 277 to 326 ps to 178 to 236 ps, and its hold
buffers at the tree from 658 to 336. The routed slice has a latency of
201 ps at SS, against 289 ps in its first pass, a skew of 19 ps and a port
skew of 9.9 ps (Sign-off of acl_slice). The slice's Liberty views are
written from its routed database with propagated clocks, so their arcs
carry this latency, and the clock pin's max_clock_tree_path arc states it.
Global routing of the slice repairs setup only, because hold repair on the
global route's estimate added some 240 hold buffers.

At the top, clk_core and clk_axi enter at the south end of the west edge,
and each tree is built from its pin with its skew bounded to 40 ps. The
slices are balanced by the insertion that their views state, the action
memories are clocked 40 ps early by the same step as the slice's memories,
and the sensor's CLK pin is asked 500 ps early (see below). The floorplan's
areas are released before the tree is built, so that its buffers stand next
to what they drive (see Top). Hold repair may add buffers up to 40% of the
cell count, twice its default, and before routing it mends only the ends
that miss hold and pads none that meet it. The routed ECO mends hold to
5 ps on the level's own extraction where it is missed (see Release 1.3).
The derates of a tree about 500 ps deep still take some 25 ps of hold margin
at the key, tag and bus inputs, whose budgets count from the mean arrival
with a minimum input delay of 0.

Each gated action memory is a tap of its own, with the gate in front of it
and no other load. The memory's clock pin keeps its 40 ps of early latency,
which the tree builder builds in through the gate, so the memory keeps the
early arrival that its 50 ps input hold needs. Late by the gate's delay, it
would miss hold on its address, enable and data pins at FF. The memory
timing check reads the routed top on its own extraction, and found the
memories clocked 33 to 38 ps before the mean of the core registers at SS and
about 20 ps before it at FF.
The enable of every memory and word gate is timed against the gate's clock
as a clock-gating check, setup at SS and hold at FF, by sign-off and by the
memory timing check. An enable that reached the gate's latch after the edge
would read the wrong memory or write at the wrong index. The same check
reads the hold at every memory input and counts the hold buffers on their
nets.

The clk_axi tree serves only the bus engine and the staging register and is
timed against the core tree. Its root can be delayed by cells of the tree's
own buffer (BUFx4f, SLVT), as many as the measured gap at the tree needs:
one cell is inserted first to measure what a cell adds, and then the rest.
In the last build the tree of clk_axi came out 12 ps after clk_core's at the
tree (552 against 539 ps, slow corner), so no cell was added, and sign-off
reads the two within 1 ps (485 against 486 ps). The first pass used a
chain of RVT hold-buffer cells, which was matched at SS only and does not
track the SLVT tree across corners.

.. list-table::
   :header-rows: 1

   * - Top, SS
     - First pass
     - Release 1.0
     - Last build
   * - clk_core, mean arrival at the top's registers, at the tree
     - 834 ps
     - 624 ps
     - 539 ps
   * - the same, by sign-off
     - 834 ps
     - 567 ps
     - 486 ps
   * - T1 and O1 registers, spread at the tree
     -
     - 595 to 634 ps and 601 to 662 ps
     - 536 to 544 ps and 536 to 540 ps
   * - slice clock pins, mean arrival
     -
     - 394 ps
     - 340 ps
   * - action memories, mean arrival
     -
     - 610 ps
     - 499 ps
   * - clock slew at the register pins, typical
     - 32.3 ps
     - 94.9 ps
     - 30.8 ps
   * - hold buffers at the tree, at global routing, at the ECO
     - 2,826, 2,719, 0
     - 2,203, 1,836, about 0
     - 460, 571, 120
   * - hold buffers in the routed netlist
     - 5,545
     - 4,034
     - 1,153

The first-pass figures are those of its sign-off run (Top first pass), and
the others come from the clock report of the tree stage and from sign-off
in the release build and in the last build (Sign-off of usedom_acl and flat
timing).

The release tree's slew of 94.9 ps had its cause in the floorplan's areas,
which kept the leaf buffers of the centre's registers 60 to 75 um away from
them (Top floorplan at 4:1, Clock slew). With the areas released, the
stock tree meets the 60 ps at the typical corner, and T1 and O1 each lie
within 8 ps at the tree, with port skew of 7.6 ps at sign-off.

The trees are the tree builder's, not a designed structure. A designed tree
was tried, with twin trunks for clk_core and clk_axi along the south band
and taps balanced by pads. It was not finished: built with the tree
builder's ``-clk_nets``, the branches behind clock gates got no balance, and
the gated trees came out 150 to 300 ps late. It has no run record. The aim
of about half the first pass's insertion and a tenth of its hold buffers is
met in part: the insertion fell by 42% and the hold buffers by 79%. The
slices bound the insertion: their pins are reached at about 340 ps through
ten BUFx12f stages along the strip, and their own tree adds about 200 ps.

clk_sensor enters on the east edge and feeds the sensor domain beside the
sensor. The tree builder is asked to clock the sensor's CLK pin 500 ps
before those registers, and on the release layouts it arrives about 113 ps
before them at FF (110 ps against 223 to 256 ps at the strip), which moves
part of the 0.3 ns hold of EN, TRIM and SEL into the 8 ns period instead of
hold buffers. The codes may launch at CLK itself, so the early clock asks
for hold delay on the code paths instead: the hold buffers of release 2.2.1
(Release 2.2.1).

Timing exceptions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Level and mode
     - Reason
   * - maximum delay of one period (0.8 ns in func, 10 ns in shift) from each
       reset pin to the asynchronous pins, no hold check
     - top, both modes
     - the pin has no clock, and the second asynchronous stage removes
       metastability
   * - maximum delay of one period (0.8 ns in func, 10 ns in shift) each way
       between clk_core and clk_sensor, no hold check
     - top, both modes
     - the crossings are four-phase handshakes with two-flop synchronizers,
       and the bound lets held data settle well within two sensor cycles
   * - no setup check from ``scan_in`` or to ``scan_out``
     - top, func
     - ``scan_en`` is held at 0, which deselects every scan input, and
       ``scan_out`` is undefined, so the chains are timed in shift mode only

The memories' write-data pins carry no exception and are timed as
ordinary paths in both modes (see Loads). The layout flow's own
constraints also hold the paths from ``scan_en`` and the scan inputs to one
shift period, whichever clock they are timed against, because the strip
cannot meet a core period from its west edge. The functional and shift
constraints that sign-off reads do not carry this bound.

Resets
------

Each of rst_core_n, rst_axi_n and rst_sensor_n enters the reset synchronizer
(``acl_reset_sync``) of its domain. The synchronizer has two stages of the
kit's flop with asynchronous reset and set (DFFASRHQNx1) followed by three
plain flops. The pin resets the first stage and sets the second, which
drives from its inverted output, so both give 0 at once and no inverter sits
between them. The three plain stages make the assertion synchronous as well.
The domain's registers take the fifth stage's output as a synchronous reset,
and an assertion in mid-cycle could otherwise corrupt AXI control registers
or macro write controls. The domain reset therefore follows the pin at the
third clock edge after it falls and is released at the fifth edge after it
rises. The minimum pin lengths and the power-up order (rst_core_n released
only after rst_sensor_n has been low for its minimum length) are given in
Usedom-ACL interface, Clocks and resets.

The core synchronizer sits in a 20 um box at the middle of the south band,
with the inverters that synthesis puts on its output, so that the reset
reaches all four slices within a cycle. Left free, those inverters were
placed by the north band, and the reset to slice 0 ran north and back. The slice receives
rst_core_n already synchronized. Valid bits, configuration, counters,
sequencers and handshakes are reset, and datapath registers are not. In
shift mode a multiplexer in each synchronizer, selected by ``scan_mode``,
passes the pin, and each domain reset follows its pin during test.

The AXI engine registers the core domain reset on clk_axi before it gates
the readies and valids of the port. The core reset can change on a clk_core
edge between two clk_axi edges, which would leave one core cycle to reach the
AXI outputs against their 0.8 ns output delay. The engine therefore registers
an early view of the core reset, the AND of the synchronizer's third and
fourth stages, which falls two core edges before the domain reset takes
effect and rises one edge before it ends. The port so closes before the
reset and opens after it, and never takes a transfer while the core domain
is in reset. The engine holds any transfer that it has taken, shows no ready or
valid while the core is in reset, and serves the transfer once the core is
back. The register file ignores requests during the reset. The access of
such a transfer is either performed before the reset, which clears its
effect, or performed after it.

Sensor interface
----------------

The sensor domain holds the registers that drive EN, TRIM and SEL, the sample
registers loaded at VALID, the alarm comparison and the sensor_alarm
register. SENSOR_CONTROL and SENSOR_THRESHOLD are held in the core domain
with the other configuration. Settings go to the sensor domain and samples
come back by two four-phase handshakes with two-flop synchronizers, as
Usedom-ACL interface, Sensor describes. A core reset starts one settings
transfer whatever the loaded flag says, and an AXI reset leaves the settings
alone. A sensor reset clears the loaded flag, and the core side then sends
the held settings again.

After a core reset the first settings transfer waits until the core side
has counted four edges of the sensor clock. A request cut by the core reset
can still be high in the sensor side's synchronizer, and its acknowledge can
still be on its way back. A new request raised before that acknowledge is
seen would be taken as answered, so that the sensor side keeps settings
other than those that the core side believes it has sent. The four edges let
the cut request leave the synchronizer and its acknowledge reach the core
first, at any sensor clock and any reset length. Up to release 2.1 the wait
was 31 clk_core cycles, which is too short for a slow sensor clock (see
Release 2.2).

The sensor's behavioural model, a module ``tvsensor`` among the testbench
files, stands in for the black box in every simulation, and no port stub of
the sensor is compiled with the RTL. A stub among the RTL files had been
elaborated in place of the model by the sign-off bench, and the sensor never
sampled there.

.. list-table::
   :header-rows: 1

   * - View
     - Operating condition
     - CLK to TEMP, VOLT, VALID
     - Output slew at 1 fF and 46 fF
   * - slow
     - PVT_0P63V_100C (SS, 0.63 V, 100 C)
     - 1.2 ns
     - 0.021 ns, 0.172 ns
   * - typical
     - PVT_0P7V_25C (TT, 0.70 V, 25 C)
     - 0.6 ns
     - 0.014 ns, 0.108 ns
   * - fast
     - PVT_0P77V_0C (FF, 0.77 V, 0 C)
     - 0 ns
     - 0.010 ns, 0.075 ns

The sensor's specification gives only the latest launch delay, 1.2 ns after
CLK, and no earliest, so TEMP, VOLT and VALID are captured for any launch
from 0 to 1.2 ns after CLK. The slow view carries the latest delay and the
fast view the earliest, 0 ns, and the typical view takes the middle of the
range. A view holds one delay an arc, so sign-off times hold at FF against
the earliest launch and setup at SS against the latest. The project's own
sensor timing check times the codes at SS and FF in both modes with each
arc from CLK set to the earliest launch for hold and the latest for setup,
so hold at SS, where the skew between the sensor's clock pin and the
registers is largest, is timed against a launch at CLK too. The delays do not depend on load up to the 46 fF limit, and the
output slews are close to those of the kit's BUFx4 at each corner. All three
views ask 0.8 ns setup and 0.3 ns hold on EN, TRIM and SEL against the rising
edge of CLK, give 0.5 fF on each input and 1 fF on CLK, and state the
sensor's 1.5 mW as its leakage power (1,500 uW). The operating conditions
carry the names of the kit's cell libraries, which lets the sign-off command
and OpenROAD match each view to its corner.

Scan
----

All flops are scan flops except those listed below. The sixteen chains of
Usedom-ACL interface, Test each stay in one clock domain. Each slice stitches
its two chains inside itself (637 and 636 flops), and the top threads them to
its scan ports together with its own eight (six on clk_core, five of 361
flops and one of 360, then 365 on clk_axi and 90 on clk_sensor). Flops are
replaced by their scan versions after the floorplan, and chains are stitched
by location after the first global placement. Each chain of the top starts
and ends by the west-edge scan pins. ``scan_en`` is buffered as a tree, and
it opens every clock gate in shift, so the gated word register of the
action store shifts like any other.

.. list-table::
   :header-rows: 1

   * - Not scanned
     - Count
     - Reason
   * - first two stages of each reset synchronizer
     - 6
     - the kit's only flop with asynchronous reset has no scan version
   * - spare flops
     - 128
     - their data input is tied and nothing reads them (24 in each slice,
       32 at the top)
   * - memories and sensor
     - 57
     - black boxes

The scan shift simulation shifts through all sixteen chains and lists the
flops off them, 134 at the top counted flat: the six synchronizer stages and
the 128 spare flops. ALARM_SEEN, which release 1.2 held in a spare flop off
the chains, is an ordinary scan flop (SDFHx1) on a chain of the top's core
domain since release 1.3. The scan check exempts only the synchronizer
stages and the spare flops. The top's core domain gains that flop and the
four A1 enables of the word gates, so its six chains hold 2,165 flops where
release 1.2 had 2,160. The slice's chains are those of release 1.1. The
RTL of release 2.0 changes the number of flops in the top's core and AXI
domains (see Release 2.0), and the lengths of the top's chains are given in
the Release 2.0 record.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Rails
     - Straps
     - Supply pins
   * - slice
     - M1 and M2, following the rows
     - M5 and M6, over rows and memories alike
     - M6
   * - top
     - M1 and M2, following the rows
     - M5, M6 and M7, with M7 joined to the slices' M6 pins, and a mesh of
       M8 and M9
     - M9
   * - sensor
     -
     - a pair of its own on M8, joined to the M9 mesh
     - M7

The memories' M4 supply bars meet the M5 straps that cross them. The
sensor's M8 pair comes straight down to its M7 pins, clear of the core straps
below M8, so nothing crosses its M6 signal pins.

The static drop limit of 2.5% per rail at SS (15.75 mV at 0.63 V) is shared
as 1.0% (6.3 mV) inside the slice, measured from its M6 pins, and 1.5%
(9.45 mV) in the top's grid, measured from its M9 pins. The sensor's pins are
held to 1% (6.3 mV) from the M9 pins. The sensor draws 1.5 mW, or 2.4 mA at
0.63 V, so the path from the M9 pins to each of its pins may have at most
2.6 ohm, and its own strap pair keeps it short.

.. list-table::
   :header-rows: 1

   * - Load for IR analysis
     - Each
     - Count at E = 10
     - Total
   * - 64x256 memory at full load
     - 2.5 mW
     - 52
     - 130 mW
   * - 2048x39 memory at full load
     - 3.75 mW
     - 4
     - 15 mW
   * - sensor
     - 1.5 mW
     - 1
     - 1.5 mW
   * - standard cells
     - from the power run on the routed design
     -
     -

The memories and the sensor draw 146.5 mW, or 233 mA at 0.63 V, of which
32.5 mW are in each slice. These loads are those of the 1.25 GHz grade, and
release 1.3 took 2 mW and 3 mW at 1.0 GHz. The chip is taken to feed the M9
mesh from a bump array at a pitch of 100 um for each rail, and the IR
analysis feeds the grid at the M9 pins.

A halo ends the rows, and with them the M1 and M2 rails, wherever it lies,
often some microns past a rail's last via stack. In release 1.2 two clock
leaf buffers on such a rail end, past the sensor's halo, took the top's drop
to 1.47% (Static drop of the top at the sensor's halo). Since release 1.3 the
top's grid carries every M2 rail that a macro or its halo cuts on to the
next M5 strap of its net, and joins it there with a copy of the net's via
stack. Where that strap lies over the macro, a short M5 strap pair is laid
in the halo and joined to the M6 straps that cross it. The grid mends 1,530
rail ends in this way. The tree builder and the legalizer do not see where a
rail is tapped, so after the clock tree every clock cell that stands wholly
past a rail's last via stack is moved back over it. The rail-end check fails
on a cut rail end without a via stack and on a clock cell on a stub.

Release 1.3 saves power mainly at the action memories. The Liberty view of
the 2048x39 memory charges its clock pin 1.345 pJ on every edge, whatever
its enables, which is 2.69 mW a memory at 1 GHz, so only a stopped clock
saves it. The gates described under Memories stop it in every cycle in
which a memory is neither read for the lowest slice with a hit nor written.
On the top bench's workload run (3,014 lookups in 14,033 core cycles, or
0.215 a cycle, every one a hit and 75.3% of them in several slices, and 51
action writes) this is estimated to save 10.2 mW. Most of the saving comes
from the cycles without a key, and reading the lowest slice alone adds about
0.6 mW to what gating on every hitting slice would give. The power that the
limits add to each memory (3.0 mW for an action memory and 2.0 mW for a
slice memory at 1.0 GHz, 3.75 and 2.5 mW at 1.25 GHz) does not depend on
activity and stays. The estimate and each level's power by class of cell
are in Power recovery of release 1.3. The measured power and drop
of release 1.2 are in Sign-off of acl_slice and Sign-off of usedom_acl and
flat timing, those of release 1.3 in the Release 1.3 record, and those of
release 2.0 in the Release 2.0 record.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a late
functional change can be made in metal only. They stand in islands of 27
cells (four plain flops, four NAND2, four NOR2, three AOI21, three OAI21,
four inverters, three buffers and a tie pair, all RVT), with every input
tied, and each island's flops on the clock of the registers around it. An
island is placed after global placement where the cells of the logic that
it serves lie thickest, clear of the macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Cells
   * - ``acl_slice``
     - match bits and AND terms, each in both halves of the slice, the
       priority tree and the write register
     - 162
   * - ``usedom_acl``
     - extractors, the key broadcast's first stage and both halves of its
       spine, resolve and return registers, the action store's ECC, the
       AXI port and the sensor interface
     - 216

This is about 1.4% and 1.7% of the levels' placed logic cells. The gates and
ties are kept from repair, and the flops are left to the tree builder, which
takes them as sinks. The floorplan check counts the islands and holds the
share to 1 to 2%. Release 1.2 used one spare cell in the slice and 19 at the
top for its two changes (Release 1.2 patch). Release 1.3 builds those changes
as ordinary logic and uses no spare cell, so every island of both levels is
free. Release 2.2 builds the new wait of the sensor interface from spare
cells at both tops (Release 2.2). Positions and mix of each island are in
Spare islands.

Release 1.2 patch
-----------------

Release 1.2 made its two changes (Usedom-ACL interface, Changes since
release 1.1) in the routing layers only. The start of each level was its
release 1.1 database, rebuilt from the release 1.1 tree in the repository's
history and held to the release's checksums. The patch was a flow stage of
its own in the release 1.2 tree. It moved pins of that database onto spare
cells, routed the touched nets again from scratch and wrote a flow variant,
whose final report, stream and extraction were taken as for a routed level.
No cell was added, removed, resized or moved.

.. list-table::
   :header-rows: 1

   * - Change
     - Logic
     - Spare cells used
   * - CR-1, GROUP_OFF, slice
     - a NOR2 of NOT s2_valid (the S2 register's QN) and bit 255 of rule
       macro E+2 takes the place of s2_valid at the AND2 with
       ``rst_core_n`` in front of the S3 valid register
     - one NOR2 of the terms_east island
   * - CR-2, ALARM_SEEN, top
     - the address decode of 0x08C with the sensor up, all four strobes,
       the new error term of the response, the clear, the flop and the read
       term of bit 2 of the response word
     - eleven gates and a buffer of the resolve island, six gates and a flop of
       the ecc island

The slice's register of GROUP_OFF was its own S3 valid register, which
stayed on its chain, so the rule terms and the priority tree remained
testable by scan. The RTL of each change was written as the spares built it,
so that equivalence proved the patched layout against the resynthesised
RTL, and the ALARM_SEEN register of the RTL held what the spare flop's D
input held. Where the first tap of NOT request_write (the register's own QN)
loaded the level's worst path (sign-off setup -0.067 ns), a copy from an
inverter with 1.7 ns to spare was taken through a spare buffer instead.

Release 1.3
-----------

Release 1.3 recovers power and area on a new base. Both levels are built
again from their RTL through the whole flow: synthesis, floorplan,
placement, clock tree, routing, the routed ECO, fill, the final report, the
stream and the level's own extraction. The base layers therefore change,
while the abstract of both levels stays that of release 1.2. Their ports,
pins, pin order and outline do not change (see Pins), and the top keeps its
bands, slice columns, action pairs and sensor site. Function and cycle
timing at the ports do not change either, and the testbenches are those of
release 1.2. The RTL changes only for the clock gates of the action memories
and their word registers (see Memories and Clocks). GROUP_OFF and
ALARM_SEEN, built from spare cells in release 1.2, are ordinary logic of the
new base.

Each level's frozen check in sign-off starts from the rebuilt release 1.2
layout and keeps its ports, pins, pin order and outline. The top places the
slice by its LEF, which the slice LEF check compares with release 1.2's.
Size, the set of pins and each pin's footprint at the outline must match.
Other differences (the blockages on each layer and the wire drawn with a pin
inside the outline) are listed, since a new base changes them. The top's
netlist is proved equal to its RTL by equivalence checking, which gave no
answer on the patched top of release 1.2.

The router's extraction spreads a wire's coupling along it, where sign-off's
hangs it at the far end of each piece, so it reads long coupled wires faster
than sign-off. On the release 1.2 layouts it was optimistic by up to 43.6 ps
of setup at SS and 25.8 ps of hold at FF at the top, and by 20.7 and 9.9 ps
in the slice. It read the slew of the worst coupled net of the top 98 ps too
low, 145 against 243 ps (Parasitics and port reference correlation, Release
1.2 layouts at SS and FF). The routed ECO therefore repairs on the level's
own extraction, which equals sign-off's. It runs in at most five rounds. A
round extracts the round's layout, repairs it on that extraction at the slow
and fast corners, legalizes only the cells that it added or resized, and
routes the changed nets again. The repair takes the design limits first,
then setup to a margin of 60 ps and hold to 5 ps where hold is missed. The
setup margin is the release's 50 ps target and 10 ps for the nets that a
round changes, and the hold margin stays at 5 ps because the ECO now reads
what sign-off reads. The ECO stops at a clean round and keeps, of the rounds
read, the one with the most setup slack that meets hold and every limit.

The top's flow constraints no longer hold every pin to 200 ps of slew, and
the routed ECO repairs long coupled wires on their true parasitics instead.
Its design repair works to the kit's 320 ps less a 20% margin (256 ps).
Because that repair sizes drivers but does not cut wires, every cell input
still over 256 ps and more than 50 um from its driver then gets a repeater
halfway along the wire. The rail ends at the macros' halos are mended in
the top's grid (see Power).

.. list-table::
   :header-rows: 1

   * - Target of release 1.3
     - Value
     - Release 1.2
   * - top placed cells
     - at most 15,500
     - 16,966
   * - hold buffers, top and slice
     - not above release 1.2's
     - 1,151 and 797
   * - top power on the workload run
     - at most 305 mW
     - 313.5 mW, with 3.0 mW that the limits add to each action memory
   * - slice power on the workload run
     - not above release 1.2's
     - 69.746 mW
   * - setup slack at SS, slice, top and flat
     - at least +50 ps
     - +89, +81 and +80 ps
   * - hold slack at FF, slice, top and flat, on the repaired parasitics
     - not negative
     - +12, +6 and +6 ps
   * - top static drop
     - at most 1.0%
     - 1.47%

The clock tree stays bounded by the slices (see Clocks), so its insertion and
the hold buffers are recorded and not targeted, and the slice budgets keep
the margins of release 1.1. The measured figures of release 1.3 are in the
Release 1.3 record.

Release 1.3 is now the rebuilt base. ``make release-1-3`` takes the release
1.3 tree from its commit (e6c820d) and builds both levels by its own rules in
a folder and environment of its own, at the thread count at which its
checksums were taken. Its pins come from the committed tables, so it needs
no earlier release. CI holds its ten layout and view files to the release's
checksums, and sign-off's frozen checks of release 2.0 start from that
build. Release 1.2 stays buildable with ``make release-1-2``, which takes
its tree from its commit (718da8a) with release 1.1 (1be12e6) beneath it,
and nothing in CI or sign-off depends on it.

Release 2.0
-----------

Release 2.0 is the 1.25 GHz speed grade, with clk_core at 0.8 ns and clk_axi
at 1.6 ns in functional mode. The port budgets of the key, the result and
the AXI4-Lite port and the one-period bounds of the timing exceptions scale
with the period (see Targets and Clocks). The sensor clock, the alarm's
budget, the shift clocks, the clock uncertainty, the 5% OCV, the corners and
the routing layers stay. Function, ports, the 12-cycle latency, one result
per cycle and the bus cycles at the ports do not change, and the locked
testbench runs unchanged at the new periods. Both levels are built again
from RTL through the whole flow, as in release 1.3. The top keeps release
1.3's ports, pins, pin order and outline, with its bands, slice columns,
action pairs and sensor site, and the slice keeps its outline and ports.
Release 1.3 remains the 1.0 GHz grade with its own figures.

The release 1.3 RTL placed at 0.8 ns with ideal clocks read -64 ps at the
top and -27 ps in the slice (Speed grade trial at 0.8 ns). The top's failing
paths fell into four classes, and each was mended in the RTL inside the same
cycles (commit bb9f305), so the pipeline table stands. The slice's RTL does
not change. Its worst path, from the match bits through the rule terms and
the priority tree to ``rsp_index``, was within 5% of the period before
timing repair, which the clock tree and the routed ECO close.

.. list-table::
   :header-rows: 1

   * - Change
     - Class of path at placement
     - Release 1.3 RTL
     - Release 2.0
   * - register select decoded in the bus engine
     - bus to core (an AXI read of a core register)
     - -0.004 ns
     - +0.058 ns
   * - group extraction between T1 and B1
     - broadcast B2 (extraction to the outer slices)
     - -0.064 ns
     - +0.149 ns
   * - action word chosen before A2
     - resolve and SEC-DED, and the ECC counters
     - -0.024 and -0.062 ns
     - +0.048 and +0.035 ns
   * - ``row_waiting`` in the write sequencer, row slot placed with it
     - key input (``key_valid`` to ``row_t1``)
     - -0.049 ns
     - +0.078 ns

The figures are the worst setup slack of each class at SS on the placed
top, before and after all four changes and the slice budgets below (Speed
grade trial at 0.8 ns, Paths by class).

The bus engine decodes each address that it takes (AWADDR at the write
address handshake, ARADDR at the read address handshake) in the clk_axi
domain into a one-hot register slot. There are 32 slots, one for each mapped
word (word addresses 0x00 to 0x0B and 0x10 to 0x23, function
``register_select`` of ``acl_pkg``), and an unmapped address selects none.
The register file in the core domain only ANDs and ORs its registers with
the select, and its write strobes are the select bits, so the crossing
carries the AND-OR alone. clk_axi has a port and a tree of its own, so every
crossing to clk_core carries the derate of both trees, about 50 ps at SS,
inside one 0.8 ns core period, and a stage added on the crossing would have
delayed the read response at the port. No access timing changes. A transfer
taken at core edge h still reaches the register file at edge h+3, where a
write takes effect and a read takes the register's word (Usedom-ACL
interface, AXI4-Lite port). No multicycle path or other exception is set on
the crossings, which stay ordinary timed paths.

The six group bits of each slice are extracted from the key between T1 and
B1 and registered at B1 (``group_b1``), so B2 carries only wire to the
slices. In release 1.3 the extraction spanned B1 to B2 over the whole way
from the centre to the outer slices, 207 um between the registers and
676 um of wire. At the ports the EXTRACT selects are now sampled at the
key's B1 edge instead of its B2 edge, which software that leaves 12 cycles
after a register write does not see (Usedom-ACL interface, Changes in
release 2.0).

At most one action memory is read in a slot, the lowest slice with a hit or
the target of an action operation. Its word is chosen before A2 by the A1
copy of the memory enables, with the winner's slice number and index beside
it, and one gated 39-bit A2 word register replaces the four of release 1.3
(see Memories). O1 then does only SEC-DED and the action choice. ECC
counting and ECC_LAST_INDEX do not change in function.

The write sequencer keeps a ``row_waiting`` register that holds whether a
row half waits for a slot, so the row claim into T1 is one gate behind
``key_valid``. ``row_t1`` and ``half_t1`` are placed with the sequencer in
the north of the centre (see Top, commit 0106011).

Port budgets count from the mean clock arrival at the port registers, so the
top's insertion cancels on a port path. What does not cancel is the derate
between that reference and the launching or capturing register, since the
two get no common path credit. It comes to about 50 ps of setup at SS and
37 ps of hold at FF. The insertion is not bounded, because a bound from the
result budget would run T1 and O1 ahead of their neighbours and cost the A2
to O1 stage and the hold from T1 to B1 more than it gains (Usedom-ACL design
review, row 48). T1 and O1 stay balanced with the top's other registers and
the slices, within the window of sign-off's clocks check (5% of the period,
or 30 ps on ASAP7). The insertion and the clock arrivals at the port
registers are recorded in the Release 2.0 record.

The slice's budgets are set from flat timing of the routed 0.8 ns layouts.
They count from the slice's own reference, the mean clock arrival at its
port registers, which lies one slice tree after its clock pin. An input's
maximum delay is its latest arrival at SS plus 80 ps in functional mode, and
3.0 ns in shift mode. An output's budget leaves 80 ps of the top's setup
margin. An input's minimum delay is its earliest arrival at FF less 30 ps,
the same in both modes, since hold does not depend on the period. It is
therefore positive where the top delivers late enough (+10 ps on
``req_data``, where release 1.3 had -30 ps and hold chains in front of the
S1 key register). The functional setup margin of 80 ps is release 1.1's
100 ps at 1.0 ns, the same share of the period, and the 500 ps of shift and
30 ps of hold stay. Every margin in the slice budgets report is positive
(Slice port budgets).

SLVT cells are used where a path needs them, and their share is held to at
most 32% of the cells at each level and flat. Placement repair gives an
input port its buffer back where setup repair has hung a gate on the port's
net, because every switching port needs a buffer between it and its logic
(``key_valid`` failed sign-off's port buffer check without it). The routed
ECO works on the level's own extraction as in release 1.3, in at most five
rounds with 60 ps of setup and 5 ps of hold margin. Global routing ends with
no overflow at both levels. The limits charge 2.5 mW for each 64x256 memory
and 3.75 mW for each 2048x39 memory in the power and drop figures, release
1.3's loads scaled with the clock (see Power).

Each level's frozen check starts from the rebuilt release 1.3 layout (see
Release 1.3). At the top it holds the ports, pins, pin order and outline. In
the slice it holds the ports and outline only, so that a slice pin may move
where a path needs it, and the slice LEF check compares the slice's LEF with
release 1.3's. The pins of both levels are still placed from the committed
tables (see Pins).

.. list-table::
   :header-rows: 1

   * - Target of release 2.0
     - Value
     - Release 1.3
   * - setup slack at SS, slice, top and flat
     - at least +20 ps
     - +56.7, +83.0 and +80 ps
   * - hold slack at FF, slice, top and flat
     - not negative
     - +5.7, +4.6 and +5 ps
   * - latency and throughput on the workload run
     - 12 cycles and 1.0 result per cycle
     - 12 cycles and one result per cycle at 1.0 GHz
   * - top power on the workload run
     - at most 390 mW
     - 302.7 mW
   * - slice power on the workload run
     - at most 90 mW
     - 69.72 mW
   * - top static drop
     - at most 1.25%
     - 0.77%
   * - slice static drop, sensor pins VDD and VSS
     - within 1.0% and 1%
     - 0.33%, 0.29 and 0.40%
   * - clock slew at the register pins, typical, slice and top
     - at most 60 ps
     - 23.8 and 27.0 ps
   * - SLVT share, slice, top and flat
     - at most 32%
     - 1.5, 14.0 and 4.3%
   * - top placed cells
     - at most 15,500
     - 14,447
   * - hold buffers, top and slice
     - recorded
     - 734 and 776
   * - insertion at SS and clock arrivals at the port registers, top
     - recorded
     - 509 ps insertion

The top's drop target is release 1.3's 1.0% scaled by the memory power.
Each bar that the locked limits set is at least as hard as at 1.0 GHz,
since the period is shorter and the uncertainty, derates, slew and drop
limits stay. That claim covers the locked bars only. Release 1.3's own
targets are not all scaled: 390 mW at 1.25 GHz is 312 mW per 1.0 GHz cycle
against release 1.3's 305 mW, the drop target rose, the setup target is
+20 ps where release 1.3 asked +50 ps, and hold buffers and insertion are
only recorded. The measured figures of release 2.0 are in the Release 2.0
record.

Release 2.1
-----------

Release 2.1 adds a third level, ``usedom_acl_2x2``, for a second switch chip
whose floorplan gives each pipeline's classifier a near-square slot of at
most 480 x 440 um and 200,000 um\ :sup:`2`. It places the release 2.0
netlist of ``usedom_acl`` and the release 2.0 slice as they stand, under the
same constraints, clocks, modes, port budgets, latency and testbench. The
parser stays on the south edge and the next stage on the north, AXI4-Lite,
the core clock, resets and test on the west, and the sensor clock and alarm
on the east. The strip and the slice do not change: their layouts are held
to the release 2.0 checksums (``runs/release_2_0_checksums.txt``), and the
derivative's flow files are its own or take the level as a parameter. A
derivative path is closed by its floorplan, placement and repair, never in
the RTL.

The outline is 450.144 x 437.4 um (196,893 um\ :sup:`2`). From south to
north it holds a 21.6 um south band, the south row of slices, a 10.8 um
middle band, the north row and a 16.2 um north band. Every band is a whole
number of the 5.4 um strap pitch, so both rows stand on the pitch of the
slices' own straps. The south band was first 10.8 um and then 16.2 um, and
grew to 21.6 um because the first global routes over-filled it where the
key reaches the south-west slice's requests (Derivative trial). From west to
east it holds a 7.224 um column for the west pins, the west slices, a
67.08 um centre column, the east slices and a 4.32 um east column. The only
plain gap, 1.652 um, lies between the pairs and the east slices. The
generator picks the narrowest west column, row column and gap that put a
whole M5 strap pair inside every halo that rows face, 0.3 um from the macro,
so that each rail that a halo cuts is carried on to a via stack, and places
the mirrored slices at an odd half track so that their pins stay on the M5
tracks.

.. list-table::
   :header-rows: 1

   * - Site
     - Slices
     - Orientation
     - Requests from, results into
   * - south-west
     - ``u_slice0``
     - MY
     - south band, middle band
   * - south-east
     - ``u_slice1``
     - R0
     - south band, middle band
   * - north-west
     - ``u_slice2``
     - MY
     - middle band, north band
   * - north-east
     - ``u_slice3``
     - R0
     - middle band, north band

Slices 0 and 1 form the south row because they share the south copy of the
first hop (``data_b1[127:0]`` and the other side-0 registers), and slices 2
and 3 the north row with the north copy. The slice's request and clock pins
lie in the west third of its south edge, so the west column is mirrored and
every request and clock pin faces the centre. No slice is flipped in y, so
requests enter every slice from the south and results leave it to the
north.

The centre column holds, from west to east, a 13.104 um column of rows over
its whole height and the two action pairs. Each pair is a memory at MY and
one at R0 with their pins towards an 11.664 um channel, 52.324 um in all.
The south pair (memories 0 and 1) stands on the south band. The sensor
stands above the middle band by the row column, its 6 um halo reaching 1 um
into the band, and the north pair (memories 2 and 3) stands on the sensor's
halo and reaches into the north band, 5 um below the die's edge, where the
grid's M5 straps beside the pair still run.

The macro script places by query and steers registers, with the gates
whose every load lies in the same area, into areas that global placement
keeps and that are released after it.

.. list-table::
   :header-rows: 1

   * - Area
     - Registers
   * - south band, under the centre and 43.2 um to each side
     - T1 with the claimed row slot, the extract selects and every slice's
       group extraction, the south row's first hop, the write sequencer
       but its action word and index
   * - south band, east of the key pins
     - the staging register, beside the multiplexer that reads it
   * - row column, from the south to the middle band
     - the north row's first hop, which halves the hop from the key pins to
       the north row
   * - row column, 60 um on each side of the middle band
     - the bus engine and the register file's response
   * - row column from the north pair up, and the north band west of it
     - resolve, the A2 word and index registers, the ECC counters and
       ECC_LAST_INDEX, and the output registers
   * - the middle band in the lane between the pairs (exclusive)
     - the core reset synchronizer with its inverters, about 100 um from
       the nearest slice's reset pin

The key pins stand over the centre of the south band and the result pins
over the row column at the north edge. The derivative keeps the strip's
ports and their order along each edge: the clock, test and reset pins stand
at the west end of the middle band, the bus pins at the west end of the
north band, re-spaced two tracks apart to fit it, and the sensor's clock,
reset and alarm at the east end of the middle band. The generator
``floorplan/derivative.py`` writes the outline, the sites and the pins from
the slice's LEF and the strip's pin table.

The clock enters at the west end of the middle band, and the tree builder
balances the four slices' clock pins, the centre's registers and the action
memories' gated taps with its skew bound of 40 ps, as on the strip. The
memories keep their early arrival and the sensor its early clock. The grid,
the sensor's strap pair, the rail ends and the scan chains are built by the
strip's scripts on the derivative's placement. The spare islands follow the
same rules, and the hand-off views are named ``usedom_acl_2x2``.

The targets of the derivative are the strip's release 2.0 bars at the
strip's corners: setup at least +20 ps at SS at the top and flat with the
slice, hold at FF not negative, power on the workload at most 390 mW, top
drop at most 1.25% and 1% at the sensor's pins, clock slew at most 60 ps,
SLVT at most 32% of cells, at most 15,500 placed cells, every margin of the
slice budgets positive against what the derivative delivers, and the slot's
width, height and area. Insertion, clock arrivals at the port registers,
hold buffers, wire length and flat utilization are recorded. The measured
figures are in the Release 2.1 record.

Release 2.2
-----------

Release 2.2 changes one function of the sensor interface, the wait before
the first settings transfer after a core reset, in the routing layers of
both tops. It is made on the release 2.0 strip and on the release 2.1
derivative, so a chip that has taken either base needs new metal masks only.
The slice is not touched and stays release 2.0's, file for file. The ports,
the register map, the periods, the latency and every other function stay as
in release 2.1, and the locked testbench applies as it stands.

Changes since release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 2.1 the first settings transfer after a core reset waited 31
clk_core cycles after the domain reset ended. The wait was meant to let a
request cut by the reset leave the sensor side's synchronizer, and its
acknowledge reach the core, before a new request is raised, but it was
counted in the wrong clock. The sensor side takes a cut request at the
first or second sensor edge after the cut, and the new request rises about
L + 33 core cycles after the cut, where L is the number of clk_core cycles
for which rst_core_n is held low. When two sensor periods are longer than
that, the new request can rise within the two core cycles before the
acknowledge of the cut request is seen. The core side then takes that
acknowledge for its own and drops the new request after about two core
cycles, which a slow sensor clock does not sample. The sensor keeps the
settings that it held before the reset, while SENSOR_CONTROL shows the new
ones.

With the shortest core reset (8 cycles) this fault needs a sensor clock
below about 65 MHz at 0.8 ns (releases 2.0 and 2.1) or below about 52 MHz at
1.0 ns (release 1.3). A longer reset lowers the bound, to about 19 MHz at
0.8 ns with a 100-cycle reset. These are estimates from the cycle counts
above. Each chip chooses its own sensor clock and reset length, and the two
clocks are asynchronous, so the wait is now counted in sensor clock edges.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Function
   * - ``u_sensor_side.u_tick``
     - clk_sensor
     - inverts at every sensor clock edge and is cleared by the sensor domain
       reset, its QN is ``tick_n``
   * - ``u_sensor_core.u_tick_sync``, two stages
     - clk_core
     - synchronizes ``tick_n``
   * - ``u_sensor_core.u_tick_seen``
     - clk_core
     - holds the synchronized value of the cycle before, so that each change
       shows as one edge
   * - ``u_sensor_core.guard``, five bits
     - clk_core
     - cleared by the core reset, counts the edges and stops at 31

The guard registers that counted 31 core cycles now count edges, with an
increment enable on all five bits. The first settings transfer after a core
reset starts once the count has reached four, and the start's other
conditions stay as before (no request up, the acknowledge low, and settings
written since the last transfer or not loaded on the sensor side). Four
edges cover a cut request leaving the sensor side's synchronizer, its
acknowledge and the synchronization of that acknowledge back to the core.
Four also keeps the locked testbench's window after a core reset, which
holds the sensor pins for 31 core cycles plus one sensor period and wants the
new settings within 31 core cycles plus 16 sensor cycles (about 3 to 12 edges
at 125 MHz). The wait holds for any sensor clock from 10 to 125 MHz, with
clk_core at 0.8 ns or 1.0 ns, and for any core reset length (Usedom-ACL
interface, Sensor). The toggle is held by the sensor domain reset, so the
count advances only while the sensor domain is out of reset. With the
sensor clock stopped no transfer starts after a core reset, since none could
end, and settings written in the meantime are sent once the clock runs.

The toggle must be clocked from an ungated leaf of clk_sensor, on the branch
of the synchronizer and handshake registers. Behind the settings clock gate
it would change only when a transfer is taken, so no transfer would start
after a core reset, and behind the sample clock gate only at VALID, which
never comes while EN is 0 after power-up. It must not join the branch to the
sensor's CLK pin either, because the added wire would delay CLK, whose hold
at FF on EN, TRIM and SEL keeps only 18 to 22 ps on the strip and 21 to
43 ps on the derivative. The new crossing from ``tick_n`` into the core
domain is covered by the existing bounds between clk_core and clk_sensor
(see Timing exceptions). The synchronizer and change detector take no
reset. Under the power-up order of Usedom-ACL interface, Clocks and resets,
they hold defined values before the core reset ends.

Patch
~~~~~

Each top starts from its released routed database, rebuilt from committed
files and held to its release's checksums, the strip to release 2.0's and
the derivative to release 2.1's. A database carried over from another build
is never used. As in the Release 1.2 patch, the patch moves pins of that
database onto spare cells and routes the touched nets again, and no cell is
added, removed, moved or resized. The RTL change is written as the spare
cells build it (DFFHQNx1 flops without reset, NAND2, NOR2, AOI21, OAI21,
INV and BUF), so that equivalence proves each patched top against the
resynthesised RTL.

The four new flops take the four flops of the island beside the sensor logic
at each top. No island has a flop on clk_sensor (Spare islands), so the
toggle is a clk_core spare whose clock pin is moved in metal onto a leaf of
clk_sensor; the clocks check passed without a spare buffer in front of it.
The count reuses the five guard registers. Its increment enable takes three
gates, because only guard[0] and its carry need a new term, and the decode
of a count of at least four two more, so the change takes 9 of the island's
21 gates. If the islands can't
build the change within the clock, slew and timing bars, the islands tried,
the cell count and the failing path are recorded, and the change is made on
a new base of both tops, signed off as a whole, with the reason stated.

The reference model in Python works on register values and transactions
and has no notion of the wait, so it does not change.

The spare cells used, their islands, the pins moved, the clk_sensor net and
leaf that the toggle joins and the masks touched at each top are given in
the run record Release 2.2 patch (Spare cells used, Sensor clock leaf and
Masks).

Each patched top has a frozen check against its own start, which keeps the
base layers, the pins, the pin order and the outline, and equivalence of its
routed netlist with the resynthesised RTL. Flat timing with the slice runs in
both modes at SS and FF, the sensor interface timing is checked at FF in
both modes, and the clocks check covers the moved clock pin. The new flops
have no scan version and stay off the chains, so the scan shift simulation
runs through the sixteen chains with them listed, and their cost to the
stuck-at coverage is recorded (Release 2.2 patch, Scan). The four-state
check after reset is run on the new RTL, because the spare flops have no
reset pin. The sensor bench described under Verification covers the fault
on the old and the new RTL.

.. list-table::
   :header-rows: 1

   * - Target of release 2.2, at each patched top
     - Value
   * - release 2.0 and 2.1 targets of that top
     - still met
   * - setup slack at SS, top and flat
     - at least +20 ps
   * - hold slack at FF, top and flat
     - not negative
   * - frozen check against the rebuilt start
     - passed, no cell added, removed, moved or resized
   * - slice budget margins
     - every margin positive
   * - sensor bench on the new RTL
     - passes at every clock pair

The targets hold at the release 2.0 corners and bars. Releases 1.3, 2.0 and
2.1 stay buildable from their commits. The measured figures of release 2.2
are in the run record Release 2.2 patch.

Release 2.2.1
-------------

Release 2.2.1 mends the capture of the sensor's codes on both release 2.2
tops. The sensor's figures give TEMP, VOLT and VALID only a latest launch,
1.2 ns after CLK (Sensor interface), and up to release 2.2 the fast view
launched them at 0.2 ns, a figure that the sensor does not promise. The
sensor's CLK pin is clocked about 113 ps before the registers that take the
codes (Clocks), and hold at those registers was met only for the assumed
0.2 ns. With a launch at CLK itself, 25 endpoints of each top missed hold:
the twelve latest_temp and ten latest_volt registers, fresh, the alarm
register and the enable of the latest-sample clock gate, by up to 0.137 ns
at FF and 0.214 ns at SS on the strip and 0.140 and 0.216 ns on the
derivative (Release 2.2.1 record). A sensor whose codes change that early
after CLK would have the latest sample taken while it changes, fresh set
and cleared so that SENSOR_CODES runs a conversion behind, and the alarm
decided on a changing TEMP.

Changes since release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The fast view launches the codes at 0 ns and the typical view at 0.6 ns,
and hold buffers on the code and VALID paths of both tops meet hold for any
launch from 0 to 1.2 ns at SS and FF. The RTL, the ports, the register map,
the periods, the latency and every function stay as in release 2.2, and the
locked testbench applies as it stands. The slice is not touched and stays
release 2.0's, file for file.

The mend needs delay on 25 paths of each top: about 0.14 ns at FF and
0.21 ns at SS on each, which the router's hold repair builds from 96 to 99
buffers. A change in metal only was weighed first and cannot build it:

* Spare cells: the island beside the sensor logic has 12 free gates after
  release 2.2, three of them BUFx2 of about 13 to 15 ps each at FF (the
  kit's Liberty at light load), and the other islands stand 20 um (strip)
  to 100 um (derivative) and more away. The eight islands of a top hold 24
  spare buffers and 187 free cells in all, against the 96 to 99 buffers
  that the repair needs.
* Clock pins moved in metal: the capture registers hang on leaves at 223 to
  256 ps at FF and the sensor's CLK at 110 ps. Moving the sensor's CLK onto
  their leaf takes away the skew of about 113 ps but leaves about -21 ps at
  FF from the registers' hold time and the hold uncertainty, and it takes
  the same 113 ps from the 18 to 22 ps of hold that EN, TRIM and SEL keep
  against the sensor's 0.3 ns, so both directions then need delay.
* The sensor on the falling edge of clk_sensor, through one spare inverter
  in front of its CLK, would give the codes and the settings half a period
  of hold each. It changes the RTL's clock of the sensor, and the locked
  testbench's alarm_seen run then fails (no write of SENSOR_STATUS met the
  last sample of an alarm, since its stimulus follows the sensor's
  conversions at the rising edge), so it was not taken.

The hold buffers are new cells, so each top is changed by a routed ECO on
its release 2.2 database, rebuilt from committed files and held to release
2.2's checksums. Only the new cells are placed and legalized; every cell of
the start keeps its place, the clock tree is untouched, and the logic
differs only by buffers. A chip that has taken a release 2.0, 2.1 or 2.2
base takes new base masks with the metal masks that the comparison lists
(Usedom-ACL integration notes, Release 2.2.1).

Each top has a frozen check against its release 2.2 layout that keeps the
logic (buffers aside), the placement, the clock tree, the pins, the pin
order and the outline, and equivalence of its routed netlist with the
resynthesised RTL. Flat timing with the slice, the sensor timing check, the
scan shift through the sixteen chains and the drop at the sensor's pins run
again on the new layouts.

Release 1.3, the 1.0 GHz grade, is built from its own commit with the views
of that commit. Its capture of TEMP, VOLT and VALID is timed against a
launch of 0.2 ns at FF and 1.2 ns at SS, as those views give it, and is not
mended (Usedom-ACL integration notes, Release 2.2.1).

.. list-table::
   :header-rows: 1

   * - Target of release 2.2.1, at each top
     - Value
   * - hold at the sensor's code and VALID pins for a launch at 0 ns, SS and
       FF, both modes, top and flat
     - not negative
   * - release 2.0, 2.1 and 2.2 targets of that top
     - still met
   * - frozen check against the rebuilt release 2.2 layout
     - passed: only buffers added, no start cell moved or removed, clock
       tree, pins, pin order and outline kept

The targets hold at the release 2.0 corners and bars. Releases 1.3, 2.0,
2.1 and 2.2 stay buildable from their commits. The measured figures are in
the run record Release 2.2.1 record.

Targets
-------

Measured results, each with the run that gave it, are kept in the table of
the repository's README and in the run records.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - clk_core
     - 1.25 GHz (release 1.3: 1.0 GHz)
   * - clk_axi
     - 625 MHz, from the source of clk_core and synchronous to it (release
       1.3: 500 MHz)
   * - clk_sensor
     - 125 MHz, asynchronous
   * - scan shift
     - 100 MHz on each clock
   * - timing corners
     - SS, 0.63 V, 100 C with 5% OCV, and hold also at FF
   * - clock uncertainty
     - setup 30 ps, hold 8 ps
   * - key input delay
     - 320 ps (release 1.3: 400 ps)
   * - result output delay
     - 360 ps (release 1.3: 450 ps)
   * - AXI4-Lite input and output delay
     - 0.8 ns (release 1.3: 1.0 ns)
   * - alarm output delay
     - 4 ns
   * - latency
     - fixed, at most 16 cycles (12 by design)
   * - throughput
     - one key per cycle
   * - utilization at start
     - 53% in the slice, 52% at the top counted flat
   * - plain channels between slices
     - at most 12 um
   * - routing layers
     - slice M1 to M6, top M1 to M7, M8 and M9 for power
   * - SLVT share
     - at most 32% of cells
   * - static IR drop
     - 2.5% per rail (1.0% slice, 1.5% top), 1% at the sensor's pins
   * - sensor interface timing
     - met against its Liberty views in each mode
   * - planned size
     - 15,600 cells per slice and 17,200 at the top, twice the counts
       synthesized at E = 10 (first estimate 21,000 and 14,000)

Verification
------------

The RTL was declared frozen at commit c519b88, once both levels had reached
GDS and coverage stood at 100% of lines and branches, and a later change to
the RTL was to be made as an ECO with its own sign-off configuration. One
change has been made since, in the RTL itself and not as an ECO patch. The
slice lost its unused response valid (commit 10e5a95). The slice's sign-off
run was repeated on it. The two change requests of release 1.2 changed the
RTL again (commit 6fd199f), and reached the layouts as a metal-only patch
(Release 1.2 patch), which equivalence proved against the resynthesised
RTL. Release 1.3 changed the RTL for the action memories' clock gates
(commit efd8877) and rebuilds both levels from it (Release 1.3). Function at
the ports does not change, and on that RTL sign-off proved the mutant that
holds ``enable_a1`` at 1 equivalent, since a word register that loads in
every cycle changes no output. Release 2.0 changes the RTL for the speed
grade inside the same cycles (commit bb9f305, see Release 2.0), and function
at the ports does not change either. Release 2.2 changes the RTL of the
sensor interface's wait after a core reset and reaches both tops as a
metal-only patch (Release 2.2), which equivalence proves against the
resynthesised RTL.

A Python reference model implements the lookup, the loads, SEC-DED with
ECC_INJECT, the enable, the counters, GROUP_OFF, ALARM_SEEN and the register
map of Usedom-ACL interface. It works in T1 slots. A register write takes effect between two
slots, and each result is returned in its own slot without the 12-cycle
delay. Its tests run on hand-computed cases.

The self-checking top-level testbench is written from the specification. It
checks every result against its own model of the design, checks that the
result outputs and the AXI responses are zero while their valid is low,
and bounds the sensor's settings and sample latencies. Resets are applied at
their minimum lengths. Every SENSOR_STATUS read is checked against its own
model of ALARM_SEEN. Every random call is a statement of its own, so a seed
gives the same stimulus in both simulators, and each run prints a digest of
its stimulus. It has twelve runs, the most that sign-off takes for a bench,
so the seed pairs of release 1.1's sensor_reset and random_reset runs now
run as one each.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - workload
     - keys in every cycle for 3,000 cycles with sensor reads between, which
       measures throughput and latency and gives the activity for power
   * - lookup
     - register rules, refused accesses, address and data in either order, a
       read and a write presented together, lookups while DEFAULT_ACTION,
       ERROR_ACTION and EXTRACT change, every rule against every entry code,
       and every key bit as each group bit
   * - loads, seeds 1 and 2
     - row loads, action writes and action reads at random under random key
       load, STAGING and COMMIT refused between the two slots of a row load
       under a full key load, and an action write between two keys of its
       rule
   * - ecc
     - every stored bit and pairs of bits injected, cancelled and
       out-of-range positions, counters held while lookups are off and
       saturating, and ACTION_READ read at the first poll after PENDING
       clears
   * - enable
     - keys during and right after the core reset, ENABLE set and cleared
       with keys in flight, a core reset alone, and each domain reset
       following its pin with ``scan_mode`` set
   * - sensor
     - settings, trim and interval, both thresholds crossed from either
       side, CLEAR above SET, LOADED during a transfer, EN cleared, the
       sensor registers refused during a sensor reset, and an AXI reset
       followed by a sensor reset
   * - sensor_reset
     - a sensor reset in each cycle of a settings transfer and of a sample
       transfer, from both start offsets, then settings, alarm and codes
       checked
   * - resets
     - an AXI reset alone in mid-traffic and in each cycle of an access, a
       pending operation across an AXI reset, an action write abandoned by a
       core reset, an access presented as a core reset falls, a core reset
       in each cycle of an access, a settings transfer and a sample
       transfer, and a long core reset that ends just before a conversion,
       whose sample must still reach SENSOR_CODES in time
   * - random_reset
     - six rounds of the three resets at random times close together, from a
       random state under random key and port traffic, then full recovery
   * - group_off
     - GROUP_OFF set and cleared around lookups and row loads in each slice,
       in groups 0 and 63, with the slices above hitting, and a rule row
       load after an entry row load that left STAGING7 bit 31 at 1, once
       with bit 255 written 0 and once 1
   * - alarm_seen
     - ALARM_SEEN set by an alarm of one sample and held, cleared by a
       write, clear against set at the same edge, core reset, a read held by
       RREADY low while the bit sets, writes with WSTRB 4'h1, to 0x408C and
       while SENSOR_DOWN (each SLVERR with the bit kept), and a read while
       SENSOR_DOWN (0 with SLVERR)

The slice has a self-checking testbench of its own (``acl_slice_tb``),
written from the slice section of Usedom-ACL interface and the same model.
It drives the slice at its ports and checks ``rsp_hit`` and ``rsp_index`` in
every cycle, zero outside a lookup's response slot. Inputs that a slot does
not use are random. It is the slice level's bench, and the top's bench is an
extra bench of that level (five of its runs), which counts for coverage and
mutants but not at a release.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - loads
     - every macro with its halves back to back and apart, with lookups
       between them, a repeated first half, a second half that reuses the
       last first half, a first half alone, macros above E+2, and every
       value and mask bit of each entry macro
   * - lookup
     - all 64 groups and every code in every field
   * - rules
     - rules alike but for one field, codes E to 14, and each rule the first
       to match while its earlier copies are not valid
   * - priority
     - several rules hitting at once through the priority tree
   * - reset
     - a reset between the halves of a load, at each edge of the write, with
       lookups in flight, of 1, 2, 4 and 8 cycles
   * - back_to_back
     - a request in every cycle
   * - workload, seeds 1 to 4
     - random loads and lookups with random resets
   * - group_off
     - GROUP_OFF set and cleared in groups 0, 63 and one between, around
       lookups and row loads

Release 2.0 adds an extra bench of the top, the grade bench
(``usedom_acl_grade_tb``), for the logic that its RTL changes, written from
the interface and the same model. It checks at the ports, and it runs at the grade's periods like the
locked benches.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - decode
     - reset values, every word of the map and the holes and space above
       it, read and written, a value of its own in every writable word read
       back after all are written, refused writes that change nothing, and
       the counters cleared by a write
   * - winner
     - every pattern of hitting slices back to back and random groups with
       gaps, the lowest hitting slice winning with its own index and word,
       and an error in the word of a winner above slice 0 counted under its
       own index
   * - slots
     - operations in exactly the free slots that the key stream leaves:
       keys before and between the halves of a row load see the old row,
       the slot after an action write sees the new word, and a row load
       after an action read is held until a free slot

With it, the top's mutant check catches 30 of 30 mutants and 19 of 20 in
control logic on the release 2.0 RTL, as in release 1.3, and the slice's
bench 30 of 30 and 20 of 20.

Release 2.2 adds the sensor bench (``tb/usedom_acl_sensor_tb.sv``), which
judges the settings that reach the sensor after a core reset.
``make sensor-bench`` runs it on the release 2.2 RTL and
``make sensor-bench-old`` on the release 2.1 and release 1.3 RTL. It applies
8-cycle core resets at phase steps of 0.4 ns or less across two sensor
periods and across each phase of a settings transfer, changes the settings
at once after each reset, and adds a few longer resets. The clock pairs are
125, 70, 60, 50, 25 and 10 MHz with the core at 0.8 ns, and 125, 55 and
25 MHz with the core at 1.0 ns. It judges the end state: once the transfers
have ended, the sensor's EN, TRIM and SEL and the alarm thresholds must
equal what the core side holds and reports. On the release 2.2 RTL it must
pass at every clock pair, and only there is the wait's own bound checked as
well. On the release 2.1 and 1.3 RTL it judges the end state alone, since
the old wait ends before the fourth sensor edge at 125 MHz in most phases
even where the right settings arrive. It must pass at 125 MHz and fail at
50 MHz and below with the core at 0.8 ns and at 25 MHz with the core at 1.0 ns, and
the number of failing phases at each clock pair gives the sensor clock range
that each release keeps (Release 2.2 patch, Sensor bench).

Every load of rule macro E+2 writes bits 255:168 in both benches, with
GROUP_OFF set in a few random rows. The twelve runs of the top's bench pass
in the top's sign-off run, and the slice's eleven in the slice's. The
slice's bench covers 100% of the slice's lines and branches on its own and
catches 30 of 30 mutants and 20 of 20 in control logic (Sign-off of
acl_slice). Sign-off drew no mutant in the logic of the two change requests,
so 14 were made by hand in a working copy of the RTL and run in the
four-state simulator (not kept in the repository): GROUP_OFF stuck at 0 or
1, taken from bit 254 or from macro E+1, and at the top a set that wins
over the clear, no reset, no clear, a clear from the unsynchronized alarm,
bit 2 not shown, SENSOR_STATUS read-only, and a clear that ignores the
strobes, the unmapped address, SENSOR_DOWN or all three. Every one failed a
bench run. A four-state simulation checks that no control output is unknown
after reset with keys arriving (``make xcheck``). It passed on the RTL of
commit 9f34bab, where a variant without the lookup enable was seen to fail,
and again on the release 1.2 RTL. The scan shift simulation is described
under Scan.

The slice's ``load_low`` enable with ``req_valid & req_write`` stuck at 1
loads the low write register on a lookup as well. The top never issues the
sequence that shows it (a first half, a lookup with ``req_half`` at 0, then
a second half), and the slice's own bench catches it in its loads run.

The key broadcast's ``req_valid`` register with its reset stuck inactive
lets a request through during a core reset, and no port of the top can show
it. The core reset is held low by its synchronizer for at least two edges.
At the first, the mutant loads ``req_valid`` from the B1 stage instead of 0,
while ``req_write`` still resets and the slices' input registers take their
own reset at the second edge. At the second edge the B1 stage, reset at the
first, is 0, so the mutant's ``req_valid`` is 0 too, and every register and
output agrees with the design from then on. Sign-off's proof cuts the slices
out and counts their pins as outputs, so it lists the mutant as a survivor.
