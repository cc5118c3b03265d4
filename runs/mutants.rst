Mutation check, first draw
==========================

The sign-off command's mutation check ran on both levels once the testbench
passed, with the default draw (``--seed`` not given).

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
     - time
   * - ``bsc``
     - 23 of 30
     - 13 of 20 (one proved equivalent, one set aside)
     - 901 s
   * - ``bsc_chain``
     - 24 of 30 (one proved equivalent)
     - 11 of 20
     - 411 s in a whole run

Survivors at the top include a constant bit of a subband sum register, a
multiplier row of the fit, a CORDIC normalization bit, the residual's
occupancy compare on the even pilot, the carrier select of the pilot write,
the ``carrier_seen`` flag after reset, the solver's ``fit_possible``
condition, the copy timer's reset value and ``symbol_first``. Survivors in
the partition's own draw are mostly in the ramp group's arm and copy logic
(``ramp_armed``, ``ramp_copy_pending``, the arm address compare), the sum
bank and carrier selects, and a clock gate's enable.

Diagnosis: the bench checks every output bit for bit and the ramps against
the model, but the solver's tolerance hides one-bit changes in a subband sum,
and the two carriers of a test chain carried the same channel, so a pilot
written into the other carrier's bank changed little. The arm and copy
survivors change nothing at the ports while every shadow write is followed
by an arm: after each flip the copy makes the shadow equal to the active
set, so an arm that sticks at 1 flips between equal banks. Only a shadow
write that is never armed (a pass stopped after its shadow writes) could
show it, and the solver writes shadows only after all decisions.

The next bench round adds carriers with different channels, a narrow
occupancy that leaves no fit, partial symbols on one carrier after a reset
and sums near the top of the CORDIC's range; ``runs/mutants_round2.rst``
records its figures.

Runs: ``signoff run signoff/bsc.toml --only mutants`` and the whole run of
``signoff/bsc_chain.toml`` on 2026-12-25; tables in
``build/signoff/*/mutants/mutants.csv``.
