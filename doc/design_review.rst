Usedom-ACL design review
========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Cases that
came up later, while the design was built and verified, were settled in the
same way and are listed after them. Each row gives a failing case, its
severity, the fix now in the design or the reason for none, and the
testbench run or flow run that covers it. Bench runs are named as in
Usedom-ACL design specification, Verification, and flow runs by the title of
their run record. The slice sign-off run is the one in
``build/signoff/pnr_slice``, which gave SIGNOFF PASS on the slice's layout of
commit b94804d.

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
     - bench run loads, seeds 1 and 2 (a STAGING write and a COMMIT between
       the two slots of a row load under a full key load, the row checked by
       lookups)
   * - 2
     - PENDING cleared about ten cycles before ACTION_READ held the word. A
       read at the first poll that showed the operation done returned the
       previous word.
     - serious
     - PENDING clears only when the operation has taken effect (row or action
       written, or the word held in ACTION_READ).
     - bench run ecc (ACTION_READ read at the first poll that shows PENDING
       clear), and the action reads of loads, seeds 1 and 2
   * - 3
     - Action writes and reads had no path through the pipeline, because the
       slice outputs carry only valid, hit and index.
     - minor
     - An operation line beside the tag line carries action operations from
       T1 to A1 in order with the lookups.
     - bench run loads (an action write between two keys that hit its rule,
       old action before and new action after)
   * - 4
     - ECC_INJECT could invert all seven check bits. The syndrome then
       matches no column and the outcome was not defined.
     - minor
     - ECC_INJECT inverts at most two chosen stored bits. Any nonzero
       syndrome that is not a single-bit error returns ERROR_ACTION and
       counts as uncorrectable.
     - bench run ecc (every stored bit, pairs, cancelled and out-of-range
       positions, with action, counters and ECC_LAST_INDEX checked)
   * - 5
     - A reset of the AXI domain alone reset EXTRACT, DEFAULT_ACTION and
       ERROR_ACTION while keys kept flowing, which changed live
       classification.
     - serious
     - Configuration is held in the core domain and only rst_core_n resets
       it. The AXI domain holds the bus engine and STAGING.
     - bench run resets (rst_axi_n pulsed alone in mid-traffic and in each
       cycle of an access, an access right after it), random_reset, seeds 1
       and 2
   * - 6
     - A reset of the sensor domain alone lost EN, the thresholds and the
       alarm, because settings were sent only after a register write.
     - serious
     - A loaded flag on the sensor side, cleared by its reset, makes the core
       side send the settings again. Accesses to the sensor registers during a
       sensor reset get SLVERR.
     - bench run sensor_reset, seeds 1 and 2 (rst_sensor_n pulsed in each
       cycle of a settings transfer and of a sample transfer), and sensor
       (SLVERR during a sensor reset)
   * - 7
     - The first keys after power-up were classified from unwritten
       memories, giving random hits in silicon and unknown values in
       four-state simulation.
     - serious
     - CONTROL.ENABLE resets to 0. While it is 0 every result is a miss with
       DEFAULT_ACTION and the ECC counters hold.
     - bench run enable (keys during the core reset and in every cycle after
       it), and the four-state simulation
   * - 8
     - The reset synchronizers need the kit's only flop with asynchronous
       reset, which has no scan version, and cannot be on a chain.
     - minor
     - Their asynchronous stages are a listed exception to full scan
       (Usedom-ACL design specification, Scan).
     - floorplan check of the chains (Top placement at E = 10), and the scan
       shift simulation, which lists them
   * - 9
     - The SRAMs ask 50 ps of hold on each input at each corner, and their
       addresses and enables change in each cycle.
     - minor
     - The memories are clocked 40 ps before the slice's registers, chosen
       from the first clock tree, where their inputs had 13 ps of hold at the
       fast corner and 188 ps of setup to spare. Write data is row 21.
     - Slice first pass (25 ps at the memory inputs before repair, no hold
       buffer at a memory input), slice sign-off run (hold +0.012 ns at FF,
       an estimate)
   * - 10
     - With 15 um and 8 um bands, 12 um channels and end columns the top
       reaches 46% flat at 900 x 225 um against 52%.
     - serious
     - Bands and channels are sized from their wire counts, no spare columns
       are kept, and the outline is derived from the synthesized netlists.
       52% flat stays out of reach, because the centre must be as tall as
       the 166.6 um action memories, and it stands as a listed miss.
     - Top placement at E = 10 (46.9% flat, the one failing item of the
       floorplan check)
   * - 11
     - The slice held E only up to 8. At E = 10 two columns of five memories
       need 234 um of height in a 205 um slice.
     - serious
     - Entry columns hold at most four memories. E of 9 or 10 adds a third
       column with its own compare channel, and the generator gives sizes for
       E from 6 to 10.
     - floorplan generator (size table), Slice placement at E = 10 (columns
       of 4, 3 and 3 in 206.93 x 194.40 um)
   * - 12
     - The height stack of 15 + 205 + 8 um exceeded the 225 um strip.
     - minor
     - The generator derives the bands from their wires and the strip from
       the netlists, 10.80 + 194.40 + 15.12 = 220.32 um at E = 10.
     - Top placement at E = 10 (993.17 x 220.32 um)
   * - 13
     - The result outputs were said to miss the 450 ps budget because the
       clock latency at the centre is balanced to the slices.
     - none
     - No fault, because port budgets count from the mean clock arrival at
       the port registers. The port registers must still arrive together,
       which sign-off's port skew check holds.
     - slice sign-off run (port skew 0.021 ns), the top's sign-off
   * - 14
     - Reset assertion reached the synchronous-reset registers at any time
       in the cycle through the asynchronous stages of the reset
       synchronizer, which could corrupt AXI control registers or macro write
       controls.
     - serious
     - Two plain flops follow the two asynchronous stages of each
       synchronizer, so assertion is synchronous too. The minimum reset
       lengths count these cycles.
     - bench runs resets, enable and random_reset, seeds 1 and 2 (every
       reset at its minimum length, alone and together, from a random
       state)
   * - 15
     - With SENSOR_CONTROL and SENSOR_THRESHOLD in the AXI domain, an AXI
       reset followed by a sensor reset left the sensor with reset-value
       settings and no sign of it.
     - serious
     - Both registers are held in the core domain with the other
       configuration, and a core reset forces one new settings transfer
       whatever the loaded flag says.
     - bench run sensor (an AXI reset followed by a sensor reset, the
       settings sent again), and resets (a core reset in each cycle of a
       settings transfer)
   * - 16
     - With the lookup enable applied at O1, keys looked up with an old
       EXTRACT before configuration was complete could hit, and the model and
       the RTL could disagree for 11 cycles.
     - serious
     - CONTROL.ENABLE is sampled with the key at T1 and carried to O1.
     - bench run enable (ENABLE set and cleared with keys in flight)
   * - 17
     - The sensor's port stub stood among the RTL files, so the sign-off
       bench elaborated it in place of the behavioural model and the sensor
       never sampled there.
     - serious
     - The stub is dropped. Every simulation takes the behavioural model,
       which the sign-off configurations name for the sensor.
     - bench runs sensor and sensor_reset, seeds 1 and 2, passing in the
       slice sign-off run
   * - 18
     - The AXI readies and valids were gated straight by the core domain
       reset. That reset can change on a clk_core edge between two clk_axi
       edges, which leaves one core cycle to reach the AXI outputs against
       their 1.0 ns output delay.
     - serious
     - The AXI engine registers the core reset on clk_axi, so the port sees
       it at the next clk_axi edge, and a transfer can still be taken in that
       cycle (row 19). Usedom-ACL interface, AXI4-Lite port states the lag.
     - bench runs resets (an access presented as a core reset falls, at six
       offsets) and random_reset, seeds 1 and 2
   * - 19
     - A transfer taken just before a core reset, or in the cycle of lag,
       was lost with the register file's reset and never answered, which
       hangs the bus.
     - serious
     - The engine holds the transfer with no ready or valid shown, and the
       register file ignores requests during the reset. The transfer is
       answered after the reset, and its access is either performed before
       the reset, which clears its effect, or performed after it.
     - bench runs resets (a core reset in each cycle of a write and of a
       read) and random_reset, seeds 1 and 2
   * - 20
     - After a core reset the core side raised a settings request at once.
       A request cut by the reset could still be high in the sensor side's
       synchronizer, so the two could merge and the sensor side keep
       settings other than those sent.
     - serious
     - The first settings transfer after a core reset waits 31 clk_core
       cycles, about four sensor cycles, which the specification states.
     - bench runs resets (a core reset in each cycle of a settings transfer
       and of a sample transfer) and random_reset, seeds 1 and 2
   * - 21
     - The row was written from the low half in the write register and the
       high half in the request register, which loads at every edge. Write
       data then changed on the write edge, and each of the 256 write-data
       pins of a memory needed hold buffers.
     - minor
     - Each half has a write register loaded straight from the request
       ports, and the memory writes from both in the second half's slot. No
       write register loads at a write edge, so a hold multicycle stands on
       the write data, with the assertion write_data_stable as its reason.
     - the assertion in every bench run, most of all loads, seeds 1 and 2,
       and Slice first pass (no hold buffer on write data)

The bench runs above passed in the slice sign-off run. The four-state
simulation, the scan shift simulation and the top's sign-off have no run
record yet, and timing at the top, which bears on rows 13 and 18, has not
been run after routing.
