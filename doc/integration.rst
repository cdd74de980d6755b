Usedom-ACL integration notes
============================

Usedom-ACL is delivered as one hard block, ``usedom_acl``, for each of the
sixteen ingress pipelines. At E = 10 it is a strip of 993.17 x 220.32 um
(Top placement at E = 10) that contains four placements of the hard block
``acl_slice`` and the sensor black box ``tvsensor``. The parser lies along
its south long edge and the next match-action stage along its north long
edge. Ports and registers are specified in Usedom-ACL interface, and the
implementation in Usedom-ACL design specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port edge
     - Frequency
     - Delivery
   * - ``clk_core``
     - west
     - 1.0 GHz
     - from the chip's core clock tree
   * - ``clk_axi``
     - west
     - 500 MHz
     - from the same source as clk_core, rising with every other rising
       edge of clk_core, with those edges aligned at the two ports
   * - ``clk_sensor``
     - east
     - 125 MHz
     - any source, asynchronous to the other two

clk_axi is an input port of its own and not divided inside the block. The
block's constraints define clk_core and clk_axi at their ports with their
first rising edge at time zero, and they time the paths between the two
domains as synchronous paths of 1.0 ns at worst. clk_axi is not declared as
a clock generated from clk_core, and chip-level timing must define the two
clocks in the same way. Skew between the two ports beyond the clock
uncertainty (30 ps for setup, 8 ps for hold) comes out of those paths, so
the chip must deliver the two clocks with their edges aligned at the block's
ports. Inside the block the clk_axi tree is delayed to meet the clk_core
tree.

clk_sensor has no phase relation to the others, and the paths between it and
clk_core pass through synchronizers inside the block. In shift mode each of
the three ports runs at 100 MHz.

Resets
------

rst_core_n, rst_axi_n and rst_sensor_n are active low. Each is asserted
asynchronously and released synchronously by a reset synchronizer inside the
block, which has two asynchronous stages followed by three plain stages. The
chip may drive a reset from any clock or from a power-on circuit. The clock
of the domain must run while its reset is low, because the domain's
registers take the reset synchronously. The minimum low time of each pin is
given in cycles of its clocks in Usedom-ACL interface, Clocks and resets,
together with the effect of each reset alone.

At power-up the three resets are asserted together. rst_core_n must not be
released before rst_sensor_n has been low for its minimum length, because
until then the sensor side of the handshakes holds no defined state. After
power-up each reset may be asserted alone and in any order.

Power
-----

The supply pins VDD and VSS are straps of an M9 mesh over the whole strip.
The sensor at mid-length has a strap pair of its own on M8, joined to the
mesh. The block assumes that the chip feeds the M9 mesh from a bump array at
a pitch of 100 um for each rail.

The static drop inside the block is held to 2.5% per rail at SS, 1.5% in the
top's grid measured from the M9 pins and 1.0% in each slice measured from
its M6 pins. The sensor's pins are held to 1% from the M9 pins. The chip's
own drop to the M9 pins, including the spread from the bumps along the
straps, comes on top of these figures. At full load the memories and the
sensor draw 117.5 mW, and the logic's share comes from the power run on the
routed design.

The routed slice has a drop of 0.42% against its 1.0% (slice sign-off run,
``build/signoff/pnr_slice``, layout of commit b94804d). The top's drop and
the drop at the sensor's pins have not been measured yet.

Slice budgets
-------------

The slice's ports are timed against clk_core from the mean clock arrival at
its port registers, so the insertion delay of either level is not charged to
them. Flat timing with extracted parasitics checks the two levels together.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Functional mode (min, max)
     - Shift mode (min, max)
     - Share of the 1.0 ns cycle
   * - ``req_*``, ``rst_core_n``, ``scan_in``
     - 0 and 0.35 ns input delay
     - 0 and 3.0 ns input delay
     - the top's path from its B2 registers to the slice pins takes at most
       0.35 ns, and the slice has 0.65 ns to its input registers
   * - ``rsp_*``, ``scan_out``
     - 0 and 0.50 ns output delay
     - 0 and 3.0 ns output delay
     - the slice's path from its output registers to its pins takes at most
       0.50 ns, and the top has 0.50 ns to its R1 registers

``scan_en`` is held at 0 in the functional mode and has 0 and 3.0 ns of
input delay in shift mode. The routed slice holds its port registers within
0.021 ns of their mean arrival at SS, and its clock latency there is
0.289 ns (slice sign-off run). The minimum delay of 0 counts from the mean
arrival while the slice's input registers are clocked about 20 ps later, so
the slice carries hold buffers on ``req_data`` (Slice first pass). The block's own I/O budgets are listed in
Usedom-ACL design specification, Targets.

Hand-off views
--------------

Both levels are handed over with the views below. The slice's views are
written from its routed database with the extracted parasitics, one Liberty
view for each corner with propagated clocks, so the arcs carry the slice's
clock latency. Its LEF is an abstract closed over the interior, with the
shapes within 3 um of the edge kept as drawn so that the top's router can
reach every pin. The sensor's LEF and Liberty are committed with the sources,
and their figures are taken from its specification and have not been
characterized.

.. list-table::
   :header-rows: 1

   * - View
     - ``usedom_acl``
     - ``acl_slice``
     - ``tvsensor``
   * - GDS
     - merged with the slices
     - yes
     - none (black box)
   * - LEF
     - yes
     - yes
     - committed
   * - Liberty, slow, typical and fast
     - yes
     - yes
     - committed
   * - Verilog netlist
     - yes
     - yes
     - behavioural model for simulation only
   * - SPEF for each corner
     - yes
     - yes
     - none
   * - SDC for the func and shift modes
     - yes
     - yes
     - none

Make builds the views of both levels. Both levels have signed off (Sign-off of
acl_slice, Sign-off of usedom_acl and flat timing).

Open items
----------

* Flat timing across both levels closes at the slow and fast corners in
  both modes (Sign-off of usedom_acl and flat timing), so the slice budgets
  hold at the top. The top's port skew is 27 ps against the 30 ps limit.
* The top reaches 47.0% utilization counted flat at placement against the
  52% starting target (Top placement at E = 10). It stands as a listed miss,
  because the centre must be as tall as the 166.6 um action memories and
  holds little logic, and the bands carry wires with few cells.
* The memories have a typical timing view only, so every slack and power
  figure that rests on them is an estimate.
* The top's own LEF and Liberty (``make views LEVEL=usedom_acl``) have not
  been built or checked yet; the GDS, netlists, SPEF and SDC of both levels
  and the slice's views have.
* The bump pitch of 100 um for each rail is an assumption of the block, for
  the chip to confirm.
