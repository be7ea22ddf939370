Interface
=========

ARLB sits between the transmit engine (west), the packet builder (east) and the fabric receive side (north).
It takes packet descriptors, picks a path for each route descriptor from its congestion tables, gives it a
sequence number from the message's window, and passes it on. Configuration uses the same descriptor stream.
This page gives everything that is seen at the ports. The testbench and the reference model are written from
it alone.

Conventions: a transfer happens at a rising edge of the port's clock where both valid and ready are high.
Valid does not depend on ready, and data is held while valid waits. Bit 0 is the least significant bit.
"Cycle" means a `clk_core` cycle unless a link cycle is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.10 GHz (0.909 ns); 1.05 GHz (0.952 ns) in releases 1.0 and 1.1
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_link``
     - in
     - 1
     -
     - link clock, 900 MHz (1.111 ns), asynchronous to ``clk_core``
   * - ``rst_link_n``
     - in
     - 1
     - async
     - link reset, active low
   * - ``desc_valid``
     - in
     - 2
     - core
     - bit ``i`` marks slot ``i`` of ``desc_data`` valid
   * - ``desc_ready``
     - out
     - 1
     - core
     - both slots are accepted when high
   * - ``desc_data``
     - in
     - 256
     - core
     - slot ``i`` is ``desc_data[128*i +: 128]``
   * - ``dec_valid``
     - out
     - 2
     - core
     - one bit per output lane
   * - ``dec_ready``
     - in
     - 2
     - core
     - one bit per output lane
   * - ``dec_data``
     - out
     - 320
     - core
     - lane ``l`` is ``dec_data[160*l +: 160]``
   * - ``lnk_cong_valid``, ``lnk_cong_ready``
     - in, out
     - 1
     - link
     - congestion notification handshake
   * - ``lnk_cong_data``
     - in
     - 64
     - link
     - congestion notification
   * - ``lnk_ack_valid``, ``lnk_ack_ready``
     - in, out
     - 1
     - link
     - acknowledgment handshake
   * - ``lnk_ack_data``
     - in
     - 64
     - link
     - acknowledgment
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     - both
     - chains 0 to 15 on ``clk_core``, chain 16 on ``clk_link``

``scan_out`` is driven low by the RTL. The chains are stitched in the layout. Transfers on the functional
ports while ``scan_en`` is high are outside the rules on this page, and the state of the block is lost. Both
resets, each at least its minimum length, must follow a shift before functional use.

Descriptor
----------

Each slot holds one 128-bit descriptor. Its kind decides the layout of the rest.

.. list-table::
   :header-rows: 1

   * - Bits
     - Route (kind 0)
     - Config write (kind 1), config read (kind 2)
   * - ``[1:0]``
     - kind = 0
     - kind = 1 or 2
   * - ``[3:2]``
     - class
     - ignored
   * - ``[13:4]``
     - destination group
     - address ``[9:0]``
   * - ``[23:14]``
     - message
     - address ``[19:10]``
   * - ``[39:24]``
     - length in bytes
     - ignored
   * - ``[63:40]``
     - passed through
     - ``[63:32]`` write data, ignored for a read; ``[31:24]`` ignored
   * - ``[127:64]``
     - passed through
     - passed through

Kind 3 is reserved. A reserved descriptor is paired like a route descriptor, changes nothing and leaves with
status 4.

Decorated descriptor
--------------------

Every accepted descriptor leaves exactly once, as a 160-bit decorated descriptor on one of the two output lanes.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - ``[127:0]``
     - the descriptor as accepted; for a config read, bits ``[63:32]`` hold the read data (zero with status 5)
   * - ``[130:128]``
     - status (table below)
   * - ``[134:132]``
     - chosen path, 0 to 5 (status 0 only, else 0)
   * - ``[151:136]``
     - sequence number (status 0 only, else 0)
   * - ``[131]``, ``[135]``, ``[159:152]``
     - zero

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - routed: path and sequence number are valid
   * - 1
     - no path: no entry of the group is both valid and unmasked; no sequence number is taken
   * - 2
     - config write done
   * - 3
     - config read data in ``[63:32]``
   * - 4
     - reserved kind
   * - 5
     - bad address: a write to an undefined or read-only address, or a read of an undefined one; nothing changes and read data is zero

Congestion notification
-----------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[9:0]``
     - group
   * - ``[12:10]``
     - path; 6 and 7 are dropped and counted in ``STAT_CONG_DROPPED``
   * - ``[20:13]``
     - new cost
   * - ``[63:21]``
     - ignored

A notification sets the entry's cost to the new cost and its age to 0. Its minimal and valid bits are kept.

Acknowledgment
--------------

An acknowledgment has two independent parts, each with its own valid bit. Either, both or neither may be set.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[0]``
     - run valid
   * - ``[10:1]``
     - message
   * - ``[26:11]``
     - first sequence number of the run
   * - ``[31:27]``
     - run length minus one (1 to 32 packets)
   * - ``[32]``
     - credit valid
   * - ``[35:33]``
     - path; a credit for path 6 or 7 is dropped and counted in ``STAT_ACK_ERRORS``
   * - ``[59:36]``
     - bytes returned
   * - ``[63:60]``
     - ignored

Path tables
-----------

Each of the 1,024 destination groups has six candidate paths. Each candidate is a 16-bit entry.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - remote cost
   * - ``[13:8]``
     - age, saturating at 63
   * - ``[14]``
     - minimal (1 for a minimal path)
   * - ``[15]``
     - valid

After every core reset the table is initialized, before ``desc_ready`` rises, to valid = 1, age = 0, cost = 0,
and minimal = 1 for paths 0 and 1 and 0 for paths 2 to 5.

Path choice
-----------

For a route descriptor of class ``c`` and group ``g``, the candidates are the entries of ``g`` that are valid
and whose path is not masked in ``PATH_MASK``. Each candidate ``p`` gets

    ``cost(p) = min(4095, WEIGHT[c] * remote_cost(p) + min(4095, INFLIGHT[p] >> INFLIGHT_SHIFT) + bias(c, p))``

where ``bias(c, p)`` is ``BIAS[c][7:0]`` for a minimal entry and ``BIAS[c][15:8]`` otherwise. The lowest cost
wins. Among equal lowest costs, the first path at or after the lane's rotating pointer wins (counting upwards
from the pointer, modulo 6), and the pointer then moves to the path after the winner. Each output lane has its own
pointer, which is 0 after reset and moves only on status 0.

``INFLIGHT[p]`` is the counter value that the lane reads when the descriptor's cost is formed. Decisions still in
either lane, at most three cycles ahead of it, may not be counted yet, so the counter value used is free within
those decisions. After a decision with status 0 on path ``p``, the length is added to ``INFLIGHT[p]``.

A descriptor with no candidate leaves with status 1, takes no sequence number, adds nothing and counts in
``STAT_NOPATH``. This includes a descriptor whose valid entries are all masked.

Sequence windows
----------------

Each of the 1,024 messages has a window: ``next_seq`` and ``oldest_seq`` (16 bits each, modulo 2^16) and 32
outstanding bits, bit ``i`` for sequence number ``oldest_seq + i``. After each core reset every window is
``next_seq = oldest_seq = 0`` with no bit set.

- A routed descriptor of message ``m`` takes ``next_seq`` as its number, sets its bit and increments
  ``next_seq``. Numbers of one message follow the acceptance order of its descriptors.
- A window holds at most 32 numbers. While ``next_seq - oldest_seq = 32`` a routed descriptor of that message
  waits. Its output, and the output of every descriptor accepted after it, waits with it, and ``desc_ready``
  falls once the internal queues fill.
- An acknowledgment run (message, first, count) clears, for each number ``first`` to ``first + count - 1``,
  the bit of that number if it lies in ``[oldest_seq, next_seq)`` and is set. ``oldest_seq`` then moves to the
  lowest number whose bit is still set, or to ``next_seq`` if none is set. If any number of the run lies
  outside the window or has its bit already clear, ``STAT_ACK_ERRORS`` counts the run once. Such numbers change
  nothing.

In-flight counters
------------------

``INFLIGHT[p]`` (24 bits, one per path) counts bytes sent on path ``p`` and not yet credited. A routed
descriptor adds its length. An acknowledgment credit subtracts its bytes. When decisions and credits meet on
one counter in one cycle, all of them are applied together: the result is
``max(0, min(2^24 - 1, old + added - credited))``, and ``STAT_CREDIT_UNDERFLOW`` counts once when
``old + added < credited``.

Configuration registers
-----------------------

Config descriptors address a 20-bit space. Registers hold 32-bit data. Unlisted bits read as 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x00000``
     - ``CTRL``
     - rw
     - 1
     - ``[0]`` aging sweep enable
   * - ``0x00001``
     - ``SWEEP_INTERVAL``
     - rw
     - 268 (256 up to 1.3)
     - ``[15:0]`` cycles between sweep steps; values below 16 act as 16
   * - ``0x00002``
     - ``AGING``
     - rw
     - ``0xFF20``
     - ``[5:0]`` stale age (reset 32), ``[15:8]`` default cost (reset 255)
   * - ``0x00003``
     - ``INFLIGHT_SHIFT``
     - rw
     - 8
     - ``[4:0]`` right shift of the in-flight bytes
   * - ``0x00004`` + c
     - ``WEIGHT[c]``
     - rw
     - 1
     - ``[3:0]`` remote cost weight of class c (c = 0 to 3)
   * - ``0x00008`` + c
     - ``BIAS[c]``
     - rw
     - ``0x1000``
     - ``[7:0]`` minimal bias (reset 0), ``[15:8]`` non-minimal bias (reset 16)
   * - ``0x0000C``
     - ``PATH_MASK``
     - rw
     - 0
     - ``[5:0]`` bit ``p`` set: path ``p`` is not chosen, in either lane and for any group, for a route
       descriptor accepted after the write
   * - ``0x0000F``
     - ``REVISION``
     - ro
     - ``0x00001400`` (``0x00001301`` in 1.3.1, ``0x00001300`` in 1.3)
     - ``[15:8]`` base revision (``0x14``; ``0x13`` in 1.3 and 1.3.1), ``[7:0]`` metal revision (0; 1 in 1.3.1)
   * - ``0x00010`` + p
     - ``INFLIGHT[p]``
     - ro
     - 0
     - ``[23:0]`` in-flight bytes of path p (p = 0 to 5)
   * - ``0x00020``
     - ``STAT_ROUTED``
     - ro
     - 0
     - descriptors that left with status 0
   * - ``0x00021``
     - ``STAT_NOPATH``
     - ro
     - 0
     - descriptors that left with status 1
   * - ``0x00022``
     - ``STAT_CONG_APPLIED``
     - ro
     - 0
     - notifications written into the tables, or replaced by a later config write of their entry before their
       turn
   * - ``0x00023``
     - ``STAT_CONG_DROPPED``
     - ro
     - 0
     - notifications for path 6 or 7
   * - ``0x00024``
     - ``STAT_ACK_RUNS``
     - ro
     - 0
     - acknowledgment runs taken, including those also counted in ``STAT_ACK_ERRORS``
   * - ``0x00025``
     - ``STAT_ACK_ERRORS``
     - ro
     - 0
     - runs with a number outside the window or already clear, and credits for path 6 or 7
   * - ``0x00026``
     - ``STAT_CREDIT_UNDERFLOW``
     - ro
     - 0
     - counter updates that saturated at zero
   * - ``0x00027``
     - ``STAT_CONFIG_ERRORS``
     - ro
     - 0
     - descriptors that left with status 4 or 5
   * - ``0x10000`` + 1024 p + g
     - path entry
     - rw
     - see path tables
     - ``[15:0]`` entry of group g, path p (p = 0 to 5); p = 6 or 7 is a bad address

Statistics counters are 32 bits and wrap. Every write to a path entry writes the whole entry.

``PATH_MASK`` is new in release 1.1. Release 1.0 lacks it: there ``0x0000C`` is undefined, and a write or read
of it leaves with status 5. The mask never changes the tables, so a path-entry read returns the stored entry
of a masked path, its valid bit included, and the in-flight counter of a masked path goes on adding and
crediting.

``REVISION`` is new in release 1.3. A read leaves with status 3 and a write with status 5, as for the other
read-only registers. In releases 1.0 to 1.2 the address is undefined, and both leave with status 5. The base
revision changes with every release that needs new masks. The metal revision starts at 0 in each base and
counts the metal-only changes made on it, so release 1.3.1 reads ``0x00001301``. Release 1.4 is a new base and
reads ``0x00001400``. Release 1.3.1 also resets
``SWEEP_INTERVAL`` to 268 (``0x010C``) in place of 256, so that sweep steps at 1.10 GHz come 243.6 ns apart,
as at 1.05 GHz.

Ordering and timing rules
-------------------------

Acceptance order
    Slot 0 is ahead of slot 1 in one transfer. Every rule below that speaks of order means this acceptance order.

Output lanes
    The two oldest waiting descriptors are processed together as a pair, the older on lane 0. A config descriptor
    is always processed alone, on lane 0. Which lane a route descriptor leaves on therefore depends on timing
    and is free. Each lane delivers its own descriptors in acceptance order. A pair's two outputs are formed in
    the same cycle, so lane 1 never delivers more than two outputs younger than one still waiting on lane 0. A
    descriptor processed alone leaves on lane 0 even while lane 1 waits, and lane 0 can therefore run any number
    of outputs ahead of a stalled lane 1.

Latency
    A descriptor of any kind accepted alone into an empty block, with both ``dec_ready`` high, no notification,
    sweep step or acknowledgment pending and an open window, is presented on ``dec_valid`` seven cycles after
    the edge that accepted it. A pair of route descriptors accepted together leaves in seven cycles as well, or
    in eight when its two messages differ and share a sequence bank (``message[2:0] ^ message[5:3]`` equal),
    since that bank serves them one after the other. With one decision lane (``LANES = 1``) the younger of two
    route descriptors accepted together leaves one cycle after the older, in eight.

Throughput
    With two route descriptors offered every cycle, one notification every 32 cycles, the default sweep interval,
    both ``dec_ready`` high and windows kept open, the block delivers at least 1.8 decisions per cycle. Each
    notification, sweep step and config write of a path entry stops the pair issue for two cycles. Every config
    write also stops the pair issue for the two cycles before it issues.

Same-message pair
    Two route descriptors of one message in one pair get consecutive numbers, the older the lower.

Notification and lookup
    Let ``a`` be the ``clk_link`` edge that accepts a notification for group ``g`` and path ``p``, and ``c0`` the
    first ``clk_core`` rising edge after ``a``. Every route descriptor and config read of that entry accepted at
    ``c0 + 1`` or later sees the notification's cost and age, unless a later write to the entry replaces them.
    A descriptor presented on ``dec_valid`` before ``a`` did not see it. Between the two the outcome is free.
    Because ``c0`` is at most one cycle after ``a``, every descriptor accepted two cycles or more after ``a`` sees
    it, which is the specification's visibility rule. The rule holds with a synchronizer that resolves a cycle late.

Several writes to one entry
    Notifications, config writes and sweep steps on one entry take effect in one order, which is the order in
    which they are applied. Config writes are applied in acceptance order with the descriptors around them: a
    route or config read accepted after a config write sees that write, and one accepted before it does not.
    Notifications are applied in the order accepted. A config write of an entry accepted at ``c0 + 1`` or later
    of a notification of that entry (section Notification and lookup) is applied after the notification, so a
    route accepted just ahead of the write sees the notification and every route or read accepted after it sees
    the write. A config write accepted at ``c0`` or earlier may be applied before or after the notification,
    depending on when it reaches the table writer. Each field of an entry that a lookup sees comes from the
    last applied or pending write that sets that field, so a notification never hides the valid or minimal bit
    of an earlier config write.

Sweep step
    While ``CTRL[0]`` is 1, one row ``r`` (groups ``4r`` to ``4r + 3``) is aged every ``SWEEP_INTERVAL`` cycles,
    rows in turn from row 0 after each core reset. For every entry of those groups the age is incremented
    (saturating at 63), and an entry whose age becomes equal to the stale age has its cost set to the default
    cost. A sweep step is a read-modify-write that never loses a notification or config write applied before
    it. When a sweep step is seen by a lookup, relative to descriptors accepted in the same few cycles, is free.

    After a core reset the first step comes ``SWEEP_INTERVAL`` cycles after ``desc_ready`` rises, and after a
    write that sets ``CTRL[0]`` from 0 to 1 it comes ``SWEEP_INTERVAL`` cycles after that write. Steps are due
    every ``SWEEP_INTERVAL`` cycles from then on, and a step that finds the table writer busy waits for it.
    After a write of ``SWEEP_INTERVAL`` the next step comes once the cycles since the last step was due reach
    the new value, or at once if they already have.

Config write and registers
    A config write of a register takes effect before any descriptor accepted after it is costed, and after every
    descriptor accepted before it. For ``PATH_MASK`` this means that every descriptor accepted before the write
    is chosen with the old mask, and every descriptor accepted after it with the new one. A config read of a register returns its value when the read is processed:
    for ``INFLIGHT`` and statistics counters, events of descriptors and acknowledgments still in flight within a
    few cycles of the read may or may not be included. At most the decisions of the twelve route descriptors
    processed just ahead of a read can be missing from it. ``STAT_CONG_APPLIED`` and ``STAT_CONG_DROPPED`` count
    a notification when the table writer takes or drops it, which can be long after its acceptance while older
    notifications wait, and a register read is not ordered with that count. A notification that a later config
    write of its entry replaces before its turn counts in ``STAT_CONG_APPLIED`` when the table writer passes over it.

Config read of a path entry
    It returns the entry as a route descriptor accepted in the same cycle would see it before ``PATH_MASK``
    is applied, so a masked path's stored valid bit is returned.

Acknowledgment and request on one message
    An acknowledgment applied before a request of the same message frees its window space for that request.
    The order between an acknowledgment and route descriptors that are accepted close to it is free, except that
    a waiting request is served once an acknowledgment has freed its space.

Resets
------

Both resets are asynchronous to assert and are released inside the block in step with the clock they serve.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_core_n`` low
     - ``desc_ready``, ``lnk_cong_ready`` and ``lnk_ack_ready`` fall at once, without waiting for a clock edge.
       From the next ``clk_core`` edge on, everything is cleared: queued and in-flight descriptors, notifications
       and acknowledgments already accepted, registers (to their reset values), counters, the rotating pointers.
       ``dec_valid`` is low from that edge until new outputs exist.
   * - ``rst_core_n`` released
     - The tables and windows are initialized. ``desc_ready`` rises within 300 cycles of the release.
       ``lnk_cong_ready`` and ``lnk_ack_ready`` rise at the third ``clk_link`` edge after both reset pins are
       high, or at the fourth if the release meets the first edge.
   * - ``rst_link_n`` low, ``rst_core_n`` high
     - ``lnk_cong_ready`` and ``lnk_ack_ready`` fall at once. Nothing already accepted is lost: the core keeps
       applying every notification and acknowledgment that was accepted, and the tables, windows, counters and
       descriptor traffic go on.
   * - ``rst_link_n`` released
     - ``lnk_cong_ready`` and ``lnk_ack_ready`` rise within four link cycles, unless the core is in reset.
       These four cycles bound the reset's own hold: a ready whose FIFO is still full of words accepted before
       the reset stays low until the core has read one.

No port accepts a transfer while the logic behind it is in reset, since each ready falls as soon as its reset is
asserted. ``rst_link_n`` clears ``lnk_cong_ready`` and ``lnk_ack_ready`` and closes the block's side of both
link handshakes within 450 ps at SS: at every ``clk_link`` edge 450 ps or more after the pin falls, both
readies are low at the pins and no word is taken. A link transfer at an edge less than 450 ps after
``rst_link_n`` falls is outside these rules: the block may take the word or not, whatever the source saw, but
it takes it whole or not at all, and nothing else already accepted changes. Every transfer accepted after
``rst_core_n`` falls is cleared with the rest.

Minimum reset lengths: ``rst_core_n`` must stay low for at least four ``clk_core`` cycles and four ``clk_link``
cycles, and ``rst_link_n`` for at least four ``clk_link`` cycles. Both clocks run during a reset.

Release 1.2
-----------

Release 1.2 has the ports, register map and behaviour of release 1.1 at a core clock of 0.909 ns (1.10 GHz at
SS). The rules on this page count core or link cycles, apart from the window after a reset falls, and each
holds unchanged at that period. The outline, the pins and their order, the scan ports and the 17 chains are
those of 1.1. The mean clock arrival at the registers behind the ports stays within 10 ps of 1.1's at SS and
FF, so the port budgets, which count from that arrival, mean the same to the chip as in 1.1
(*Trelleborg-ARLB design specification*, section Release 1.2).

Release 1.4
-----------

Release 1.4 is a new base with the ports, register map and behaviour of release 1.3.1 and two corrections. A
config write of a path entry accepted at ``c0 + 1`` or later of a notification of that entry is applied after
it (section Ordering and timing rules), where 1.3 and 1.3.1 could apply the notification last. A link reset
closes the link handshakes within the 450 ps stated under Resets, where the earlier releases closed them
through two clear arcs that nothing bounded and could split a push across the write side's flops.
``REVISION`` reads ``0x00001400``, and ``SWEEP_INTERVAL`` resets to 268 as in 1.3.1. The outline, the pins
and their order, the scan ports and the 17 chains are those of 1.3, and the mean clock arrival at the port
registers keeps the rule of release 1.2.
