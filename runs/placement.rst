Placement at both levels
========================

The partition and the top were placed at SS with scan flops, clock gates, 5%
OCV and 27 ps setup uncertainty, with ideal clocks. The goal for placement
was a worst slack no worse than -45 ps at each level.

Partition
---------

The first placement (``SUBBANDS`` 16, 16,231 synthesized cells) met the
clock by +21.7 ps with no failing endpoint. The worst path ran from
``layer_bank_s7`` to ``u_layer.q_low[1][19]``: 24 cells, five of them repair
buffers, through a seven-deep full-adder chain, where the layer bank bit
selects the weight that feeds the multiplier in the same cycle. Placement
first pushed SLVT to 24 to 27% of the logic cells; holding the synthesized
threshold mix during repair (keep the Vt of each sized cell) kept it at 13%.

After ``SUBBANDS`` went to 32 the partition placed at +53.9 ps with TNS 0 and
59.0% utilization. The port buffers and a setup repair at placement account
for the gain.

Top
---

The first top placement used stand-in partition views built from the port
budgets, and missed by -399.0 ps (TNS -16,117 ps). Outside scan the worst
paths were:

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - cause
   * - ``rst_n`` to ``fft_ready``
     - -48.3 ps
     - synthesis folded the port reset gate into an OA222 placed away from
       the pins
   * - ``fft_symbol`` to ``u_input.pilot_symbol_q``
     - about -45 ps
     - seven logic levels after the 450 ps input budget

The scan crossings failed from -72 to -399 ps, because the partition kept
40% of the core period at its scan pins and the top gave its scan ports 40%
too, leaving the spine wire nothing.

Fixes, each in the next run:

- The three handshake port gates became kit AND cells behind a wrapper
  (``bsc_port_gate``), and the FFT tags go straight into flops, with the
  compare and the pilot-mask lookup one stage later on the stage-1
  registers (same latency and the same ``symbol_start`` cycle).
- ``layer_ready`` was taken off about 100 register inputs to about 11.
- The partition's scan pins got 25% of the period in ``func`` and the top's
  scan ports 10%; the shift mode keeps the specification's 4.0 ns.
- The partition's timing views were written from its placed database, one
  corner per session, from constraints without driving cells.

With the real views the top placed at +0.9 ps, TNS 0, hold -7.2 ps before
the tree:

.. list-table::
   :header-rows: 1

   * - crossing
     - worst slack (u_chain7 in each case)
   * - into the partitions
     - +186.6 ps
   * - out of the partitions
     - +64.0 ps
   * - scan in, scan out
     - +216.1 ps, +115.7 ps
   * - scan enables
     - +92.4 ps

The next 14 endpoints were solver paths within 12 ps of the clock (CORDIC
lane, residual part sums, fit multiplier), so the top has little margin for
the clock tree and routing.

Runs: ``make place-chain`` and ``make place-top`` on 2026-12-25, logs
``build/bsc_chain/place.log`` and ``build/bsc/place.log``.
