Sequence unit
=============

``arlb_seq`` gives each routed descriptor the next number of its message and applies acknowledgment runs to
the message windows. The 1,024 windows live in eight ``arlb_seq_ram`` banks (bank ``message[2:0] ^
message[5:3]``, row ``message[9:3]``). Each bank has its own request queue and its own read-modify-write
pipeline, and does at most one read-modify-write (RMW) per cycle. Banks never talk to each other, since a
message lives in exactly one of them.

Stored word
-----------

The stored word is not the plain window of outstanding bits, oldest and next sequence number.
The outstanding bits sit at absolute positions modulo 32, and the oldest sequence number is not stored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - ``next_seq``
   * - ``[31:16]``
     - spare, written as zero
   * - ``[63:32]``
     - ``outstanding``: bit ``p`` stands for the number in ``[next_seq - 32, next_seq)`` that equals ``p``
       modulo 32

Every number below ``oldest_seq`` in that range has its bit clear, so ``oldest_seq`` is the first set bit at
or after position ``next_seq[4:0]``, or ``next_seq`` when no bit is set. Nothing outside the unit reads it.
With this format an acknowledgment never shifts the word and never searches for the new oldest number,
which is what makes the execute stage fit one cycle. The word after the init sweep (all zeros) is the reset
window of the interface.

Ports
-----

The port list is the one of the microarchitecture page. The points below are this unit's own choices.

.. list-table::
   :header-rows: 1

   * - Port
     - Behaviour
   * - ``req_valid``, ``req_message``, ``req_slot``
     - taken at ``I+3`` without back-pressure, lane 0 ahead of lane 1
   * - ``res_*[b]``
     - from registers, one result per bank and cycle; a pair cut by a full window gives two results for one
       slot, ``res_lanes = 01`` and later ``10``
   * - ``ack_ready``
     - equal to ``init_done``: after the init sweep every run is taken at once
   * - ``stat_ack_runs``, ``stat_ack_errors``
     - runs applied and runs with an error in this cycle (0 or 1 in practice); credits for paths 6 and 7 are
       not counted here

Bank pipeline
-------------

A request that finds its bank idle is read at the edge that takes it. The edge names follow the
microarchitecture page.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Work in the cycle before it
   * - ``I+2``
     - request registers (in the lane)
     -
   * - ``I+3``
     - macro read address (row), stage 1 (``p1_*``), queue tail
     - bank decode, rewind, choice between acknowledgment, queue and incoming request, forwarding hits
   * - ``I+4``
     - stage 2 (``p2_*``): macro word, distance ``next_seq - first`` of the source word
     - macro read (218 ps in the Liberty), 16-bit subtract
   * - ``I+5``
     - stage 3 (``p3_*``) and the macro write of the new word
     - forwarding mux, run clear, free check, numbers given, new word
   * - ``I+6``
     - stage 4 (``p4_word``), queue commit or rewind
     - result seen by the pair queue

Both port clocks of a bank are gated, so each port toggles only for an access. ``scan_en`` drives the test
enable of both gates.

Forwarding
~~~~~~~~~~

An RMW read at edge ``R`` writes at ``R+2``. A later RMW of the same row cannot take its word from the macro
when it is read at ``R+1`` (stale) or at ``R+2`` (the model returns X for a row read at the edge that writes
it). The read stage compares the row with stages 1 and 2 and keeps two hit flags, and the execute stage takes
the newest match.

.. list-table::
   :header-rows: 1

   * - Later read at
     - Word taken from
   * - ``R+1``
     - stage 3, the result registered at ``R+2``
   * - ``R+2``
     - stage 4, the same result one cycle older
   * - ``R+3`` or later
     - macro

The distance ``next_seq - first`` is formed a cycle early from the word that the execute stage will use.
For a stage 3 match that word is still being computed, so we take its input ``next_seq`` and add, in the
execute stage, the count of numbers that it gave (0 to 2). Only bits 5:0 and two flags for bits 15:6 are
kept.

Execute stage
~~~~~~~~~~~~~

With ``u = next_seq - first`` (modulo 2^16) and ``c`` the run length:

- The run clears position ``p`` when ``1 <= u <= 63``, ``p`` is in the run, and the run number at ``p`` lies
  in ``[next_seq - 32, next_seq)``. For ``u < 32`` these are the positions from ``first`` up to
  ``next_seq``, for ``u > 32`` the others, and for ``u = 32`` all of them.
- The run is an error unless ``c <= u <= 32`` and every run position was set before the clear.
- Number ``next_seq`` is free when its position is clear after the run, and ``next_seq + 1`` likewise. The
  execute stage takes both from ``u`` and the stored bits, without waiting for the cleared word.
- A same-message pair gets ``s`` and ``s + 1`` if both are free, lane 0 alone gets ``s`` if only one is.

Acknowledgment first
~~~~~~~~~~~~~~~~~~~~

A popped run waits one cycle in a staging register and is read in the next cycle, before any request of its
bank. One staging register serves all banks, because at most one run is popped per cycle and it is always
read in the next. A request of the same row that the bank would read anyway is read with it, and the RMW
applies the run first. This keeps a single-message stream at one RMW per cycle while its acknowledgments come
in, and it is also how a waiting head is served again.

Window full
~~~~~~~~~~~

A request is read before anyone knows whether its window has room, so the younger requests of the bank are
read behind it speculatively. When the execute stage finds no room, the bank rewinds in the next cycle:

- the two younger RMWs in stages 1 and 2 lose their request part (their acknowledgment part is kept, and
  their word is still written and forwarded),
- the queue cursor goes back to the head, which keeps the lanes already served,
- the head waits, unless a run of its message was read after it (``wake``), in which case it is read again at
  once.

A waiting head never blocks acknowledgments. It is read again together with the next run of its message.

Queue sizing and priorities
---------------------------

A queue entry holds a pair slot, the lanes of that pair whose message is in the bank, and a same-message
flag. The rows of all pairs in flight are kept once, by slot and lane. A pair puts at most one entry into a
bank, and at most ``PAIR_SLOTS`` pairs are between issue and output, so 16 entries per bank hold every
request that can be outstanding, whatever the mix of messages. A pair of two messages in one bank is one
entry, read as two RMWs in consecutive cycles, lane 0 first.

Each bank chooses, in this order:

#. the staged run of this bank, together with the next request if it has the same row,
#. a waiting head: nothing,
#. the entry at the cursor, or the incoming pair when the queue has nothing unread.

After each core reset the unit writes zero to all 128 rows of every bank (128 cycles) and then raises
``init_done``. Acknowledgments are not taken before that, and requests cannot come.

Synthesis estimate
------------------

On its own, at 952 ps with 100 ps port delays, the unit synthesizes to 19,880 cells with 3,394 registers and
4,542 um2 of cell area, and meets the clock by 9 ps by the synthesis estimate (no placement). The worst path
runs from a stage 3 flag through the rewind into the queue counters. The run mask is formed in the execute
stage from ``first[4:0]`` and the count, beside the distance logic, rather than carried in 64 flops a bank.

Models
------

``make model`` (``model/model.mk``, outside CI) builds and runs both Murphi models with rumur, each in under
two minutes on four threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Checks
   * - ``model/window.m``
     - 2 messages, window 2, numbers modulo 8, 3 requests accepted ahead, 1 run on the link
     - 844,800
     - no number given while in flight, window bits equal the numbers in flight, numbers in request order,
       every request served (liveness)
   * - ``model/seq_pipeline.m``
     - 2 messages, 2 banks (one bank or one each), 2 pair slots, window 2, numbers modulo 4, 3 requests per
       message
     - 1,431,769
     - the word that the execute stage uses equals the reference window, no stale or unknown macro word,
       errors and numbers given equal the reference, results in request order and only for waiting lanes,
       queue bound, progress

The window model has the interface rule itself: any run, including duplicates, late and beyond-next
numbers, and a waiting head. The pipeline model has the RTL's stages, queue, cursor, rewind, wake, merge and
forwarding. Its progress check is two invariants, because rumur's liveness search did not finish in five
minutes: a waiting head has a full window (so a run can still come), and any other head is unread or in the
pipeline.

What the models leave out:

- The pipeline model offers at most one run or one pair per cycle, and a new run only when no run is staged
  or in stages 1 and 2. Runs at back-to-back cycles use the same forwarding as a request after a run, but are
  not checked.
- The pipeline model stops each message after 3 requests, so numbers wrap only once in the window model.
- Neither model has the init sweep, resets, the 16-bit precompute of the distance, or the real widths. The
  scratch testbench covered those against a reference with random pairs over three messages in one bank and
  one in another, random runs (good, late, duplicate and beyond-next) and a single-message stream.

Counterexamples and directed tests
----------------------------------

Each counterexample below came from the pipeline model while the design was drawn up, in the variant named.
Every one is a directed test for the testbench. ``m`` and ``m'`` are two messages of one bank (0 and 9).

.. list-table::
   :header-rows: 1

   * - Variant
     - Failing case
     - Directed test
   * - hit flags taken from stages 2 and 3 at the read
     - a run of ``m`` is read, and a request of ``m`` two cycles later takes an old word
     - a run of ``m`` followed one and two cycles later by a request of ``m``; the number and the next run's
       error count must match the reference
   * - distance-two forward left out
     - a request read at the edge that writes its row uses the unknown macro word
     - requests of ``m`` two cycles apart, with another message of the bank between them
   * - no ``wake``
     - window of ``m`` holds 31 numbers; a same-message pair gets one number, and the run for the oldest
       number is read one or two cycles later, alone; lane 1 then waits with room in the window and no run to
       come
     - that case with the run read one and two cycles after the pair; lane 1 must get the next number
   * - no kill of younger requests
     - the head finds a full window, and a younger request of the bank, already read behind it, is served
       and committed ahead of it
     - full window of ``m``, two pairs of ``m`` back to back, the run popped between them; numbers must
       follow acceptance order
   * - a waiting head not read with a run of its message
     - the run frees room but the head is never read again
     - full window of ``m``, one request of ``m`` waits, one run for the oldest number; the request must be
       served
   * - (window model) a pair given two numbers with room for one
     - number given past the window
     - window of ``m`` holds 31 numbers, a same-message pair: lane 0 gets the 32nd, lane 1 waits until a run
       frees the oldest
