Table writer and link side
==========================

One engine, ``arlb_table_writer``, performs every write of the twelve path banks. It runs the init sweep after
a core reset and then serves config writes of path entries, congestion notifications from the link FIFO and
aging sweep steps, one at a time. The lanes never write the banks. Writes still in flight are shown to the
lanes as the pending set, and each lane merges them into its candidates with ``arlb_forward``. The link side,
``arlb_link_rx``, holds the two crossing FIFOs and the link readies.

Engine schedule
---------------

An operation taken at edge ``t`` uses the bank port at two edges. Only lane 0's copy is read, and both copies
are written with the same word.

.. list-table::
   :header-rows: 1

   * - Edge
     - Engine state before the edge
     - ``writer_claim`` before the edge
     - Bank access at the edge
   * - ``t``
     - idle
     - low
     - operation taken
   * - ``t+1``
     - read
     - high
     - lane 0 reads the row (bank ``p``, or all six for a sweep step)
   * - ``t+2``
     - wait
     - low
     - read registers in the writer load
   * - ``t+3``
     - write
     - high
     - both lanes write the row
   * - ``t+4``
     - idle
     - low
     - next operation may be taken

The engine takes at most one operation every four cycles, and each one stops lookup issue for two cycles.
``writer_claim`` is a register loaded from the next state. Lookups may be issued at ``t+2``, because the row
written at ``t+3`` is then forwarded from the pending set. The engine never takes an operation at its own
write edge, because the intake presents a config write only while ``writer_claim`` is low. Four cycles per
operation still serve about eight times the notification rate of one in 32 cycles.

After each core reset the engine starts in the init sweep. It writes row ``n`` of all twelve banks at edge
``n+1`` after the synchronized reset is released, 256 edges in all, with ``init_entry`` in every entry.
``writer_claim`` stays high and ``init_done`` rises at the edge of the last write. With the two release edges
of the reset synchronizer, ``init_done`` is high 258 core edges after the first core edge that sees
``rst_core_n`` high.

Priority
--------

At an idle edge the engine takes, in this order:

#. a config write (``cfg_entry_valid``), unless the previous operation was also a config write and a sweep
   step or notification is waiting,
#. a sweep step that is due,
#. the oldest notification in the link FIFO, unless a config write has superseded it (below).

``cfg_entry_ready`` is high at an idle edge where the first rule allows a config write. Whether another
source waits is taken from a register one cycle old, to keep the crossing count out of the intake's issue
path. The intake issues the config descriptor into lane 0 at the same edge, which is never a claimed edge. No source can be starved:

- Notifications keep the FIFO order, so none is overtaken by a later one.
- A sweep step is due at most once in 16 cycles, so notifications lose at most one slot in every 16 cycles to
  it.
- A stream of config writes yields to a waiting sweep step or notification after each config write.
- A config write waits at most for the operation in progress and one more after a yield, seven cycles in all.
  The unit testbench saw at most six under a notification flood, with ``cfg_entry_valid`` both masked by
  ``writer_claim`` and not. With operations taken at the write edge it waited 8 cycles or more, and without
  the yield a notification waited 24 cycles or more at the FIFO head under a config flood.

A notification for path 6 or 7 is popped at any edge where it is the FIFO head and is counted by a pulse on
``stat_cong_dropped``. It takes no engine slot. A superseded notification is popped in the same way and
counted by a pulse on ``stat_cong_applied``, which also pulses in the cycle after a notification is taken.

Read-modify-write
-----------------

The writer modifies the word held in its read registers in the cycle before the write edge.

.. list-table::
   :header-rows: 1

   * - Operation
     - Banks
     - Change to the word
   * - config write
     - ``p``
     - entry ``group[1:0]`` replaced by the config data
   * - notification
     - ``p``
     - entry ``group[1:0]``: cost set, age 0, minimal and valid kept
   * - sweep step
     - all six
     - every entry aged
   * - init sweep
     - all six, no read
     - ``init_entry(p)`` in all four entries

A sweep step increments each age, saturating at 63, and compares the new age with ``stale_age``. On a match
the cost becomes ``default_cost``. An entry that stays at 63 with a stale age of 63 therefore gets the default
cost at every step. ``sweep_interval`` values below 16 act as 16. The sweep counter runs only while
``sweep_enable`` is high and the init sweep is done, and a step that is due is dropped if the sweep is
disabled. Rows are aged in turn from row 0 after each core reset.

Pending set and forwarding
--------------------------

The pending set is a register of ``PEND_SLOTS`` (nine) entries that the writer loads at every core edge.

.. list-table::
   :header-rows: 1

   * - Slot
     - Content
     - ``sets_all``
   * - 0
     - the engine's operation from the edge it is taken through the edge after its write edge (sweep steps are
       not shown)
     - 1 for a config write, 0 for a notification
   * - 1 to 8
     - the synchronized FIFO entries, oldest first, invalid past the synchronized count and for paths 6 and 7
     - 0

The register is loaded from the engine state and the FIFO read side as they stand before the edge. The entry
that moves from the FIFO head into the engine does so at one edge, so every load of the register holds it in
exactly one of the two places and it is never missing. Slot 0 is older than slots 1 to 8 in application
order, because FIFO entries are applied after the engine's operation. A superseded entry is invalid in the
register from the edge at which it is superseded.

``arlb_forward`` compares the lookup's group with every valid slot and the slot's path with each of the six
paths. For each path, cost and age come from the newest matching slot, and valid and minimal from the newest
matching slot with ``sets_all``. Fields without a match come from the lookup's own read. The newest match is
found as a one-hot vector and selected by AND-OR gates. In a synthesis estimate at the slow corner with 30 ps
of setup uncertainty, the writer, the link side, twelve banks and two forwarding units met the 952 ps clock.
The forwarding path from the lane's group register into the candidate register was the latest path, and it
alone did not limit a 760 ps clock. These figures have no floorplan wires.

Config writes against older notifications
-----------------------------------------

A notification that the core first sees in the synchronized count after core edge ``e`` has ``c0`` at
``e - 1`` (early column below) or ``e - 2`` (late column). It must come before every config write of its entry
accepted at ``c0 + 1`` or later, and after every one accepted before ``c0``. Ordering it before the writes
accepted at ``e - 1`` or later and after the earlier ones meets both columns, since a write accepted at ``c0``
may go either way.

The writer counts the config writes (kind 1, any address) that the intake accepts and those that it issues,
modulo 256. Each FIFO entry is stamped, in the cycle in which it enters the synchronized count, with the
number of config writes accepted up to ``e - 2``, which is the accepted count delayed by two registers. A config
write of a path entry carries its own number, the count issued ahead of it. From the edge at which it is taken
through its write edge, it supersedes every valid FIFO entry of the same group and path whose stamp is not
above its number. A late entry of that kind enters the count at most one edge after the write is taken,
because the write issues one edge after its acceptance at the earliest. A superseded entry leaves the pending
set at once and is popped at the next edge where it is the FIFO head, without an engine slot, as if it had
been applied just ahead of the write.

The write's wait is unchanged, so it stays bounded as above. Notifications stamped above the write's number
are untouched: they were accepted after it and are applied after it, as before. Stamps and the numbers of
config writes in flight lie within 64 of each other (eight writes in the intake at most, and a notification
waits for fewer than 30 config write issues), which an assertion checks.

Crossing count
--------------

Let ``a`` be the link edge that accepts a notification and ``c0`` the first core edge after ``a``. Which
core edge first samples the new Gray pointer depends on the phase and on how the first synchronizer flop
resolves. In simulation the early column is always taken.

.. list-table::
   :header-rows: 1

   * - Step
     - Early
     - Late
   * - first synchronizer flop holds the new pointer
     - ``c0``
     - ``c0+1``
   * - synchronized write pointer covers the entry
     - ``c0+1``
     - ``c0+2``
   * - pending register holds the entry
     - ``c0+2``
     - ``c0+3``
   * - earliest issue edge ``I`` whose forwarding cycle (``I+1`` to ``I+2``) sees it
     - ``c0+1``
     - ``c0+2``
   * - earliest acceptance edge of that descriptor (``I-1``)
     - ``c0``
     - ``c0+1``

A descriptor accepted at ``c0+1`` or later therefore always sees the notification. In the late case the
margin is zero. The unit testbench passes with a third synchronizer flop, which models the late case in every
crossing, and fails with a fourth. The write side stores the word at ``a``, at least two core edges before
the pending register or the engine samples it, and words beyond the synchronized count are forced to zero
rather than sampled.

A config write taken at ``t`` is in slot 0 from ``t+1`` to ``t+3`` and leaves at ``t+4``, one edge after its
write edge. The first lookup after it is issued at ``t+2`` and forwards from slot 0. Lookups issued at ``t+4``
or later read the written bank.

Crossing FIFOs
--------------

``arlb_cdc_fifo`` holds eight words with 4-bit Gray pointers, each synchronized by ``arlb_sync``. Only the
fields that the block uses are stored.

.. list-table::
   :header-rows: 1

   * - FIFO
     - Bits stored
     - Core side
   * - notifications
     - ``[20:0]`` (group, path, cost)
     - all eight entries in order and the synchronized count to the writer, pop by the writer
   * - acknowledgments
     - ``[59:0]``
     - head copied into a core register that drives ``ack_valid`` and ``ack_data``, with ``[63:60]`` zero

The acknowledgment register adds one core cycle and keeps link-domain words out of the sequence unit's
logic. The write side forms its room flag from registers and the push only selects between two results,
because the link inputs arrive 560 ps into the 1,111 ps link cycle. Room is judged against the last
synchronized read pointer, so ``lnk_*_ready`` may stay low for a few link cycles after the core has popped
from a full FIFO.

The Gray write pointer is the only write-side state that a push changes, and a push changes exactly one of its
bits. The slot at the pointer is written at every link edge with room, since the core does not see it until
the pointer moves, so the word enables do not depend on the push either. Flops that see a push differently at
one edge, as when a reset falls close to the edge, therefore either take the word whole or leave the FIFO
as it was. The binary pointer is decoded from the Gray pointer.

Resets
------

The writer and the FIFO read sides use the synchronized core reset. The link side has two reset
synchronizers of its own on ``clk_link``. One takes ``rst_core_n`` and clears the FIFO write sides. The other
takes ``rst_core_n & rst_link_n`` and clears the two ready flops asynchronously, which drive the readies.
``rst_link_n`` also clears the ready flops straight from its pin, through one gate and the flops' clear arc,
and closes both pushes through a second gate, so the write sides see no push once that gate has switched.
The crossing constraints' bound on the reset pins times the push gate, and ``scripts/reset_window`` times
both paths on the final layout against the 450 ps of the Interface, the ready clear with OpenSTA's clear
arcs traced. On the 1.3 layout the two clear arcs of the port synchronizer and the ready flops took up to
768 ps from ``rst_link_n`` to the write-side flops. A core reset needs no such gate, since the write sides
are reset at the first link edge after it.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect in these units
   * - ``rst_core_n`` low
     - readies fall through the reset synchronizer and the ready flops' clear, without a clock edge. From the
       next edge of each clock both FIFOs are empty, the pending set is invalid and the engine returns to the
       init sweep.
   * - ``rst_link_n`` low alone
     - readies fall at once, and no word is pushed at a link edge 450 ps or more after the pin falls. Nothing
       else changes, and the core goes on popping the words already accepted.
   * - release
     - readies rise at the third link edge after both pins are high (fourth if the release meets the first
       edge), and never before the write side has left the core reset

During a core reset the write pointer is cleared at the first link edge after the pin falls, and the read
pointer at the first core edge. The opposite side must then see the cleared pointer through its synchronizer
before it leaves reset at its second release edge. This holds when ``rst_core_n`` stays low for at least one
core period plus one link period (2.02 ns at 0.909 ns, 2.06 ns at 0.952 ns). The interface's minimum of four
cycles of each clock covers it with more than 2 ns to spare. A link reset alone only needs to reach the ready
flops' clear, so it relies on no length beyond the interface's minimum.

Status
------

A unit testbench ran the writer, the link side, twelve bank models and two forwarding units on random
notifications, config writes, acknowledgments and lookups on four groups, with a link reset alone and a core
reset alone in mid traffic and a sweep phase. It checked every candidate against the field rules and the
crossing count above, FIFO order and loss, the statistics pulses and ready timing. Seeds 1 to 6 passed. It was
also seen to fail with a fourth synchronizer flop, with newest-match-only forwarding, with slot 0 released at
the write edge, with operations taken at the write edge, without the yield of config writes, with the stale
age compared before the increment and with a sweep interval of 17. Metastability itself is not simulated. The top-level testbench has not run
on these units yet.
