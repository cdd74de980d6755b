Speed grade trial at 0.8 ns
===========================

Both levels were built at 0.8 ns from the release 1.3 RTL through global and
detailed placement (commit ea6a187: the grade's limits and constraints,
nothing else changed) and read before anything was changed. The slice was
placed first, the top then read the slice's placed views. Every figure here
is setup slack at SS with ideal clocks, OCV, uncertainty, scan flops and
clock gates in, on placed data with estimated parasitics, and rests on the
typical-only memory views.

.. list-table::
   :header-rows: 1

   * - Placement
     - Slice
     - Top
     - Flat
   * - release 1.3 RTL at 0.8 ns (ea6a187)
     - -0.027 ns
     - -0.064 ns
     - -0.064 ns
   * - after the RTL fixes (bb9f305)
     - -0.027 ns (RTL unchanged)
     - -0.060 ns
     - not run
   * - after the row slot placement fix (0106011)
     - -0.027 ns
     - +0.042 ns
     - not run
   * - with the slice budgets set from flat timing (141ab53)
     - -0.036 ns
     - +0.035 ns (routed slice views)
     - -0.036 ns (slice internal, before timing repair)

Flat figures come from the project's flat timing on the placed netlists
(``make flat-timing OWN_STAGE=placed`` with ``FLAT_CLASS_REPORT``), which
also lists the worst path of each class. The top's placement check read
the slice as placed views; the flat run reads both netlists.

Paths by class
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - ea6a187 (ns)
     - 141ab53 (ns)
     - Worst path before
   * - key input
     - -0.049
     - +0.078
     - key_valid to u_tag_line.row_t1
   * - broadcast B1
     - +0.222
     - +0.047
     - row_t1 to data_b1
   * - broadcast B2
     - -0.064
     - +0.149
     - data_b1 to req_group (extraction)
   * - slice input
     - +0.070
     - +0.147
     - req_group to slice 3's s1_group
   * - slice memory inputs
     - -0.014
     - +0.139
     - s1_group to a rule macro's address
   * - memory read to compare
     - +0.070
     - +0.092
     - entry macro to s3_match
   * - rule AND and priority
     - -0.027
     - -0.036
     - s3_match to rsp_index
   * - return R1
     - +0.211
     - +0.214
     - rsp_hit to hit_r1
   * - return R2
     - +0.207
     - +0.141
     - core reset to write_r2
   * - action memory inputs
     - +0.285
     - +0.266
     - action_word to a memory's write data
   * - action read
     - +0.228
     - +0.260
     - memory to action_read
   * - resolve and SEC-DED
     - -0.024
     - +0.048
     - hit_a2 to res_action
   * - ECC counters
     - -0.062
     - +0.035
     - hit_a2 to corrected_count
   * - result output
     - +0.062
     - +0.096
     - res_action to its pin
   * - sequencer and tag line
     - -0.049
     - +0.078
     - key_valid to row_t1
   * - bus engine
     - +0.233
     - +0.157
     - s_axi_wdata to request_data
   * - bus to core
     - -0.004
     - +0.058
     - request_write to response_data
   * - core to bus
     - +0.287
     - +0.242
     - core reset stage to core_up
   * - sensor interface
     - +6.135
     - +6.211
     - TEMP to the alarm register

Causes and fixes
----------------

B2 carried the group extraction, a 128-to-1 multiplexer for each of the six
group bits of each slice, over the whole distance from the centre column to
the outer slices (207 um between the registers, 676 um of wire). The
extraction reads only the key, so it moved into the T1 to B1 stage, where the
key is still in the south band at the centre (commit bb9f305). B2 then holds
wire alone, and its worst path went from -0.064 to +0.149 ns.

Resolve and the ECC counters started from four A2 word registers and chose
the lowest hitting slice's word ahead of the syndrome. At most one action
memory is read in a slot, so its word is chosen before A2 from the A1 copy of
the memory enables, and the winner's index beside it. A2 to O1 then holds
only SEC-DED and the action choice, and one gated 39-bit word register
replaces four.

The AXI read of a core register took the address register through the full
decode of the register map inside one core cycle, with no common clock path
between the two trees. The bus engine now decodes each taken address into a
one-hot register slot in the clk_axi domain, so the crossing carries only the
AND-OR of the registers, and the read still answers in the same bus cycle.

key_valid reached row_t1 through a claim decision in the write sequencer,
north of the centre, and row_t1 was held to the south band with the other T1
registers, so the net ran north and back (665 um of wire for 17 um between
pin and register). The sequencer now keeps a row_waiting register, so the
claim is one gate, and row_t1 and half_t1 are placed with the sequencer
(commit 0106011). The B1 stage reads row_t1 a cycle later with time to spare.

The slice was left alone at placement. Its worst path, s3_match through the
rule terms and the priority tree to rsp_index, was within 5% of the period
before timing repair, which the clock tree and the routed ECO then gave
(+0.051 ns at sign-off, Release 2.0 record). The slice's memory address
paths recovered once the slice budgets stopped asking for hold chains.

Global routing ended with no overflow at either level (final congestion
report: 0 overflowed edges on every layer), and detailed routing started
from there.
