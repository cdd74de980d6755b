Power recovery of release 1.3
=============================

Release 1.3 rebuilds both levels from RTL to recover power and area. Its
largest single item is the clock of the four action memories, which in
release 1.2 runs on every core edge. In release 1.3 memory s is clocked only
in a cycle in which it is read for the lowest slice with a hit or takes an
action operation's slot. This record holds the power of both levels by class
of cell before and after the change, the workload figures that the memory
gating depends on, and an estimate of its saving. The release 1.3 columns
come from the sign-off runs of ``make signoff SIGNOFF_ARGS=--record`` on a
clean clone of commit e6c820d (Release 1.3 record), read by the same script.
Sign-off's power check read 302.7 mW at the top and 69.72 mW in the slice.

Every release 1.2 figure comes from the sign-off runs of the build of
4a0b7c1 (``make signoff SIGNOFF_ARGS=--record``, Release 1.2), the top's
``build/signoff/usedom_acl`` and the slice's ``build/signoff/acl_slice``.
Power is taken at SS in mode func on the workload, and rests on the
typical-only memory views, so every figure here is an estimate. Sign-off's
power check reads::

    total  313.5 mW on the run test=workload, mode func, corner SS
    note   each acl_slice counts with the 69.75 mW of its own run
    total  69.75 mW on the run test=workload,seed=1, mode func, corner SS

How the classes are counted
---------------------------

``scripts/power_classes.py`` reads a run's ``report.json`` and its
instance table ``power/instances.tsv``, and was run from the root of that
build::

    python3 scripts/power_classes.py build/signoff/usedom_acl
    python3 scripts/power_classes.py build/signoff/acl_slice

The instance table holds the Liberty power of every leaf instance and
nothing else. Its sums equal the report's internal, switching and leakage
figures (15.339, 4.919 and 2.272 mW at the top, 22.530 mW in all), and the
rows of the four slices are zero. Sign-off then adds two things that the
table does not hold: each slice at the power of its own run (69.746 mW),
and the figure that the limits add to each memory on top of its Liberty
power (3.0 mW for each fakeram7_2048x39 at the top, 2.0 mW for each
fakeram7_64x256 in the slice). The script shows each addition as a row of its
own, so the classes add up to the report's ``power_mw``. The script fails on
a missing file, section or figure, on a line of the table that it cannot
read, when the table's sums differ from the report's parts, and when the
classes miss the total by more than 0.001 mW.

Standard cells are put into classes by instance name first and by cell
after that, in this order. The clock network agrees exactly with the
report's own clock group at both levels. The report's sequential group is
larger by the spare flops, which are counted here as spares.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - tap, fill, decap and spare cells
     - ``TAPCELL``, ``FILLER`` and ``DECAP`` cells, and instances named
       ``TAP_``, ``PHY_``, ``FILLER_`` and ``spare_`` (spares in use included)
   * - clock network
     - ``ICG`` cells, and instances named ``clkbuf_``, ``clkinv_``,
       ``clkload``, ``cts_`` and ``clk_*_match`` (the delayed root of
       clk_axi)
   * - hold buffers
     - ``hold<n>``
   * - repair buffers
     - ``load_slew<n>``, ``rebuffer<n>`` (buffers and inverters),
       ``split<n>``, ``wire<n>`` and ``max_*<n>``
   * - port buffers
     - ``input<n>`` and ``output<n>``
   * - sequential
     - ``DFF``, ``SDF``, ``DHL``, ``DLL`` and ``ASYNC_DFF`` cells
   * - combinational
     - other cells named by synthesis (``_<n>_``, or a name inside a module
       or with ``$`` or ``[``), and ``remap<n>``
   * - other
     - any standard cell left, or a macro of no known kind

Top level
---------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells, 1.2
     - Release 1.2 (mW)
     - Share, 1.2
     - Release 1.3 (mW)
     - Share, 1.3
   * - slices (acl_slice, each at its own run)
     - 4
     - 278.983
     - 89.0%
     - 278.886
     - 92.1%
   * - action memories, Liberty (fakeram7_2048x39)
     - 4
     - 11.307
     - 3.6%
     - 1.122
     - 0.4%
   * - action memories, limits (4 x 3.0 mW)
     -
     - 12.000
     - 3.8%
     - 12.000
     - 4.0%
   * - sensor (tvsensor)
     - 1
     - 1.500
     - 0.5%
     - 1.500
     - 0.5%
   * - clock network
     - 411
     - 2.001
     - 0.6%
     - 1.942
     - 0.6%
   * - sequential
     - 2,621
     - 2.468
     - 0.8%
     - 2.405
     - 0.8%
   * - combinational
     - 5,920
     - 0.875
     - 0.3%
     - 1.002
     - 0.3%
   * - hold buffers
     - 1,151
     - 0.233
     - 0.1%
     - 0.130
     - 0.0%
   * - repair buffers
     - 6,412
     - 3.957
     - 1.3%
     - 3.478
     - 1.1%
   * - port buffers
     - 235
     - 0.163
     - 0.1%
     - 0.164
     - 0.1%
   * - tap, fill, decap and spare cells
     - 85,442
     - 0.025
     - 0.0%
     - 0.028
     - 0.0%
   * - other
     - 0
     - 0.000
     - 0.0%
     - 0.000
     - 0.0%
   * - total
     - 102,201
     - 313.513
     - 100%
     - 302.657
     - 100%

Slice
-----

.. list-table::
   :header-rows: 1

   * - Class
     - Cells, 1.2
     - Release 1.2 (mW)
     - Share, 1.2
     - Release 1.3 (mW)
     - Share, 1.3
   * - entry and rule memories, Liberty (fakeram7_64x256)
     - 13
     - 37.265
     - 53.4%
     - 37.264
     - 53.4%
   * - entry and rule memories, limits (13 x 2.0 mW)
     -
     - 26.000
     - 37.3%
     - 26.000
     - 37.3%
   * - clock network
     - 89
     - 0.949
     - 1.4%
     - 1.055
     - 1.5%
   * - sequential
     - 1,273
     - 1.546
     - 2.2%
     - 1.554
     - 2.2%
   * - combinational
     - 6,308
     - 0.694
     - 1.0%
     - 0.705
     - 1.0%
   * - hold buffers
     - 797
     - 0.244
     - 0.3%
     - 0.228
     - 0.3%
   * - repair buffers
     - 3,839
     - 2.908
     - 4.2%
     - 2.776
     - 4.0%
   * - port buffers
     - 155
     - 0.118
     - 0.2%
     - 0.118
     - 0.2%
   * - tap, fill, decap and spare cells
     - 48,047
     - 0.023
     - 0.0%
     - 0.023
     - 0.0%
   * - other
     - 0
     - 0.000
     - 0.0%
     - 0.000
     - 0.0%
   * - total
     - 60,521
     - 69.746
     - 100%
     - 69.722
     - 100%

Outside the memories, the repair buffers draw more than the synthesized
logic at both levels. Most of it is in ``rebuffer`` cells (2.725 mW in 4,212
cells at the top, 2.557 mW in 3,531 cells in the slice), and the rest in
``load_slew`` cells (1.232 mW at the top under its 200 ps flow slew limit,
0.350 mW in the slice).

Workload
--------

The workload is the top testbench's run ``test=workload`` with seed 1, over
14,033 core cycles (14,033.02 ns). Its keys come in one unbroken burst at one
key per cycle, after the rule and action loads. The counts below come from a
simulator run of that test on the RTL of 4a0b7c1, with a monitor bound into
``usedom_acl`` that counted, on every core edge out of reset, the R1 hit
bits (``u_return.hit_r1``), the R2 enables (``enable_r2``, the memories'
``ce_in``) and the slot's target. The monitor was a working file and is not
kept. That run gave the stimulus digest of sign-off's netlist run
(``8812df7bdb708dae``) and the same bench summary::

    results 3014 hit 0 miss, ecc 0 corrected 0 uncorrectable, writes 1051 okay 0 refused, reads 346 okay 0 refused

Sign-off's activity file of the top agrees with it. The duty of each
``u_sliceN.rsp_hit`` is 512, 1,031, 3,014 and 1,638 cycles, and that of each
memory's ``ce_in`` is the enabled cycles in the second table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - lookups
     - 3,014, or 0.215 per core cycle over the workload
   * - lookups with a hit in any slice
     - 3,014 (100%)
   * - lookups with a hit in several slices
     - 2,269 (75.3%)
   * - slices with a hit, 1, 2, 3 and 4
     - 745, 1,449, 728 and 92 lookups (24.7, 48.1, 24.2 and 3.1%)
   * - action memory reads per lookup
     - 2.06 (one for every slice with a hit)
   * - action operations
     - 51 writes (12, 13, 13 and 13 to memories 0 to 3), no action reads

Slice 2 hits on every key of this workload, so memory 3 is never read for
the lowest hit, and memory 2 is read for all lookups that miss in slices 0
and 1.

.. list-table::
   :header-rows: 1

   * - Memory
     - Reads
     - Reads per cycle
     - Enabled cycles (reads and writes)
     - Enabled per cycle
     - Lowest hit
     - Clocked cycles with gating
     - Clocked per cycle
   * - ``u_action0``
     - 512
     - 0.0365
     - 524
     - 0.0373
     - 512
     - 524
     - 0.0373
   * - ``u_action1``
     - 1,031
     - 0.0735
     - 1,044
     - 0.0744
     - 888
     - 901
     - 0.0642
   * - ``u_action2``
     - 3,014
     - 0.2148
     - 3,027
     - 0.2157
     - 1,614
     - 1,627
     - 0.1159
   * - ``u_action3``
     - 1,638
     - 0.1167
     - 1,651
     - 0.1177
     - 0
     - 13
     - 0.0009

Estimate of the memory gating
-----------------------------

The kit's Liberty for fakeram7_2048x39 gives its clock pin 1.345 pJ on the
rising and 1.345 pJ on the falling edge, flat over slew, and charges it on
every edge whatever ``ce_in`` and ``we_in`` hold. That is 2.69 pJ a cycle, or
2.690 mW at 1 GHz, and nearly all of each memory's internal power in the
instance table (2.691 mW for ``u_actions.u_action0.u_macro``). A memory that
is clocked in c of the N = 14,033 cycles therefore saves 2.690 mW x (1 - c/N).

.. list-table::
   :header-rows: 1

   * - Memory
     - Clocked cycles with gating
     - Saving (mW)
   * - ``u_action0``
     - 524
     - 2.590
   * - ``u_action1``
     - 901
     - 2.517
   * - ``u_action2``
     - 1,627
     - 2.378
   * - ``u_action3``
     - 13
     - 2.688
   * - all four
     - 3,065
     - 10.17

On this workload the gating would take the top from 313.5 to about
303.3 mW, with everything else unchanged. The limits' 3.0 mW for each
memory does not depend on activity, so the 12.0 mW stay in the total. The
four gates cost little. The read gate ``u_actions.u_read_gate`` (ICGx1,
clocked on every edge) draws 0.29 uW in the same run, about 1.2 uW for four.
Gating on the release 1.2 enables (every slice with a hit) would save
9.56 mW, so the choice of the lowest hit adds 0.61 mW. Most of the saving
comes from the 11,019 cycles without a key. In a stream of one key per
cycle in which every key hits, exactly one memory is clocked in each cycle,
and the saving is 3 x 2.690 = 8.07 mW.

Measured saving
---------------

In release 1.3 the four action memories draw 1.122 mW of Liberty power
against 11.307 mW in release 1.2, a saving of 10.19 mW that equals the
estimate. The top's own cells draw 23.77 mW against 34.53 mW, and the top's
total fell from 313.5 to 302.7 mW. Beside the memories, the top has 2,670
fewer repair and hold buffers (0.58 mW less), since its flow no longer holds
every pin to 200 ps of slew. The clock network of the top changed little
(1.942 against 2.001 mW), the eight new gates included. The slice's total
fell by 0.024 mW, from fewer hold and repair buffers (0.148 mW less) against
a larger clock network (1.055 against 0.949 mW) in its new tree.

The gates' timing, the memories' input hold at the gated clock and the hold
buffers there are in Release 1.3 record, Action memory gates.

Not checked
-----------

* The estimate was made before the gates were built, and the measured
  figure rests on the same workload.
* The switching power of the wire and pin between each memory's leaf buffer
  and its clock pin (25 fF, about 10 uW a memory at 0.63 V) is left out of
  the saving.
* The ``remap`` cells are counted as combinational. Which step of the flow
  names them was not traced.
* The classes rest on the flow's naming of inserted cells. A release 1.3
  flow that names them otherwise puts them under other, where the script
  shows them rather than dropping them.
* Glitch power is not counted, since the activity comes from a run without
  cell delays.
