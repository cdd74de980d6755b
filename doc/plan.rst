Usedom-ACL design specification
===============================

Usedom-ACL is the ingress ACL classifier of one pipeline of a 6.4 Tb/s
switch, built on ASAP7 at 1.0 GHz. It classifies one 128-bit key in each
core cycle and returns the result 12 cycles later. The design has two levels.
The classifier slice ``acl_slice`` holds 64 rule groups with their entry and
rule memories. It is hardened once and placed four times (``u_slice0`` to
``u_slice3``). The top ``usedom_acl`` holds the key broadcast and group
extraction, the cross-slice resolve, the action memories under SEC-DED, the
AXI4-Lite port, the configuration registers and the interface to the thermal
and voltage sensor ``tvsensor``, which is a black box. What is seen at the
ports and registers is specified in Usedom-ACL interface.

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

A lookup reads one group in each slice. The top forms the group index at B2
with six 128-to-1 multiplexers per slice, one for each EXTRACT select, and
sends the key and the group to the slice.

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
s. The four memories are read together at A1, and no resolve is needed
before the read. At O1 the lowest slice with a hit is chosen, its word is
checked and corrected, and the action, DEFAULT_ACTION or ERROR_ACTION is
registered at the result pins.

CONTROL.ENABLE is captured with the key at T1 and travels with the tag to
O1, where a cleared bit forces the miss result and holds the ECC counters.
Applying the bit at O1 instead would let keys that had passed B2 with an old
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

The macro writes at the edge after the one that loaded the second half. No
write register loads at that edge, because the next row half can only come
with a later COMMIT, which is refused until the row is written. The write
data therefore holds from the edge before the write edge to the edge after
it, and the slice's functional constraints check hold at the write-data pins
one cycle earlier (a hold multicycle). The assertion ``write_data_stable`` in
the slice checks the rule in every simulation, and the multicycle stands
only with it. The multicycle spares hold buffers on the 256 write-data pins
of each memory. Shift mode keeps the ordinary hold check at these pins.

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
     - first broadcast hop (the outer slices register at the midpoint)
   * - B2
     - 3
     - top, south band at each slice
     - group extraction, second hop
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
     - second return hop, action addresses
   * - A1
     - 10
     - top, centre
     - action memories read
   * - A2
     - 11
     - top, centre
     - action words and hits registered
   * - O1
     - 12
     - top, centre of the north band
     - resolve, SEC-DED, output registers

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
netlist that the slice signed off with has 7,776 cells and 1,274 registers.

Floorplan
---------

The block is a strip between the parser on its south long edge and the next
stage on its north long edge. The sizes below are derived for E = 10 from the
macros, the wire counts and the cell area of the synthesized netlists at
E = 10 (1,045 um\ :sup:`2` in the slice and 1,539 um\ :sup:`2` at the top,
with scan flops counted). The floorplan generator computes the same
quantities and gives the outlines for every E from 6 to 10, with the cell area
scaled by the read bits.

.. list-table::
   :header-rows: 1

   * - E
     - Compare channels (um)
     - Rule channel (um)
     - Slice (um)
     - Top (um)
     - Top counted flat
   * - 6
     - 54.4
     - 32.4
     - 186.6 x 149.0
     - 912.0 x 175.0
     - 46.7%
   * - 7
     - 35.6
     - 23.6
     - 159.0 x 194.4
     - 801.4 x 220.3
     - 45.9%
   * - 8
     - 48.3
     - 26.9
     - 175.0 x 194.4
     - 865.3 x 220.3
     - 46.0%
   * - 9
     - 51.2 and 33.7
     - 30.9
     - 248.8 x 149.0
     - 1160.8 x 175.0
     - 46.4%
   * - 10
     - 30.1 and 22.1
     - 21.7
     - 206.9 x 194.4
     - 993.2 x 220.3
     - 46.0%

Rounding up to the grids leaves every slice at 52.9% of its outline before
placement.

Slice
~~~~~

The slice is 206.93 x 194.40 um. Its entry memories stand in columns of at
most four, and E = 10 gives three columns of 4, 3 and 3. Stacked memories
stand 0.24 um apart, because with abutted memories the router could not reach
the write enable, 0.26 um under a memory's top edge, without touching the
memory above. A column of four is therefore 4 x 46.8 + 3 x 0.24 = 187.92 um
tall.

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

The width follows from the starting utilization of 53%, counted over
standard cells and macros. The 13 memories take 20,229 um\ :sup:`2` and the
cells 1,045 um\ :sup:`2`, so the core needs 21,274 / 0.53 =
40,140 um\ :sup:`2`, or 206.5 um at a height of 194.40 um. The four macro
columns take 4 x 33.25 = 133.0 um and leave about 73.5 um for the three
channels. Each channel first gets half of the M3 and M5 tracks for the wires
that run along it (392 in a compare channel for key, row, group and control,
314 in the rule channel with the 50 match bits), room for the cells of the
read bits that it receives, and at least 18 um for a tap row and two halos.
The rest is shared
by read bits (1,792 into the first compare channel, 768 into the second and
672 into the rule channel). Rounded to the site grid, with the outline on the
0.432 um grid, the channels come to 30.1, 22.1 and 21.7 um and the slice to
206.93 um.

The slice was placed at 53.8% (Slice placement at E = 10) and signed off at
54.2% (slice sign-off run). Global routing ends without overflow once M5 and
M6, which carry both the supply straps and the match bits across the
columns, hold back 15% and 10% of their tracks (Slice first pass).

Requests enter on the south edge, under the first compare channel and the
inner halves of its two entry columns, and results leave on the north edge
above the rule channel. The clock, reset and scan inputs are on the south
edge among the requests.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Column, west to east
     - Width (um)
     - Contents
   * - west column
     - 6.48
     - entry of the AXI4-Lite port, clk_core, clk_axi, resets and test ports
   * - slice 0
     - 206.93
     - ``u_slice0``, R0
   * - plain channel
     - 4.75
     - no cells
   * - slice 1
     - 206.93
     - ``u_slice1``, R0
   * - centre
     - 145.15
     - two action pairs, sensor column, centre logic
   * - slice 2
     - 206.93
     - ``u_slice2``, MY
   * - plain channel
     - 4.75
     - no cells
   * - slice 3
     - 206.93
     - ``u_slice3``, MY
   * - east column
     - 4.32
     - entry of clk_sensor and rst_sensor_n, sensor_alarm

The columns add up to 993.17 um, and with the bands below the strip is
993.17 x 220.32 um. The west column carries the 152 west-edge pins at half of
the M3 and M5 tracks (6.25 um, rounded to the 0.432 um grid). The east column
is two macro halos, and a plain channel is two halos and its few wires. All
three hold no rows.

The centre holds the four action memories as two facing pairs. In each pair
the west memory is mirrored (MY) and the east one is not (R0), and both sets
of pins face a shared channel of 11.66 um, which carries the 2 x 92 address,
data and read pins of the pair at half of the M3 and M5 tracks between two
halos. The sensor column between the pairs is 24 um for the sensor, 6 um of
halo on each side and a 2 um macro halo on each side, 40.18 um on the grid.
This gives 4 x 20.33 + 2 x 11.66 + 40.18 = 145.15 um for the centre. The
memories are centred on the slice height. The resolve, the SEC-DED decoder
and the output registers sit above the pairs by the result pins, and T1, the
tag line and the write sequencer sit below them by the key pins.

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - Height (um)
     - Contents
   * - south band
     - 10.80
     - key spine, extractors, B1 and B2 registers
   * - slices and centre
     - 194.40
     - as above
   * - north band
     - 15.12
     - R1 registers, result return, AXI4-Lite register bus, staging half

A band carries its wires lengthwise on half of the M4 and M6 tracks above four
rows of registers (1.08 um), and is rounded up to the 2.16 um grid. The south
band carries the 141-wire request bus (key or row half, group, macro and three
controls), which takes 7.7 um. The north band carries two 13-bit response
buses, the 88 wires of the register bus and the 128 wires of a staging half,
242 wires in all, which take 13.3 um. M7 runs north to south, and no
top-level signal runs lengthwise over a slice.

Utilization counted flat (the contents of all levels over the top's core)
comes to 46.0% at this outline. The slices hold 85,097 um\ :sup:`2`, the
action memories 13,548 um\ :sup:`2`, the sensor 576 um\ :sup:`2` and the top's
cells 1,539 um\ :sup:`2`, over 218,815 um\ :sup:`2`. The placed top reaches
46.9% (Top placement at E = 10) against the starting figure of 52%. The
centre must be as tall as the 166.6 um action memories and holds little
logic, and the bands (25,700 um\ :sup:`2`) carry wires and few cells. The
miss stands as a listed miss with this cause.

Pins
~~~~

The key pins sit at the middle of the south edge and the result pins at the
middle of the north edge. The AXI4-Lite port, clk_core, clk_axi, rst_core_n,
rst_axi_n and the test ports are on the west edge. clk_sensor, rst_sensor_n
and sensor_alarm are on the east edge.

Sensor
~~~~~~

The sensor stands in the column between the action pairs, at mid-length of
the strip where the compare arrays run hottest, and at mid-height of the
slices. It was placed 1.0 um from the middle of the strip (Top placement at
E = 10). A 6 um halo around it holds no cells. Its LEF obstructs M1 to M5
over the whole box. No signal crosses it below M6, and no grid metal of the
top lies on M1 to M6 above it. Its inputs (CLK, EN, TRIM, SEL) are on its
west edge and its outputs (TEMP, VOLT, VALID) on its east edge, all within
3.5 um of its north edge, because the sensor-domain logic stands in the
column north of the halo. The signal pins lie on M6 tracks (offset 0.016 um,
pitch 0.064 um from the die origin) when the sensor's origin is placed on a
multiple of 0.064 um in y.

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
     - 1.0 ns
     - 10 ns
     -
   * - ``clk_axi``
     - west
     - 2.0 ns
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
paths of 1.0 ns at worst. In shift mode both run at 10 ns from one source.

Each clock tree is built after placement. Negative latencies set on the
memory and sensor clock pins beforehand are built into the tree as skew, and
the constraints are then read again against the built tree before setup and
hold are repaired. Port budgets count from the mean clock arrival at the port
registers and are not charged with the insertion delay. Sign-off checks the
spread of the port registers around that mean (port skew).

Inside the slice the tree runs from the clock pin on the south edge, and the
memories are clocked 40 ps before the registers. A first tree that clocked
them with the registers left their address and enable pins 13 ps of hold at
the fast corner before repair, against the 50 ps that they ask, while the
paths into those pins had 188 ps of setup to spare. With the early clock the
hold at those pins rose to 25 ps before repair, and no hold buffer stands at
a memory input (Slice first pass). The routed slice has a latency of 0.289 ns
at SS, a skew of 0.031 ns and a port skew of 0.021 ns (slice sign-off run).
The slice's Liberty views are written from its routed database with
propagated clocks, so they carry this latency in their arcs.

At the top, clk_core enters on the west edge and its tree spans the strip to
the four slices, the bands and the centre, with its skew held to 40 ps. The
action memories are clocked 40 ps early by the same step as the slice's
memories. The clk_axi tree serves only the AXI domain and would come out far
shorter than the core tree, so a chain of at most twelve delay cells is placed
ahead of its root until its mean arrival is within 40 ps of clk_core's at the
slow corner. Hold repair may add buffers up to 40% of the cell count, twice
its default, because at the top the derates of a tree across the strip take
much of the hold margin at the key and bus inputs. The top's tree has no run
record yet.

clk_sensor enters on the east edge and feeds the sensor domain beside the
sensor. The sensor's CLK pin is clocked up to 500 ps before those registers,
which moves most of the 0.3 ns hold of EN, TRIM and SEL into the 8 ns period
instead of hold buffers. The codes launch as little as 0.2 ns after CLK, so
the early clock asks for hold delay on the code paths instead.

Timing exceptions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Level and mode
     - Reason
   * - hold multicycle of one cycle to the memories' write-data pins
     - slice, func
     - no write register loads at a write edge, checked by the assertion
       ``write_data_stable`` (see Loads)
   * - maximum delay of one period (1 ns in func, 10 ns in shift) from each
       reset pin to the asynchronous pins, no hold check
     - top, both modes
     - the pin has no clock, and the second asynchronous stage removes
       metastability
   * - maximum delay of one period (1 ns in func, 10 ns in shift) each way
       between clk_core and clk_sensor, no hold check
     - top, both modes
     - the crossings are four-phase handshakes with two-flop synchronizers,
       and the bound lets held data settle well within two sensor cycles
   * - no setup check from ``scan_in`` or to ``scan_out``
     - top, func
     - ``scan_en`` is held at 0, which deselects every scan input, and
       ``scan_out`` is undefined, so the chains are timed in shift mode only

The layout flow's own constraints also hold the paths from ``scan_en`` and
the scan inputs to one shift period, whichever clock they are timed against,
because the strip cannot meet a core period from its west edge. The
functional and shift constraints that sign-off reads do not carry this bound.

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

The core synchronizer sits in a fence at the middle of the south band, so
that its output reaches all four slices within a cycle. The slice receives
rst_core_n already synchronized. Valid bits, configuration, counters,
sequencers and handshakes are reset, and datapath registers are not. In
shift mode a multiplexer in each synchronizer, selected by ``scan_mode``,
passes the pin, and each domain reset follows its pin during test.

The AXI engine registers the core domain reset on clk_axi before it gates
the readies and valids of the port. The core reset can change on a clk_core
edge between two clk_axi edges, which would leave one core cycle to reach the
AXI outputs against their 1.0 ns output delay. The engine therefore registers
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

After a core reset the first settings transfer waits 31 clk_core cycles,
about four sensor cycles. A request cut by the core reset can still be high
in the sensor side's synchronizer, and a new request raised at once could
merge with it, so that the sensor side keeps settings other than those that
the core side believes it has sent. The wait lets the cut request leave the
synchronizer first.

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
     - 0.7 ns
     - 0.014 ns, 0.108 ns
   * - fast
     - PVT_0P77V_0C (FF, 0.77 V, 0 C)
     - 0.2 ns
     - 0.010 ns, 0.075 ns

The sensor's specification gives only the latest launch delay, and the
smallest launch delay was chosen as 0.2 ns. It keeps the codes stable past
the hold time of the capturing registers at FF with room for the skew between
the sensor's CLK pin and those registers. The slow view carries the latest
delay and the fast view the smallest, and the typical view takes the middle
of the range. The delays do not depend on load up to the 46 fF limit, and the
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
its two chains inside itself (1,274 flops), and the top threads them to its
scan ports together with its own eight. Flops are replaced by their scan
versions after the floorplan, and chains are stitched by location after the
first global placement. Each chain of the top starts and ends by the
west-edge scan pins. ``scan_en`` is buffered as a tree.

.. list-table::
   :header-rows: 1

   * - Not scanned
     - Count
     - Reason
   * - first two stages of each reset synchronizer
     - 6
     - the kit's only flop with asynchronous reset has no scan version
   * - memories and sensor
     - 57
     - black boxes

The scan shift simulation shifts through all sixteen chains and lists these
cells. It has not been run yet.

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
     - 2 mW
     - 52
     - 104 mW
   * - 2048x39 memory at full load
     - 3 mW
     - 4
     - 12 mW
   * - sensor
     - 1.5 mW
     - 1
     - 1.5 mW
   * - standard cells
     - from the power run on the routed design
     -
     -

The memories and the sensor draw 117.5 mW, or 187 mA at 0.63 V, of which
26 mW are in each slice. The chip is taken to feed the M9 mesh from a bump
array at a pitch of 100 um for each rail, and the IR analysis feeds the grid
at the M9 pins.

The slice's drop is 0.42% (2.66 mV) on VDD and 0.42% on VSS against 1.0%
(slice sign-off run). Its power in the workload run is 67.4 mW, of which
62.8 mW are in the memories, an estimate because it rests on their typical
view. The top's drop and the drop at the sensor's pins have not been
measured.

Targets
-------

Measured results, each with the run that gave it, are kept in the table of
the repository's README and in the run records.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - clk_core
     - 1.0 GHz
   * - clk_axi
     - 500 MHz, from the source of clk_core and synchronous to it
   * - clk_sensor
     - 125 MHz, asynchronous
   * - scan shift
     - 100 MHz on each clock
   * - timing corners
     - SS, 0.63 V, 100 C with 5% OCV, and hold also at FF
   * - clock uncertainty
     - setup 30 ps, hold 8 ps
   * - key input delay
     - 400 ps
   * - result output delay
     - 450 ps
   * - AXI4-Lite input and output delay
     - 1.0 ns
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
     - 7,781 cells per slice and 8,501 at the top, corrected from 21,000
       and 14,000 at E = 10

Verification
------------

The RTL is frozen at commit c519b88, once both levels had reached GDS and
coverage stood at 100% of lines and branches. A later change to the RTL is
made as an ECO: the frozen RTL and scripts stay, and the change is a patch
with its own sign-off configuration.

A Python reference model implements the lookup, the loads, SEC-DED with
ECC_INJECT, the enable, the counters and the register map of Usedom-ACL
interface. It works in T1 slots. A register write takes effect between two
slots, and each result is returned in its own slot without the 12-cycle
delay. Its tests run on hand-computed cases.

The self-checking top-level testbench is written from the specification. It
checks every result against its own model of the design, checks that the
result outputs and the AXI responses are zero while their valid is low,
bounds the sensor's settings and sample latencies, and carries the slice's
assertion ``write_data_stable``. Resets are applied at their minimum lengths.
It has twelve runs.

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
   * - sensor_reset, seeds 1 and 2
     - a sensor reset in each cycle of a settings transfer and of a sample
       transfer, then settings, alarm and codes checked
   * - resets
     - an AXI reset alone in mid-traffic and in each cycle of an access, a
       pending operation across an AXI reset, an action write abandoned by a
       core reset, an access presented as a core reset falls, and a core
       reset in each cycle of an access, a settings transfer and a sample
       transfer
   * - random_reset, seeds 1 and 2
     - the three resets at random times close together, from a random state
       under random key and port traffic, then full recovery

All twelve runs passed in the slice sign-off run, which also measured 100% of
the slice's lines and branches covered and 100% of its mutants caught (85% in
control logic). A four-state simulation checks that no control output is
unknown after reset with keys arriving, and the scan shift simulation
shifts through every chain. Neither has a run record yet.
