Slice first pass
================

The first run of ``acl_slice`` at E = 10 from the placed design through the
clock tree, routing, an ECO round on the routed database, fill, extraction
and the stream, with the slice's views for the top and a whole sign-off run.
The runs were made on commits 905bc37 to 800baed with the layout files
changed in the working tree. Sign-off of the last layout gave SIGNOFF PASS.

Clock tree and memory arrival
-----------------------------

A first tree that clocked the memories with the registers (latency 249 to
259 ps at the slow corner, skew 10 ps) left the address and enable pins of
the memories 13 ps of hold at the fast corner before any repair, against
their 50 ps hold time. The paths into these pins had 188 ps of setup to
spare, the read paths out of the memories 191 ps, and hold from the read
data into the rule-word registers 167 ps. The memories are therefore clocked
40 ps early, which the tree builds as skew. Their read paths gain the same,
and hold at their pins rose to 25 ps before repair.

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold at memory inputs, fast (ps)
     - Setup into memories, slow (ps)
     - Hold buffers at memory inputs
     - Hold buffers in all
   * - memories with the registers
     - +13.3
     - +187.9
     - 3
     - 407
   * - memories 40 ps early
     - +24.9
     - +117.7
     - 0
     - 412

With the write-data hold multicycle in the SDC, the slice had 992 hold
buffers (760 after the tree and 232 after global routing), none of them at a
memory. 815 lay before register data inputs, nearly all on ``req_data``,
whose minimum input delay of 0 counts from the mean clock arrival while the
input registers are clocked about 20 ps later, and 174 before scan inputs.
The multicycle has since been taken out of the SDC. On the final layout the
slice has 801 hold buffers (720 after the tree and 79 after global routing):
315 before the write-data pins of the memories, 5 before their address pins,
427 before register data inputs and 19 before scan inputs.

Routing
-------

Three faults were found and cleared on the way.

* The first detailed routing left 21 violations where stacked memories meet
  (see the placement record), cleared by a 0.24 um gap in the column.
* Sign-off's electrical check found four inputs that reached logic without a
  buffer, so the ports are now buffered.
* Global routing ended with 41 overflowing edges (35 on M6) at the memory
  edges, where the match bits cross the columns on M5 and M6 beside the
  supply straps. The detailed router had cleared every one. With 15% held
  back on M6 in place of 25%, 10 edges were left (5 on M6, 3 on M3, 2 on
  M5), and with 15% on M5 and 10% on M6 global routing ends with none.

The ECO round repairs setup and hold on the extracted routed database, routes
and extracts again, then restores the fillers. On this layout it found
nothing to mend (setup +165 ps, hold +12 ps). The kit has no antenna rules
and the antenna check found no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Router violations
     - Setup (ps)
     - Hold (ps)
   * - memories abutted
     - not read
     - 21
     - not judged
     - not judged
   * - 0.24 um gap, ports unbuffered
     - 41
     - 0
     - +149
     - +12.4
   * - ports buffered
     - 41
     - 0
     - +129
     - +9.5
   * - M6 reserve 15%, ECO round
     - 10
     - 0
     - +144
     - +7.5
   * - M5 reserve 15%, M6 reserve 10%
     - 0
     - 0
     - +176
     - +11.9

Slacks are sign-off's, at the slow corner for setup and the fast corner for
hold, except the first row's.

Views
-----

The LEF and one Liberty view for each of the slow, typical and fast corners
were written from the final database with the extracted parasitics, each
corner in a session of its own, from the flow SDC without its driving cells.
A LEF closed over the whole slice left the top's router no access to any
slice pin::

    [ERROR DRT-0073] No access point for u_slice0/rsp_index[0] (acl_slice).
    640 pins have none

With the shapes kept within 3 um of the edge, grown to merge, 20 pins were
still shut in. The shapes there are now kept as drawn, and every pin is
reached. Two more changes followed from the top's sign-off runs (see the
top's record): the wire that leaves each pin inside the slice is part of the
pin in the view, and the cut layers V1 to V5 are closed over the 3 um band.

Sign-off
--------

``signoff run signoff/acl_slice.toml`` gave SIGNOFF PASS, with 27 checks
passed, on the layout of the last row above. The last layout, with the slew
margin that the top needed (see its record), the write-data multicycle gone
and the RTL of commit c519b88, first passed every layout, timing and power
check and failed only gatesim, where the bench stopped on the sensor's pins
during a sensor reset from a random or all-ones start::

    fail synth/test=workload: fails from seed1, ones: BENCH FAIL 1 errors,
    14504 checks, after: ERROR at 28.718 ns (core edge 29): sensor pins
    0x30b00 during sensor reset

With the bench of commit be99c72 the same layout gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier layout
     - Last layout
   * - setup slack, func, SS (ns)
     - +0.176
     - +0.138
   * - hold slack, FF (ns)
     - +0.012
     - +0.013
   * - clock latency, skew, port skew (ns)
     - 0.289, 0.031, 0.021
     - 0.267, 0.016, 0.011
   * - clock slew at registers (ps)
     - 29.0
     - 26.5
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - placed cells, cell area (um2)
     - 11,791, 1,435
     - 11,853, 1,400
   * - utilization
     - 54.2%
     - 54.1%
   * - power (mW), static IR drop
     - 67.4, 0.42%
     - 67.4, 0.58%

Two earlier runs of the same configuration failed on the slice's own layout
in no check. The first could not read the sensor's views, which the
configuration did not name, and the second failed only in the bench's reset
test, on RTL that was changed after it.

Not checked
-----------

The memories have a typical view only, so every slack is an estimate. Flat
timing across both levels is not part of this run.
