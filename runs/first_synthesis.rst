First synthesis and the choice of SUBBANDS
==========================================

Both levels were synthesized at the slow corner with the project's synthesis
script, LVT first and SLVT allowed, once with ``SUBBANDS`` at 16 (the
package's first value) and once at 32. The partition was synthesized alone;
the top with the partition as a black box, so its figure is the top's own
logic. Counts are instances of the synthesized netlist (four or eight SRAM
macros included).

.. list-table::
   :header-rows: 1

   * - level
     - SUBBANDS = 16
     - SUBBANDS = 32
     - plan
   * - ``bsc_chain``
     - 16,231 (SLVT 15.7%)
     - 20,264 (SLVT 12.9%)
     - 26,000
   * - ``bsc`` own logic
     - 28,632 (SLVT 5.0%)
     - 28,729 (SLVT 5.5%)
     - 16,000
   * - whole block (8 partitions and the top)
     - 158,480
     - 190,841
     - 224,000

The partition's size follows ``SUBBANDS`` through the two banks of subband
sums, 2 x 2 x ``SUBBANDS`` words of 40 bits, and the read mux behind them.
The top's own logic hardly moves, because the solver streams the sums
through its CORDIC lanes and keeps per-subband state only for one chain at a
time. At 32 the partition comes nearest its 26,000, and the block nearest its
224,000, so ``SUBBANDS`` is set to 32. A value of 8 would shrink the
partition further from its estimate and halve the delay that the unwrap can
follow.

The top's own logic is 1.8 times its estimate. The solver is about 17,900 of
it: two CORDIC lanes (5,900), the fit with its multiplier and divider
(5,300), the residual energies and ratio test (3,600) and the sequencer with
the pending and committed ramps of the eight chains (3,800). It stays under
the specification's ceiling of 32,000 cells for the top.

At 32 subbands the solver's pass takes at most about 6,300 cycles with every
bin occupied, inside the shortest symbol of 8,192 cycles.

Runs: synthesis of ``bsc_chain`` and ``bsc`` on 2026-12-25 with the RTL of
the commit that sets ``SUBBANDS`` (partition logs under
``build/bsc_chain/synth``, top under ``build/bsc/synth``; the value-16 runs
came from the flow's first ``make synth-chain`` and ``make synth-top``).
