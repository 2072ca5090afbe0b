Run 24: urgent chunks of queued packets first
=============================================

With egress in the order of start events (commit ``82475af``), the arbiter
still grants the chunks owed to closed packets in the order of their
closes. A packet at the head of the egress queue can then wait for chunks
of a packet that closed earlier but whose hosts still owe beats, and that
cannot leave before it. In a directed case of the design review (row B27)
four ports place 32-word records in packet A, which closes by threshold,
and pause; port 4's record then closes packet B and ends, and the four
ports resume. Their chunks go first, and B's first beat leaves 21 cycles
after its start event with the egress port idle (22 and 23 with port 4's
record later). The interface does not count egress as free there, because
A was closed before B's start event and had not been transferred.

We tried two ways to let B's chunks go first. The RTL of both is commit
``82475af`` with a changed ``mce_arbiter``; the second is kept as
``runs/24_queue_first.patch``, which applies at ``82475af`` and at every
later commit with the same RTL.

Trials
------

1. Urgency from the join: a source became urgent when the packet of its
   record joined the egress queue, not when it closed. The chunks of a
   closed packet whose hosts still owed beats then went round robin, so
   more of them were left in the buffers at the start event. Bursts of cut
   records reached 24 cycles against the listed 23, and the bench's
   directed start-order case no longer closed the second packet one or two
   edges after the first start event.
2. Queued sources first: urgency and its age matrix stay as they were, and
   among urgent sources those whose packet has joined the queue go first.
   Every bench run passed at the default seed (local Verilator build), with
   the paced start-order cases at 11 cycles and bursts of cut records at
   22.

Area
----

Both need a per-source lookup of the queue state of the record's context,
24 to 1, beside the existing lookup of the close state.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells at synthesis
     - Standard-cell area (um2)
     - Utilization at the floorplan
   * - ``82475af``
     - 77,005
     - 10,002.3
     - 52.70%
   * - trial 1
     - 77,594
     - 10,056.2
     - 52.85%
   * - trial 2
     - 77,906
     - 10,122.6
     - 53.03%
   * - trial 2 without the lookup for a first chunk at the result stage
     - 78,625
     - 10,178.4
     - 53.18%

The frozen outline allows 52 +- 1%, so trial 2 does not fit, and the
smaller variant came out larger, which is the synthesis noise of about
90 um2 that the plan (Size) notes. Trial 1 fits but makes cut records worse.

Outcome
-------

Neither trial is adopted. The interface states the wait, and the bench's
latency run holds the directed case to its figure and checks that the
packet is not counted as finding egress free. The layout of ``82475af``
(run 26) went on unchanged.
