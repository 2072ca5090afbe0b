Run 25: a close for an egress that runs dry
===========================================

Run 23 found 32-byte records over 24 slots at 22.85 bytes a cycle in and
24.02 out in the first 2,000 cycles after 500 from an empty block
(``+seed=4``). We traced it with per-cycle probes in a scratch copy of the
bench, on the RTL of ``82475af``.

Cause
-----

With 22 to 24 live slots every slot soon has an open packet, so in most
cycles no port wants a context, and the close rules then allow only closes
by threshold or timeout. The packets opened together fill together, egress idles, and
they reach the threshold within a few hundred cycles of one another. The
ports then stall behind that burst of closes while egress drains it, and
the wave repeats, fading over about 10,000 cycles.

.. list-table::
   :header-rows: 1

   * - Cycles from the first accept
     - 500 to 2,500
     - 2,500 to 4,500
     - 16,500 to 18,500
   * - Records placed a cycle
     - 0.716
     - 0.881
     - 0.949
   * - Egress idle cycles
     - 441
     - 162
     - 110
   * - of them with every context open and no port wanting one
     - 402
     - 105
     - 76
   * - Packets closed by threshold, demand, timeout
     - 37, 14, 7
     - 43, 23, 1
     - 39, 25, 1
   * - Input (bytes a cycle)
     - 22.85
     - 28.00
     - 28.16

The stream after the workload mix without a drain (22.06 out at
``+seed=6``) and 32 or 40-byte records over 22 slots (24.91 in at
``+seed=5``) lose their cycles in the same state. Header overhead and
failed fit decisions are not the cause.

Trial
-----

``runs/25_dry_close.patch`` (it applies at ``a703229`` and at every later
commit with the same RTL and documents) adds a second condition for the
close paced by egress: with at most two contexts free and no port wanting
one, the fullest open packet with no record in progress is flagged once it
holds half the threshold, under the same egress-low and nothing-flagged
conditions. With three or more contexts free it never acts. In a local
Verilator build at the default seed and ``+seed=1`` to ``12``:

.. list-table::
   :header-rows: 1

   * - Stream, window of run 23
     - Before
     - With the trial
   * - 32 bytes over 24 slots, B, in and out
     - 22.85, 24.02
     - 30.50, 28.70
   * - 32 bytes over 24 slots, L, out
     - 22.06
     - 26.98
   * - 32 or 40 bytes over 22 slots, B, in
     - 24.91
     - 30.50
   * - 32 bytes over all 32 slots, A, least part out
     - 25.02
     - 25.02
   * - workload, in and out
     - 30.91, 30.77
     - 30.63, 30.68

Every stream window of run 23 holds 25 with the trial. The all-slot stream
after the workload mix (window L, not taken in run 23) takes 24.96 in at
``+seed=6`` both with and without the trial. The bench's ``demand``,
``latency`` and ``packing`` runs fail with it, because their examples of
paced closes build 24 open packets of 98 to 127 words with egress idle,
a state the new close no longer leaves standing.

Outcome
-------

Not adopted yet. The trial adds a close to the interface, so it needs a
design review, rewritten bench examples of the paced close, a bench check
of the new close itself, and a layout run. Synthesis of the patch gives 77,929 cells and 10,128.2 um2
of standard cells, 53.05% of the frozen core at the floorplan against
52 +- 1%, where ``82475af`` reads 52.70%, so it does not fit as it stands
either.
