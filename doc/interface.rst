Sumbing-TFE interface
=====================

Sumbing-TFE is seen from outside through five interfaces: the feed stream in, eight egress streams out with their
client-ready masks, an APB3 slave on its own clock, the clock and reset pins and the test pins. Sizes depend on
``CLIENTS`` (package ``tfe_pkg``, 16 by default, 12 to 20 accepted) and on the macro count of one partition,
``MACROS``, which is 13 at 16 clients.

Top ports
---------

Every input is sampled on the rising edge of its clock and every output comes from a flop.

.. list-table::
   :header-rows: 1
   :widths: 18 6 12 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronized inside
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low, synchronized inside
   * - ``feed_valid``
     - in
     - 1
     - clk
     - A beat is offered
   * - ``feed_ready``
     - out
     - 1
     - clk
     - The engine takes a beat at this edge
   * - ``feed_data``
     - in
     - 256
     - clk
     - One 32-byte decoded message
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb_clk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - Byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     -
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     -
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - apb_clk
     -
   * - ``egress_valid``
     - out
     - 8
     - clk
     - Bit n belongs to partition n
   * - ``egress_ready``
     - in
     - 8
     - clk
     - Bit n belongs to partition n
   * - ``egress_data``
     - out
     - 768
     - clk
     - Slice [96n+95:96n] is partition n's update word
   * - ``client_ready``
     - in
     - 8 x CLIENTS
     - clk
     - Slice [CLIENTS*n+CLIENTS-1:CLIENTS*n] is partition n's mask, bit c for client c
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, selects the raw port resets. It may change only while both resets are high, and the engine
       then keeps working, with a reset acting at the next edge instead of the third
   * - ``scan_en``
     - in
     - 1
     - clk
     - Shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 100 each
     - clk, apb_clk
     - Chains 12p to 12p+11 lie in partition p, chains 96 to 99 in the top

Partition ``u_partn`` drives slice n of every egress port. Partitions 0, 2, 4 and 6 face the west die edge and
partitions 1, 3, 5 and 7 the east edge, numbered from south to north.

Partition ports
---------------

All eight partitions are instances of ``tfe_partition``. The top keeps ticks at least two cycles apart and at most
one configuration request outstanding per partition. Every port is registered at the partition boundary.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 12 54

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - spine
     - From the pair tap
   * - ``rst_n``
     - in
     - 1
     - spine
     - Synchronous, synchronized at the top and registered once more inside. With ``test_mode`` at 1 the port
       drives the internal reset directly
   * - ``tick_valid``
     - in
     - 1
     - spine
     - One-cycle tick
   * - ``tick_index``
     - in
     - 11
     - spine
     - Dense instrument index
   * - ``tick_type``
     - in
     - 8
     - spine
     - 8'h55 or 8'h49, both acted on alike, any other code ignored
   * - ``tick_payload``
     - in
     - 64
     - spine
     -
   * - ``cfg_valid``
     - in
     - 1
     - spine
     - One-cycle request
   * - ``cfg_op``
     - in
     - 2
     - spine
     - 0 subscribe, 1 unsubscribe, 2 query, 3 flush
   * - ``cfg_client``
     - in
     - 5
     - spine
     -
   * - ``cfg_index``
     - in
     - 11
     - spine
     - Not used by flush
   * - ``cfg_overflow_clear``
     - in
     - 1
     - spine
     - One-cycle pulse that clears the overflow counter
   * - ``cfg_done``
     - out
     - 1
     - spine
     - One-cycle pulse when the request has completed
   * - ``cfg_subscribed``, ``cfg_pending``
     - out
     - 1 each
     - spine
     - Query result, valid with ``cfg_done``
   * - ``cfg_error``
     - out
     - 1
     - spine
     - With ``cfg_done``, request refused (client at or above CLIENTS, partition not initialized, or in BIST)
   * - ``cfg_flush_busy``
     - out
     - 1
     - spine
     - Level, high while a flush runs
   * - ``cfg_overflow_count``
     - out
     - 32
     - spine
     - Appends refused by a full list since reset or the last clear, driven by the counter flops
   * - ``cfg_init_done``
     - out
     - 1
     - spine
     - Level, high once initialization after reset or BIST exit has finished. It stays high during BIST and
       falls when ``bist_enable`` falls, until the initialization after BIST has finished
   * - ``bist_enable``
     - in
     - 1
     - spine
     - Level, selects the March engine at every macro
   * - ``bist_start``
     - in
     - 1
     - spine
     - One-cycle pulse
   * - ``bist_done``
     - out
     - 1
     - spine
     - Level, set at the end of the March run, cleared by ``bist_start`` or when ``bist_enable`` falls
   * - ``bist_fail``
     - out
     - MACROS
     - spine
     - Sticky fail bit per macro, cleared by ``bist_start``
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - spine
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - spine
     - ``scan_out`` is tied low in the RTL and driven once the chains are stitched
   * - ``egress_valid``, ``egress_ready``
     - out, in
     - 1 each
     - outer
     -
   * - ``egress_data``
     - out
     - 96
     - outer
     - Update word
   * - ``client_ready``
     - in
     - CLIENTS
     - outer
     -

Feed messages
-------------

A beat is taken at a rising edge of ``clk`` at which ``feed_valid`` and ``feed_ready`` are both high. The engine
samples ``feed_data`` only at that edge, and the source may change or withdraw an offered beat that has not been
taken. ``feed_ready`` is high exactly when all of these hold: the core is out of reset and initialized,
``CONTROL.ENABLE`` is 1, no BIST request is in progress, and no beat was taken at the previous edge. The engine
therefore takes at most one beat every two cycles (530 M messages/s at 1.06 GHz).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``feed_data`` bits
     - Field
   * - [7:0]
     - Type
   * - [15:8]
     - Not read
   * - [31:16]
     - Locate code
   * - [63:32]
     - Not read (the feed sequence number)
   * - [127:64]
     - Payload
   * - [255:128]
     - Not read

Two types are acted on: 8'h55 (update, ASCII U) and 8'h49 (image, ASCII I). Both store the payload and notify every
subscribed client in the same way. The type is still carried to the
partitions on ``tick_type``. A beat of any other type is dropped at the top.

Every beat that is taken ends in exactly one of four ways, checked in this order:

1. The type is neither 8'h55 nor 8'h49. The beat is dropped and ``TYPE_DROP_COUNT`` is incremented.
2. The directory, the stash or both hit. The tick is broadcast with the index of the hit.
3. Nothing hits and at least one way word was uncorrectable. The beat is dropped and ``ECC_DROP_COUNT`` is
   incremented.
4. Nothing hits. The beat is dropped and ``MISS_COUNT`` is incremented.

``FEED_COUNT`` counts every beat taken, whatever its outcome.

Update words
------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``egress_data`` bits
     - Field
     - Content
   * - [95:80]
     - sequence
     - Number of updates sent to this client before this one since reset or BIST exit, wrapping at 2^16. The
       number is given when the update is popped, so up to five updates popped before BIST can leave after BIST exit
       with the old numbering.
   * - [79:75]
     - client
     - Client number within the partition, 0 to CLIENTS-1
   * - [74:64]
     - index
     - Dense instrument index
   * - [63:0]
     - payload
     - Newest payload of the instrument when the update was read

The client seen by the appliance is ``CLIENTS * n + client`` for partition n. A client receives each instrument that
was ticked while it was subscribed, once per pending period, with the payload current when the update was read, and
in the order in which the instruments became pending.

Stream rules
------------

The egress stream of each partition is a valid/ready stream. An update is transferred at a rising edge of ``clk`` at
which ``egress_valid`` and ``egress_ready`` are both high. Once ``egress_valid`` is high, it and ``egress_data`` stay
unchanged until the transfer, and only a core reset can withdraw them. ``egress_ready`` may be high without
``egress_valid``. With ``egress_ready`` held high and enough work pending, a partition transfers one update per
cycle. Enough work means a ready client whose head entry lies in a bank that no tick holds. One client's head can
still wait up to about eight cycles after a tick fills the tail word that holds it.

Client c of a partition is served only while its ``client_ready`` bit is high. The bit is a level and needs no
handshake. After the first cycle in which ``client_ready[c]`` is low at the port, at most the number of updates in
the table below can still leave for client c, counting a transfer at the edge that ends that cycle. These are updates already popped, and they are never dropped. The
bound is one update for each of the four output buffer credits plus one in the output register, because the pick in
that cycle is the last one that can still see the bit high.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Value
   * - Updates for client c that can still leave after the first cycle with ``client_ready[c]`` low
     - 5
   * - Output buffer entries per partition
     - 4, plus the output register

Directory
---------

The directory has two ways, each one 2048 x 39 macro. A 16-bit locate code x is looked for at row h\ :sub:`0`\ (x) of
way 0, at row h\ :sub:`1`\ (x) of way 1, and in all eight stash entries at once.

A stored word is data[31:0] = {4'b0, valid, locate[15:0], index[10:0]} with valid at bit 27, locate at bits [26:11]
and index at bits [10:0]. Bits [38:32] hold the check bits of the Hsiao SEC-DED (39,32) code given below. They are
computed in hardware on every write, so the host writes only the data fields.

Hash functions
~~~~~~~~~~~~~~

Each way has eleven 16-bit hash rows. Bit i of the row address of way w is the parity of the locate code masked by
row i, ``h_w(x)[i] = ^(x & HASHw_ROW[i])`` for i = 0 to 10. The host loads the rows and can reseed a way
when its cuckoo placement fails. The reset values make way 0 compute x[10:0] XOR x[15:11] and way 1 a bit-reversed
fold.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 10 20 20

   * - i
     - HASH0_ROW
     - HASH1_ROW
     - i
     - HASH0_ROW
     - HASH1_ROW
   * - 0
     - 16'h0801
     - 16'h0C00
     - 6
     - 16'h0040
     - 16'h1010
   * - 1
     - 16'h1002
     - 16'h1200
     - 7
     - 16'h0080
     - 16'h2008
   * - 2
     - 16'h2004
     - 16'h2100
     - 8
     - 16'h0100
     - 16'h4004
   * - 3
     - 16'h4008
     - 16'h4080
     - 9
     - 16'h0200
     - 16'h8002
   * - 4
     - 16'h8010
     - 16'h8040
     - 10
     - 16'h0400
     - 16'h0801
   * - 5
     - 16'h0020
     - 16'h0820
     -
     -
     -

With the reset rows, locate 16'h1234 maps to row 11'h236 in way 0 and row 11'h120 in way 1, and locate 16'h8000 to
rows 11'h010 and 11'h210.

SEC-DED code
~~~~~~~~~~~~

The code is a Hsiao (39,32) code. Each data bit has a distinct column of weight three, and check bit j has the unit
column 1 << j. Row weights are 14, 14, 14, 14, 14, 13 and 13, because the three weight-three columns 7'h38, 7'h46 and
7'h61 are left out. Check bit j is the XOR of the data bits whose column has bit j set.

.. list-table:: H-matrix columns (7-bit values, bit j is check equation j)
   :header-rows: 1
   :widths: 12 12 12 12 12 12 12 16

   * - Data bit
     - Column
     - Data bit
     - Column
     - Data bit
     - Column
     - Data bit
     - Column
   * - 0
     - 7'h07
     - 8
     - 7'h1A
     - 16
     - 7'h31
     - 24
     - 7'h51
   * - 1
     - 7'h0B
     - 9
     - 7'h1C
     - 17
     - 7'h32
     - 25
     - 7'h52
   * - 2
     - 7'h0D
     - 10
     - 7'h23
     - 18
     - 7'h34
     - 26
     - 7'h54
   * - 3
     - 7'h0E
     - 11
     - 7'h25
     - 19
     - 7'h43
     - 27
     - 7'h58
   * - 4
     - 7'h13
     - 12
     - 7'h26
     - 20
     - 7'h45
     - 28
     - 7'h62
   * - 5
     - 7'h15
     - 13
     - 7'h29
     - 21
     - 7'h49
     - 29
     - 7'h64
   * - 6
     - 7'h16
     - 14
     - 7'h2A
     - 22
     - 7'h4A
     - 30
     - 7'h68
   * - 7
     - 7'h19
     - 15
     - 7'h2C
     - 23
     - 7'h4C
     - 31
     - 7'h70

Check bits 32 to 38 of the word have the columns 7'h01, 7'h02, 7'h04, 7'h08, 7'h10, 7'h20 and 7'h40. Read row-wise,
check bit j covers the data bits set in this mask:

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Check bit
     - Data mask
     - Check bit
     - Data mask
   * - 0 (word bit 32)
     - 32'h0139_2CB7
     - 4 (word bit 36)
     - 32'h8F07_03F0
   * - 1 (word bit 33)
     - 32'h124A_555B
     - 5 (word bit 37)
     - 32'hF007_FC00
   * - 2 (word bit 34)
     - 32'h2494_9A6D
     - 6 (word bit 38)
     - 32'hFFF8_0000
   * - 3 (word bit 35)
     - 32'h48E0_E38E
     -
     -

Some words with their check bits: data 32'h0000_0000 gives 7'h00 (the word left by initialization, which is a valid
code word), 32'h0000_0001 gives 7'h07, 32'h0800_0000 gives 7'h58, and the entry {valid, locate 16'h1234, index
11'h7FF} (data 32'h0891_A7FF) gives 7'h46.

On a read the syndrome is the stored check bits XOR the check bits recomputed from the stored data. A zero syndrome
means no error. A syndrome equal to a data column flips that data bit, and a syndrome of weight one marks an error in
that check bit. Both are single errors and are corrected. Any other nonzero syndrome (even weight, weight five or
seven, or one of the three unused weight-three columns) is uncorrectable.

Stash and lookup
~~~~~~~~~~~~~~~~

The stash holds eight entries in flops, each {valid, locate[15:0], index[10:0]}, without ECC. A way word hits when,
after correction, its valid bit is 1 and its locate field equals the code. An uncorrectable word never hits. A stash
entry hits when it is valid and its locate field equals the code. When several hit, the index comes from way 0 first,
then way 1, then the lowest-numbered stash entry. A single error is corrected only in the data used by the lookup
and stays in the macro. ``ECC_CORRECTED_COUNT`` counts every way word with a single error read by a lookup, whether
it hits or not, so a lookup can add two. Every beat taken is looked up, whatever its type.

A directory write from the host goes to row h\ :sub:`way`\ (locate) of the selected way, computed with the hash rows
in force at the time. It uses a cycle in which no lookup reads the ways, which always exists because beats come at
most every other cycle, so the feed is never stalled by configuration.

Registers
---------

The APB slave follows APB3. Registers are 32 bits wide at word addresses. Registers marked APB live in the APB clock
domain and answer even during a core reset. Registers marked core are reached through the crossing described below.
Every address other than ``ID`` and ``CORE_STATUS`` is core-side, unused ones included, and waits as a core register.
Bits not listed read 0 and ignore writes.

An access completes with ``apb_pslverr`` in these cases, and a write that completes with ``apb_pslverr`` changes
nothing:

* the address is not in the table
* a write to a read-only register
* a read of a write-only register
* any core register while the core is in reset or in the initialization that follows it
* ``DIR_*``, ``STASH``, ``HASH0_ROW``, ``HASH1_ROW`` and ``SUB_*`` while ``STATUS.bist_busy`` is 1
* ``SUB_ACCESS`` refused by the partition (``cfg_error``)
* a write of 1 to ``BIST_CONTROL.START`` while ``STATUS.bist_busy`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 10 20 7 7 40 16

   * - Address
     - Name
     - Side
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - APB
     - RO
     - [31:0] identifier
     - 32'h5446_4531
   * - 0x004
     - CORE_STATUS
     - APB
     - RO
     - [0] core_ready, the synchronized copy of the core's ready flag (out of reset and initialized). It stays 1
       through BIST and the initialization after it, which ``STATUS.bist_busy`` covers
     - 0
   * - 0x010
     - CONTROL
     - core
     - RW
     - [0] ENABLE, feed beats are taken
     - 0
   * - 0x014
     - STATUS
     - core
     - RO
     - [0] init_done, 0 until the initialization after a core reset has finished and from the fall of
       ``bist_enable`` until the initialization after BIST has finished, [1] bist_busy, [2] bist_done (sticky until
       the next START), [3] bist_fail_any, [6:4] bist_state
     - 0
   * - 0x018
     - BIST_CONTROL
     - core
     - WO
     - [0] START, write 1 to test all 106 macros, then re-initialize
     -
   * - 0x01C
     - BIST_FAIL_TOP
     - core
     - RO
     - [0] directory way 0 failed, [1] way 1 failed
     - 0
   * - 0x020 + 4p
     - BIST_FAIL_PART[p]
     - core
     - RO
     - [MACROS-1:0] fail bits of partition p, p = 0 to 7
     - 0
   * - 0x040
     - FEED_COUNT
     - core
     - RW
     - Beats taken, a write clears
     - 0
   * - 0x044
     - MISS_COUNT
     - core
     - RW
     - Beats dropped on a miss, a write clears
     - 0
   * - 0x048
     - TYPE_DROP_COUNT
     - core
     - RW
     - Beats dropped for their type, a write clears
     - 0
   * - 0x04C
     - ECC_DROP_COUNT
     - core
     - RW
     - Beats dropped for an uncorrectable word, a write clears
     - 0
   * - 0x050
     - ECC_CORRECTED_COUNT
     - core
     - RW
     - Corrected way words read by lookups, a write clears
     - 0
   * - 0x060 + 4p
     - OVERFLOW_COUNT[p]
     - core
     - RW
     - Appends refused in partition p, a write clears
     - 0
   * - 0x100
     - DIR_WRITE
     - core
     - WO
     - [10:0] index, [26:11] locate, [27] valid, [28] way. Writes row h\ :sub:`way`\ (locate)
     -
   * - 0x104
     - DIR_SELECT
     - core
     - RW
     - [10:0] row, [12] way
     - 0
   * - 0x108
     - DIR_READ
     - core
     - RO
     - [31:0] data word at DIR_SELECT, corrected if it has a single error, as stored if it is uncorrectable
     -
   * - 0x10C
     - DIR_CHECK
     - core
     - RO
     - [6:0] stored check bits, [8] single error, [9] uncorrectable, of the DIR_SELECT word
     -
   * - 0x110
     - DIR_ECC_INVERT
     - core
     - RW
     - [6:0] XORed into the check bits of every DIR_WRITE, to inject errors
     - 0
   * - 0x180 + 4i
     - STASH[i]
     - core
     - RW
     - i = 0 to 7. [10:0] index, [26:11] locate, [27] valid
     - 0
   * - 0x200 + 4i
     - HASH0_ROW[i]
     - core
     - RW
     - i = 0 to 10. [15:0] row i of the way 0 hash
     - see hash table
   * - 0x240 + 4i
     - HASH1_ROW[i]
     - core
     - RW
     - i = 0 to 10. [15:0] row i of the way 1 hash
     - see hash table
   * - 0x300
     - SUB_ACCESS
     - core
     - WO
     - [10:0] index, [15:11] client, [18:16] partition, [25:24] op (0 subscribe, 1 unsubscribe, 2 query, 3 flush)
     -
   * - 0x304
     - SUB_RESULT
     - core
     - RO
     - [0] subscribed, [1] pending, from the last query
     - 0
   * - 0x308
     - FLUSH_BUSY
     - core
     - RO
     - [7:0] one bit per partition, a flush is running
     - 0

Counters are 32 bits and wrap. A write of any value clears a counter. An event in the same core cycle as the clearing
write may or may not be counted. The overflow counters are kept in the partitions, and a write to
``OVERFLOW_COUNT[p]`` clears partition p's counter through ``cfg_overflow_clear`` two core cycles after the write
cycle, so refusals counted in those two cycles are cleared as well. The clear has taken effect long before the write
completes on APB. Counters, CONTROL, STASH, the hash rows, DIR_SELECT, DIR_ECC_INVERT, SUB_RESULT and the fail
registers reset with the core reset only. BIST does not change them apart from the fail registers.

BIST_FAIL_PART[p] bit order follows the macro order of the partition: LVS banks 0 to 3, then the SUB macros, then
the PEND macros (banks 0 to 3, then banks 0 to 3 of the second set), then the ORD macros 0 to ORD_MACROS-1.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 24

   * - CLIENTS
     - LVS
     - SUB
     - PEND
     - ORD
     - MACROS
     - Unused bits read 0
   * - 12
     - [3:0]
     - [4]
     - [8:5]
     - [11:9]
     - 12
     - [31:12]
   * - 16
     - [3:0]
     - [4]
     - [8:5]
     - [12:9]
     - 13
     - [31:13]
   * - 20
     - [3:0]
     - [5:4]
     - [13:6]
     - [18:14]
     - 19
     - [31:19]

``STATUS.bist_state`` reads one of these codes:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - State
     - Code
     - Meaning
   * - IDLE
     - 0
     - In service, or never started
   * - DRAIN
     - 1
     - Feed stopped, waiting for the lookup pipeline, pair stations and subscription requests, then 32 cycles
   * - SETTLE
     - 2
     - ``bist_enable`` raised, waiting 8 cycles before the start
   * - RUN
     - 3
     - March runs on all macros
   * - EXIT
     - 4
     - ``bist_enable`` falls 8 cycles after the last done, and 8 more cycles pass before INIT
   * - INIT
     - 5
     - Directory sweep and partition initialization after BIST

Subscriptions
-------------

The host changes subscriptions one client and instrument at a time through ``SUB_ACCESS``. The access completes when
the partition reports ``cfg_done``, with ``apb_pslverr`` if the partition sets ``cfg_error``.

* Subscribe sets the subscribed bit. Subscribing an instrument that is already subscribed changes nothing.
* Unsubscribe clears the subscribed bit and is never refused. An entry already pending stays in the list and drains
  normally, so one last update can leave after an unsubscribe.
* Query returns the subscribed and pending bits of the client and instrument in ``SUB_RESULT``, both read at one
  edge.
* Flush empties the client's list without output. Its entries are popped as if the client were ready, pending bits
  are cleared, nothing is sent and no sequence number is used. The flush ends when the list is first empty.
  ``FLUSH_BUSY[p]`` is 1 from the completion of the flush write until the flush ends. The flush write completes
  without error as soon as the partition reports the flush running, or when it ends if the list was already empty.

A ``SUB_ACCESS`` to a partition whose flush is still running waits with ``apb_pready`` low until the flush has
ended. Every core-side access uses the one crossing, so the accesses that follow it wait as well. Subscription
requests to the other partitions are not held up by the flush itself. The flush's pops avoid the ticks' edges on
their bank like any other pop, so a flush whose list holds an entry in a bank that takes ticks at the full rate ends
only after that burst. The host reads ``FLUSH_BUSY`` before it sends the next subscription request to the partition.

The host must keep every client at or below 256 subscriptions, and it counts an unsubscribed instrument against that
cap until a query shows its pending bit clear. A client's pending bit for an instrument is set exactly while the
instrument is in its list, so a list then never exceeds 256 entries. If the cap is broken anyway, a full list refuses
the append, the pending bit is not set, and the partition's overflow counter (``OVERFLOW_COUNT[p]``) counts it.

Requests that meet
------------------

Inside a partition every tick and pop on one instrument is ordered at the instrument's bank (index[1:0]), which holds
the LVS word, the PEND word and the client lane of the instrument. A tick holds its bank for two edges, to read it and
then write it. No pop may use the bank at either edge, and a subscription request avoids the read edge only.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Tick and pop, one instrument and client
     - If the pop reads the bank first, it sends the old payload and clears the pending bit. The tick then sets the
       bit again and appends, so the new payload follows in a later update. If the tick goes first, the pop sends the
       new payload. Either way the newest payload reaches the client.
   * - Two ticks, one instrument
     - Ticks come at least two cycles apart and each finishes its write before the next reads, so the later payload
       wins and a pending instrument is not appended twice.
   * - Tick and subscribe or unsubscribe
     - A tick whose subscription read comes before the subscription write acts on the old bit, one after it on the
       new bit. Unsubscribe never removes a pending entry.
   * - Tick and query
     - The query reads both bits at one edge without a tick's P2 read. At a tick's P3 edge on the instrument's bank
       it gets the PEND word from before that tick's write, so it sees the bank either wholly before or wholly after
       a tick. Ticks come at least two cycles apart, so the query waits for at most one edge, even while its bank
       takes ticks at the full rate.
   * - Pop and query, same bit, same edge
     - The query returns the bit as it was before the edge (still pending).
   * - Appends and pops, one ORD macro
     - List writes go ahead of head reads on the macro port. A pop can take an entry that is still in a tail word and
       not yet written. No entry is lost or duplicated, and each list keeps its order.
   * - Flush and tick
     - If the client is still subscribed, a tick can append during the flush. The flush also pops that entry if it
       arrives before the list is first empty. After the flush ends, ticks append normally. To be sure of an empty
       list the host unsubscribes first.
   * - Host directory write and lookup
     - A beat taken after the ``DIR_WRITE`` access has completed sees the new word. A beat taken before the access
       started sees the old word. For beats in between the order is free. The same holds for ``STASH`` and the hash
       rows, and the host should clear ``CONTROL.ENABLE`` while it reseeds and reloads a way.
   * - Host access during initialization
     - After a core reset, every core-side access completes at once with ``apb_pslverr`` and changes nothing
       until ``core_ready`` is 1. In the initialization after BIST ``core_ready`` stays 1, and only ``DIR_*``,
       ``STASH``, ``HASH*`` and ``SUB_*`` are refused, since ``STATUS.bist_busy`` is still 1.
   * - Host access during BIST
     - ``DIR_*``, ``STASH``, ``HASH*`` and ``SUB_*`` complete with ``apb_pslverr``. Counters, ``CONTROL`` and
       ``STATUS`` are served. A write to ``CONTROL.ENABLE`` takes effect when service resumes.

Crossing
--------

All core registers are reached through one four-phase request and acknowledge crossing. The APB side holds the
address, write data and direction stable and raises the request. The core synchronizes the request, copies those
fields into core registers, performs the access, and raises the acknowledge with the read data and error held. The APB
side synchronizes the acknowledge, completes the transfer, and drops the request, after which the core drops the
acknowledge. APB registers complete without waiting for the core.

``apb_pready`` is registered, so every access has at least one wait state. With ``apb_clk`` at 10 ns and ``clk`` at
943 ps the access phase has these wait states:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Wait states
   * - ``ID``, ``CORE_STATUS``, and any core-side access while ``core_ready`` is 0
     - 1
   * - Core registers, including ``DIR_*`` and refused accesses
     - 4
   * - ``SUB_ACCESS`` subscribe, unsubscribe or query, with no tick traffic
     - 5
   * - ``SUB_ACCESS`` that the partition refuses
     - 4 or 5
   * - ``SUB_ACCESS`` flush
     - 4 or more, until the flush has started

The figures hold with no feed traffic. Under traffic a directory access may wait for a cycle without a lookup and a
subscription access for a free edge in its partition, so either can take a wait state more.

The core's ready flag is 0 from the start of a core reset until initialization has finished, and the APB side sees
its synchronized copy (``CORE_STATUS.core_ready``). While that copy is 0 after a core reset, a core-side access
completes at once with ``apb_pslverr``.

Resets
------

Each reset acts on its own domain only, and no port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Behaviour
   * - Core reset alone
     - Everything in the core domain resets. The directory and subscriptions are cleared, the lists emptied, the
       hash rows and stash return to their reset values, counters go to 0 and ``CONTROL.ENABLE`` to 0.
       ``feed_ready`` and every ``egress_valid`` are low from the reset (after the lag below) until initialization
       ends, and an update being
       offered at egress is withdrawn. The APB side keeps its state, and ``ID`` and ``CORE_STATUS`` still answer.
   * - Core reset during an APB access
     - If the core's ready flag falls while the APB side waits for the acknowledge, the access completes with
       ``apb_pslverr`` and the request is dropped. The core ignores any request raised before its reset ended until
       it has seen the request low. A write in progress is undone by the reset.
   * - APB reset alone
     - ``apb_pready`` is low and no transfer completes while the synchronized APB reset is active, which begins on
       the third ``apb_clk`` edge after ``apb_rst_n`` falls (below). The core domain is untouched,
       and feed, egress, the directory and subscriptions keep running. An access whose setup phase falls in the
       reset is served after the reset ends, as a first access.
   * - APB reset during a core-side access
     - The core finishes the access on the fields it copied, so a write takes effect. After the reset the APB side
       treats the core as busy and holds ``apb_pready`` low for core-side accesses until it sees the core idle, with
       no request pending and the acknowledge low. No later access can take the acknowledge of an earlier one.
   * - First access after a reset
     - After an APB reset, an access in the first APB cycle is served (waiting as above). After a core reset, a
       core-side access gets ``apb_pslverr`` until ``core_ready`` is 1, and is then served normally. After an APB
       reset, ``CORE_STATUS`` reads 0 and an access takes a wait state more until the synchronizers have settled, 4
       APB cycles after ``apb_rst_n`` rises (two for the reset synchronizer and two for the copies of the core's
       flags). A core-side access then waits until the core is seen idle and is served.

Both resets pass through two-flop synchronizers, so the ports follow a reset with a lag. ``feed_ready`` and
``apb_pready`` are low from the third rising edge of their own clock after the reset is asserted, and
``egress_valid`` from the fourth, because the partition registers its reset once more. Until then a transfer can
still complete. With ``test_mode`` at 1 the raw port resets bypass the synchronizers and the partition's reset
register.

After a core reset the top clears both directory ways in a sweep of 2,048 cycles that writes valid 0 with its check
bits to every row, and each partition clears SUB and PEND, empties its lists and zeroes its sequence numbers.
``STATUS.init_done`` rises when all of this has finished. The core's ready flag rises with it, but not before the
core has seen the APB side's copy of the flag at 0, so the APB side sees even a short core reset.

BIST
----

A write of 1 to ``BIST_CONTROL.START`` runs BIST on all 106 macros at the functional clock. The engine goes through
these steps:

1. DRAIN. Feed beats stop being taken. The engine waits until its own lookup pipeline and the pair stations are
   empty and any subscription request or flush still outstanding has finished, then 32 more cycles, so the last
   tick has passed P3 in every partition.
2. SETTLE. ``bist_enable`` rises to every partition and the directory, and 8 cycles pass. A partition picks no new
   pop once it sees ``bist_enable``, lets the pops already picked finish, and then switches its macros to the March
   engine. Updates already in its output buffer (at most five) still leave under ``egress_ready``, during BIST too.
3. RUN. ``bist_start`` pulses to the partitions and the directory March starts. March C- (10N) runs on every macro.
   The PEND macros get one more element that checks the bit mask. A fail bit is set for each macro that mis-compares.
4. EXIT. When the directory and every partition report done, ``STATUS.bist_done`` rises and the fail registers hold
   the result. ``bist_enable`` falls 8 cycles later, and INIT starts after 8 more.
5. INIT. The directory sweep and the partitions' initialization run, then the engine returns to service and takes
   beats again if ``CONTROL.ENABLE`` is 1.

Pending updates are dropped, because BIST overwrites every macro. After BIST the directory and subscriptions are
empty and must be reloaded, while the hash rows, the stash, counters and ``CONTROL`` keep their values.
``STATUS.bist_done`` and the fail registers hold the result until the next START, and ``STATUS.bist_busy`` stays 1
until INIT ends. No update is picked after a partition has seen ``bist_enable``, so a client that keeps ``client_ready``
low from before the START write receives nothing until the engine is back in service.
