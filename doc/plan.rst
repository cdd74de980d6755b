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
     - E entry memories, three rule memories, masked compare, rule terms,
       priority encoder, write register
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
address of all E + 3 macros. The macros are read at S2, while a copy of the
key is held beside the entry columns. At S3 each entry's value and mask are
compared with the key and reduced to one match bit per field, which gives 5E
match bits, and the 672 bits of the 32 rule words are registered beside
them. At S4 each rule picks for each field the match bit that its code
names, ANDs the five picks with its valid bit, and a 32-input priority
encoder returns the lowest matching rule. The comparators serve all 32 rules
of the group, and the compare array grows with E and not with the number of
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
     - E per slice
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

At E = 8 the design holds 48 SRAMs. The row and word layouts are given in
Usedom-ACL interface, Loads. Each macro sits in a wrapper
(``acl_sram_64x256``, ``acl_sram_2048x39``) with a behavioural model, because
the kit ships no model for the 64x256. The macros have a typical timing view
only. Paths through them carry a 10% derate, and figures that rest on them
are estimates.

Software loads rows through STAGING and COMMIT. The core-domain write
sequencer puts the operation into the next T1 slot without a key, and it
travels down the pipeline in place of the missing key. A rule row takes two
slots. The slice keeps the low half in its write register and writes the
whole row when the high half arrives, and no macro is read in that slot.
Action writes and reads take one slot each and travel on the operation line,
beside the tag line, from T1 to A1, and stay in order with the lookups
around them. No macro sees a read and a write in the same cycle. The write
register changes only in slots in which no macro of the slice writes. A hold
multicycle on the macros' write data relies on that rule and is allowed only
with a testbench assertion that checks it.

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
     - input registers, macro addresses driven
   * - S2
     - 5
     - slice
     - macros read, key copy held
   * - S3
     - 6
     - slice
     - masked compare into 5E match bits, rule words registered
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

E is the number of entries per field in a group. It is planned at 8 and may
be set from 6 to 10 once the trial synthesis has counted the cells. Each step
of E adds or removes one entry memory per slice and five match bits. It
changes no port width, only the range of COMMIT.MACRO and the value of
INFO.E.

.. list-table::
   :header-rows: 1

   * - E
     - Entry memories per slice
     - SRAMs in the design
     - Match bits per slice
     - Read bits per slice
     - Cells per slice (trial synthesis)
   * - 6
     - 6
     - 40
     - 30
     - 2,208
     - not yet run
   * - 7
     - 7
     - 44
     - 35
     - 2,464
     - not yet run
   * - 8
     - 8
     - 48
     - 40
     - 2,720
     - not yet run
   * - 9
     - 9
     - 52
     - 45
     - 2,976
     - not yet run
   * - 10
     - 10
     - 56
     - 50
     - 3,232
     - not yet run

The planned size is 21,000 cells in a slice and 14,000 at the top. The trial
synthesis records its counts in runs/, the last column is taken from that
record, and E is set to the value whose count comes nearest. If the count is
still off with E set, the planned size is corrected, and nothing is padded or
cut.

Floorplan
---------

The block is a strip between the parser on its south long edge and the next
stage on its north long edge. The sizes below are derived for E = 8 from the
macros, the wire counts and the planned cell area (0.12 um\ :sup:`2` a cell,
about 2,520 um\ :sup:`2` in a slice and 1,680 um\ :sup:`2` at the top). The
floorplan generator computes the same quantities from the synthesized
netlists and gives the outlines for E from 6 to 10. Its table replaces
these figures once it has run on the first netlist.

Slice
~~~~~

The slice is about 180 x 205 um. Its entry memories stand in columns of at
most four, and E = 8 gives two columns of 4 x 46.8 = 187.2 um. The first
column is mirrored (MY) and the second is not, and their pins face a central
compare channel. The three rule memories (140.4 um) stand at the north end
of a third column, with their pins facing a rule channel between that column
and the back of the second entry column. The match bits cross the
second entry column on M5 and M6, which the memories leave free. For E of 9
or 10 a third entry column is added with a compare channel of its own, and the
slice widens by that column and channel.

The height is the entry column plus a row band on each long edge and the
macro halos. The south band holds the request registers and the 128-bit write
register next to the request pins, and the north band holds the response
registers next to the response pins. Together with the halos these take about
18 um, which gives 205 um.

The width follows from the starting utilization of 53%, counted over
standard cells and macros. Eleven memories take 17,117 um\ :sup:`2` and the
cells about 2,520 um\ :sup:`2`. The core needs 19,637 / 0.53 =
37,050 um\ :sup:`2`, or 180 um at a height of 205 um. The three memory columns
take 99.75 um, which leaves about 80 um for the two channels. They are split
by the read bits that they receive (2,048 into the compare channel, 672 into
the rule channel), about 60 um and 20 um, and the first placement's
congestion map sets the final split.

Requests enter on the south edge and results leave on the north edge. The
clock, reset and scan ports are on the south edge beside the requests.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Column, west to east
     - Width (um)
     - Contents
   * - west column
     - 10
     - AXI4-Lite engine, entry of clk_core, clk_axi, resets and test ports
   * - slice 0
     - 180
     - ``u_slice0``, R0
   * - plain channel
     - at most 12
     - no cells
   * - slice 1
     - 180
     - ``u_slice1``, R0
   * - centre
     - about 145
     - two action pairs, sensor column, centre logic
   * - slice 2
     - 180
     - ``u_slice2``, MY
   * - plain channel
     - at most 12
     - no cells
   * - slice 3
     - 180
     - ``u_slice3``, MY
   * - east column
     - 5
     - entry of clk_sensor and rst_sensor_n, driver of sensor_alarm

The columns add up to about 905 um with 12 um channels, and the strip is
planned at about 910 x 228 um. Slices 2 and 3 are mirrored, which turns the
rule columns and response registers of all four slices towards the centre.

The centre holds the four action memories as two facing pairs. In each pair
the west memory is mirrored (MY) and the east one is not (R0), and both sets
of pins face a shared channel of about 12 um, which carries the 2 x 92
address, data and read pins of the pair. The sensor column between the pairs
is 24 um for the sensor, 6 um of halo on each side and a 2 um macro halo on
each side, 40 um in all. This gives 2 x (2 x 20.33 + 12) + 40 = 145 um for
the centre. The memories are centred on the slice height. The resolve, the
SEC-DED decoder and the output registers sit above the pairs by the result
pins, and T1, the tag line and the write sequencer sit below them by the key
pins.

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - Height (um)
     - Contents
   * - south band
     - about 12
     - key spine, extractors, B1 and B2 registers, clk_core trunk
   * - slices and centre
     - 205
     - as above
   * - north band
     - about 8
     - R1 registers, result return, AXI4-Lite register bus

The south band is set by the key spine. Over each inner slice it carries two
request buses of 141 wires (key, group and operation fields), one for the
inner and one for the outer slice, which fill about two thirds of the M4 and
M6 tracks of 12 um. The north band carries two 13-bit response buses and the
88 wires of the register bus (address, write data, read data and control),
with one row of R1 registers. M7 runs north to south, and no top-level signal
runs lengthwise over a slice. The bands are rounded up to whole groups of
eight placement rows (2.16 um), which brings the strip to about 228 um.

Utilization counted flat (the contents of all levels over the top's core)
comes to about 46% at this outline: 78,500 um\ :sup:`2` in the slices,
13,550 um\ :sup:`2` of action memories, 576 um\ :sup:`2` of sensor and
1,680 um\ :sup:`2` of top cells over 207,500 um\ :sup:`2`. The slices are at
53% and the centre close to it, but the bands, the plain channels and the end
columns (about 26,000 um\ :sup:`2`) carry wires and few cells. The 52%
starting figure is therefore expected to stand as a listed miss with this
cause unless the first placement shows otherwise.

Pins
~~~~

The key pins sit at the centre of the south edge and the result pins at the
centre of the north edge. The AXI4-Lite port, clk_core, clk_axi, rst_core_n,
rst_axi_n and the test ports are on the west edge. clk_sensor, rst_sensor_n
and sensor_alarm are on the east edge.

Sensor
~~~~~~

The sensor stands in the column between the action pairs, at mid-length of
the strip where the compare arrays run hottest, and at mid-height of the
slices. A 6 um halo around it holds no cells. Its LEF obstructs M1 to M5 over
the whole box. No signal crosses it below M6, and no grid metal of the top
lies on M1 to M6 above it. A strap pair from M8 and M9 lands on its M7 supply
pins, each 2 um wide and running the full height of the box. Its inputs (CLK,
EN, TRIM, SEL) are on its west edge and its outputs (TEMP, VOLT, VALID) on
its east edge, all within 3.5 um of its north edge, because the sensor-domain
logic stands in the column north of the halo. The signal pins lie on M6
tracks (offset 0.016 um, pitch 0.064 um from the die origin) when the
sensor's origin is placed on a multiple of 0.064 um in y.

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
     - derived from the source of clk_core, rising with every other clk_core
       edge, timed with it
   * - ``clk_sensor``
     - east
     - 8.0 ns
     - 10 ns
     - asynchronous

clk_core enters on the west edge and runs as a trunk along the south band to
the centre. From there a balanced tree feeds the four slices, the band
registers and the centre. Each slice's clock pin is balanced with the
latency in the slice's timing view, and the registers on both sides of a
slice boundary see the same arrival. Port budgets count from the mean clock
arrival at the port registers and are not charged with the insertion delay,
but T1 and O1 must arrive together. They are fed from one leaf cluster at the
centre and kept within 30 ps of their mean arrival at each corner.

Inside the slice the macros' clock pins are fed from an earlier point of the
tree than the slice's registers. The earlier arrival helps both the 50 ps
hold that the macros ask on each input and the read path into the compare.
It starts at 50 ps and is set from the hold buffers counted at the
first clock tree.

clk_axi is declared at its port as a clock generated from clk_core divided
by two. Its tree feeds the AXI4-Lite engine in the west column and
the staging register at the centre, and is balanced with clk_core at the
registers between the two, because paths between the domains are ordinary
timed paths with 1.0 ns at worst.

clk_sensor enters on the east edge and runs along the north band to the
sensor column. The sensor's CLK pin is a sink of this tree, beside the
registers that drive and capture its pins. Crossings between clk_sensor and
clk_core use two-flop synchronizers and four-phase handshakes, each bounded
in the SDC by a maximum delay with its reason written beside it.

In shift mode each clock port runs at 100 MHz and the clock gates are
enabled by ``scan_en``.

Resets
------

Each of rst_core_n, rst_axi_n and rst_sensor_n enters the reset synchronizer
(``acl_reset_sync``) of its domain. The synchronizer has two stages of the
kit's flop with asynchronous reset followed by two plain flops. The first two
stages take the assertion at once and release it through the clock. The two
plain stages make the assertion synchronous as well, because the domain's
registers take the fourth stage's output as a synchronous reset and an
assertion in mid-cycle could otherwise corrupt AXI control registers or
macro write controls. The minimum pin lengths in Usedom-ACL interface, Clocks
and resets count these stages.

The slice receives rst_core_n already synchronized. Valid bits,
configuration, counters, sequencers and handshakes are reset, and datapath
registers are not. In shift mode a multiplexer in each synchronizer passes
the pin, and each domain reset follows its pin during test.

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

The hold requirement of 0.3 ns on EN, TRIM and SEL is longer than the
clock-to-output of a register at FF. Hold repair adds delay on these nine
nets. The 8 ns period leaves ample setup slack for it.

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
sensor's 1.5 mW as its leakage power (1,500 uW). The operating conditions carry the
names of the kit's cell libraries, which lets the sign-off command and
OpenROAD match each view to its corner.

Scan
----

All flops are scan flops except those listed below. The sixteen chains of
Usedom-ACL interface, Test each stay in one clock domain. Each slice stitches
its two chains inside itself, and the top threads them to its scan ports.
Flops are replaced by their scan versions after the floorplan, and chains are
stitched by location after the first global placement. ``scan_en`` is
buffered as a tree.

.. list-table::
   :header-rows: 1

   * - Not scanned
     - Count
     - Reason
   * - first two stages of each reset synchronizer
     - 6
     - the kit's only flop with asynchronous reset has no scan version
   * - memories and sensor
     - 49 at E = 8
     - black boxes

The scan shift simulation shifts through all sixteen chains and lists these
cells.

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
     - M5 and M6
     - M6
   * - top
     - M1 and M2, following the rows
     - M8 and M9, joined through M7 to the slices' M6 pins
     - M9
   * - sensor
     -
     - a separate pair from M8 and M9
     - M7

The static drop limit of 2.5% per rail at SS (15.75 mV at 0.63 V) is shared
as 1.0% (6.3 mV) inside the slice, measured from its M6 pins, and 1.5%
(9.45 mV) in the top's grid, measured from its M9 pins. The sensor's pins are
held to 1% (6.3 mV) from the M9 pins. The sensor draws 1.5 mW, or 2.4 mA at
0.63 V. The path from the M9 pins to each of its pins may therefore have at
most 2.6 ohm, and the separate strap pair keeps it short.

.. list-table::
   :header-rows: 1

   * - Load for IR analysis
     - Each
     - Count at E = 8
     - Total
   * - 64x256 memory at full load
     - 2 mW
     - 44
     - 88 mW
   * - 2048x39 memory at full load
     - 3 mW
     - 4
     - 12 mW
   * - sensor
     - 1.5 mW
     - 1
     - 1.5 mW
   * - standard cells
     - from the power run on the placed design
     -
     -

The memories and the sensor draw 101.5 mW, or 161 mA at 0.63 V. The chip is
taken to feed the M9 straps from a bump array at a pitch of 100 um for each
rail. The M9 strap pairs are therefore placed at a 100 um pitch along the
strip, with one pair centred over the sensor, and the IR analysis feeds the
grid at the M9 pins.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - clk_core
     - 1.0 GHz
   * - clk_axi
     - 500 MHz, derived and synchronous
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
     - 21,000 cells per slice, 14,000 at the top

Verification
------------

A Python reference model implements the lookup, the loads, SEC-DED with
ECC_INJECT, the enable, the counters and the register map of Usedom-ACL
interface. It works in T1 slots. A register write takes effect between two
slots, and each result is returned in its own slot without the 12-cycle
delay.
Its tests run on hand-computed cases. The self-checking top-level testbench
is written from the specification, and one of its runs is a sustained
workload that measures the throughput and gives the activity for power.
