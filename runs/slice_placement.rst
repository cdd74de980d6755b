Slice placement
===============

The first placement of ``acl_slice`` at E = 8, from the synthesized netlist
(6,147 cells, 1,136 registers) and the slice's flow SDC, through global and
detailed placement. The run was made on commit 1fafac5 with the floorplan,
flow and check files not yet committed.

Floorplan
---------

The generator sized the slice at 174.96 x 194.40 um for 53% of cells and
macros over the core. The compare channel is 48.1 um and the rule channel
27.1 um, split by the read bits that each receives (2,048 and 672). The
south and north bands are 4.32 um and 2.16 um. The first placement put 8,238
cells (taps and repair buffers included) at 53.7%.

The request pins were first constrained as one ordered group under the
compare channel, and pin placement stopped::

    [ERROR PPL-0093] Pin group of size 146 does not fit in the constrained
    region 35.25-79.42 at BOTTOM edge on a single metal layer.

A group must fit between two M5 supply straps (5.4 um apart), so the pins
are now constrained to a region under the compare channel and the inner
halves of the two entry columns, without a group.

Timing
------

Placed timing at the slow corner (SS, 5% OCV, 30 ps uncertainty, ideal
clocks) first missed by 102 ps. The worst path ran from the held key copy to
a match register::

    s2_key[122]$_DFF_P_ -> s3_match[4]$_DFF_P_  slack -101.6
    logic 290.9  buffer 387.0  wire 266.7  distance 111.5 um

Only design repair (slew and capacitance) had run, so each key bit, which
feeds eight entries over two columns of 187 um, was buffered for slew alone.
Setup repair on the placed wires was added after design repair, ahead of
detailed placement. It took 4 s.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cell area at 3_5 (um2)
   * - design repair only
     - -101.6
     - -531.7
     - -2.8
     - 18,264
   * - with setup repair
     - +81.9
     - 0
     - -2.7
     - 18,270

The worst path is still the key's: 390 ps to spread one key bit over the
compare channel through four buffers, then five levels of AO33 and AO331 for
the masked compare and its reduction, and 61 ps of setup::

    s2_key[26]/QN            89.5
    rebuffer909 .. 903      390.9   (4 stages, fanout 6, 2, 6, 4)
    _10029_ .. _10031_      642.4   (AO33, AO331, AO331)
    _10059_ OR5, _10060_ OR3 775.5
    s3_match[36]/D           826.7   required 908.6, slack +81.9

A copy of the key register for each entry column, in the RTL, would take
most of the 390 ps off this path. The next path (match register to response
register through the rule terms and priority encoder) has 28 ps to spare
before repair and was not limiting.

Congestion and scan
-------------------

The congestion estimate finds the slice routable. The tightest place is at
the pin edge of the second entry column, (78.7, 55.9) um, at 109% of what
detailed routing fills with ease, and no place is over 115%.

All 1,136 flops were swapped for SDFHx1 after the floorplan. The two chains
were stitched after global placement, 568 flops each, the first through the
compare channel and the second through the rule channel, both from the south
pins to the north pins. scan_en reached every flop through a buffer tree of
73 leaf nets with at most 29 loads.

Checks
------

The placement checks passed: no SDC query that matches nothing, no
unconstrained endpoint, 11 legal macros, legal cells, no floating supply pin,
and both supply grids connected. Each check was seen to fail once on a copy
of the placed database with one rule memory moved outside the core and one
VDD pin disconnected, read with an SDC that names a missing port::

    place check sdc_matches: FAIL (1 queries match nothing) get_ports rsp_done
    place check unconstrained_endpoints: FAIL (11)
    place check macros: FAIL (11 macros) g_rule\[0\].u_sram.u_macro leaves the core
    place check supply_pins: FAIL (1 unconnected) rsp_hit$_SDFF_PP0_/VDD
    place check grid_VDD: FAIL PSM-0069

The floorplan check passed all nine items (utilization 53.7%, SLVT 4.2%, pin
sides, orientations, layers M2 to M6 with supply pins on M6, two chains in
clk_core). Its failing case in the tests reports eight failures.

Not checked
-----------

The early sign-off run could not read the slice's design description, which
did not exist yet, so the tap rule was not judged by it. Hold waits for the
clock tree. The memories have a typical view only, so every slack here is an
estimate.
