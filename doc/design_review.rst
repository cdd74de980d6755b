Usedom-ACL design review
========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each row
below gives a failing case, its severity, the fix now in the design or the
reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Under a full key load COMMIT of row A is answered at once. Software
       then writes row B into STAGING, and the second half-row slot carries
       half of B, and the macro gets a row that mixes A and B.
     - serious
     - While an operation is pending, STAGING writes and a second COMMIT are
       refused with SLVERR and change nothing.
     - bench run loads (keys in nearly every cycle, a STAGING write between
       the two half-row slots, the row checked by lookups)
   * - 2
     - PENDING cleared about ten cycles before ACTION_READ held the word. A
       read at the first poll that showed the operation done returned the
       previous word.
     - serious
     - PENDING clears only when the operation has taken effect (row or action
       written, or the word held in ACTION_READ).
     - bench run action read (ACTION_READ read at the earliest poll)
   * - 3
     - Action writes and reads had no path through the pipeline, because the
       slice outputs carry only valid, hit and index.
     - minor
     - An operation line beside the tag line carries action operations from
       T1 to A1 in order with the lookups.
     - bench run action write (the write placed between two keys that hit the
       rule, old action before and new action after)
   * - 4
     - ECC_INJECT could invert all seven check bits. The syndrome then
       matches no column and the outcome was not defined.
     - minor
     - ECC_INJECT inverts at most two chosen stored bits. Any nonzero
       syndrome that is not a single-bit error returns ERROR_ACTION and
       counts as uncorrectable.
     - bench run ECC (one data bit, one check bit and two bits injected,
       with action, counters and ECC_LAST_INDEX checked)
   * - 5
     - A reset of the AXI domain alone reset EXTRACT, DEFAULT_ACTION and
       ERROR_ACTION while keys kept flowing, which changed live
       classification.
     - serious
     - Configuration is held in the core domain and only rst_core_n resets
       it. The AXI domain holds the bus engine and STAGING.
     - bench run AXI reset (rst_axi_n pulsed alone in mid-traffic, results
       unchanged, an access in the first cycle after the reset ends)
   * - 6
     - A reset of the sensor domain alone lost EN, the thresholds and the
       alarm, because settings were sent only after a register write.
     - serious
     - A loaded flag on the sensor side, cleared by its reset, makes the core
       side send the settings again. Accesses to the sensor registers during a
       sensor reset get SLVERR.
     - bench run sensor reset (rst_sensor_n pulsed alone in each cycle of a
       settings transfer, then alarm and codes checked)
   * - 7
     - The first keys after power-up were classified from unwritten
       memories, giving random hits in silicon and unknown values in
       four-state simulation.
     - serious
     - CONTROL.ENABLE resets to 0. While it is 0 every result is a miss with
       DEFAULT_ACTION and the ECC counters hold.
     - bench run enable (a key in the first cycle after the core reset ends)
       and the four-state simulation with keys after reset
   * - 8
     - The reset synchronizers need the kit's only flop with asynchronous
       reset, which has no scan version, and cannot be on a chain.
     - minor
     - Their asynchronous stages are a listed exception to full scan
       (Usedom-ACL design specification, Scan).
     - scan shift simulation, which lists them
   * - 9
     - The SRAMs ask 50 ps of hold on each input at each corner. Addresses
       and enables change in each cycle and write data changes on the write
       edge, so the planned multicycle could not be proved.
     - minor
     - Hold buffers are counted at the first clock tree and an earlier clock
       arrival at the macros is chosen from them. Write data comes from a
       write register that changes only in slots without a write, and a hold
       multicycle on it stands only with a testbench assertion of that rule.
     - first clock tree run record (hold at FF, hold buffers per slice)
   * - 10
     - With 15 um and 8 um bands, 12 um channels and end columns the top
       reaches 46% flat at 900 x 225 um against 52%.
     - serious
     - Bands and channels are sized from their wire counts, no spare columns
       are kept, and the outline is derived from the first synthesis. If 52%
       flat stays out of reach, the best figure and its cause stand as a
       listed miss.
     - floorplan generator and check script at the first placement
   * - 11
     - The slice held E only up to 8. At E = 10 two columns of five memories
       need 234 um of height in a 205 um slice.
     - serious
     - Entry columns hold at most four memories. E of 9 or 10 adds a third
       column with its own compare channel, and the generator gives sizes for
       E from 6 to 10.
     - floorplan generator (size table) and check script
   * - 12
     - The height stack of 15 + 205 + 8 um exceeded the 225 um strip.
     - minor
     - The strip is about 910 x 228 um at E = 8, derived by the generator.
     - floorplan generator and check script
   * - 13
     - The result outputs were said to miss the 450 ps budget because the
       clock latency at the centre is balanced to the slices.
     - none
     - No fault, because port budgets count from the mean clock arrival at
       the port registers. T1 and O1 must still arrive together, and they
       are fed from one leaf cluster at the centre.
     - sign-off clocks check (port skew)
   * - 14
     - Reset assertion reached the synchronous-reset registers at any time
       in the cycle through the asynchronous stages of the reset
       synchronizer, which could corrupt AXI control registers or macro write
       controls.
     - serious
     - Two plain flops follow the two asynchronous stages of each
       synchronizer, so assertion is synchronous too. The minimum reset
       lengths count these cycles.
     - bench run resets and the structure of the reset synchronizer
   * - 15
     - With SENSOR_CONTROL and SENSOR_THRESHOLD in the AXI domain, an AXI
       reset followed by a sensor reset left the sensor with reset-value
       settings and no sign of it.
     - serious
     - Both registers are held in the core domain with the other
       configuration, and a core reset forces one new settings transfer
       whatever the loaded flag says.
     - bench run with an AXI reset followed by a sensor reset
   * - 16
     - With the lookup enable applied at O1, keys looked up with an old
       EXTRACT before configuration was complete could hit, and the model and
       the RTL could disagree for 11 cycles.
     - serious
     - CONTROL.ENABLE is sampled with the key at T1 and carried to O1.
     - bench run with keys in flight when ENABLE is set
