Mutation check, second bench round
==================================

After the first draw (*Mutation check, first draw*) the testbench gained
noise-free pilot symbols with the two carriers a quarter and a half turn
apart, pilots turned a quarter turn off the ramp in the guard bins, a first
occupied pilot that is odd, a one-subband occupancy where no fit is
possible, and a partial symbol on one carrier after a core reset. The RTL did
not change, so the draw is the same.

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - ``bsc``
     - 28 of 30 (from 23)
     - 17 of 20 (from 13)
   * - ``bsc_chain``
     - 24 of 30 (unchanged)
     - 11 of 20 (unchanged)

The top's check passes both bars (``signoff run signoff/bsc.toml --only
mutants``, 666 s). Its five survivors, with the reason that no port shows
them:

- a multiplier row of the fit, whose zero Booth digit moves the phases by at
  most about 500 LSB, well inside the specification's 2^16 LSB tolerance;
- the normalization bit of CORDIC lane 1, which is wired to rotation mode
  and never normalizes;
- the reset of a CORDIC stage's valid bit, which copies stage 0's valid every
  clock and is cleared within two cycles of the 8-cycle minimum reset;
- the copy timer's reset value, which reaches 1 while both copy-pending
  flags are still at their reset values;
- ``symbol_first``, which only matters if OCCUPIED changes in the middle of
  a pilot symbol, a case the specification leaves to software.

The partition's own draw still fails. Its survivors are in the ramp group's
arm and copy logic, in the pilot pack and sum-load selects and in the
``carrier_seen`` flag. The arm and copy survivors change nothing while every
shadow write is followed by an arm, since the copy after each flip makes the
shadow equal to the active set. The pack and sum-load survivors were not yet
reached through the eight copies; they are the next bench work and stand in
the pending list with their figures.

Runs: ``signoff run signoff/bsc.toml --only mutants`` and the whole run of
``signoff/bsc_chain.toml`` on 2026-12-25.
