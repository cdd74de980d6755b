Slice placement at E = 10
=========================

The first placement of ``acl_slice`` with three entry columns, from the
synthesized netlist at E = 10 (7,779 cells, 1,274 registers, 13 memories)
and the slice's flow SDC, through global and detailed placement and the
placement checks. The runs were made on commit 905bc37 with the layout files
changed in the working tree.

Floorplan
---------

The generator sized the slice at 206.93 x 194.40 um. The entry memories
stand in columns of 4, 3 and 3, with compare channels of 30.1 and 22.1 um
and a rule channel of 21.7 um. The third entry column stands back to back
with the rule column, its pins facing the second compare channel on the east
edge. The outline is unchanged from the size table.

The first routing of this floorplan left 21 violations, all on M4 where two
memories of a column meet. The write enable lies 0.26 um under the top edge
of a memory, and every way to it touched the obstruction of the memory
above::

    violation type: Short
        srcs: net:_01787_ inst:g_entry\[1\].u_sram.u_macro
        bbox = (33.2050, 51.1680) - (33.2500, 51.1920) on Layer M4

Stacked memories now stand 0.24 um apart. The three gaps of a column of four
fit within the rounding of the slice height to the row grid, so the outline
stays the same, and the next routing was clean.

Timing
------

Placed timing is at the slow corner with ideal clocks, 5% OCV and 30 ps of
setup uncertainty. The worst path spreads one key bit over the compare
channels through five inverters and buffers, then runs the masked compare
and its reduction into a match register::

    s2_key[36]/QN              106.3
    rebuffer3838 .. 631        453.8   (5 stages, fanout 5, 2, 2, 4, 1)
    _16907_ .. _16910_         695.8   (AO33, AO331, AO331, AO331)
    _16935_ OR5, _16936_ INV   824.4
    s3_match[38]/D             slack +103.2

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Tightest congestion
     - Utilization
   * - first, memories abutted
     - +114.9
     - 0
     - -6.5
     - 108%
     - 53.8%
   * - memories 0.24 um apart, ports buffered
     - +103.2
     - 0
     - +6.0
     - 107%
     - 53.9%
   * - M5 and M6 reserve lowered for routing
     - +86.7
     - 0
     - +5.9
     - 120%
     - 53.8%

The last row follows the lower track reserve on M5 and M6 that the first
full pass took for global routing (see its record). The placer reads the same
reserve and packs the channels tighter, so the congestion estimate rose to
120% in the third compare channel, while global and detailed routing of that
placement ended with no overflow and no violation.

The ports were first left without buffers. Sign-off's electrical check found
four inputs (``req_half``, ``req_valid``, ``req_write``, ``rst_core_n``) that
reach logic with no buffer between, so the flow now buffers every port.

Checks
------

The placement checks passed on every run: no SDC query that matches nothing,
no unconstrained endpoint, 13 legal memories, legal cells, no floating
supply pin and both grids connected. The floorplan check passed all nine
items (utilization 53.9%, SLVT 1.2% of 10,635 cells, pin sides, orientations,
layers M2 to M6 with the supply pins on M6, and two chains of clk_core with
all 1,274 flops).

The placed netlist, written without taps, was proved equal to the RTL with
scan_en held at 0, the scan outputs removed from both sides and the stitched
chains in place (EQUIVALENT, exit 0, in 4 s). The same target was run once on
a copy of the netlist in which one AND2 of the compare logic was changed to
an OR2, and failed as it must: the checker found the netlists not
equivalent and exited with 1, and the make target failed with it.

The early sign-off run on the placed DEF gave SIGNOFF PARTIAL with lock,
placement (taps), constrained, exceptions and sdc passed.

Stage stamps
------------

Each layout stage now records a checksum of its inputs and of the stage
before it. After every source file was touched without a change, ``make
place`` redid nothing (1.4 s). A changed placement hook redid global
placement onwards and left the floorplan as it was. From an empty build
folder, the CI sequence (slice synthesis and placement, floorplan check,
equivalence of the placed netlist, top synthesis and both early sign-off
runs) took 2 min 10 s.

Not checked
-----------

Hold is judged after the clock tree. The memories have a typical view only,
so every slack here is an estimate.
