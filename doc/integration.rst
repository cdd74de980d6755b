Usedom-ACL integration notes
============================

Usedom-ACL is delivered as one hard block, ``usedom_acl``, for each of the
sixteen ingress pipelines. It is a strip of about 910 x 228 um that contains
four placements of the hard block ``acl_slice`` and the sensor black box
``tvsensor``. The parser lies along its south long edge and the next
match-action stage along its north long edge. Ports and registers are specified in Usedom-ACL
interface, and the implementation in Usedom-ACL design specification.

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
     - derived from the source of clk_core and rising with every other
       rising edge of clk_core, delivered with those edges aligned at the
       two ports
   * - ``clk_sensor``
     - east
     - 125 MHz
     - any source, asynchronous to the other two

Paths between clk_axi and clk_core are timed inside the block as synchronous
paths with 1.0 ns at worst. The block's constraints declare clk_axi as a
clock generated from clk_core divided by two, and chip-level timing must
declare it the same way. Any skew between the two ports beyond the clock
uncertainty comes out of those paths, so the chip must balance the two
clocks at the block's ports. clk_sensor has no phase relation to the others,
and the paths between it and the other two clocks pass through synchronizers
inside the block. In shift mode each of the three ports runs at 100 MHz.

Resets
------

rst_core_n, rst_axi_n and rst_sensor_n are active low. Each is asserted
asynchronously and released synchronously by a reset synchronizer inside the
block, so the chip may drive them from any clock or from a power-on circuit,
in any order and one at a time. The clock of the domain must run while its
reset is low, because the domain's registers take the reset synchronously.
The minimum low time of each pin is given in cycles of its clocks in
Usedom-ACL interface, Clocks and resets, together with the effect of each
reset alone.

Power
-----

The supply pins VDD and VSS are M9 straps, placed in pairs at a 100 um pitch
along the strip with one pair centred over the sensor at mid-length. The
block assumes that the chip feeds these straps from a bump array at a pitch
of 100 um for each rail, with a bump on every strap. The static drop inside
the block is held to 2.5% per rail at SS (1.5% in the top's grid and 1.0% in
each slice), measured from the M9 pins, and the chip's own drop to those
pins comes on top of it. At full load the memories and the sensor draw
101.5 mW, and the logic's share comes from the power run on the placed
design.

Slice budgets
-------------

The slice's ports are timed against clk_core from the mean clock arrival at
its port registers. Flat timing with extracted parasitics checks the two
levels together.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Budget
     - Share of the 1.0 ns cycle
   * - ``req_*`` inputs
     - 0.35 ns input delay
     - the top's path from its B2 registers to the slice pins takes at most
       0.35 ns, and the slice has 0.65 ns to its input registers
   * - ``rsp_*`` outputs
     - 0.50 ns output delay
     - the slice's path from its output registers to its pins takes at most
       0.50 ns, and the top has 0.50 ns to its R1 registers

The block's own I/O budgets are listed in Usedom-ACL design specification,
Targets.

Hand-off views
--------------

Both levels are handed over with the views below. The sensor's LEF and
Liberty are committed with the sources, and its Liberty figures are taken
from its specification and have not been characterized.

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
     - port stub in the RTL
   * - SPEF for each corner
     - yes
     - yes
     - none
   * - SDC for the func and shift modes
     - yes
     - yes
     - none

Open items
----------

The physical views of both levels (GDS, LEF, Liberty, netlists, SPEF and
SDC) are not yet produced, and no flat timing report exists yet. They are to
be built by make from a clean checkout. The
outline, the slice budgets and the strap positions are planned values that
the first full pass will confirm or change.
