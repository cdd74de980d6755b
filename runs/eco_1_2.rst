Release 1.2 patch
=================

Release 1.2 makes CR-1 (GROUP_OFF, slice) and CR-2 (ALARM_SEEN, top) in the
routing layers of the release 1.1 layouts. The start of each level is its
release 1.1 routed database, rebuilt by ``make release-base`` from the tree
of tag v1.1 (commit 1be12e6, the records of the build of 362d4a9) in a build
folder of its own. ``make base-compare`` holds the rebuilt files to the
checksums of the release build (``runs/release_1_1_checksums.txt``)::

    base compare: acl_slice/final/final.def same (bf8709f6f8b9fa35)
    base compare: acl_slice/final/final.gds same (739053ebab1b2ed5)
    base compare: acl_slice/views/acl_slice.lef same (1efe9c3652fc52fe)
    base compare: usedom_acl/final/final.def same (ee9a48616b464d6c)
    base compare: usedom_acl/final/final.gds same (618c08a88db6611d)
    base compare: PASS, 10 of 10 files as released

The LEF and the three Liberty views of the slice also carry the SHA-256 of
the release 1.1 hand-off manifest. The streams differ from the manifest's
only in the dates that the stream writer stamps into the library and cell
headers, so they are compared with those dates set to zero.

The patch (``flow/metal_eco.tcl`` with ``flow/<level>/patch_1_2.tcl`` in the release 1.2 tree) is
the flow variant ``patch_1_2``. It moves each named pin off its net (a
spare's tie net, or the net of a base cell's input), destroys the wiring of
every touched net, routes those nets again globally and in detail, and
writes the variant's fill-stage database, which the stock final report and
stream take. The level is then extracted in openroad as sign-off extracts
it.

Spare cells used
----------------

.. list-table::
   :header-rows: 1

   * - Change
     - Island
     - Instance
     - Cell
     - Role
   * - CR-1
     - terms_east
     - ``spare_terms_east_nor2_0``
     - NOR2x1
     - NOT s2_valid (QN of the S2 register) NOR bit 255 of rule macro E+2,
       in place of s2_valid at the AND2 ``_17487_`` in front of the S3 valid
       register
   * - CR-2
     - resolve
     - ``spare_resolve_nand2_0``, ``spare_resolve_nor2_0``
     - NAND2x1, NOR2x1
     - address 0x08C (high bits zero, word 0x23) AND sensor up
   * - CR-2
     - resolve
     - ``spare_resolve_nor2_1``, ``_nor2_2``, ``_nand2_1``
     - NOR2x1, NOR2x1, NAND2x1
     - NOT all four strobes
   * - CR-2
     - resolve
     - ``spare_resolve_buf_0``, ``spare_resolve_nor2_3``
     - BUFx2, NOR2x1
     - NOT request_write, buffered, and the full write
   * - CR-2
     - resolve
     - ``spare_resolve_inv_0``, ``spare_resolve_aoi21_0``
     - INVx1, AOI21x1
     - the response error without the accepted status write
   * - CR-2
     - resolve
     - ``spare_resolve_nand2_2``, ``_inv_1``, ``_nand2_3``
     - NAND2x1, INVx1, NAND2x1
     - NOT (access AND the status write), the clear
   * - CR-2
     - ecc
     - ``spare_ecc_nand2_1``, ``_inv_1``, ``_aoi21_0``, ``_dff_0``
     - NAND2x1, INVx1, AOI21x1, DFFHQNx1
     - ALARM_SEEN, set by the synchronized alarm, cleared by the core reset
       or the status write
   * - CR-2
     - ecc
     - ``spare_ecc_nand2_0``, ``_inv_0``, ``_oai21_0``
     - NAND2x1, INVx1, OAI21x1
     - bit 2 of the response word on a read of 0x08C with the sensor up

The slice uses one gate and the top 17 gates, a buffer and a flop. The
pins that each moves are printed by the patch stage (``patch: INSTANCE/PIN
from NET to NET``): 4 pins on 5 nets in the slice, 56 pins on 36 nets at the
top, where two base registers (``response_error`` and ``response_data[2]``)
take their D inputs from the patch. The frozen check counts one net more at
each level (7 and 37), a neighbour whose wiring the detailed router moved.

The first top patch tapped NOT request_write at the register's own QN.
That net is on the level's worst path, and the two long wires to the
islands put 21.8 fF on the flop's QN and 0.34 ns of slew on five pins:
sign-off setup read -0.067 ns at SS and the electrical check failed. The
patch now takes the copy that an inverter gives with 1.7 ns to spare and
drives both islands through a spare buffer. A first slice patch fed the S3
register from an inverter and a NOR2 behind the existing AND2, which put
the patch on the ``rst_core_n`` input path (+0.006 ns); replacing s2_valid
at the AND2 instead kept that path as it was.

Results
-------

Before is the release 1.1 build of 362d4a9, after the release 1.2 build of
4a0b7c1 (Release 1.2), setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - setup slack, func
     - +0.089 ns
     - +0.089 ns
     - +0.085 ns
     - +0.081 ns
   * - hold slack
     - +0.012 ns
     - +0.012 ns
     - +0.006 ns
     - +0.006 ns
   * - worst patch path, setup and hold (patch timing)
     -
     - +566 ps, +103 ps
     -
     - +89.6 ps, +29.2 ps
   * - static drop, worst rail
     - 0.62%
     - 0.62%
     - 1.47%
     - 1.47%
   * - frozen: cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - frozen: nets rerouted
     -
     - 7
     -
     - 37
   * - layers changed (mask diff)
     -
     - M2 to M6, V1 to V5
     -
     - M2 to M7, V1 to V6
   * - wire length
     - 380,135 um
     - 380,360 um
     - 505,530 um
     - 506,252 um

The top's drop is that of release 1.1, since the patch changes no cell and
no supply shape (Static drop of the top at the sensor's halo). The patch's
paths are timed by ``make patch-timing`` on the level's netlist and
extraction at SS and FF, one corner a session.

Run time
--------

``make final LEVEL=usedom_acl`` from an empty build took 3 minutes 45
seconds, of which the release 1.1 base of both levels took 2 minutes 50.
The patch stages took 2 s (slice) and 3 s (top) of routing, and their final
reports and streams 6 s and 11 s.

Scan
----

The slice's patch adds no flop, and its chains are those of release 1.1
(24 spare flops off them). At the top the ALARM_SEEN flop stays off the
chains, since a spare flop has no scan version. The scan shift check lists
134 flops off the chains counted flat, as in release 1.1: six synchronizer
stages, the ALARM_SEEN flop (an exemption of its own) and 127 unused spare
flops. ``scripts/unscanned_faults.py`` on the patched top finds seven cells
whose faults no scan test can reach (the flop, the AOI21, NAND2 and
inverter in front of it, and the three resolve gates that form the clear),
42 of the top's 113,380 pin faults (0.037%).

What was not run
----------------

* eqcheck gave no answer on the patched top's netlist within 6.7 minutes
  (INCONCLUSIVE). The top's patch rests on sign-off's equiv and rtl checks,
  which proved it. eqcheck proved the patched slice in CI.
* No functional check of the patch ran on the GDS beyond sign-off's LVS and
  DRC.
