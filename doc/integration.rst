Usedom-ACL integration notes
============================

Usedom-ACL is delivered as one hard block, ``usedom_acl``, which is placed
once in each of the sixteen ingress pipelines. The block is a strip of
881.28 x 220.32 um (194,162 um\ :sup:`2`, 4:1) that contains four placements
of the hard block ``acl_slice`` and the sensor black box ``tvsensor``. The
parser lies along its south long edge and the next match-action stage along
its north long edge. Ports and registers are specified in Usedom-ACL
interface, and the implementation in Usedom-ACL design specification.

Release 1.2 is signed off at both levels (Sign-off of acl_slice, Sign-off of
usedom_acl and flat timing), and flat timing across them closes. It changes
the routing layers only, on the base layers of release 1.1 (Release 1.2
masks). Release 1.3 builds both levels again from RTL on a new base and
keeps the abstract of release 1.2 (Release 1.3). Its sign-off and figures
are in the Release 1.3 record. Release 2.0 is the 1.25 GHz speed grade,
built again from RTL with the ports, pins and outline of release 1.3
(Release 2.0), while release 1.3 remains the 1.0 GHz grade. Release 2.2
changes the routing layers of the release 2.0 strip and of the release 2.1
derivative ``usedom_acl_2x2`` for the sensor interface's wait after a core
reset (Release 2.2). The clocks and budgets below are those of release 2.0.

Outline and pins
----------------

The block's origin is its south-west corner. Its signal pins are 0.084 x
0.024 um on M4 along the west and east edges and 0.024 x 0.084 um on M5 along
the south and north edges, the platform's layers for horizontal and vertical
pins. The positions below are those of the release 1.2 layout, which
releases 1.3 and 2.0 keep pin for pin. The top's own LEF in the hand-off
package states its obstructions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (um)
   * - south
     - ``key_valid``, ``key_data[127:0]``, ``key_tag[15:0]``
     - 145
     - M5
     - x from 422.0 to 460.1
   * - north
     - ``res_valid``, ``res_hit``, ``res_rule[12:0]``, ``res_action[31:0]``,
       ``res_tag[15:0]``
     - 63
     - M5
     - x from 436.8 to 449.7
   * - west, north end
     - AXI4-Lite port, ``s_axi_*``
     - 114
     - M4
     - y from 196.5 to 218.6
   * - west, south end
     - ``clk_core``, ``clk_axi``
     - 2
     - M4
     - y 4.04 and 4.14
   * - west, south end
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``scan_mode``,
       ``rst_core_n``, ``rst_axi_n``
     - 36
     - M4
     - y from 5.2 to 12.0
   * - east
     - ``clk_sensor``, ``sensor_alarm``, ``rst_sensor_n``
     - 3
     - M4
     - y 199.79, 199.12 and 209.39, in that order

The key and result pins stand at the middle of their edges, which lies at
440.64 um. The block's wiring uses M1 to M7 for signals and M8 and M9 for its
grid.

Power
-----

The supply pins are the block's M9 straps, which run north to south over the
whole height. Each rail has 83 straps of 1.6 um at a pitch of 10.8 um, VSS
centred at 4.0 um + k x 10.8 um and VDD 3.2 um east of each. The M8 straps
below run east to west at the same pitch. The routed DEF also lists the ends
of the lower straps on the east edge as parts of the supply pins. The sensor
near mid-length has a strap pair of its own on M8, over its 24 um box, which
joins the M9 mesh above and its M7 pins below. The block assumes that the
chip feeds the M9 straps from a bump array at a pitch of 100 um for each
rail, and the chip is asked to confirm it.

The static drop limit of 2.5% per rail at SS is shared as 1.5% in the top's
grid, measured from the M9 pins, and 1.0% in each slice, measured from its
M6 pins. The sensor's pins are held to 1% from the M9 pins. The chip's own
drop to the M9 pins, with the spread from the bumps along the straps, comes
on top of these figures. For IR analysis at 1.25 GHz the memories and the
sensor draw 146.5 mW at full load (2.5 mW for each of the 52 64x256
memories, 3.75 mW for each of the four 2048x39 memories and 1.5 mW for the
sensor), where release 1.3 took 2 mW and 3 mW at 1.0 GHz. The power and drop
of release 2.0 on the workload run are in the Release 2.0 record, those of
release 1.3 in the Release 1.3 record, and those of release 1.2 in the
sign-off records of both levels. All are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port edge
     - func
     - shift
     - Delivery
   * - ``clk_core``
     - west
     - 1.25 GHz
     - 100 MHz
     - from the chip's core clock tree
   * - ``clk_axi``
     - west
     - 625 MHz
     - 100 MHz
     - derived from the source of clk_core and synchronous to it, rising
       with every other rising edge of clk_core
   * - ``clk_sensor``
     - east
     - 125 MHz
     - 100 MHz
     - any source, asynchronous to the other two

clk_axi is an input port of its own and is not divided inside the block.
The block's constraints define clk_core and clk_axi at their ports with
their first rising edge at time zero, and time the paths between the two
domains as synchronous paths of 0.8 ns at worst. clk_axi is not declared as a
clock generated from clk_core, and chip timing must define the two clocks in
the same way and time them together.

Inside the block the clk_axi tree is delayed to meet the clk_core tree at the
top's registers, so the two trees are matched from the pins inward. The chip
must therefore deliver the two clocks with their rising edges aligned at the
block's pins. Any skew between the two pins comes straight out of the paths
between the domains. The skew that the two pins may have is:

.. list-table::
   :header-rows: 1

   * - Top
     - clk_axi early at most
     - clk_axi late at most
   * - ``usedom_acl`` (strip)
     - 14.7 ps, hold of staging data into the core's response register
       at FF
     - 23.7 ps, hold of the response into the AXI read data at FF
   * - ``usedom_acl_2x2`` (derivative)
     - 19.6 ps, hold of staging data into the key broadcast's B1
       register at FF
     - 51.8 ps, hold of the response into the AXI read data at FF

Each figure is the smallest slack, in either mode, of the register-to-register
paths between the two domains (the bus request, staging and register data
into the core, the acknowledge, the read data and the core reset's early
release back to the bus side) that a skew in that direction takes from:
clk_axi early takes it from the hold of the paths into the core at FF and
from the setup of the paths back at SS, clk_axi late from the setup of the
paths into the core at SS and the hold of the paths back at FF. The slacks
come from flat timing of the release 2.2.1 layouts with the slices, after
the block's 30 ps setup and 8 ps hold uncertainty and its 5% derates, and
``make clock-skew`` computes them from the flat timing of a build. The chip's
own clock uncertainty between the two pins comes out of the same figures.
The top's Liberty has port arcs only, so chip timing on the hand-off views
does not see these paths.

clk_sensor has no phase relation to the others, and the paths between it and
clk_core pass through synchronizers inside the block. In shift mode the
three ports run at 100 MHz and clk_core and clk_axi come from one source.

Resets
------

rst_core_n, rst_axi_n and rst_sensor_n are active low. Each is asserted
asynchronously into a reset synchronizer inside the block, which has two
asynchronous stages followed by three plain stages, and is released
synchronously. The chip may drive a reset from any clock or from a power-on
circuit. The domain's clock must run while its reset is low, because the
domain's registers take the reset synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - pipeline, configuration, write sequencer and pending operation, ECC
       counters, core side of the sensor handshakes
   * - ``rst_axi_n``
     - 4 ``clk_axi`` cycles
     - AXI4-Lite engine
   * - ``rst_sensor_n``
     - 4 ``clk_sensor`` cycles
     - sensor interface and the sensor side of its handshakes

At power-up the three resets are asserted together, and rst_core_n must not
be released before rst_sensor_n has been low for its minimum length, because
until then the sensor side of the handshakes holds no defined state. After
power-up each reset may be asserted alone and in any order. The effect of
each reset alone, and the cycle from which the first key gives a result, are
given in Usedom-ACL interface, Clocks and resets.

Test
----

Every flop is a scan flop except the two asynchronous stages of each of the
three reset synchronizers and the spare flops. In release 1.2 ALARM_SEEN was
held in a spare flop off the chains. Since release 1.3 it is a scan flop on
a chain of the top's core domain. ``scan_mode`` must be held at 1 throughout
test and at 0 in functional operation. ``scan_en`` selects shift. In test every
clock port runs at 100 MHz, the reset synchronizers are bypassed so that
each domain reset follows its pin, and the clock gates are enabled by
``scan_en``. ``scan_out`` is undefined while ``scan_mode`` is 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Runs through
     - Length (flops)
   * - 0, 2, 4, 6
     - ``clk_core``
     - chain 0 of slices 0 to 3
     - 637 each
   * - 1, 3, 5, 7
     - ``clk_core``
     - chain 1 of slices 0 to 3
     - 636 each
   * - 8 to 12
     - ``clk_core``
     - the top's core domain
     - 361 each
   * - 13
     - ``clk_core``
     - the top's core domain
     - 360
   * - 14
     - ``clk_axi``
     - the AXI domain
     - 365
   * - 15
     - ``clk_sensor``
     - the sensor domain
     - 90

The lengths are those of the placed designs of release 1.3, as the floorplan
check traces them. The top's eight chains hold 2,620 flops (2,615 in release
1.2, whose chains 8 to 13 held 360 each) and the slices' 5,092, so a full load
takes 637 shift cycles. The RTL of release 2.0 changes the number of flops in
the top's core and AXI domains, and the lengths of its chains are given in the
Release 2.0 record. The scan shift simulation of release 1.2 passed through
all sixteen chains on its routed netlists (Sign-off of usedom_acl and flat
timing, Own checks), and that of release 1.3 is in the Release 1.3 record.

Port budgets
------------

Every port budget is counted from the mean clock arrival at the block's own
port registers, so the block's insertion delay is not charged to the chip's
paths. Chip timing reads the block's Liberty views, whose arcs carry that
insertion, and must balance its own tree against them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, func (max)
     - Output delay, func (max)
   * - key
     - ``key_*``
     - ``clk_core``
     - 320 ps
     -
   * - result
     - ``res_*``
     - ``clk_core``
     -
     - 360 ps
   * - AXI4-Lite
     - ``s_axi_*``
     - ``clk_axi``
     - 0.8 ns
     - 0.8 ns
   * - alarm
     - ``sensor_alarm``
     - ``clk_sensor``
     -
     - 4 ns

In shift mode every port has 3.0 ns of input or output delay against its
clock at 100 MHz. Every minimum delay is 0 in both modes, so hold at the
block's inputs is closed for data that changes no earlier than the mean
clock arrival at the port registers, and the chip must keep its own hold
margin at each input. Inputs are driven through the kit's BUFx4 (RVT), and
each output is loaded with 10 fF. Faster edges or larger loads at the pins
must be checked at the chip. Inside the block the reference and the port
register are derated apart with no common path credit, about 50 ps of setup
at SS and 37 ps of hold at FF, and the block's own timing closes against
that. The budgets of release 1.3 at 1.0 GHz were 400 ps, 450 ps and 1.0 ns.

The slice's own ports are timed against clk_core from the clock arrival at
the slice register nearest the mean of all its registers, read late for
setup and early for hold. Its budgets stand in one table that the slice's
constraints and the slice budgets report both read. Each is set from what
flat timing of the top measures at the slice pins, the worst of the four
copies, from the routed 0.8 ns layouts. An input's maximum delay is its
latest arrival at SS plus 80 ps in functional mode, and 3.0 ns in shift
mode. An output's budget leaves 80 ps of the top's setup margin. An input's
minimum delay is its earliest arrival at FF less 30 ps, the same in both
modes, so it is positive where the top delivers late enough. The functional
budgets of the request inputs and ``rst_core_n`` run from 0.43 ns
(``req_valid`` and ``req_write``) to 0.58 ns (``rst_core_n``), with minimum
delays of +10 to +120 ps, and the output budgets are 0.43 ns
(``rsp_index``) and 0.49 ns (``rsp_hit``). The hand-off package holds the
budgets beside the margins seen at every slice pin (Slice port budgets),
and no margin there is negative in either mode.

Spare cells
-----------

Every level carries spare islands in its base layers for a change in metal
only: 162 cells in six islands in each slice and 216 in eight at each top.
Every island holds four plain flops (DFFHQNx1), four NAND2, four NOR2,
three AOI21, three OAI21, four inverters, three buffers and a tie pair, all
RVT. Their inputs are tied to the island's TIEHI or TIELO, and the flops'
data to TIELO, with their clocks on the tree of the registers around them.
A change disconnects the pins that it needs from the tie nets and routes
them again, so the cells, taps and fill stay where they are. The spare
instances are named ``spare_<island>_<cell>_<n>`` and their tie nets
``spare_<island>_lo`` and ``spare_<island>_hi``. The layout pictures mark
each island with a box, and each cell in use with a wider one.

Release 1.2 used one NOR2 of the slice's terms_east island for GROUP_OFF,
and eleven gates and a buffer of the top's resolve island and six gates and
a flop of its ecc island for ALARM_SEEN (Usedom-ACL design specification,
Release 1.2 patch). Release 1.3 builds both as ordinary logic and uses no
spare cell, so every island of both levels is free. The islands of release
1.3 stand in the same clusters, at places of the new base.

Releases 2.0 and 2.1 use no spare cell either. Release 2.2 uses 13 cells
of the sensor island at each top, and release 2.2.1 none more. The tables
below were written by ``make spares-table`` from the final layouts of the
release 2.2.1 build of commit 6c85aa0 (Release 2.2.1 record), and the
release 2.2 layouts give the same tables.

.. include:: spare_cells.rst
   :start-line: 5

Release 1.2 masks
-----------------

Release 1.2 changes the routing layers of both levels and keeps their base
layers, so a chip that has taken the release 1.1 base layers needs new
masks for the layers below only. The patched streams were compared with the
rebuilt release 1.1 streams layer by layer, the top's with its slices merged
in.

.. list-table::
   :header-rows: 1

   * - Level
     - Wire layers changed
     - Via layers changed
     - Unchanged
   * - ``acl_slice``
     - M2 to M6
     - V1 to V5
     - every layer up to M1 and V0, and the slice has nothing above M6
   * - ``usedom_acl`` with its slices
     - M2 to M7
     - V1 to V6
     - every layer up to M1 and V0, V7, M8 and M9

The slice's LEF is the same file as in release 1.1, so the top's placement
of the slices, their pins and their obstructions are unchanged. Its Liberty,
netlist, GDS and parasitics are new. CR-1 is a change that drivers see: every
load of rule macro E+2 must write bits 255:168 (Usedom-ACL interface, Changes
since release 1.1).

Release 1.3
-----------

Release 1.3 builds both levels again from RTL, so their base layers change
as well as their routing layers, and a chip that takes it needs new masks
for the block's base layers too. The abstract is that of release 1.2: the
LEF size, the pins with their layers and places, the pin order and the
outline of both levels (Outline and pins). Each level's pins are placed from
a table generated from its release 1.2 layout, and sign-off's frozen check
holds the ports, pins, pin order and outline of each level to the rebuilt
release 1.2 layout. Function and cycle timing at the ports do not change, so
release 1.2 drivers run unchanged, and the chip's placement of the block
stands.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3
   * - GDS of both levels
     - new
   * - netlists of both levels, with and without physical cells
     - new
   * - Liberty views of both levels at the slow, typical and fast corners
     - new, written from the new layouts
   * - parasitics of both levels
     - new
   * - LEF of the slice
     - size, pins, pin order and each pin's shape at the outline as in
       release 1.2, with new blockages and a new wire drawn with each pin
       inside the outline
   * - LEF of the top
     - size, pins, pin order and outline as in release 1.2, written from the
       new layout
   * - functional and shift constraints, and the slice's budget table
     - unchanged
   * - sensor LEF and Liberty views
     - unchanged

The slice's LEF is compared with release 1.2's by an own check of the slice
(``slice-lef``). It fails when the size, the set of pins or any pin's
footprint at the outline differs, and lists every other difference. The
differences that it lists are the blockages on each layer and the wire
drawn with a pin inside the outline, both of which follow the new routing.

The action memories are now clocked only when they are read or written
(Usedom-ACL design specification, Memories), which changes no port's timing.
On the workload run the top draws 302.7 mW (313.5 mW in release 1.2), of
which 278.9 mW are the four slices at 69.72 mW each, and the top's static
drop is 0.77% (1.47%). These and the other measured figures of release 1.3
are in the Release 1.3 record, and the power by class of cell in Power
recovery of release 1.3. Release 1.2 can still be
rebuilt from its commit (Usedom-ACL design specification, Release 1.3).

Release 2.0
-----------

Release 2.0 is the 1.25 GHz speed grade. Both levels are built again from
RTL, so their base and routing layers change, and a chip that takes it needs
new masks for the whole block. The chip delivers clk_core at 1.25 GHz and
clk_axi at 625 MHz (Clocks) and meets the port budgets of the grade (Port
budgets). Function, latency, the bus cycles at the ports and the register
map do not change, and drivers of release 1.3 run unchanged. The EXTRACT
selects are sampled one cycle earlier, which a driver that keeps the
interface's 12 cycles after a register write does not see (Usedom-ACL
interface, Changes in release 2.0). Release 1.3 remains the 1.0 GHz grade,
and sign-off's frozen checks of release 2.0 start from its rebuilt layout.

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.0
   * - GDS of both levels
     - new
   * - netlists of both levels, with and without physical cells
     - new
   * - Liberty views of both levels at the slow, typical and fast corners
     - new, written from the new layouts at the grade's periods
   * - parasitics of both levels
     - new
   * - functional and shift constraints, and the slice's budget table
     - new, with the grade's clocks and budgets
   * - LEF of the top
     - ports, pins, pin order and outline as in release 1.3, written from
       the new layout
   * - LEF of the slice
     - outline and ports as in release 1.3, compared with release 1.3's LEF
   * - sensor LEF and Liberty views
     - unchanged

The top's frozen check holds its ports, pins, pin order and outline to the
rebuilt release 1.3 layout, so the chip's placement of the block stands.
The slice's frozen check holds only its outline and ports, so that a slice
pin may move where a path needs it. The slice LEF check compares the slice's
LEF with release 1.3's, and each pin that moves is listed here with the path
that moved it. No slice pin has moved, since the pins of both levels are
placed from the committed tables (Outline and pins).

On the workload run at 0.8 ns, with the memory loads of the grade (Power),
the top draws 376.2 mW, of which each slice copy draws 86.84 mW (release
1.3: 302.7 and 69.72 mW at 1.0 GHz). The top's static drop is 0.85% on VDD
and 0.96% on VSS within its 1.5% share, the slice's own drop is 0.39%
within its 1.0%, and the sensor's pins see 0.29% (VDD) and 0.40% (VSS)
against their 1%. These figures come from the sign-off runs of the release
2.0 build (Release 2.0 record) and rest on the typical-only memory views.

Derivative usedom_acl_2x2
-------------------------

``usedom_acl_2x2`` is a second hard block for a chip whose floorplan leaves
each pipeline's classifier a near-square slot of at most 480 x 440 um. It
places module ``usedom_acl`` of release 2.0 as it stands, from the same
synthesized netlist and constraints, with four copies of the release 2.0
slice (the same build, LEF, GDS and budgets) and the same sensor. Its
clocks, resets, test, port budgets, latency and registers are those of the
sections above. The strip and the slice stay release 2.0's, and
a chip may place either top, or both.

The block is 450.144 x 437.4 um (196,893 um\ :sup:`2`), with its origin at
its south-west corner. The slices stand in two rows of two, the west ones
mirrored (MY) and the east ones at R0, so that every slice takes its
requests on its south edge and returns its results on its north edge. A
south band of 21.6 um, a middle band of 10.8 um between the rows (y 216.0 to
226.8 um) and a north band of 16.2 um carry the top's wires. A centre column
67.08 um wide between the slice columns holds the four action memories in
two facing pairs, a column of standard cell rows beside them and the sensor
beside the middle band. The wiring uses M1 to M7 for signals and M8 and M9
for the grid, as on the strip.

Every port is on the same edge and layer as on the strip, with the same pin
size, and the ports keep the strip's order along each edge, so the
neighbours' buses keep their bit order. Sign-off's frozen check of the
derivative holds its ports and pin order to the strip's layout. The
positions are the derivative's own:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (um)
   * - south
     - ``key_valid``, ``key_data[127:0]``, ``key_tag[15:0]``
     - 145
     - M5
     - x from 207.3 to 245.4
   * - north
     - ``res_valid``, ``res_hit``, ``res_rule[12:0]``, ``res_action[31:0]``,
       ``res_tag[15:0]``
     - 63
     - M5
     - x from 192.7 to 205.6
   * - west, north end
     - AXI4-Lite port, ``s_axi_*``
     - 114
     - M4
     - y from 423.9 to 434.7
   * - west, middle band
     - ``clk_core``, ``clk_axi``
     - 2
     - M4
     - y 217.02 and 217.12
   * - west, middle band
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``scan_mode``,
       ``rst_core_n``, ``rst_axi_n``
     - 36
     - M4
     - y from 218.2 to 225.0
   * - east, middle band
     - ``sensor_alarm``, ``clk_sensor``, ``rst_sensor_n``
     - 3
     - M4
     - y 221.29, 221.39 and 221.48, in that order

The supply pins are the block's M9 straps over the whole height, 1.6 um wide
at a pitch of 10.8 um as on the strip. There are 42 VSS straps centred at
4.0 um + k x 10.8 um and 41 VDD straps, each 3.2 um east of a VSS strap. The
sensor has its own strap pair as on the strip, and the drop shares and the
bump pitch that the block assumes are those of Power.

The layout database and the sign-off run know the block as module
``usedom_acl``. ``make handoff`` builds its views beside those of the strip
and the slice, which stay as they were, and gives them the name
``usedom_acl_2x2`` so that they can't be taken for the strip's:

.. list-table::
   :header-rows: 1

   * - File in the package
     - Names inside
   * - ``gds/usedom_acl_2x2.gds``
     - top cell ``usedom_acl_2x2``, slice cell ``acl_slice``
   * - ``lef/usedom_acl_2x2.lef``
     - ``MACRO usedom_acl_2x2`` with ``FOREIGN usedom_acl_2x2``
   * - ``lib/usedom_acl_2x2_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - library ``usedom_acl_2x2_slow`` (``_typ``, ``_fast``), cell
       ``usedom_acl_2x2``
   * - ``netlist/usedom_acl_2x2.v``, ``netlist/usedom_acl_2x2_physical.v``
     - module ``usedom_acl_2x2`` with instances of ``acl_slice``
   * - ``spef/usedom_acl_2x2_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - as sign-off extracted them, with the header's ``*DESIGN`` line
       naming ``usedom_acl_2x2``
   * - ``sdc/usedom_acl_2x2_func.sdc``, ``sdc/usedom_acl_2x2_shift.sdc``
     - the strip's constraints, which name ports only

``scripts/rename_views.py`` renames the LEF macro with its FOREIGN name, the
Liberty library and cell, the GDS top cell, the netlist module and the
design name in each SPEF header, and changes nothing else. It fails where the old name stands anywhere else in
these files. It also compares the stream with the strip's, because a chip
that places both tops merges the cells of one name. Every cell that both
streams define (the kit's cells, the slice's tree and the vias of one name)
must have the same shapes, and a cell that differs is renamed with the
suffix ``_2x2`` and listed in ``reports/usedom_acl_2x2_rename.txt``. In the
hand-off of the release layout the derivative's stream holds 277 cells, 258
of them also in the strip's (237 of the kit's and 223 of the slice's tree,
which overlap), all with the same shapes, so no other cell was renamed.

The derivative's netlist is module ``usedom_acl`` of the RTL that the strip
was signed off from, renamed. The hand-off compares the RTL files and the
synthesized netlist that the two sign-off runs read, and takes the
derivative only where they are equal and its own run's equiv and rtl checks
passed, which prove its routed netlist equal to the synthesized netlist and
to the RTL. The manifest states this on the row of
``netlist/usedom_acl_2x2.v``, with the run's folder and verdict.

On the workload run at 0.8 ns, with the memory loads of the grade, the
derivative draws 376.3 mW, in which each slice copy counts with the 86.84 mW
of its own run (the strip: 376.2 mW). Its static drop is 0.53% on VDD and
0.61% on VSS, within the top's 1.5% share and the grade's 1.25% target, and
the sensor's pins see 0.27% (VDD) and 0.32% (VSS) against their 1%. The
slice's own drop of 0.39% is that of its release 2.0 run. Flat timing of the
derivative with its slices closes at +62 ps of setup at SS and +5 ps of hold
at FF in functional mode, every margin of the slice budgets is positive
against what it delivers (the smallest are 54 ps of setup on ``req_group``
and 19 ps of hold on ``scan_out``), and the sensor's interface meets its
Liberty in both modes (Slice port budgets, Flat timing of the hand-off,
Sensor drop and interface timing of the hand-off). These figures come from
the release 2.1 run and its hand-off (Release 2.1 record) and rest on the
typical-only memory views.

Release 2.2
-----------

Release 2.2 changes the routing layers of the release 2.0 strip and of the
release 2.1 derivative and keeps their base layers, so a chip that has taken
either base needs new metal masks only. The slice and its views and budgets
stay release 2.0's. The change is the wait before the first settings
transfer to the sensor after a core reset, which is now counted in sensor
clock edges (Usedom-ACL interface, Changes in release 2.2). The ports, pins,
pin order, outline, constraints, port budgets and register map do not
change, and drivers of release 2.1 run unchanged.

Up to release 2.1 the wait was 31 clk_core cycles, and a core reset that
cut a settings transfer could leave the sensor with its old settings when
clk_sensor was slow. The range of clk_sensor over which the settings after a
core reset reach the sensor is therefore part of the choice of release.

.. list-table::
   :header-rows: 1

   * - Release
     - clk_core
     - clk_sensor at which the settings after a core reset reach the sensor
   * - 1.3
     - 1.0 ns
     - from about 52 MHz with an 8-cycle core reset, and lower with a
       longer reset
   * - 2.0 and 2.1
     - 0.8 ns
     - from about 65 MHz with an 8-cycle core reset, and lower with a
       longer reset (about 19 MHz with 100 cycles)
   * - 2.2
     - 0.8 ns or 1.0 ns
     - 10 to 125 MHz, with any core reset length

The figures of releases 1.3 to 2.1 are the specification's estimates
(Usedom-ACL design specification, Release 2.2). The sensor bench, with
8-cycle core resets, confirms them on each release's RTL: releases 1.3 to
2.1 (whose sensor logic is the same) kept the settings at 125 and 70 MHz
with clk_core at 0.8 ns and lost them at 60 MHz and below, kept them at 125
and 55 MHz at 1.0 ns and lost them at 25 MHz, and release 2.2 kept them at
every point from 10 to 125 MHz (Release 2.2 patch, Sensor bench). A chip on
release 2.0 or 2.1 that runs
clk_sensor below that range for its own core reset length needs release
2.2, which patches the release 2.0 and 2.1 layouts only.

No spare island of the release 2.0 and 2.1 layouts holds a flop on
clk_sensor, since every island's flops are on clk_core or clk_axi (Spare
cells). The toggle whose changes the core side counts belongs to the sensor
domain, so the patch takes a clk_core spare flop for it and moves its clock
pin in metal onto a leaf of the clk_sensor tree. That leaf is ungated and
lies on the branch of the sensor domain's synchronizers, off the branch to
the sensor's CLK pin, whose hold on EN, TRIM and SEL must not lose margin.
The spare cells used at each top, their islands and the clk_sensor net and
leaf are given in the run record Release 2.2 patch.

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.2, strip and derivative
   * - GDS of the top, merged with the slices
     - new routing layers, base layers as released
   * - netlists of the top, with and without physical cells
     - new
   * - Liberty views of the top at the slow, typical and fast corners
     - new, written from the patched layout
   * - parasitics of the top
     - new
   * - LEF of the top
     - ports, pins, pin order and outline as released, which the frozen
       check holds
   * - every view of the slice, the constraints, the slice's budget table,
       and the sensor's LEF and Liberty views
     - unchanged

The hand-off package gives the parasitics of each level at SS, TT and FF
(Hand-off package). The three files of a level are the same, because the
kit has one RC rule set: its extraction rules hold a single process corner,
and the platform's wire RC for the router is one set of values as well.
Sign-off extracts each level once from its final layout with those rules
and writes that extraction for every corner. The corners therefore differ
in their Liberty views only, and wire RC does not move between them in the
block's own timing.

Masks touched at each top
~~~~~~~~~~~~~~~~~~~~~~~~~

A comparison of each patched stream with its rebuilt start, layer by layer
and with the slices merged in, gives the masks of the change:

.. list-table::
   :header-rows: 1

   * - Top
     - Masks touched
   * - ``usedom_acl`` (release 2.0 base)
     - M2 to M7, V1 to V6
   * - ``usedom_acl_2x2`` (release 2.1 base)
     - M2 to M6, V1 to V5

Every other layer, the base layers and M1 among them, is as released.

The figures are in the run record Release 2.2 patch (Masks).

Release 2.2.1
-------------

Release 2.2.1 mends hold at the registers that take the sensor's TEMP, VOLT
and VALID. The sensor's figures give only their latest launch, 1.2 ns after
CLK, and up to release 2.2 the capture was timed against an assumed earliest
launch of 0.2 ns. On the release 2.2 tops a launch at 0 ns missed hold at 25
registers and gates by up to 0.137 ns at FF and 0.214 ns at SS (strip) and
0.140 ns at FF (derivative), so a sensor whose codes change within about
0.14 ns of CLK could have its sample taken while it changes, SENSOR_CODES run
a conversion behind, or the alarm decided on a changing code. Release 2.2.1
meets hold for any launch from 0 to 1.2 ns at SS and FF in both modes.

The mend is hold buffers on those paths, 99 at the strip and 96 at the
derivative, added by a routed ECO on the release 2.2 layouts. They are new
cells, so a chip that has taken a release 2.0, 2.1 or 2.2 base needs new
base masks as well as metal masks; the spare cells could not hold the delay
(Usedom-ACL design specification, Release 2.2.1). No cell of release 2.2
moves, the clock tree is unchanged, and the ports, pins, pin order, outline,
constraints, port budgets, register map and every function stay as in
release 2.2, which the frozen check against the rebuilt release 2.2 layout
holds.

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.2.1, strip and derivative
   * - GDS of the top, merged with the slices
     - new base and routing layers
   * - netlists of the top, with and without physical cells
     - new (release 2.2's with the hold buffers)
   * - Liberty views of the top at the slow, typical and fast corners
     - new, written from the new layout
   * - parasitics of the top
     - new
   * - LEF of the top
     - ports, pins, pin order and outline as released
   * - the sensor's fast and typical Liberty views
     - new: the codes launch at 0 ns (fast) and 0.6 ns (typical)
   * - every view of the slice, the constraints, the slice's budget table,
       the sensor's slow view and its LEF
     - unchanged

A comparison of each new stream with its start, layer by layer and with the
slices merged in, gives the masks of the change:

.. list-table::
   :header-rows: 1

   * - Top
     - Layers that differ from release 2.2
     - Layers that differ from the release 2.0 or 2.1 base
   * - ``usedom_acl``
     - GCut, Active, LIG, LISD, V0, SDT, SLVT, LVT, M1 to M6, V1 to V5
     - the same, and M7 and V6
   * - ``usedom_acl_2x2``
     - GCut, Active, LIG, LISD, V0, SDT, M1 to M7, V1 to V6
     - the same

The base layers differ where the hold buffers stand and where the rows
around them were filled again; the wells, fins, gates and selects, M8 and M9
are as released. The figures are in the run record Release 2.2.1 record.

Release 1.3, the 1.0 GHz grade, is not mended. It is built from its own
commit with that commit's sensor views, so its capture of TEMP, VOLT and
VALID is timed against a launch of 0.2 ns at FF and 1.2 ns at SS. Timed on
the rebuilt release 1.3 layout with a launch at 0 ns, its hold at those
registers is -0.170 ns at FF and -0.263 ns at SS, so it captures the codes
only if they change no earlier than about 0.18 ns after CLK at FF and
0.28 ns at SS (with the 5% early derate). Release 2.2 and earlier 1.25 GHz
tops need about 0.15 ns at FF and 0.23 ns at SS in the same way. A chip on
one of those releases needs a sensor that promises such an earliest launch.

Views and estimates
-------------------

The Liberty views of both levels are written from their routed databases
with extracted parasitics (the top's with those of its sign-off run) and
propagated clocks, one view for each of the slow, typical and fast corners. Their setup and hold arcs carry the 5%
derates of the block's own timing, but their clock-to-output arcs are
nominal delays and none of the arcs holds clock uncertainty. Chip timing
must therefore derate the output arcs as it derates any cell and add its own
uncertainty. The LEF of a level is an abstract closed over its interior,
with the shapes within 3 um of the edge kept as drawn so that a router can
reach every pin, and the cut layers below its top routing layer (up to V5
in the slice and V6 at the top) closed over that band.

The memories have a typical timing view only. Paths through them carry a
10% derate, and every slack, power and drop figure of either level rests on
that view and is an estimate. The sensor's LEF and Liberty are taken from its
specification and have not been characterized. The specification gives only
the latest launch of TEMP, VOLT and VALID, 1.2 ns after CLK, so the fast view
launches them at 0 ns, the slow view at 1.2 ns and the typical view at
0.6 ns, and the block captures them for any launch in that range (release
2.2.1; release 1.3 and release 2.2 and earlier only for a launch of 0.2 ns or
later, see Release 2.2.1).

Hand-off package
----------------

``make handoff`` collects the package in ``build/handoff`` from the
signed-off databases of both levels, with a manifest of every file with its
size, SHA-256 and source. By default it refuses to run unless both sign-off
runs ended in SIGNOFF PASS. The top's views are written from its signed-off layout
and checked against a timing run of the routed top at each corner.

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``gds``
     - GDS of both levels, the top merged with the slices
   * - ``netlist``
     - Verilog netlists of both levels, and netlists with every physical
       cell (taps, fill and decaps)
   * - ``spef``
     - parasitics of both levels at SS, TT and FF, as sign-off extracted them
   * - ``sdc``
     - functional and shift constraints of both levels, as sign-off read them,
       and the slice's budget table that its constraints source from their
       own folder
   * - ``lef``, ``lib``
     - LEF and slow, typical and fast Liberty views of the top, the slice
       and the sensor
   * - ``reports``
     - flat timing at SS and FF in both modes with the figures at the slice
       pins, the check of the top's views at each corner, the drop at the
       sensor's pins and its interface timing
   * - ``doc``
     - the slice budgets

Timing summary
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup slack, func, SS
     - +0.089 ns
     - +0.081 ns
   * - hold slack, FF
     - +0.012 ns
     - +0.006 ns
   * - clock latency at SS, mean arrival at the port registers
     - 203 ps
     - 532 ps
   * - port skew, SS
     - 21 ps
     - 7.4 ps (clk_core), 2.2 ps (clk_axi)
   * - clock slew at the register pins, typical
     - 35.8 ps
     - 29.1 ps
   * - static drop, worst rail
     - 0.62% of 1.0%
     - 1.47% of 1.5%

The figures come from the release 1.2 build of commit 4a0b7c1 (Sign-off of
acl_slice, Sign-off of usedom_acl and flat timing), those of release 1.3
are in the Release 1.3 record, and those of release 2.0 in the Release 2.0
record. All rest on the typical-only memory views and
are estimates.

Open items
----------

* The top's clock tree is bounded by the slices, whose pins it reaches at
  about 340 ps and whose own tree adds about 200 ps. In release 1.2 it
  reached a mean arrival of 532 ps at the top's registers at SS against
  834 ps in the first pass, with 1,151 hold buffers against 5,545. The trees
  are the tree builder's, not a designed trunk, and releases 1.3 and 2.0
  record their insertion and hold buffers without a target for them.
* The top's static drop was 1.47% in release 1.2 against its 1.5% share,
  because two clock leaf buffers stood on the end of a rail that the
  sensor's halo cuts 5 um past its last via stack (Static drop of the top at
  the sensor's halo). Release 1.3 ends every rail that a macro or its halo
  cuts on a via stack and keeps clock cells off such ends, with a target of
  1.0% for the top. Its figure is in the Release 1.3 record.
* Drivers of release 1.1 must be changed to write bits 255:168 of every
  load of rule macro E+2 (Usedom-ACL interface, Changes since release 1.1).
* The skew allowed between the clk_axi and clk_core pins (Clocks) is small,
  14.7 ps early and 23.7 ps late at the strip, because hold between the two
  domains is closed at FF with about 15 to 25 ps of slack. Inside the block
  the match of the two trees is measured at SS only.
* The key broadcast's ``req_valid`` reset mutant cannot be seen at any port
  of the top, and sign-off's proof, which cuts the slices out, lists it as a
  survivor (Usedom-ACL design specification, Verification).
* The placed slice measures 60.1% utilization in the floorplan check, within
  the 62% ceiling that the check holds it to and above the 53% start figure.
* The bump pitch of 100 um for each rail is an assumption of the block, for
  the chip to confirm.
