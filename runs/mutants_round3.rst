Mutation check, third bench round
=================================

The partition's own draw still failed after the second round (*Mutation
check, second bench round*). Its survivors were in the pilot pack, the
sum-load selects and clock gates, the ``carrier_seen`` flag and the ramp
group's arm and copy logic. The RTL did not change, so the draw is the same
and every survivor of that round came back. This round changed only the
testbench, in four places:

- The virus test now holds each of its four passes to its noise-free channel
  (``check_pass_ideal``), with every bin occupied, so each sum register of
  both banks takes part in some fit. In the second pilot symbol, chain 6 has
  its even pilots turned by +0.35 and -0.35 rad in turn. Its sums keep their
  angle, but its residual is twice the threshold, so it must be rejected.
  A snapshot word with a lost even pilot lets it through. Chain 7 turns half
  a turn between the second and third pilot symbols, so a bank 0 sum that
  the third symbol overwrites during the second pass pulls that fit off.
- The reset symbol test repeats its reset with the carriers swapped. Carrier
  1 is sent first, and both resets fall in carrier 0, so carrier 1 is still
  unsynchronized in the next pilot symbol and every chain must fail.
- The overrun test adds a slow pass whose next symbol starts 887 idle cycles
  after the symbol that the pass runs in. This puts the boundary after chain
  0's shadow ramp writes and before the arm, so the pass is stopped and chain
  0 must keep its ramp. The gap was measured on the RTL (the boundary lands
  among the commit writes for gaps of about 876 to 899). The test fails if the
  pass ever finishes before the boundary, so a change in the solver's timing
  is seen rather than silently losing the case.
- The registers test ends by driving a second ``bsc_chain`` instance of the
  testbench at its own ports, on a gated copy of ``clk``. A ramp written to
  the shadow must survive a flip of the layer group alone, and must come into
  force at the ramp flip. A second ramp arm with no writes must then keep the
  ramp, which relies on the copy after the flip. Every ``out_data`` word is
  checked against the reference arithmetic. The top never arms a ramp without
  writing all three shadow words first, so this is the only place where the
  copy can be seen.

No run was added. All twelve runs took 33.1 s together in the mutation
check's own build, against the 40 s limit.

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - ``bsc_chain``
     - 29 of 30 (from 24)
     - 17 of 20 (from 11)
   * - ``bsc``
     - 28 of 30 (unchanged)
     - 17 of 20 (unchanged)

Each killed survivor of the partition's draw and the run that caught it:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - run
   * - 1, 94
     - pilot pack never loaded
     - ``test=virus``
   * - 5
     - sum gate of bank 0, carrier 0, subband 28 inverted
     - ``test=virus``
   * - 17, 100
     - sum-load carrier and bank selects
     - ``test=virus``
   * - 10
     - ``carrier_seen`` taken from carrier 0
     - ``test=reset_symbol``
   * - 24, 90
     - ramp armed at every boundary or by every write
     - ``test=overrun`` (``test=registers`` catches them too)
   * - 95, 98, 104
     - ramp copy never done
     - ``test=registers``

Survivors left, and why no test based on the specification can see them:

- 30 and 92, the lost reset of ``ramp_bank``. Both ramp banks reset to zero,
  and nothing else depends on which bank is active, so the two banks can
  swap roles without any output changing.
- 97, ``symbol_first`` inverted. The held occupancy then follows an
  ``OCCUPIED`` write made in the middle of a symbol, one transfer late. The
  specification does not say when the partitions take ``OCCUPIED`` within a
  symbol, and tells software to change it only while no pilot symbol is
  captured or solved.
- 107, the sum gate of bank 0, carrier 1, subband 0, which no longer opens
  in reset. The register then keeps its old sum through a reset instead of
  taking the running sum. A pass can read it only while carrier 1 is
  unsynchronized after a reset. Such a pass must fail, and it does with
  either value.

The top's draw passes as before, with the same five survivors and the reasons
given in the second round's record (a Booth row of the fit's multiplier, the
normalization of CORDIC lane 1, the reset of a CORDIC stage's valid bit, the
copy timer's reset value and ``symbol_first``).

The partition's check still reports one failure. The pending row
``bsc_chain:mutants`` has nothing left to excuse and must be removed.

Runs: ``signoff run signoff/bsc_chain.toml --only mutants`` (340 s) and
``signoff run signoff/bsc.toml --only mutants`` (634 s) on 2026-12-25.
