Top first pass
==============

The first run of ``usedom_acl`` at E = 10 from the synthesized netlist through
the clock tree, routing, the ECO round, fill, extraction and the stream,
with the routed slice's views and GDS, followed by whole sign-off runs. The
runs were made on commits 905bc37 to bf173b5 with the layout files changed
in the working tree.

Clock trees
-----------

The stock tree from the west-edge pin gave clk_core a latency of 537 to
969 ps at the slow corner and 432 ps of skew, and hold repair stopped at its
limit of 3,047 buffers with hold still failing. Three causes were found in
the arrivals:

* The outer slices were clocked about 130 ps ahead of the inner ones, so
  their flops ran 100 ps before the top's registers.
* clk_axi, whose tree serves only the west column, arrived at 430 ps against
  900 ps for clk_core, and the two are timed against each other.
* The sensor asks 0.3 ns of hold on its enable, trim and select inputs.

The core tree is now bounded to 40 ps of skew, which brought the four slice
pins within 21 ps of each other and the top's registers within 16 ps. A
chain of delay cells ahead of the clk_axi root brings its mean arrival within
half a cell of clk_core's at the slow corner (three to six cells in the runs
below). The sensor is clocked early by up to 500 ps, built as skew, which
took its hold miss at the fast corner from 252 to 107 ps before repair. The
action memories are clocked 40 ps early, as in the slice.

.. list-table::
   :header-rows: 1

   * - Tree
     - clk_core latency, slow (ps)
     - clk_core skew (ps)
     - clk_axi latency (ps)
     - Worst hold before repair (ps)
   * - stock
     - 537 to 969
     - 432
     - 551
     - -429
   * - skew bounded, clk_axi delayed, sensor early
     - 597 to 866
     - 269
     - 940
     - -118

The skew that the tree builder reports includes the slices' own insertion
delay of about 300 ps. The port budgets count from the mean arrival of a
tree about 900 ps deep, and the 5% derates alone take about 90 ps off hold
at the key and bus inputs, with no common path credited to the reference
register::

    key_data[45] -> u_broadcast.key_t1[45]  hold slack -110.6
      reference u_resolve.res_hit/CLK  773.6 early,  capture 904.5 late

Hold repair is therefore allowed 40% of the cells in buffers. The last run
has 5,545 hold buffers (2,826 after the tree and 2,719 after global
routing), most of them at the key, tag and AXI inputs and on the paths
between clk_axi and clk_core. This is the largest cost of the top, and a
shorter core tree is the way to cut it.

T1 and O1 were left to the bounded tree rather than built as one leaf
cluster. Sign-off measured the port registers within 22 ps of the mean
arrival at every corner, inside the 30 ps of the clocks check.

Slice view and pins
-------------------

The slice's view had to change four times before the top routed clean:

* A view closed to the edge left no access to any of 640 pins
  (DRT-0073). With the shapes within 3 um of the edge kept, grown to merge,
  20 pins were still shut in, and kept as drawn none were.
* The view listed the wire that leaves each pin inside the slice as an
  obstruction, so the top's wires that end on a pin gave 976 end-of-line
  markers in sign-off's routing check::

      Lef58EolKeepOut/M5: _02756_ and inst:u_slice0 at 115.824 205.105 um

  Those wires now belong to their pins in the view.
* The view holds none of the slice's cuts, and the top's router then placed
  V4 cuts beside them, 30 markers of V4 spacing in the stream::

      rule/V4.S.1-2-3: 30 of 'Min. spacing between V4 : 33nm' at (60.54, 10.84)

  The cut layers V1 to V5 are closed over the 3 um band, so the top reaches
  the pins on M5 from outside.

Timing, grid and routing
------------------------

The routed design first missed setup by 48.7 ps on the extraction of the
flow, in six paths from the EXTRACT registers to the group-select registers
at the far slices, and by 25.3 ps from the AXI reset synchronizer. The ECO
round on the routed database closed both (+12.1 ps). A later sign-off run
found one clock-gate enable 8.4 ps short where the flow's own extraction
showed +7.7 ps::

    setup/func/SS: -0.008356 ns, u_axi.write_address[6]$_DFFE_PP_/QN
      to u_sequencer.u_command_gate.u_cell/ENA

The ECO round now aims setup at +25 ps, and starts from the router's result
each time it runs.

The first sign-off run measured 1.54% of static drop on VDD against the top's
share of 1.5%, the worst at the sensor. Every M9 strap is a pin, so the drop
lies in M8 and below, at 0.4 ohm a square on M7 to M9. With M7 at 5.4 um and
M8 and M9 at 10.8 um the drop fell to 1.42%, and at the sensor's pins to
1.3 mV (0.21%). With more hold buffers in a later run it rose to 1.56% in the
south band, under M5 and M6 straps at 10.8 um, so these run at 5.4 um too.
The flow's own estimate of the worst drop fell from 14.2 to 7.4 mV.

After the denser grid, three pins on one long net (``_02879_``) read 368 ps
of slew against 320 ps. Design repair now keeps a fifth of the slew limit in
hand, in the flow and in the ECO round.

Global routing leaves 7 edges over their capacity at the south end of the
sensor column, where the centre's wires run north between the action pairs.
The detailed router cleared them and reported no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Drop (%)
     - Router violations
     - Failing checks
   * - first sign-off
     - +33.2
     - +10.9
     - 1.54
     - 976
     - gatesim, structure, crossings, routing, ir
   * - pins joined, M7 to M9 denser
     - +39.1
     - +12.2
     - 1.42
     - 0
     - electrical (slew), of those run
   * - slew margin
     - -8.4
     - +7.3
     - 1.56
     - 0
     - slack, ir, drc, levels
   * - M5 and M6 denser, cuts closed, ECO to +25 ps
     - +30.1
     - +10.1
     - 0.73
     - 0
     - none

Setup and hold are sign-off's, at the slow and fast corners. The second row
is a run of the routing, drop, slack, clocks and electrical checks alone.

Sign-off
--------

``signoff run signoff/usedom_acl.toml`` on the last layout gave SIGNOFF PASS,
with 29 checks passed, the slice's own run passing as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +0.030 ns
   * - hold slack, FF
     - +0.010 ns
   * - clock latency, skew, port skew
     - 0.834, 0.043, 0.027 ns
   * - clock slew at registers
     - 32.3 ps
   * - router and DRC violations
     - 0 and 0
   * - placed cells, cell area
     - 17,835, 2,429 um2
   * - power
     - 305 mW, of which 296 mW in the slices and memories
   * - static IR drop, worst rail
     - 0.73% (4.6 mV)
   * - drop at the sensor's pins
     - 1.3 mV on VDD, 4.0 mV on VSS (0.63%)

The first whole run also failed in checks outside the layout (constant and
unread AXI bits not allowed, crossings not listed, and gatesim on the
slice's write-data assertion from an all-ones start). The configuration,
RTL and bench were changed for them between the runs.

Not checked
-----------

The memories have a typical view only, so every slack is an estimate. Flat
timing across both levels was not run here. The port skew of 27 ps leaves
3 ps to the clocks check's 30 ps.
