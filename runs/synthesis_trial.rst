Synthesis trial of the slice
============================

The slice was synthesized once for each allowed number of entries per field
per group (E from 6 to 10), so that E can be set as Usedom-ACL design
specification, Sizing parameter E describes: the value whose slice comes
nearest the planned 21,000 cells.

Run
---

``make synth-trial`` synthesized the slice five times, each from a copy of
``rtl/acl_pkg.sv`` in ``build/synth_trial/E<n>/`` with ENTRIES changed,
against the slice's functional-mode SDC at the slow corner (SS, 0.63 V,
100 C). Flops are held to RVT, and LVT and SLVT logic cells are allowed. The
run was made on commit 1fafac5 with the slice RTL (``rtl/acl_slice*.sv`` and
the wrappers) still uncommitted in the working tree, so the counts belong to
that state of the RTL and are to be repeated once it is committed.

Results
-------

Cells are standard cells, without the macros. The slack estimate allows for
wires, the clock tree and port buffers. The ideal-clock slack takes the clock
as ideal and wires by fan-out alone, before any repair. Both slacks rest on
the typical-only memory view (with its 10% derate), so they are estimates.

.. list-table::
   :header-rows: 1

   * - E
     - Memories
     - Cells
     - Registers
     - Cell area (um2)
     - Area with memories (um2)
     - Slack estimate (ps)
     - Ideal-clock slack (ps)
     - SLVT share
   * - 6
     - 9
     - 5,797
     - 1,254
     - 754
     - 14,410
     - 54
     - 41
     - 0.12%
   * - 7
     - 10
     - 5,966
     - 1,259
     - 780
     - 15,955
     - 18
     - 68
     - 0.25%
   * - 8
     - 11
     - 6,412
     - 1,264
     - 823
     - 17,515
     - 6
     - -10
     - 0.20%
   * - 9
     - 12
     - 7,008
     - 1,269
     - 874
     - 19,083
     - 7
     - -11
     - 0.19%
   * - 10
     - 13
     - 7,781
     - 1,274
     - 953
     - 20,679
     - 3
     - 0
     - 0.21%

The report of the E = 10 run reads::

    cells 7794
    registers 1274
    area 20678.986
    worst slack 0.4056

where the cell count includes the 13 memories.

Findings
--------

No allowed E comes near the plan. E = 10 gives the most cells (7,781), so by
the rule of the specification E is 10, and the planned size of 21,000 cells
per slice must be corrected to the count at that E. The slice is mostly
memory: the standard cells take 4 to 6% of its area. Each step of E adds one
memory, five match bits and their compare and decode, about 170 to 770
cells, the more the larger E is, because every one of the 32 rule terms
decodes one more code per field.

At every E the latest path runs from the S3 match registers through the
rule terms and the priority tree to ``rsp_index`` at S4. With buffering
allowed for, every size meets the clock, with 3 ps to spare at E = 10. With
ideal clocks and unbuffered wires the same path is at -10 to 0 ps from E = 8
upwards. It is the first path to watch at placement.

The top at E = 8, from the working-tree RTL of the same time, has 8,490
standard cells (2,617 registers) besides its four action memories, the
sensor and the four slices, against the 14,000 planned.

Not checked
-----------

No size was placed. Hold was not timed, and the counts come before the scan
flops are swapped in and before the clock tree, repair and hold buffers. The
memories ask 50 ps of hold on every input, so hold repair will add many
buffers to each slice.
