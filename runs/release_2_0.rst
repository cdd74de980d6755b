Release 2.0 record
==================

Release 2.0 is the 1.25 GHz speed grade: clk_core at 0.8 ns and clk_axi at
1.6 ns at SS, with the ports, latency, testbench and top abstract of release
1.3 (Usedom-ACL design specification, Release 2.0). ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of commit 388227e, from an empty
build folder and with an empty HOME, took 44 minutes (2,630 s). It
built both levels from synthesis to GDS, rebuilt release 1.3 from its commit
and ended in ``make signoff: PASS``::

    SIGNOFF PASS acl_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own checks acl_slice: PASS
    SIGNOFF PASS usedom_acl: 30 passed; not applicable: antenna, rebuilt, faults, record
    own checks usedom_acl: PASS
    make signoff: PASS

Every release 2.0 figure below comes from that run unless a row names
another. The release 1.3 figures are those of its build of e6c820d (Release
1.3 record). The memories have a typical timing view only, so every slack,
power and drop figure is an estimate. A working build from the same inputs
gave the same layouts and netlists, file for file.

What changed and why
--------------------

The release 1.3 RTL placed at 0.8 ns read -64 ps at the top and -27 ps in
the slice with ideal clocks (Speed grade trial at 0.8 ns). The top's misses
were logic and distance on four classes of path, and each was mended in the
RTL inside the same cycles (commit bb9f305): the group extraction moved from
B1-B2 to T1-B1, the bus engine decodes the register slot on its own clock so
that the crossing carries only an AND-OR, the action word of the one memory
read is chosen before A2, and the write sequencer holds a row_waiting flag
so that the row claim is one gate behind key_valid. The row slot registers
were then placed with the sequencer instead of the south band (commit
0106011), which took the top's placement from -60 to +42 ps.

The slice's RTL did not change. Its input budgets now follow flat timing at
the slice's own reference, with positive minimum input delays (commits
141ab53, 66e3bd9 and b9799d4), so the hold chains that release 1.3 carried on
``req_data`` for a -30 ps minimum are gone. The slice's hold buffers fell
from 776 to 326. Its worst internal path is now the rule terms and the
priority tree (+62 ps in flat timing), and its worst path at its own
sign-off is the core reset input against its 580 ps budget (+50.8 ps).

A clean build first gave a slice 187.92 um wide, because the floorplan
generator sized it from the planned top while the top was not yet
synthesized, and the top's macro placement then failed (MPL-0041). The
floorplan step now synthesizes both levels first (commit 388227e).
Sign-off's port buffer check failed once on ``key_valid``, on which setup
repair had hung a gate, and placement repair now gives such a port its
buffer back.

Targets, before and after
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (1.0 GHz)
     - Release 2.0 (0.8 ns)
     - Target
   * - setup slack at SS, slice, top and flat
     - +56.7, +83.0, +80 ps
     - +50.8, +63.9, +62 ps
     - at least +20 ps each
   * - hold slack at FF, slice, top and flat
     - +5.7, +4.6, +5 ps
     - +5.4, +6.0, +5 ps
     - not negative
   * - latency, results per cycle
     - 12, 1.0
     - 12, 1.0
     - 12, 1.0 (locked bench)
   * - top power on the workload
     - 302.7 mW
     - 376.2 mW
     - at most 390 mW
   * - slice power on the workload
     - 69.72 mW
     - 86.84 mW
     - at most 90 mW
   * - top static drop
     - 0.77%
     - 0.96%
     - at most 1.25%
   * - slice static drop, sensor pins VDD and VSS
     - 0.33%, 0.29 and 0.40%
     - 0.39%, 0.29 and 0.40%
     - within 1.0%, and 1%
   * - clock slew at register pins, typical, slice and top
     - 23.8 and 27.0 ps
     - 33.7 and 25.0 ps
     - at most 60 ps
   * - SLVT share, slice, top and flat
     - 1.5, 14.0, 4.3%
     - 18.2, 12.5, 17.0%
     - at most 32% each
   * - top placed cells
     - 14,447
     - 13,863
     - at most 15,500
   * - hold buffers, top and slice
     - 734 and 776
     - 626 and 326
     - recorded
   * - insertion at SS, top and slice
     - 509 ps (top)
     - 510 and 214 ps
     - recorded
   * - clock arrival at the port registers at SS, top: mean and spread
     - not recorded
     - clk_core 510.2 ps, 5.5 ps at most from the mean; clk_axi 508.7 ps, 1.7 ps
     - recorded
   * - signal wire, slice and top
     - 377,610 and 502,908 um
     - 380,105 and 454,407 um
     - 
   * - standard cell area, slice and top
     - 1,479.5 and 2,153.9 um\ :sup:`2`
     - 1,466.1 and 2,056.3 um\ :sup:`2`
     - 
   * - utilization, slice and top (sign-off's figure)
     - 60.4 and 82.8%
     - 60.4 and 82.8%
     - 
   * - router and DRC violations, both levels
     - 0 and 0
     - 0 and 0
     - 
   * - global routing overflow, slice and top
     - 2 and 2 edges, cleared in detailed routing
     - 0 and 0
     - 
   * - ``make signoff`` from an empty build
     - 44 minutes
     - 44 minutes
     - 

All targets are met. Power is taken with the 2.5 mW that the limits add to
each slice memory and the 3.75 mW that they add to each action memory. At
1.25 GHz the top's 376.2 mW is 301.0 mW per 1.0 GHz cycle, against release
1.3's 302.7 mW on the same workload. The hold buffers fell in the slice
because its budgets no longer ask for hold chains on ``req_data``, and at the
top with the new RTL. SLVT is used where the repairs needed it: it carries
86% of the slice's logic leakage (0.148 of 0.172 mW at SS) and 0.3% of its
power (see Power and leakage).

Routed ECO
----------

Each round is a line of ``build/<level>/eco/rounds.txt`` (ps, on the level's
own extraction and the flow constraints)::

    acl_slice
    round  setup_ss  hold_ff  slew  cap  fanout  action    added  resized  rerouted  minutes
    0      28.5      -11.0    0     0    0       repaired  19     15       66        0.2
    1      8.2       5.4      0     0    0       repaired  10     31       97        0.2
    2      29.7      5.3      0     0    0       repaired  5      20       57        0.2
    3      41.1      4.9      0     0    0       repaired  3      14       42        0.2
    4      27.5      5.3      0     0    0       repaired  1      13       35        0.2
    5      33.3      4.7      0     0    0       limit     -      -        -         0.2

    usedom_acl
    round  setup_ss  hold_ff  slew  cap  fanout  action    added  resized  rerouted  minutes
    0      47.1      -2.0     0     0    0       repaired  1      14       34        0.3
    1      63.3      5.2      0     0    0       clean     -      -        -         0.2

The slice ran its five rounds and kept round 3, and its sign-off read
+50.8 ps of setup at SS against that round's +41.1 ps and +5.4 ps of hold
at FF against +4.9 ps. The ECO times the flow constraints, whose scan
enable is free, where sign-off holds it in each mode, which costs the ECO's
reading some 10 ps in the slice. The top ended clean in round 1, and its
sign-off read +63.9 and +6.0 ps against the ECO's +63.3 and +5.2 ps. On
these first routed layouts of the grade the ECO therefore reads no more
slack than sign-off at SS or at FF, so the correlation asks for
no more than the +20 ps target and 10 ps for the nets that a round routes
again. The ECO keeps its 60 ps setup margin and 5 ps of hold, which asks for
more repair than that: the slice's rounds stop at their limit short of it,
and the top reached it in round 1.

Worst paths
-----------

Flat timing of both levels in functional mode at SS, the worst path of each
class (``make flat-timing``, routed layouts of the run above)::

    class                       slack ns  startpoint                                         endpoint
    key input                     +0.113  key_valid                                          u_sequencer.slots[1]$_SDFFE_PP0P_/D
    broadcast B1                  +0.068  u_tag_line.half_t1$_DFF_P_/QN                      u_broadcast.data_b1[242]$_DFF_P_/D
    broadcast B2                  +0.158  u_broadcast.write_b1[0]$_SDFF_PP0_/QN              u_broadcast.req_valid[1]$_SDFF_PP0_/D
    slice input                   +0.119  u_broadcast.req_data[60]$_DFF_P_/QN                u_slice0/s1_data[60]$_DFF_P_/D
    slice memory inputs           +0.127  u_slice0/write_low[16]$_DFF_P_/QN                  u_slice0/g_entry[3].u_sram.u_macro/wd_in[16]
    memory read to compare        +0.093  u_slice0/g_entry[5].u_sram.u_macro/rd_out[117]     u_slice0/s3_match[5]$_DFF_P_/D
    rule AND and priority         +0.062  u_slice1/s3_match[39]$_DFF_P_/QN                   u_slice1/rsp_index[2]$_SDFF_PP0_/D
    return R1                     +0.122  u_slice0/rsp_index[5]$_SDFF_PP0_/QN                u_return.index_r1[5]$_DFF_P_/D
    return R2                     +0.230  u_sequencer.slice[0]$_DFF_P_/QN                    u_return.address_r2[10]$_DFF_P_/D
    action memory inputs          +0.236  u_sequencer.action_word[1]$_DFF_P_/QN              u_actions.u_action1.u_macro/wd_in[1]
    action read                   +0.297  u_actions.u_action0.u_macro/rd_out[2]              u_actions.word_a2[2]$_DFF_P_/D
    resolve and SEC-DED           +0.078  u_actions.word_a2[6]$_DFF_P_/QN                    u_resolve.res_action[14]$_SDFF_PP0_/D
    ECC counters                  +0.063  u_actions.word_a2[6]$_DFF_P_/QN                    u_registers.corrected_count[4]$_SDFFE_PP0P_/D
    result output                 +0.098  u_resolve.res_rule[7]$_SDFF_PP0_/QN                res_rule[7]
    sequencer and tag line        +0.086  u_axi.g_staging[0].value[28]$_DFF_P_/QN            u_sequencer.action_word[34]$_DFF_P_/D
    bus engine                    +0.183  u_reset_core.stage4$_DFF_P_/QN                     u_axi.core_up$_DFF_P_/D
    bus to core                   +0.086  u_axi.g_staging[0].value[28]$_DFF_P_/QN            u_sequencer.action_word[34]$_DFF_P_/D
    core to bus                   +0.183  u_reset_core.stage4$_DFF_P_/QN                     u_axi.core_up$_DFF_P_/D
    sensor interface              +6.385  u_sensor_side.sensor_trim[2]$_SDFF_PP0_/QN         u_sensor/TRIM[2]

The slice's own sign-off, setup at SS and hold at FF::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: s3_valid$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
        ...
                                  0.5800    0.8104 v input external delay
         1    2.6699    0.0198    0.0057    0.8160 v rst_core_n (in)
         2   10.7306    0.0147    0.0202    0.8362 v input142/Y (BUFx12f_ASAP7_75t_SL)
         2   15.8287    0.0173    0.0291    0.8653 v rebuffer7155/Y (BUFx12f_ASAP7_75t_SL)
         1    0.6120    0.0121    0.0439    0.9092 v remap6965/Y (AND2x2_ASAP7_75t_SL)
                        0.0121    0.0000    0.9093 v s3_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
                                            0.9093   data arrival time
        ...
                                 -0.0300    0.9724   clock uncertainty
                                  0.0000    0.9724   clock reconvergence pessimism
                                 -0.0123    0.9601   library setup time
                                            0.0508   slack (MET)

    Startpoint: req_data[61] (input port clocked by clk_core)
    Endpoint: s1_data[61]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
        ...
                                  0.0100    0.1433 v input external delay
         1    0.5977    0.0065    0.0005    0.1439 v req_data[61] (in)
         1    0.6274    0.0050    0.0120    0.1559 v hold8108/Y (BUFx2_ASAP7_75t_R)
         3    8.6546    0.0168    0.0122    0.1681 v input86/Y (BUFx3_ASAP7_75t_SL)
                        0.0169    0.0006    0.1688 v s1_data[61]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                            0.1688   data arrival time
        ...
                                  0.0080    0.1598   clock uncertainty
                                  0.0000    0.1598   clock reconvergence pessimism
                                  0.0035    0.1633   library hold time
                                            0.0054   slack (MET)

The top's own sign-off::

    Startpoint: u_actions.word_a2[6]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_registers.corrected_count[4]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk_core)
        ...
                        0.0186    0.0008    0.5429 ^ u_actions.word_a2[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         3    2.9959    0.0567    0.1037    0.6466 v u_actions.word_a2[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         1    0.9515    0.0147    0.0501    0.6967 ^ _09665_/Y (XOR2x2_ASAP7_75t_L)
         1    1.2667    0.0178    0.0562    0.7529 v _09666_/Y (XNOR2x2_ASAP7_75t_R)
         1    1.1203    0.0264    0.0275    0.7804 v _09667_/Y (XOR2xp5_ASAP7_75t_L)
         8    4.9575    0.0371    0.0556    0.8360 ^ _09668_/Y (XOR2x2_ASAP7_75t_L)
         3    1.7209    0.0173    0.0294    0.8654 ^ _09677_/Y (AND2x2_ASAP7_75t_L)
         5    3.3170    0.0265    0.0317    0.8971 ^ _09678_/Y (AND2x2_ASAP7_75t_L)
         2    1.2959    0.0171    0.0121    0.9092 v _09884_/Y (INVx1_ASAP7_75t_SL)
         2    1.3162    0.0215    0.0379    0.9471 v _09890_/Y (OR4x1_ASAP7_75t_SL)
         1    0.6645    0.0116    0.0307    0.9778 v _09894_/Y (AND5x1_ASAP7_75t_L)
         3    1.9389    0.0183    0.0198    0.9976 v _09915_/Y (AND3x1_ASAP7_75t_SL)
        15   10.7231    0.0633    0.0671    1.0647 v _09923_/Y (AO32x2_ASAP7_75t_L)
         7    4.7654    0.0642    0.0423    1.1070 ^ _14549_/Y (INVx1_ASAP7_75t_SL)
         1    0.6252    0.0216    0.0630    1.1699 ^ _14582_/Y (OA332x1_ASAP7_75t_R)
         1    0.5526    0.0109    0.0240    1.1939 ^ _14583_/Y (AND2x2_ASAP7_75t_L)
                        0.0109    0.0000    1.1940 ^ u_registers.corrected_count[4]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                                            1.1940   data arrival time
        ...
                                 -0.0300    1.2439   clock uncertainty
                                  0.0488    1.2927   clock reconvergence pessimism
                                 -0.0348    1.2578   library setup time
                                            0.0639   slack (MET)

    Startpoint: key_data[100] (input port clocked by clk_core)
    Endpoint: u_broadcast.key_t1[100]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
        ...
                                  0.0000    0.3271 v input external delay
         1   11.8451    0.0233    0.0123    0.3394 v key_data[100] (in)
         1    4.9296    0.0177    0.0235    0.3629 v input2/Y (BUFx2_ASAP7_75t_R)
         1    0.5195    0.0051    0.0173    0.3803 v hold6227/Y (BUFx2_ASAP7_75t_R)
         1    0.5644    0.0065    0.0161    0.3964 v hold6228/Y (BUFx4_ASAP7_75t_R)
                        0.0065    0.0000    0.3964 v u_broadcast.key_t1[100]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                                            0.3964   data arrival time
        ...
                                  0.0080    0.3846   clock uncertainty
                                  0.0000    0.3846   clock reconvergence pessimism
                                  0.0058    0.3904   library hold time
                                            0.0060   slack (MET)

Clocks and port registers
-------------------------

Sign-off's clocks check reads the clock arrival at the port registers of
each clock and corner. Port budgets count from their mean, so the insertion
cancels on a port path, and the registers stay well inside the check's
window (40 ps for clk_core at 0.8 ns, 80 ps for clk_axi).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - top, clk_core: mean arrival at the 215 port registers, widest from the mean
     - 510.2 ps, 5.5 ps
     - 349.2 ps, 6.1 ps
   * - top, clk_axi: mean arrival at the 142 port registers, widest from the mean
     - 508.7 ps, 1.7 ps
     - 332.3 ps, 4.3 ps
   * - slice, clk_core: mean arrival at the 415 port registers, widest from the mean
     - 214.4 ps, 14.6 ps
     - 143.3 ps, 10.0 ps
   * - clock skew, top and slice
     - 19.5 and 25.6 ps
     -

The top's insertion is 510 ps at SS (release 1.3: 509 ps), and the slice's
own tree adds 214 ps. The action memories are clocked 33 to 40 ps before
the core registers' mean at SS and 24 to 31 ps before it at FF, and their
inputs meet hold by +31.9 ps at worst with no hold buffer on them (own check
``memory-timing``).

Power and leakage
-----------------

Power on the workload (``scripts/power_classes.py`` on each sign-off run)::

    usedom_acl: 376.2 mW on the run test=workload, mode func, corner SS
    hardened block acl_slice                  4    347.357   92.3%
    macro fakeram7_2048x39                    4      1.267    0.3%
    macro fakeram7_2048x39, limits' 3.75 mW each    15.000    4.0%
    macro tvsensor                            1      1.500    0.4%
    clock network (tree buffers, clock gates) 443    2.154    0.6%
    sequential (flops, latches)            2536      3.105    0.8%
    combinational                          6056      1.564    0.4%
    repair, hold and port buffers          4611      4.247    1.1%
    leakage RVT: 10291 cells, 0.021 mW, 8.4% of logic cell leakage
    leakage LVT: 1626 cells, 0.018 mW, 7.2% of logic cell leakage
    leakage SLVT: 1730 cells, 0.212 mW, 84.4% of logic cell leakage

    acl_slice: 86.84 mW on the run test=workload,seed=1, mode func, corner SS
    macro fakeram7_64x256                    13     46.189   53.2%
    macro fakeram7_64x256, limits' 2.5 mW each      32.500   37.4%
    clock network (tree buffers, clock gates)  91    1.079    1.2%
    sequential (flops, latches)            1273      1.916    2.2%
    combinational                          6655      1.075    1.2%
    repair, hold and port buffers          4867      4.052    4.7%
    leakage RVT: 9030 cells, 0.012 mW, 6.7% of logic cell leakage
    leakage LVT: 1486 cells, 0.012 mW, 7.1% of logic cell leakage
    leakage SLVT: 2370 cells, 0.148 mW, 86.2% of logic cell leakage

The memories carry 90.6% of the slice's power and the slices 92.3% of the
top's. SLVT cells are 18.2% of the slice's cells and 12.5% of the top's, and
they carry some 85% of the logic cells' leakage at SS, 0.36 mW for the top
and one slice together, which is 0.1% of the top's power. The repair
buffers are the largest class of logic power in the slice (3.8 mW), where
the routed ECO and the tree's repair hold the rule terms and priority tree
at 0.8 ns. The top's static drop is 0.96% (VSS, at slice 2 by the sensor)
and 0.85% (VDD), within its 1.5% share and the 1.25% target, and the
sensor's pins see 0.29% (VDD) and 0.40% (VSS).

Abstract and release 1.3
------------------------

The frozen check of each level against the rebuilt release 1.3 layout
passed: the top's ports, pins, pin order and outline and the slice's ports
and outline are those of release 1.3. No slice pin moved, since both levels
still place their pins from the committed tables, and the slice LEF check
passed (size 185.76 x 194.4 um and all 162 pins with their footprint at the
outline). It lists what a new base changes: 128 pins carry other wire
shapes inside the outline, and the blockages differ in count on every layer
(M1 31,452 shapes against 34,247, M5 616 against 475). ``make release-1-3``
rebuilt release 1.3 from its commit, and its ten files equal the release's
checksums::

    base compare: PASS, 10 of 10 files as released

Tests
-----

* Both levels' locked benches pass unchanged at the grade's periods (slice
  14 runs, top 17 runs, latency 12 cycles and one result per cycle on the
  workload), and so does the extra top bench (register decode, winner and
  free slots). Coverage is 100% of lines and branches at both levels.
* Mutants: 30 of 30 and 20 of 20 in the slice, 30 of 30 and 19 of 20 at
  the top. The top's remaining control mutant, the key broadcast's
  ``req_valid`` reset that release 1.3 listed as a survivor, is now proved
  equivalent by sign-off.
* Sign-off's equiv and rtl pass at both levels, and the equivalence checker
  proved a routed release 2.0 top equal to its RTL (EQUIVALENT, exit 0).
* Scan shifts through all 16 chains: 636 and 637 flops on each slice's two
  chains, 340 on core chains 8 to 12 and 339 on chain 13, 401 on the AXI
  chain (14) and 90 on the sensor chain (15).
* Flat timing across both levels closes in both modes at SS and FF: setup
  +62 ps (func, SS) and +2.70 ns (shift, SS), hold +5 ps (FF) and +23 ps
  (SS).
* The rail-end check finds 0 of 1,530 cut rail ends without a via stack.

Release runs
------------

The release bars were applied to the same build, each in a folder of its
own::

    signoff run signoff/acl_slice.toml -j 8 --release --out build/signoff/release_acl_slice
    SIGNOFF PASS acl_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/usedom_acl.toml -j 8 --release --out build/signoff/release_usedom_acl
    SIGNOFF PASS usedom_acl: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` then collected 42 files from the signed-off databases of
both levels in 35 s. The top's Liberty matched a timing run of the routed
top within 1.0 ps at each corner. The slice budgets report found no negative
margin in its 24 port groups. The smallest are 56 ps of setup on
``req_group`` and 23 ps of hold on ``req_write``, below the 80 and 30 ps at
which the budgets were set, since the arrivals moved once both levels were
built on the new budgets (Slice port budgets). CI (``.ci/run``, which runs
``make ci``) passed on a clean clone of commit 388227e with an empty HOME in
14 minutes (815 s), with the slice built through the whole flow, its routed
netlist proved equal to the RTL, and release 1.3 rebuilt and equal to its
checksums among its steps. It passed again in 12 minutes (718 s) on commit
4e5676a, which adds these records. The release commit is tagged ``v2.0``.

Not checked
-----------

* Every slack, power and drop figure rests on the memories' typical-only
  views. The DRC deck ran on sampled windows of both levels.
* Hold at FF rests on the routed ECO's 5 ps margin at both levels and flat.
* The row_waiting register's reset has no test that a port can show: a
  stale flag after a core reset only reloads a slice's first-half write
  register in a free slot, since no operation is pending, and the next
  COMMIT sets it again.
* After a core reset the core side waits 31 core cycles before it sends the
  sensor settings again, so that a request cut by the reset leaves the
  sensor side's synchronizer first. At 0.8 ns that is 24.8 ns, a little over
  three sensor cycles where release 1.3 had four. The locked bench's sensor
  and reset runs pass at the new periods, and the wait was not lengthened.
