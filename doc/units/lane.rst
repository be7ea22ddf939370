Intake, lanes and pair queue
============================

Five units carry a descriptor from acceptance to the output skid. The intake queues accepted descriptors in
order and forms pairs. Each of the two lanes looks up its own six path banks, forms the costs and picks a path.
The pair queue holds every issued pair until its sequence results are in, then assembles the decorated
descriptors into one output skid per lane. The in-flight counters and the configuration registers sit beside
them and feed the cost stage.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``arlb_intake``
     - eight-entry queue that shifts towards its head, pair forming, issue decision, registered ``desc_ready``
   * - ``arlb_lane``
     - stages ``I`` to ``I+5`` of one lane (parameter ``CONFIG_LANE`` set for lane 0 only)
   * - ``arlb_pair_queue``
     - ``PAIR_SLOTS`` pair slots, sequence result match and bypass, assembly, two-entry output skids
   * - ``arlb_inflight``
     - six 24-bit saturating counters and their registered cost terms
   * - ``arlb_config``
     - registers, statistics counters, read mux and the decode of the head address

All logic uses the synchronized core reset as a synchronous reset, with one exception. The ``desc_ready`` flop
is cleared asynchronously by the same signal, so the port falls as soon as the core reset is asserted.

Issue
-----

The intake presents its two oldest entries (queue entries 0 and 1) to the lanes. Because the queue shifts
towards entry 0, the bank row address ``group[9:2]`` of both lanes comes straight from flops. The pair is
formed as follows:

- two route or reserved descriptors go together, the older on lane 0,
- a route or reserved descriptor followed by a config descriptor, or by nothing, goes alone on lane 0,
- a config descriptor always goes alone on lane 0.

A pair is issued at an edge when every condition below holds in the cycle before it:

- the queue is not empty,
- ``pair_ready`` is high (the pair queue has a free slot),
- ``writer_claim`` is low,
- for a config write, no pair was issued at either of the two previous edges,
- for a config write of a path entry, ``cfg_entry_ready`` is high.

No register behind the issue edge ever stalls. An issued lookup always loads its read registers one edge after
the read, because the macro output is lost once the table writer drives the next address.

Stages
------

Edges are counted from the issue edge ``I``. A descriptor accepted at edge ``A`` is issued at ``A + 1`` at the
earliest.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers loaded
     - Work in the cycle before the edge
   * - ``I``
     - lane stage 1, the descriptors in their pair slot, the six banks capture the row
     - issue decision, config decode, register write, entry handoff to the table writer
   * - ``I+1``
     - read registers (64 bits a bank)
     - bank read
   * - ``I+2``
     - candidate registers (16 bits a path), ``req_valid``, ``req_message``, ``req_slot``
     - entry select by ``group[1:0]``, forwarding, path mask, any-valid
   * - ``I+3``
     - cost registers (12 bits a path)
     - weight product, in-flight term, bias, saturation
   * - ``I+4``
     - compare registers (15 less-than and 15 equal bits)
     - pairwise compares of the six costs
   * - ``I+5``
     - pair slot status and path, lane outcome, rotating pointer
     - winner by rotating priority, status
   * - ``I+6``
     - output skid, in-flight counters
     - join with the sequence result, assembly

The decorated descriptor is on ``dec_valid`` after edge ``I+6``, seven cycles after acceptance.

The argmin is split across ``I+4`` and ``I+5``. The first half compares every pair of paths. The second half
applies the pointer: path ``i`` beats a later path ``j`` on equal cost unless the pointer lies in ``(i, j]``,
and the winner is the valid path that beats all others. The pointer enters only the last few gates, so its
update loop closes within the cycle before ``I+5``. It moves to the path after the winner on status 0 only.

The sequence request is registered at ``I+2`` only for a route with a valid candidate, so a descriptor with no
path never takes a number. For a route, the merged valid bit of a path set in ``PATH_MASK`` is cleared before
the candidate registers and any-valid, so a fully masked route takes no number either. A read of a path entry
is not masked.

In-flight counting
~~~~~~~~~~~~~~~~~~

A routed decision is registered in the lane outcome at ``I+5`` and added to its counter at ``I+6``. The
counters register ``min(4095, INFLIGHT[p] >> INFLIGHT_SHIFT)`` at the same edge from their next value, so the
cost stage needs no shifter. A lookup issued at ``I'`` forms its cost at ``I'+3`` from the term of edge
``I'+2``. A decision is therefore counted by every lookup issued four or more cycles after it, and decisions
issued one to three cycles earlier are not. Credits are registered once in ``arlb_inflight`` before they
reach the adder. Adds of both lanes and the credit are applied together, with saturation at both ends.

Pair queue
----------

A slot is taken at issue and holds both descriptors from then on. Lane results are written at ``I+5`` into
the slot that is next in issue order. Sequence results are written in by ``res_slot`` whenever they arrive.
The head pair is assembled when its lane results are written, every routed lane has its number (stored, or
presented in the same cycle), and both skids have room. Room is judged from the skid's own state and never
from ``dec_ready``.

The lower lane in ``res_lanes`` takes ``res_seq``. When both lanes are set, lane 1 takes ``res_seq + 1``,
which is added at assembly.

Sizing
~~~~~~

A pair holds its slot from ``I`` to assembly, which is ``I+6`` without contention. ``pair_ready`` is
registered, so a slot freed at an edge can be taken again one edge later. One slot thus covers seven issue
edges, and seven slots sustain one pair per cycle.

With ``PAIR_SLOTS = 16`` the remaining nine slots let the head pair wait up to nine cycles for a late result
while later pairs keep issuing. Issue stops only when all slots are taken. At most 32 sequence requests are
outstanding.

A pair whose two descriptors hit one sequence bank with different messages gets its second result one cycle
late. Such a delay is absorbed by the spare slots and costs no decision unless conflicts come back to back
for longer than the spare slots last. A full window holds the head until an acknowledgment frees it, and the
queue then fills and stops issue.

Throughput
----------

Every read-modify-write of the table writer claims the banks at two edges, so each notification, sweep step
and config write of a path entry stops issue for two cycles.

.. list-table::
   :header-rows: 1

   * - Source
     - Rate
     - Issue loss
   * - Congestion notification
     - 1 in 32 cycles
     - 2/32 = 6.25%
   * - Sweep step
     - 1 in 256 cycles (default)
     - 2/256 = 0.78%
   * - Pairs issued
     -
     - 0.930 per cycle
   * - Decisions (two a pair)
     -
     - 1.86 per cycle

The intake absorbs one such stop without throttling the input. ``desc_ready`` is high when at most six entries
are held after the edge. Under full load two entries are held after each edge, and a two-cycle stop raises
that to six, so ``desc_ready`` stays high.

Configuration
-------------

Config descriptors are issued alone on lane 0 and keep their place in acceptance order.

- A register write takes effect at its issue edge. A pair issued two edges earlier forms its cost one edge
  after it, and a pair issued one edge earlier would forward an entry written at it. The intake therefore
  issues a config write only when no pair was issued at either of the two previous edges. A pair issued
  three edges earlier forms its cost at the write edge and sees the old value.
- A write of a path entry is handed to the table writer (``cfg_entry_valid`` and ``cfg_entry_ready``) at
  its issue edge and is pending from then on, so every later lookup forwards it.
- A read of a register takes the read data of ``arlb_config`` at issue. The data is stored in bits
  ``[63:32]`` of the slot.
- A read of a path entry is a lookup on lane 0 and takes the merged candidate of path ``address[12:10]`` at
  ``I+2``. It is written into bits ``[47:32]`` of the slot at ``I+5``.
- A write to an undefined or read-only address, or a read of an undefined one, leaves with status 5 and
  changes nothing. A read with status 5 returns zero data. A reserved kind leaves with status 4.

``arlb_config`` drives ``sweep_interval`` as written, and the table writer raises values below 16 to 16.
Statistics of the lanes are counted from the lane outcomes one edge after ``I+5``.

Size
----

Each unit was synthesized alone for the SS corner with RVT and LVT cells, at 0.952 ns and 300 ps on every
port. The figures are estimates and include no scan.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``arlb_intake``
     - 4,817
     - 1,031
   * - ``arlb_lane`` (lane 0)
     - 4,655
     - 820
   * - ``arlb_lane`` (lane 1)
     - 3,760
     - 603
   * - ``arlb_pair_queue``
     - 22,314
     - 5,530
   * - ``arlb_inflight``
     - 3,425
     - 246
   * - ``arlb_config``
     - 1,841
     - 372

The lane figures include ``arlb_forward``. Lane 1 carries no config reads, so synthesis drops the age bits
of its read and candidate registers. The pair queue is dominated by the 4,096 descriptor bits of its
sixteen slots and their read mux.
