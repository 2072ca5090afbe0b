Run 23: streams outside the bench's windows
===========================================

The bench's own throughput windows all hold 25 bytes a cycle, but the
pending list named streams that its windows do not draw, with figures
taken on the RTL of run 21's patch, not on the RTL in the tree. Run 23
measures those streams on the RTL of commit ``82475af`` (egress in the
order of start events) with the bench's ``stream`` run, which sets one
stream on all eight ports at the reset register values with ``out_tready``
high and each record to a slot drawn evenly from slots ``0`` to ``N - 1``.

Windows
-------

Three windows were taken, each at the bench's default seed and at
``+seed=1`` to ``12`` (13 runs per stream and window, all passing):

* A: 20,000 cycles after 5,000 of warm-up, and the least of its ten
  consecutive 2,000-cycle parts
  (``+warmup=5000 +window=20000 +subwindow=2000``);
* B: 2,000 cycles after 500 of warm-up from an empty block, the shape of
  the bench's own windows after a flush (``+warmup=500 +window=2000``);
* L: as B, but after 2,500 cycles of 32- to 256-byte records over all 32
  slots without a drain (``+lead_cycles=2500``).

A run reads, for example,
``tb +test=stream +min_words=4 +slots=24 +warmup=500 +window=2000 +seed=4``.
The mixed streams use ``+min_words=4 +max_words=5`` (32 or 40 bytes) and
``+min_words=4 +max_words=6`` (32 to 48 bytes).

Results
-------

Payload bytes a cycle, least and most over the 13 seeds, with the seed of
the least in parentheses (``d`` is the default seed):

.. list-table::
   :header-rows: 1

   * - Stream
     - A, in
     - A, out
     - A, least 2,000-cycle part in / out
     - B, in
     - B, out
     - L, out
   * - 40 bytes, 22 slots
     - 29.57 (1) to 30.36
     - 29.59 (1) to 30.40
     - 27.58 (4) / 28.39 (5)
     - 26.78 (1) to 29.50
     - 28.01 (1) to 30.52
     - 25.77 (5) to 28.23
   * - 32 or 40 bytes, 22 slots
     - 29.07 (d) to 29.71
     - 28.99 (d) to 29.67
     - 27.61 (4) / 26.84 (10)
     - **24.91 (5)** to 29.31
     - 27.28 (10) to 30.33
     - 25.04 (d) to 27.76
   * - 32 to 48 bytes, 22 slots
     - 29.91 (5) to 30.59
     - 29.95 (5) to 30.55
     - 28.12 (5) / 27.17 (7)
     - 26.99 (7) to 30.04
     - 28.75 (7) to 31.09
     - 26.19 (12) to 28.80
   * - 32 bytes, 24 slots
     - 28.33 (6) to 28.97
     - 28.33 (6) to 29.00
     - 25.97 (2) / 26.06 (6)
     - **22.85 (4)** to 27.87
     - **24.02 (4)** to 29.65
     - **22.06 (6)** to 26.38
   * - 32 bytes, all 32 slots
     - 25.56 (d) to 25.83
     - 25.57 (d) to 25.85
     - 25.15 (2) / 25.02 (d)
     - 25.34 (12) to 25.98
     - 25.33 (7) to 26.10
     - not run

Over 20,000 cycles every stream holds 25 in and out, and so does every
2,000-cycle part of those windows. The all-slot 32-byte stream has the
least margin there, 25.02 out. From an empty block, the first 2,000 cycles
after 500 fall below 25 for 32-byte records over 24 slots at seeds 4
(22.85 in, 24.02 out) and 6 (24.93 in), and for 32 or 40-byte records over
22 slots at seed 5 (24.91 in). Run for 20,000 cycles from the same start,
the 24-slot stream at seed 4 gives the same 22.85 as its first part and
27.3 to 30.0 for every later part, so the shortfall is a start-up
transient. After the workload mix without a drain, output of the 24-slot
stream stays under 25 at 8 of the 13 seeds while input holds 25.7 or
more. Run 25 traces both to packets that fill together while egress idles.

The bench's own windows at other seeds
--------------------------------------

The bench's runs with windows (``workload``, ``demand`` and ``single`` at 40,
48 and 72 bytes) were also run at seeds 1 to 12 on the RTL of ``82475af``
with the bench of ``1cc1ebc`` (local Verilator build). All 60 runs end with
``BENCH PASS``, and none of their 1,422 window figures falls below 25. The
least are in the ``demand`` run's all-slot draws:

.. list-table::
   :header-rows: 1

   * - Run
     - Least window (B/cycle)
     - Window and seed
   * - ``demand``
     - 25.02 in
     - ``allslots32_draw3``, seed 9
   * - ``workload``
     - 29.94 in
     - payload, seed 6
   * - ``single``, 40 bytes
     - 26.23 out
     - ``size40_slots32``, seed 5
   * - ``single``, 48 bytes
     - 27.94 in
     - ``size48_slots32``, seed 5
   * - ``single``, 72 bytes
     - 29.36 in
     - ``size128_slots24``, seed 10

What follows
------------

The earlier figures in the pending list (23.18 and 21.91 out for the
22-slot streams) were taken on the RTL of run 21's patch, and are replaced
by the figures above. The row stays pending for window B and window L of the 24-slot
stream and window B of the 32 or 40-byte stream.
