Usedom-ACL design review
========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Cases that
came up later, while the design was built and verified, were settled in the
same way and are listed after them. Rows 43 to 47 come from the review of
the plan for release 1.3, rows 48 to 51 from that of the plan for
release 2.0, the 1.25 GHz grade, rows 52 to 56 from that of the plan for
release 2.1, the square derivative ``usedom_acl_2x2``, and rows 57 to 60 from
that of the plan for release 2.2, the sensor interface's wait after a core
reset counted in sensor clock edges. Each row gives a failing case, its
severity, the fix now in the design or the reason for none, and the
testbench run or flow run that covers it. Bench runs are named as in
Usedom-ACL design specification, Verification, and flow runs by the title of
their run record. Sign-off of acl_slice is the slice's whole sign-off run,
and Sign-off of usedom_acl and flat timing is the top's.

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
       buffer at a memory's address or enable), Sign-off of acl_slice (hold
       +0.014 ns at FF, an estimate)
   * - 10
     - With 15 um and 8 um bands, 12 um channels and end columns the top
       reaches 46% flat at 900 x 225 um against 52%.
     - serious
     - Bands and channels are sized from their wire counts, no spare columns
       are kept, and the outline is derived from the synthesized netlists.
       52% flat stays out of reach, because the centre must be as tall as
       the 166.6 um action memories, and it stands as a listed miss (row 24).
     - Top placement at E = 10 (46.9% flat), Top floorplan at 4:1
   * - 11
     - The slice held E only up to 8. At E = 10 two columns of five memories
       need 234 um of height in a 205 um slice.
     - serious
     - Entry columns hold at most four memories. E of 9 or 10 adds a third
       column with its own compare channel, and the generator gives sizes for
       E from 6 to 10.
     - floorplan generator (size table), Slice placement at E = 10 and Top
       floorplan at 4:1 (columns of 4, 3 and 3 in 206.93 and then
       185.76 x 194.40 um)
   * - 12
     - The height stack of 15 + 205 + 8 um exceeded the 225 um strip.
     - minor
     - The generator derives the bands from their wires and the strip from
       the netlists, 10.80 + 194.40 + 15.12 = 220.32 um at E = 10.
     - Top placement at E = 10, Top floorplan at 4:1 (881.28 x 220.32 um)
   * - 13
     - The result outputs were said to miss the 450 ps budget because the
       clock latency at the centre is balanced to the slices.
     - none
     - No fault, because port budgets count from the mean clock arrival at
       the port registers. The port registers must still arrive together,
       which sign-off's port skew check holds.
     - Sign-off of acl_slice (port skew 9.9 ps), Sign-off of usedom_acl and
       flat timing (port skew 27 ps on the first-pass layout)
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
     - bench runs sensor and sensor_reset, seeds 1 and 2, passing in Sign-off
       of acl_slice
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
       Release 2.2 counts the wait in sensor clock edges instead, because
       31 core cycles are too short for a slow sensor clock (rows 57 and
       59).
     - bench runs resets (a core reset in each cycle of a settings transfer
       and of a sample transfer) and random_reset, seeds 1 and 2
   * - 21
     - The row was written from the low half in the write register and the
       high half in the request register, which loads at every edge. Write
       data then changed on the write edge, and each of the 256 write-data
       pins of a memory needed hold buffers.
     - minor
     - Each half has a write register loaded straight from the request
       ports in its own slot, and the memory writes from both in the second
       half's slot. The write data carries no timing exception, and its hold
       is repaired as on any other path.
     - bench runs loads, seeds 1 and 2, and Slice first pass (315 hold
       buffers before the write-data pins once the exception was dropped)
   * - 22
     - The slice's ``rsp_valid`` register and port fed nothing at the top,
       because ``rsp_hit`` and ``rsp_index`` are already zero outside a
       lookup's response slot. Two mutants on it survived, since no output
       showed them.
     - minor
     - The register and the port are removed. Usedom-ACL interface,
       Classifier slice, states that hit and index are zero in every other
       slot.
     - bench run lookup (responses checked while idle), Sign-off of
       acl_slice (30 of 30 mutants caught)
   * - 23
     - The first-pass strip was 993.17 x 220.32 um, an aspect of 4.51:1
       against the 4:1 strip between the parser and the next stage.
     - serious
     - The generator derives the strip at 4:1 by construction, with the
       slices sized on it (185.76 x 194.40 um). The floorplan check holds
       the aspect between 3.96 and 4.04.
     - Top floorplan at 4:1, floorplan check (881.28 x 220.32 um, 4.000:1)
   * - 24
     - The first-pass top held 47.0% counted flat against the 52% start
       figure, and the die-area goal of at most 195,000 um\ :sup:`2` was
       not reached.
     - serious
     - The strip is shaped to 4:1 around smaller slices, with the centre's
       logic fenced. The goal's own outline (881.28 x 220.32 um,
       194,162 um\ :sup:`2`) leaves a 12.96 um column between the action
       pairs. It routes and signs off once that column keeps its 8.96 um of
       rows, the B1 stage stands in it, and the first stage's area reaches
       past the centre's edges; without the rows, nets between the bands ran
       200 um beside the memories with no row for a buffer, over sign-off's
       slew limit. The top holds 51.9% flat at the plan's cell areas and
       53.1% on the placed top, after fifteen attempts.
     - Top floorplan at 4:1, floorplan check
   * - 25
     - The first-pass clock tree of the top reached 834 ps of latency at SS,
       and the top carried 5,545 hold buffers, most of them at the key, tag
       and AXI inputs.
     - minor
     - SLVT clock buffers at both levels, the floorplan's areas released
       before the tree (row 30), and hold repair before routing that pads no
       end that meets hold give a mean arrival of 486 ps at the top's
       registers at SS and 1,153 hold buffers in the routed netlist. A
       designed trunk with taps was tried and not finished. The aim of about
       half the insertion and a tenth of the hold buffers is met in part
       (42% and 79% less); T1 and O1 each lie within 8 ps at the tree.
     - Top first pass, Sign-off of usedom_acl and flat timing (clocks check,
       port skew)
   * - 26
     - The chain of RVT delay cells ahead of the clk_axi root was matched to
       clk_core at SS. Those cells scale differently from the SLVT tree, so
       the match does not hold at FF, where clk_axi and clk_core are also
       timed against each other.
     - minor
     - The root is delayed by cells of the tree's own buffer, one first to
       measure what a cell adds and then the rest. In the last build
       clk_axi came out 12 ps after clk_core at the tree at SS, so no cell
       was added. The match at FF is not measured as a figure of its own.
     - Sign-off of usedom_acl and flat timing (hold at FF met at the top
       and flat)
   * - 27
     - With the south band at 15.12 um the slices stood off the 5.4 um
       pitch of the supply straps. The top's M6 straps ran inside each
       slice's edge band, and their vias struck the cuts that the slice's
       view closes there, 649 cut violations on V5 and V6.
     - serious
     - The south band is a whole number of strap pitches (16.20 um in
       attempt 6, 10.80 um in the present outline of 881.28 x 220.32 um).
     - Top floorplan at 4:1 (attempts 6 and 15, no violation after detailed
       routing)
   * - 28
     - No bench run ended a long core reset just before a conversion, so a
       mutant of the sensor side's sample reload term survived.
     - minor
     - The bench run resets holds the core reset across a pending sample
       transfer and releases it just before the next conversion, and checks
       that the sample reaches SENSOR_CODES within 8 sensor cycles.
     - bench run resets
   * - 29
     - Two control mutants cannot be reached at the top's ports: the slice's
       ``load_low`` enable (shown only by a first half, a lookup with
       ``req_half`` 0 and a second half, which the top never issues), and
       the key broadcast's ``req_valid`` reset (every reset lasts at least
       two edges, so the slices' own reset clears what it lets through).
     - minor
     - The slice has its own testbench, which catches the first (run
       loads). The second changes no output of the top: the core reset lasts
       at least two edges, and at the second the stage that the mutant lets
       through is 0 again (Usedom-ACL design specification, Verification).
     - Sign-off of acl_slice (20 of 20 control mutants on the slice's own
       bench), the top's mutant check (the second listed as a survivor)
   * - 30
     - The stock tree of the top left 94.9 ps of clock slew at the typical
       corner on 479 of 2,621 register clock pins, against 60 ps, on leaf
       wires of the centre's registers, while the tree builder aimed at
       37.5 ps.
     - serious
     - The leaves stood 60 to 75 um from their registers, on the rows just
       outside the centre's area: the legalizer and the tree builder kept
       the clock buffers, which belong to no area, out of it. The areas now
       steer global placement only and are released before the placement is
       legalized. The worst slew is 30.8 ps, and the port registers of
       clk_core lie within 7.6 ps at SS.
     - Top floorplan at 4:1 (Clock slew), Sign-off of usedom_acl and flat
       timing (clocks check)

   * - 31
     - The top delivered the slice's inputs up to 0.59 ns after the slice's
       clock (``rst_core_n``, and 0.54 ns on ``req_group``) against the
       0.35 ns input budget that hardened the slice, and shift-mode inputs
       and ``scan_out`` missed their 3.0 ns budgets. Flat timing closed only
       because every slice input goes straight into a register.
     - serious
     - The budgets stand in one table that the slice's SDCs and the slice
       budgets report read. Each is flat timing's figure at the slice pins
       plus 100 ps (func) or 500 ps (shift) of setup margin and 30 ps of
       hold margin. The slice was hardened again on them and the top rebuilt
       on its new views. The report exits with a failure on any negative
       margin.
     - Slice port budgets (no negative margin in either mode)
   * - 32
     - The router's extraction read a 180 um coupled M7 wire at 153 ps of
       slew where sign-off's read 252 ps, since it spreads a wire's coupling
       along it, so the routed ECO could not see what sign-off would fail.
     - minor
     - The routed level is extracted again in openroad as sign-off does, and
       the views and routed checks read that SPEF. The ECO keeps a 40 ps
       setup margin for what its own extraction misses (33 ps at worst), and
       the top's flow constraints hold slew to 200 ps, since two 200 um
       crossings between the bands still read 0.35 ns at sign-off against
       the kit's 0.32 ns. Release 1.3 replaces this fix (row 43).
     - Parasitics and port reference correlation
   * - 33
     - Flat timing counted the result ports from a clock arrival 37 ps
       earlier than the top's sign-off run at SS (66 ps in shift), because
       the SDC's helper counted the slices' registers and the timer read the
       reference as a capture clock.
     - minor
     - Flat timing restates each port delay against the clock edge from the
       arrival that sign-off reads at the top's own reference register.
     - Parasitics and port reference correlation (flat and sign-off agree
       at the ports)
   * - 34
     - ALARM_SEEN taken onto the bus engine's RDATA, a ``clk_axi`` register,
       would reach the port one core cycle after it changed against its
       1.0 ns budget, change while RVALID is high, and show on a read
       answered with SLVERR.
     - serious
     - The read term joins the register file's registered response word,
       where bits 0 and 1 of SENSOR_STATUS come from, gated by the access's
       own error.
     - bench run alarm_seen (a read held by RREADY low while the bit sets,
       and a read while SENSOR_DOWN that returns 0 with SLVERR)
   * - 35
     - A write to SENSOR_STATUS was still answered SLVERR, since the
       register was read-only, and a clear decoded from the word bits alone
       fired on writes with partial strobes or to an unmapped upper address.
     - serious
     - The clear and the OKAY answer take exactly the conditions of any
       accepted write: access, write, all address bits of 0x08C, all four
       strobes and SENSOR_DOWN low. The patch builds them from 17 gates and
       a buffer of the resolve and ecc islands.
     - bench run alarm_seen (writes with WSTRB 4'h1, to 0x408C and while
       SENSOR_DOWN, each SLVERR with the bit kept, and a full write OKAY
       that clears it), equiv and rtl of the patched top (Release 1.2 patch)
   * - 36
     - GROUP_OFF turned off groups that release 1.1 software loads
       correctly: STAGING is never reset and bits 255:168 of the last rule
       macro were unused, so a rule row load after an entry row that left
       STAGING7 bit 31 at 1 set bit 255. Both benches filled those bits at
       random.
     - serious
     - The interface requires every load of rule macro E+2 to write bits
       255:168, with 254:168 at 0, and the release note marks it as a
       change that drivers see. The benches and the model write those bits.
     - slice and top bench runs group_off (a rule row load after an entry
       row load with STAGING7 bit 31 at 1, once with bit 255 written 0 and
       once 1)
   * - 37
     - A spare flop holding GROUP_OFF, loaded from a memory and off the
       chains, would be uncontrolled in scan capture and mask ``rsp_hit``
       and ``rsp_index``, so the rule terms and the priority tree could no
       longer be tested.
     - serious
     - No flop: the slice's own S3 valid register takes s2_valid AND NOT
       bit 255, through one NOR2 of the terms_east island that replaces
       s2_valid at the AND2 with ``rst_core_n`` in front of it. It acts in
       the cycle of the rule words and stays on its chain.
     - equiv of the patched slice with the resynthesised RTL, and the scan
       shift check with no new exempt flop in the slice (Release 1.2 patch)
   * - 38
     - The used spare flop at the top keeps a spare's name and QN output,
       so equivalence might not pair it with the new register, and the scan
       check would still exempt it as an unused spare.
     - minor
     - The RTL register holds what the spare's D input holds, and sign-off's
       equivalence pairs the two. The scan check names the flop as an
       exemption of its own, and the plan lists it among the flops that are
       not scanned. The frozen check counts no renamed cell, since the
       instance keeps its name and place, so it needs no exception.
       Release 1.3 uses no spare, and ALARM_SEEN is a scan flop.
     - equiv and frozen of the patched top, the scan record (Release 1.2
       patch)
   * - 39
     - The top's static drop rose from 0.75% (build of bf60006) to 1.47%
       (build of 362d4a9) against its 1.5% share, and the cause was not
       traced.
     - minor
     - Traced: two BUFx16f clock leaves stand on a rail end that the
       sensor's halo cuts 5 um past its last via stack. The cure needs the
       base layers (via stacks at the cut rails' ends, or a halo on the
       strap pitch) and is listed for the next release that rebuilds them.
       Release 1.3 makes it: every rail that a macro or its halo cuts ends
       on a via stack, and clock cells are kept off such ends.
     - Static drop of the top at the sensor's halo
   * - 40
     - ``make bench`` ran only the top's bench, and the slice's bench ran
       only through sign-off.
     - minor
     - ``make bench`` runs both levels' benches.
     - Release 1.2 (``make bench``)
   * - 41
     - A concatenation of random calls evaluates in a different order in
       the two simulators, so one seed gave different stimulus in each.
     - minor
     - Every random call is a statement of its own, so the order is fixed,
       and each run prints a digest of its stimulus.
     - the same digest for the same run and seed in both simulators
       (Release 1.2)
   * - 42
     - The scan record named 124 spare flops off the chains, where
       4 x 24 + 32 = 128 are placed.
     - minor
     - The record was wrong: the check listed 134 flops off the chains, the
       six synchronizer stages and the 128 spare flops. In release 1.2
       these were six stages, the ALARM_SEEN flop and 127 unused spares,
       and since release 1.3 they are again the six stages and 128 spares.
     - scan shift check (Release 1.2 patch)
   * - 43
     - The routed ECO repaired on the router's extraction, which read a long
       coupled M7 wire at 153 ps of slew where sign-off read 252 ps, and the
       level's own extraction ran only after the ECO. Dropping the top's
       200 ps flow slew limit alone would fail sign-off's slew limit, as
       release 1.1's first layout did (0.349 ns). The differences had been
       measured only at SS, in functional mode and at the top.
     - serious
     - The differences were measured at SS and FF at both levels, and the
       router was optimistic by up to 43.6 ps of setup and 25.8 ps of hold
       at the top. The routed ECO now repairs in rounds on the level's own
       extraction, which equals sign-off's, at both corners, routes the
       changed nets again and extracts again, with 60 ps of setup and 5 ps
       of hold margin. The 200 ps limit is gone, and a long wire still over
       256 ps (the kit's 320 ps less 20%) gets a repeater halfway.
     - Parasitics and port reference correlation (Release 1.2 layouts at SS
       and FF), the routed ECO's rounds
   * - 44
     - A clock gate at each action memory's clock pin delays the memory's
       clock, which is 40 ps early so that the memory's 50 ps input hold is
       met. Late by the gate's delay, the memory misses hold on its address,
       enable and data pins at FF, and the gate's enable, launched at R2,
       can pass its latch after the late edge, which gives a wrong action or
       a write at the wrong index.
     - serious
     - Each gated memory is a tap of its own, and its clock after the gate
       keeps the early arrival. The enables of the memory and word gates
       are timed as clock-gating checks, setup at SS and hold at FF.
     - the memory timing check (gate enables, memory clock arrival, hold at
       the memory inputs and the hold buffers there), sign-off slack of the
       top
   * - 45
     - A top insertion target of 450 ps is out of reach: the slices' clock
       pins are reached at 337 to 355 ps through the strip and their own
       tree adds about 200 ps, with the clock entry fixed on the west edge.
       A cell target of 15,000 fell with it, since release 1.1's outline
       already held 14,869 cells before its 216 spares and 326 cells of
       resynthesis growth.
     - serious
     - The insertion target is dropped and the insertion is recorded. The
       top's cell target is 15,500.
     - Release 1.3 record (before-and-after table)
   * - 46
     - A hold target of +10 ps at FF at the top contradicts any cut in hold
       buffers: a 10 ps flow margin once gave 2,274 hold buffers, most of
       them padding scan and key inputs that already met hold.
     - serious
     - Hold at FF is held to sign-off's bar (not negative, with 8 ps of
       uncertainty) on the repaired parasitics, and the hold buffers may not
       rise above release 1.2's. The routed ECO mends hold only where it is
       missed.
     - sign-off hold at FF at both levels and flat timing, the hold buffer
       counts (Release 1.3 record)
   * - 47
     - At most 500 hold buffers in the slice cannot be met with the release
       1.1 budget margins kept: those margins' hold minimums took the count
       from 499 to 797, and write-data hold has no exception to use, since
       such an exception needs an assertion in the locked testbench.
     - serious
     - No cut is targeted. The slice's hold buffers may not rise above
       release 1.2's 797, and the budget margins stay. Global routing of the
       slice repairs setup only, since hold repair on the route's estimate
       added some 240 buffers.
     - Slice port budgets, the hold buffer counts (Release 1.3 record)
   * - 48
     - The plan bounded the top's insertion by the result budget, so that a
       result register would launch within about 440 ps of the ideal edge.
       Port budgets count from the mean clock arrival at the port
       registers, so insertion cancels, and what remains is the derate
       between that reference and the launching register, which get no
       common path credit (about 50 ps at SS). Release 1.3's layout breaks
       the bound and still passes the real check with about 250 ps to
       spare. Meeting the bound would run T1 and O1 about 195 ps ahead of
       their neighbours, leaving 510 ps from A2 to O1 for 648 ps of placed
       logic and costing about 135 ps of hold from T1 to B1 at FF.
     - serious
     - The bound is struck. T1 and O1 stay balanced with the top's other
       registers and the slices, within the window of the clocks check, and
       the insertion is recorded. The plan states the derate on port paths,
       about 50 ps of setup at SS and 37 ps of hold at FF
       (Usedom-ACL design specification, Release 2.0).
     - sign-off slack and the clocks check (port register skew) of the top,
       flat timing
   * - 49
     - clk_axi has a port and a tree of its own, so every crossing to
       clk_core carries the derate of both trees, about 50 ps at SS, inside
       one 0.8 ns core period. The placed top's worst functional path at
       1.0 GHz, an AXI read of a core register through the decode of the
       whole register map, had +53 ps with ideal clocks and fails at
       0.8 ns. A stage added on the crossing would delay the read response
       and change the bus timing at the ports.
     - serious
     - The bus engine decodes each address that it takes into a one-hot
       register slot in the clk_axi domain, and the register file only ANDs
       and ORs its registers with that select, so the crossing carries the
       AND-OR alone. The access timing at the ports and at the register
       file does not change. No multicycle path or other exception is set
       on the crossings, which stay ordinary timed paths.
     - sign-off slack in func at SS on the crossings, the flat timing class
       bus to core (Speed grade trial at 0.8 ns), the locked bench's bus
       runs, and run decode of the grade bench
   * - 50
     - The plan stated the slice's minimum input budgets against the
       slice's clock pin, but the budgets count from the mean clock arrival
       at the slice's port registers, one slice tree later (136.7 ps at
       FF). On ``req_data`` the plan's rule gave about +125 ps where flat
       timing delivers +41 ps, so the budgets report would show about
       -84 ps of hold margin and the slice would be signed off on hold
       margin that does not exist.
     - serious
     - Each minimum input delay is the earliest arrival that flat timing
       measures at FF against the slice's own reference, less 30 ps, the
       same in both modes. It is positive where the top delivers late
       enough (+10 ps on ``req_data``, where release 1.3 had -30 ps and hold
       chains).
     - Slice port budgets (every margin positive), flat timing hold at FF
   * - 51
     - The plan said that every bar of the grade is at least as hard as at
       1.0 GHz. That holds for the locked bars but not for release 1.3's own
       targets: 390 mW at 1.25 GHz is 312 mW per 1.0 GHz cycle against
       release 1.3's 305 mW, the drop target rose, and hold buffers are only
       recorded.
     - medium
     - The claim is limited to the locked bars. Release 1.3 stays the
       1.0 GHz grade with its own figures, and the grade's drop target is
       release 1.3's scaled by the memory power (1.25%).
     - Release 2.0 record (before-and-after table)
   * - 52
     - In the square outline the action pairs stand above each other, 166.6
       um each (170.6 um with halos), and a pair's halos leave 7.66 um, under
       the top's least row piece, so no row runs beside them. The north
       row's requests (about 2 x 147 wires), its reset and scan enable and
       the clock branches to the south row would cross about 195 um with no
       buffer, where the strip's 200 um crossings without rows read 0.35 ns
       of slew against 0.32 ns, and only 22.4 um of column height would be
       left for the centre's logic.
     - serious
     - A column of rows beside the pairs, over the whole height of the
       centre, holds the north row's first hop, the repeaters of every wire
       between the bands and the centre's logic. It is 13.104 um wide in
       the layout (9.1 um of rows between the halos, against the least of
       12.96 and 8.96 um).
     - Derivative trial (placement areas, paths by class), sign-off of
       usedom_acl_2x2 (electrical and slack), flat timing of the derivative
   * - 53
     - Band heights from wire counts alone give a middle band of about
       6.48 um, which puts the north row at 211.68 um, off the 5.4 um strap
       pitch. An earlier strip layout off that pitch had 649 cut violations
       on V5 and V6 from the top's straps beside the slices' own.
     - serious
     - Every band is a whole number of 5.4 um and the middle band at least
       10.8 um. The layout has 21.6, 10.8 and 16.2 um, the south band raised
       from 10.8 um by the first congestion maps.
     - sign-off of usedom_acl_2x2 (routing and DRC), the derivative's
       floorplan check
   * - 54
     - The action memories' read pins lie 125 to 400 um from O1 at the north
       end, where A2 to O1 kept +78 ps (resolve and SEC-DED) and +63 ps (ECC
       counters) with both ends at the strip's centre. About 200 um more
       wire would give about -13 and -28 ps.
     - medium
     - The A2 word register, the ECC registers and the output registers
       stand at the north end with the resolve, in an area of their own, and
       the south pair's read data is repeated along the row column, which
       spends the action read's slack.
     - flat timing classes action read, A2 to output, resolve and SEC-DED,
       ECC counters (Derivative trial, Release 2.1 record)
   * - 55
     - Closing a derivative path in the RTL of both tops would change the
       strip, whose release 2.0 layouts must stay equal to their checksums.
     - medium
     - The derivative closes by floorplan, placement and repair alone. The
       RTL, the constraints and every file that the strip and the slice are
       built from stay as in release 2.0, and release 2.0 stays buildable
       from its commit.
     - release run and CI: the slice's and the strip's layouts against the
       release 2.0 checksums (Release 2.1 record)
   * - 56
     - Built from module ``usedom_acl``, the derivative's LEF macro,
       Liberty cell, GDS top cell and netlist module would carry the strip's
       name with another outline and other timing.
     - medium
     - The hand-off views of the derivative are named ``usedom_acl_2x2``,
       and the package states that the netlist is module ``usedom_acl`` of
       the release 2.0 RTL, renamed, and equal to it. The integration notes
       give the derivative a section of its own.
     - the hand-off package and its manifest, Usedom-ACL integration notes
   * - 57
     - A toggle, two synchronizer registers and a change detector take all
       four flops of the island beside the sensor logic, and a separate
       saturating count to four would need three more, which stand 20 um
       (strip) to 100 um (derivative) away. Reusing the five guard
       registers with their all-ones decode would make the wait 31 sensor
       edges (248 ns at 125 MHz), while the locked testbench wants the new
       settings at the pins within 31 core cycles plus 16 sensor cycles of a
       core reset (about 154 ns at 0.8 ns), so every run with a core reset
       would fail. A count of two would change the pins before the bench's
       31 core cycles plus one sensor period at 1.0 ns.
     - serious
     - The count is four, inside the bench's window of about 3 to 12 edges
       at 125 MHz. The guard registers count the edges, with an increment
       enable on all five bits and a decode of a count of at least four
       (about 15 gates), so the island's four flops hold the new registers.
     - the locked testbench after every core reset (runs enable, resets and
       random_reset), Release 2.2 patch (spare cells used and their
       islands)
   * - 58
     - On the release 2.1 RTL at 0.8 ns and 125 MHz the request rises
       25.6 ns after the reset, before the fourth sensor edge in most
       phases. A check that no transfer starts before the new wait would
       fail the old RTL although the right settings arrive, and at 50, 25
       and 10 MHz it would fail every run, so the recorded clock range of
       the old releases would be empty. The real fault needs the cut
       request taken in the two or three core cycles before the new
       request, and at 50 MHz a reset of at most about 20 core cycles.
     - serious
     - On the old RTL the sensor bench judges only the end state, with
       8-cycle core resets at phase steps of 0.4 ns or less. It must pass
       at 125 MHz and fail at the slow clocks, and the number of failing
       phases is recorded. The wait's own bound is checked on the new RTL
       only.
     - the sensor bench ``tb/usedom_acl_sensor_tb.sv``, ``make
       sensor-bench`` on the release 2.2 RTL and ``make sensor-bench-old``
       on the release 2.1 and 1.3 RTL
   * - 59
     - The plan's thresholds (85 MHz at 0.8 ns, 70 MHz at 1.0 ns) counted
       31 cycles from the cut, but the domain reset lasts its pulse and its
       synchronizer too, so the new request rises about L + 33 core cycles
       after the cut, for a core reset held low L cycles. With the shortest
       8-cycle reset the fault needs a sensor clock below about 65 MHz at
       0.8 ns and 52 MHz at 1.0 ns, and with a 100-cycle reset below about
       19 MHz. The planned clocks of 125, 50, 25 and 10 MHz could confirm
       neither figure.
     - medium
     - The specification states the fault in terms of the reset length,
       with the figures for the shortest reset, and the sensor bench adds
       70 and 60 MHz at 0.8 ns and 55 MHz at 1.0 ns.
     - the sensor bench (``make sensor-bench`` and ``make
       sensor-bench-old``) on the release 2.2, 2.1 and 1.3 RTL, Usedom-ACL
       interface, Sensor (the sensor clock range)
   * - 60
     - The plan did not name the sensor clock net that the moved flop
       joins. Behind the settings clock gate the toggle changes only when a
       transfer is taken, so no transfer starts after a core reset. Behind
       the sample clock gate it changes only at VALID, which never comes
       while EN is 0 after power-up. On the branch to the sensor's CLK pin
       the added wire delays CLK, whose hold at FF on EN, TRIM and SEL
       keeps 18 to 22 ps (strip) and 21 to 43 ps (derivative).
     - medium
     - The toggle takes an ungated leaf of clk_sensor, on the branch of the
       synchronizer and handshake registers and off the branch to the
       sensor's CLK pin. The sensor interface timing is checked at FF in
       both modes at both tops.
     - sign-off slack (sensor interface timing) and the clocks check at
       both tops, Release 2.2 patch (the clk_sensor net and leaf named)

The review of the release 2.2 plan also checked three points and found no
fault in them: counting sensor edges keeps the testbench's window at every
listed clock pair, the bounds between clk_core and clk_sensor already cover
the new crossing, and the registers without a reset hold defined values
before the core reset ends under the documented power-up order.

The bench runs, the gate-level simulations and the scan shift simulation
passed in the release 1.0 build, in the whole builds of commits 1282d37
and bf60006, in the release 1.1 build of commit 362d4a9, in the release
1.2 build of commit 4a0b7c1, in the release 1.3 build of commit e6c820d
and in the release 2.0 build of commit 388227e (Sign-off of acl_slice,
Sign-off of usedom_acl and flat timing, Release 2.0 record). The four-state simulation with keys after reset
(``make xcheck``) passed on the RTL of commit 9f34bab, where its broken
variant was seen to fail, and on the release 1.2, release 1.3 and release
2.0 RTL.
