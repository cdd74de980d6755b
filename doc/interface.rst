Usedom-ACL interface
====================

Usedom-ACL classifies one 128-bit key in every core cycle and returns hit,
rule index, action and tag exactly 12 cycles later. Rules are loaded and
status is read over an AXI4-Lite port. An on-die thermal and voltage sensor
is configured and read through the same port and drives an over-temperature
alarm. This document gives everything seen at the ports and registers of the
top level ``usedom_acl`` and of the classifier slice ``acl_slice``.

The sizing parameter E (entries per field per group) is 10.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - core clock, 1.25 GHz
   * - ``clk_axi``
     - in
     - AXI4-Lite clock, 625 MHz, from the same source as ``clk_core`` and
       rising with every other ``clk_core`` rising edge
   * - ``clk_sensor``
     - in
     - sensor clock, 125 MHz and down to 10 MHz (see Sensor), asynchronous
       to the other two
   * - ``rst_core_n``
     - in
     - core domain reset, active low
   * - ``rst_axi_n``
     - in
     - AXI domain reset, active low
   * - ``rst_sensor_n``
     - in
     - sensor domain reset, active low

Each reset is asserted asynchronously into its domain's reset synchronizer
and released synchronously. The synchronizer has two stages with
asynchronous reset followed by three plain stages, so the domain reset
follows the pin after the third rising edge of its clock (registers take it
from the fourth edge on) and is released after the fifth rising edge after
the pin rises. All registers of the domain see a synchronous reset. At
power-up the three resets are asserted together, and ``rst_core_n`` must not
be released before ``rst_sensor_n`` has been low for its minimum length,
since until then the sensor side's handshake holds no defined state. The minimum pin pulse is given below
in cycles of every clock that the reset must clear.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - every pipeline valid bit, the configuration registers, the write
       sequencer and any pending operation, the ECC counters, the core side
       of both sensor handshakes
   * - ``rst_axi_n``
     - 4 ``clk_axi`` cycles
     - the AXI4-Lite engine only
   * - ``rst_sensor_n``
     - 4 ``clk_sensor`` cycles
     - the sensor interface: loaded settings, samples, alarm, the sensor
       side of both handshakes

A reset of one domain alone has the following effect.

* ``rst_core_n``: keys whose T1 edge falls while the core domain reset is
  asserted are dropped and give no result, and results already in the
  pipeline are lost (``res_valid`` is 0). Configuration returns to its reset
  values, so lookups are disabled until CONTROL is written again. A pending
  operation is abandoned: a rule row is either written whole or not at all,
  and an action write either takes place or not. Memory contents are kept.
  The AXI4-Lite port accepts no transfer while the core domain is in reset.
  A transfer that it accepted before the reset and had not answered is
  answered after the reset ends. Its access is then either performed before
  the reset, which clears its effect, or held and performed after the reset,
  and software must not rely on which.
  After the reset the settings in SENSOR_CONTROL and SENSOR_THRESHOLD (at
  their reset values, or as written since) are sent to the sensor domain
  once the core side has counted four ``clk_sensor`` edges, so that a
  request cut by the reset has left the sensor side's synchronizer and its
  acknowledge has come back first (see Sensor).
* ``rst_axi_n``: the AXI4-Lite engine returns to idle. A transfer in progress
  is abandoned without a response, and its register write may or may not
  have taken effect. STAGING keeps its contents and an operation that is
  already pending completes. Classification is not affected. The port accepts
  no transfer while the AXI domain is in reset.
* ``rst_sensor_n``: the alarm is deasserted and the sensor side forgets its
  settings (its loaded flag is cleared). The core side then sends
  SENSOR_CONTROL and SENSOR_THRESHOLD again without software action. They
  reach EN, TRIM and SEL within 16 ``clk_sensor`` cycles of the end of the
  sensor domain reset.
  SENSOR_CODES keeps the last sample received. While the core side sees the
  sensor domain in reset (STATUS.SENSOR_DOWN), every access to a SENSOR_
  register is answered with SLVERR and changes nothing. SENSOR_DOWN is set
  within three ``clk_core`` cycles of the ``clk_sensor`` edge at which the
  sensor domain reset takes effect, and cleared within three ``clk_core``
  cycles of the first ``clk_sensor`` edge after its release.

With ``rst_core_n`` released before rising edge k of ``clk_core``, the core
domain reset is asserted up to and including edge k+4. A key sampled at edge
k+5 is the first that gives a result.

Key input
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``key_valid``
     - 1
     - a key is present in this cycle
   * - ``key_data``
     - 128
     - the lookup key
   * - ``key_tag``
     - 16
     - opaque tag, returned with the result

The link has no backpressure. A key is sampled at every rising edge of
``clk_core`` at which ``key_valid`` is 1 (the T1 edge of that key). Key data
and tag are ignored when ``key_valid`` is 0, and such a cycle is a free slot
that the write sequencer may use (see Loads).

The key holds five fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Key bits
     - Contents
   * - 0
     - 127:96
     - IPv4 source address
   * - 1
     - 95:64
     - IPv4 destination address
   * - 2
     - 63:48
     - L4 source port
   * - 3
     - 47:32
     - L4 destination port
   * - 4
     - 31:0
     - protocol (31:24), VLAN ID (23:12), DSCP (11:6), ingress port (5:0)

Result output
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``res_valid``
     - 1
     - a result is present in this cycle
   * - ``res_hit``
     - 1
     - some rule matched
   * - ``res_rule``
     - 13
     - rule index {slice[1:0], group[5:0], rule[4:0]}
   * - ``res_action``
     - 32
     - the rule's action, DEFAULT_ACTION or ERROR_ACTION
   * - ``res_tag``
     - 16
     - the key's tag

All result outputs come straight from registers. The result of a key whose
T1 edge is edge n is driven from edge n+11 and is sampled downstream at edge
n+12, so the latency is 12 cycles and results leave in key order, one per
cycle at most. While ``res_valid`` is 0 every other result output is 0.

Lookup
------

Each of the four slices holds 64 groups. Slice s selects group
``g[i] = key[EXTRACT select i of slice s]`` for i = 0 to 5, with ``g[0]`` the
least significant bit. A group has E entries and 32 rules. Entry e holds a
128-bit value and a 128-bit mask, and field f of entry e matches when
``((key ^ value) & mask)`` is zero over the field's key bits. A rule word is
21 bits.

.. list-table::
   :header-rows: 1

   * - Rule word bits
     - Meaning
   * - 0
     - valid
   * - 4:1
     - code for field 0
   * - 8:5
     - code for field 1
   * - 12:9
     - code for field 2
   * - 16:13
     - code for field 3
   * - 20:17
     - code for field 4

A code of 0 to E-1 selects the match of that entry for the field, code 15
matches any key, and any other code never matches. A rule matches when it is
valid and all five of its fields match. Each slice reports the lowest
matching rule of its selected group, and the lowest slice with a match wins.
While a group's GROUP_OFF bit is 1 in a slice (bit 255 of that group's row
in rule macro E+2, see Loads), no rule of that group matches in that slice,
and the other slices answer as before.
The result is then ``res_hit`` = 1, ``res_rule`` = {slice, group, rule} and
the action stored for that rule index. When no slice matches, the result is
``res_hit`` = 0, ``res_rule`` = 0 and ``res_action`` = DEFAULT_ACTION.

Lookups are enabled by CONTROL.ENABLE, which resets to 0 because the
memories hold no defined content after power-up. The bit is sampled with the
key at its T1 edge. A key sampled while it is 0 gives a miss with
DEFAULT_ACTION, whatever the memories hold, and does not touch the ECC
counters. A key sampled after the edge at which a CONTROL write takes effect
uses the new value, and a key sampled at that edge the old one.

The EXTRACT selects are sampled at the key's B1 edge (n+1), and
DEFAULT_ACTION and ERROR_ACTION at its O1 edge (n+11). A register write takes
effect no later than the edge at which BVALID of that write is first driven.
Software that needs a defined outcome for the keys in flight must leave 12
cycles between such a write and the keys that depend on it.

Action memory and SEC-DED
-------------------------

The action of rule index i is word ``i[10:0]`` of action memory ``i[12:11]``.
A stored word has 39 bits: data in bits 31:0 and check bits c0 to c6 in bits
38:32. The code is a (39,32) SEC-DED code with odd-weight columns (Hsiao's
construction, without row balancing). Data bit d is given the d-th 7-bit
value with exactly three bits set, counting the values upward from 7 (so bit
0 has 0x07, bit 1 has 0x0B, bit 2 has 0x0D, bit 3 has 0x0E, bit 4 has 0x13,
and bit 31 has 0x62). Check bit j is the exclusive OR of the data bits whose
value has bit j set. On a lookup hit the syndrome is the recomputed check
bits XOR the stored ones.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Action returned
     - Counted in
   * - zero
     - data bits as stored
     - none
   * - one bit set
     - data bits as stored (a check bit was wrong)
     - ECC_CORRECTED
   * - equal to the value of data bit d
     - data with bit d inverted
     - ECC_CORRECTED
   * - any other value
     - ERROR_ACTION
     - ECC_UNCORRECTABLE

``res_hit`` and ``res_rule`` are those of the matching rule in every case.
Each counted error also loads ECC_LAST_INDEX, whether or not its counter has
saturated.

Loads
-----

Software writes a whole memory row into STAGING0 to STAGING7 (256 bits, with
STAGING0 as bits 31:0) and then writes COMMIT, which names the operation.

.. list-table::
   :header-rows: 1

   * - Operation
     - COMMIT.OP
     - Row or word written
   * - rule row load
     - 1
     - row ROW of macro MACRO in slice SLICE, from STAGING bits 255:0
   * - action write
     - 2
     - word INDEX of action memory SLICE, data from STAGING0, check bits
       computed, then ECC_INJECT applied
   * - action read
     - 3
     - word INDEX of action memory SLICE into ACTION_READ and
       ACTION_READ_CHECK, raw

In a slice, macros 0 to E-1 are the entry memories, so row g of macro e
holds entry e of group g (value in bits 127:0, mask in bits 255:128).
Macros E, E+1 and E+2 are the rule memories: row g of macro E+m holds rule
words 12m to 12m+11 of group g, rule word 12m+j in bits 21j+20 to 21j. Macro
E+2 holds rules 24 to 31 in bits 167:0 and the group's GROUP_OFF bit in bit
255. Every load of a macro E+2 row must write bits 255:168, with bits 254:168
at 0, since STAGING is never reset and keeps what the last load left there.
Bits 255:252 of the other two rule macros are stored but not used.

GROUP_OFF lets software take a group out of service with one row load while
it rewrites the group's shared entries, and put it back with another. It
takes effect like any other rule row, under the ordering table below.

COMMIT is accepted only while STATUS.PENDING is 0. Accepting it sets
PENDING, and the operation then travels down the lookup pipeline in free
slots, in order with the keys around it. A rule row load uses two free slots
(bits 127:0 in the first, bits 255:128 in the second). The slice holds the
first half in its write register and writes the whole row when the second
half arrives, so a lookup never sees a half-written row. Action operations
use one free slot. The free slots used are the first cycles with
``key_valid`` at 0 after the core domain has accepted COMMIT. A free cycle
before the AW and W handshakes of the COMMIT write is never used, and every
free cycle from the one in which its BVALID is first driven onwards is.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a lookup in a slot after the last slot of a row load or action write
     - sees the new row or action
   * - a lookup in a slot before the first slot of the operation, or between
       the two slots of a row load
     - sees the old row or action
   * - COMMIT while PENDING is 1
     - SLVERR, nothing changes
   * - STAGING write while PENDING is 1
     - SLVERR, nothing changes, so both halves of a row come from one
       STAGING image
   * - an AXI4-Lite read and write presented together
     - the write is served first, then the read

PENDING clears only when the operation has taken effect: the row or word is
written, or the word read is held in ACTION_READ. This happens within 12
cycles after the last slot of the operation. Under a full key load (no free
slot) the operation waits and PENDING stays set.

A rule spans three rule rows and up to E entry rows, so software changes a
live rule by first clearing its valid bit, then writing the entries and the
other rule words, and setting the valid bit last.

AXI4-Lite port
--------------

The port has 16-bit addresses and 32-bit data, with the usual AWADDR,
AWVALID, AWREADY, WDATA, WSTRB, WVALID, WREADY, BRESP, BVALID, BREADY,
ARADDR, ARVALID, ARREADY, RDATA, RRESP, RVALID and RREADY signals, prefixed
``s_axi_`` and in lower case. There is no AWPROT or ARPROT. The engine serves
one transfer at a time. A write needs both its address and its data
handshake, in either order or together, before it is performed. A read
taken while a write has only one of its two handshakes is served after that
write. Address bits 1:0 are ignored.

An idle engine hands a transfer to the register file three ``clk_core``
edges after the ``clk_axi`` edge at which the transfer is taken (its last
handshake). Since both clocks rise together at that edge, call it core edge
h. A write takes effect at core edge h+3, and a read takes the register's
word at that edge. A transfer taken while the engine serves another is
handed to the register file three ``clk_core`` edges after the ``clk_axi``
edge at which the other's response is taken. This holds whenever neither
domain is in reset. Release 2.0 does not change this access timing, nor any
other bus cycle at the port.

Responses are OKAY (0) or SLVERR (2). A transfer answered with SLVERR changes
nothing, and a read answered with SLVERR returns 0. SLVERR is given for an
unmapped address, a write with WSTRB other than 4'b1111, a write to a
read-only register, and the refusals in the register table. While the AXI or
the core domain is in reset, AWREADY, WREADY and ARREADY are 0, and BVALID and
RVALID are 0. For a core domain reset the port closes at the ``clk_axi``
edge after the first ``clk_core`` edge that follows the fall of
``rst_core_n``, which is before the reset takes effect, and opens again at
the ``clk_axi`` edge after the fourth ``clk_core`` edge that follows its
rise, once the reset has ended. BRESP, RRESP and RDATA are 0 while their valid is low.

Registers
---------

Reset values are those after ``rst_core_n``, except STAGING, which no reset
changes and which is undefined after power-up. The ``SENSOR_`` registers are
refused with SLVERR while STATUS.SENSOR_DOWN is 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CONTROL
     - RW
     - 0x00000000
     - 0 ENABLE (lookups enabled)
   * - 0x004
     - STATUS
     - RO
     - 0x00000000
     - 0 PENDING, 1 SENSOR_DOWN (the sensor domain is in reset, as seen
       through the core side's synchronizer)
   * - 0x008
     - COMMIT
     - WO, reads 0
     - none
     - 1:0 OP, 3:2 SLICE, 7:4 MACRO, 13:8 ROW, 26:16 INDEX. SLVERR while
       PENDING is 1, for OP 0, and for a row load with MACRO above E+2.
       Action operations ignore MACRO and ROW, and row loads ignore INDEX
   * - 0x00C
     - INFO
     - RO
     - 0x0000040A
     - 3:0 E, 7:4 reserved (0), 11:8 number of slices (4)
   * - 0x010 to 0x02C
     - STAGING0 to STAGING7
     - RW
     - undefined
     - STAGING k holds row bits 32k+31 to 32k. Writes get SLVERR while
       PENDING is 1
   * - 0x040 to 0x05C
     - EXTRACT0 to EXTRACT7
     - RW
     - select i = i
     - EXTRACT 2s holds selects 0 to 3 of slice s in bits 6:0, 14:8, 22:16
       and 30:24, EXTRACT 2s+1 selects 4 and 5 in bits 6:0 and 14:8. Each
       select is a key bit number from 0 to 127
   * - 0x060
     - DEFAULT_ACTION
     - RW
     - 0x00000000
     - action returned on a miss
   * - 0x064
     - ERROR_ACTION
     - RW
     - 0x00000000
     - action returned on an uncorrectable error
   * - 0x068
     - ACTION_READ
     - RO
     - 0x00000000
     - bits 31:0 of the word last read by an action read
   * - 0x06C
     - ACTION_READ_CHECK
     - RO
     - 0x00000000
     - 6:0 bits 38:32 of that word
   * - 0x070
     - ECC_CORRECTED
     - RW
     - 0x00000000
     - 15:0 count of corrected errors, saturating at 0xFFFF. A write of any
       value clears it, and wins over a count in the same cycle
   * - 0x074
     - ECC_UNCORRECTABLE
     - RW
     - 0x00000000
     - 15:0 count of uncorrectable errors, as ECC_CORRECTED
   * - 0x078
     - ECC_LAST_INDEX
     - RW
     - 0x00000000
     - 12:0 rule index of the last counted error, 16 that error was
       uncorrectable, 31 valid. A write of any value clears it, and wins
       over a load in the same cycle
   * - 0x07C
     - ECC_INJECT
     - RW
     - 0x00000000
     - 5:0 POSITION_A, 7 ENABLE_A, 13:8 POSITION_B, 15 ENABLE_B. The next
       action write inverts stored bit POSITION_A if ENABLE_A is set and
       stored bit POSITION_B if ENABLE_B is set (equal positions cancel,
       positions above 38 invert nothing). The register returns to 0 when
       the COMMIT of that action write is accepted
   * - 0x080
     - SENSOR_CONTROL
     - RW
     - 0x00000000
     - 0 EN, 13:8 TRIM, 17:16 SEL, driven to the sensor's pins of those
       names
   * - 0x084
     - SENSOR_THRESHOLD
     - RW
     - 0x0FFF0FFF
     - 11:0 SET, 27:16 CLEAR
   * - 0x088
     - SENSOR_CODES
     - RO
     - 0x00000000
     - 11:0 TEMP, 25:16 VOLT of the last sample received, 31 a sample has
       been received since the core domain reset
   * - 0x08C
     - SENSOR_STATUS
     - RW
     - 0x00000000
     - 0 ALARM, 1 LOADED (the sensor domain holds the current settings),
       2 ALARM_SEEN (the synchronized alarm has been 1 since the last clear).
       A write of any value clears ALARM_SEEN and changes nothing else

Unlisted fields read as 0 and are ignored on writes.

Sensor
------

The sensor ``tvsensor`` is a black box of the analog team. Its outputs
launch from its CLK pin (``clk_sensor``).

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Timing
     - Description
   * - CLK
     - in
     -
     - conversion clock
   * - EN
     - in
     - setup 0.8 ns, hold 0.3 ns
     - enables conversions
   * - TRIM[5:0]
     - in
     - setup 0.8 ns, hold 0.3 ns
     - temperature trim, a signed offset
   * - SEL[1:0]
     - in
     - setup 0.8 ns, hold 0.3 ns
     - conversion interval of 2^(SEL+3) clock cycles
   * - TEMP[11:0]
     - out
     - at most 1.2 ns after CLK
     - temperature code
   * - VOLT[9:0]
     - out
     - at most 1.2 ns after CLK
     - supply voltage code
   * - VALID
     - out
     - at most 1.2 ns after CLK
     - high for one cycle when TEMP and VOLT hold a new sample

The sensor domain takes TEMP, VOLT and VALID for any launch from 0 to
1.2 ns after CLK, and the sensor's figures give only the latest.

Settings reach the sensor domain by a four-phase request and acknowledge
handshake from the core domain, with two-flop synchronizers on request and
acknowledge. A transfer is started after a write to SENSOR_CONTROL or
SENSOR_THRESHOLD, once after each core domain reset, and whenever the
synchronized loaded flag is 0 while no transfer is in progress. The sensor
side sets its loaded flag when it takes a transfer, and its reset clears it.
A transfer cut by a reset of either side completes or is repeated, and the
core side starts a new transfer only once the acknowledge is low.

The sensor side drives EN, TRIM and SEL from registers. At each VALID it
takes TEMP and VOLT, and sends the latest sample to the core domain by a
second handshake of the same kind. With EN set it asserts the alarm when TEMP
is at least SET and deasserts it when TEMP is below CLEAR. Where both hold
(CLEAR above SET), asserting wins. TEMP, SET and CLEAR compare as unsigned
12-bit numbers. With EN clear the alarm is deasserted at the next
``clk_sensor`` edge.
``sensor_alarm`` changes within three ``clk_sensor`` edges of the VALID
sample that causes it, and new settings reach EN, TRIM and SEL within 16
``clk_sensor`` cycles of the BVALID of the register write.

After a core reset the first settings transfer starts once the core side has
counted four ``clk_sensor`` edges after the core domain reset ends. An
edge that reached the core side's synchronizer in the last two
``clk_core`` cycles of the reset is among them, since the synchronizer
passes it on after the reset. Only edges at which the sensor domain is out
of reset are counted. The start's
other conditions are those above. After a core reset alone that cuts no
settings transfer, EN, TRIM and SEL keep their values for at least 31
``clk_core`` cycles plus one ``clk_sensor`` period after the core domain
reset ends. After any core reset alone they show the settings that the core
side holds within 31 ``clk_core`` cycles plus 16 ``clk_sensor`` cycles of
its end. This holds for any ``clk_sensor`` from 10 to 125 MHz with
``clk_core`` at 0.8 ns or 1.0 ns, and for any length of the core reset.
While ``clk_sensor`` is stopped, no transfer starts after a core reset,
since none could end. Settings written in the meantime are sent once the
clock runs.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``sensor_alarm``
     - out
     - over-temperature alarm, from a register in the ``clk_sensor`` domain

ALARM and LOADED in SENSOR_STATUS come through two-flop synchronizers, so
they follow the sensor domain a few core cycles late. ALARM_SEEN is set at
every ``clk_core`` edge at which the synchronized alarm is 1, and holds until
a write to SENSOR_STATUS is accepted or the core domain is reset. The clear
wins over a set at the same edge, as for the ECC counters. A write is
accepted only with all four strobes, at address 0x08C, and while
SENSOR_DOWN is 0, like any other register write. Otherwise it is answered
SLVERR and ALARM_SEEN is kept. An alarm of one sample, shorter than the
software's poll interval, is therefore still seen. LOADED is cleared only
by a sensor domain reset, and stays set while new settings are in transfer. A new sample reaches
SENSOR_CODES within 8 ``clk_sensor`` cycles of its VALID.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_mode``
     - 1
     - static 1 in test
   * - ``scan_en``
     - 1
     - shift enable
   * - ``scan_in``
     - 16
     - chain inputs
   * - ``scan_out``
     - 16
     - chain outputs

Chains 0 to 7 run through the slices (chains 2s and 2s+1 through slice s),
chains 8 to 13 through the core domain of the top, chain 14 through the AXI
domain and chain 15 through the sensor domain. Every chain stays in one clock
domain. In shift mode every clock port runs at 100 MHz, the reset
synchronizers are bypassed so that each domain reset follows its pin, and
clock gates are enabled by ``scan_en``. The two asynchronous-reset stages of
each reset synchronizer are not on a chain, nor are the four registers that
release 2.2 adds to the sensor interface (Changes in release 2.2).
``scan_mode`` must be 0 in functional operation, and ``scan_out`` is then
undefined.

Classifier slice
----------------

``acl_slice`` has its request ports on the south edge and its response ports
on the north edge. Every request input goes straight into a register (for
the two write registers, through their clock gates' enables) and every
output comes straight from a register. The scan ports are the exception.
``rst_core_n`` arrives already synchronized and is used as a synchronous
reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk_core``
     - 1
     - in
     - core clock
   * - ``rst_core_n``
     - 1
     - in
     - synchronous reset, active low
   * - ``req_valid``
     - 1
     - in
     - a lookup (``req_write`` 0) or a row half for this slice
       (``req_write`` 1)
   * - ``req_write``
     - 1
     - in
     - the request is a row half
   * - ``req_half``
     - 1
     - in
     - 0 for row bits 127:0, 1 for bits 255:128
   * - ``req_macro``
     - 4
     - in
     - macro written, 0 to E+2
   * - ``req_group``
     - 6
     - in
     - group looked up, or row written
   * - ``req_data``
     - 128
     - in
     - key, or row half
   * - ``rsp_hit``
     - 1
     - out
     - some rule of the group matched, and the group is not off
   * - ``rsp_index``
     - 11
     - out
     - {group, rule} of the lowest matching rule, 0 on a miss or while the
       group is off
   * - ``scan_en``
     - 1
     - in
     - shift enable
   * - ``scan_in``
     - 2
     - in
     - chain inputs
   * - ``scan_out``
     - 2
     - out
     - chain outputs

A request registered at edge m (S1) reads all E+3 macros at edge m+1 (S2),
registers the match bits and rule words at m+2 (S3) and drives the response
from edge m+3 (S4). Each half is loaded into its own write register at
edge m, straight from ``req_data``. A second half writes the named macro at
edge m+1 with the row {high write register, low write register}, and no
macro is read in that slot. A second half without a new first half reuses
the last first half, and a ``req_macro`` above E+2 writes nothing. ``rsp_hit`` and ``rsp_index``
are 0 in every slot that is not the response to a lookup, so the slice has no
response valid of its own.

The slice's port budgets count against ``clk_core`` from the mean clock
arrival at its registers. They were 0.35 ns for inputs and 0.50 ns for
outputs up to release 1.0, and are now set from what the top delivers at the
slice pins (Usedom-ACL integration notes, Port budgets).

Changes since release 1.1
-------------------------

Release 1.2 makes two functional changes in the routing layers only, on the
release 1.1 base layers of both levels.

.. list-table::
   :header-rows: 1

   * - Change
     - Level
     - What software sees
     - Reason
   * - CR-1, GROUP_OFF
     - slice
     - Bit 255 of a group's row in rule macro E+2 turns the group off in that
       slice. Every load of that macro must now write bits 255:168, with
       254:168 at 0
     - a group is taken out of service with one row load while its shared
       entries are rewritten, instead of clearing the valid bits in three
       rule rows
   * - CR-2, ALARM_SEEN
     - top
     - SENSOR_STATUS is RW. Bit 2 holds any alarm since the last write to it
     - software polls SENSOR_STATUS and missed alarms shorter than its poll
       interval

CR-1 is a change that drivers see. Release 1.1 left bits 255:168 of macro
E+2 unused, and STAGING is never reset, so a driver of release 1.1 that
loads a rule row of macro E+2 after an entry row with STAGING7 bit 31 at 1
turns the group off. Drivers must write bits 255:168 of every such load.

Changes in release 2.0
----------------------

Release 2.0 is the 1.25 GHz speed grade. Release 1.3 remains the 1.0 GHz
grade, and the two differ at the ports only in the following.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 2.0
   * - ``clk_core``
     - 1.0 GHz (1.0 ns)
     - 1.25 GHz (0.8 ns)
   * - ``clk_axi``
     - 500 MHz (2.0 ns)
     - 625 MHz (1.6 ns), still rising with every other ``clk_core`` edge
   * - key input delay
     - 400 ps
     - 320 ps
   * - result output delay
     - 450 ps
     - 360 ps
   * - AXI4-Lite input and output delay
     - 1.0 ns
     - 0.8 ns
   * - EXTRACT selects sampled
     - at the key's B2 edge (n+2)
     - at the key's B1 edge (n+1)

Port budgets are given in Usedom-ACL integration notes, Port budgets. The
sensor clock, the alarm's 4 ns output delay and the shift clocks do not
change. Every figure given in cycles stays as it was: the 12-cycle latency,
one result per cycle, the bus access timing, the minimum reset lengths and
the sensor latencies. The reset lengths are therefore shorter in time. The
ports, the pins, the register map and every function described above are
unchanged, so drivers of release 1.3 run unchanged. Software that leaves 12
cycles between an EXTRACT write and the keys that depend on it, as Lookup
requires, sees no difference from the earlier sampling edge.

Changes in release 2.2
----------------------

Release 2.2 changes the wait before the first settings transfer after a core
reset, in the routing layers of the release 2.0 strip and the release 2.1
derivative. Both patched tops differ from release 2.1 at the ports only in
the following.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 2.2
   * - first settings transfer after a core reset
     - 31 ``clk_core`` cycles after the core domain reset ends
     - once four ``clk_sensor`` edges have been counted after the core
       domain reset ends
   * - ``clk_sensor`` at which the settings after a core reset reach the
       sensor
     - from about 65 MHz at 0.8 ns (about 52 MHz at 1.0 ns, release 1.3)
       with an 8-cycle core reset, and from about 19 MHz at 0.8 ns with a
       100-cycle reset
     - 10 to 125 MHz at 0.8 ns or 1.0 ns, with any core reset length

In release 2.1 and earlier, a core reset that cuts a settings transfer
with the sensor clock below that range can leave the sensor with the
settings that it held before the reset, while SENSOR_CONTROL and
SENSOR_THRESHOLD show the new ones and LOADED stays set. The release 2.1
figures are the specification's estimates (Usedom-ACL design specification,
Release 2.2), and the measured ranges are
in the run record Release 2.2 patch. The register map, the bus timing, every
other latency and the scan chains' lengths do not change, and drivers of
release 2.1 run unchanged.

Changes in release 2.2.1
------------------------

Release 2.2.1 changes nothing at the ports, the registers or the sensor's
pins. The sensor domain of both tops takes TEMP, VOLT and VALID for any
launch from 0 to 1.2 ns after the sensor's CLK, where release 2.2 and
earlier took them only for a launch of 0.2 ns or later, a figure that the
sensor's own figures do not give. Drivers of release 2.2 run unchanged.
