Metal revision 0x02 of the top
==============================

Release 1.2 read STATUS as 0x00000011 after both resets with ``rst_n``
released first, where the register table gives 0x00000010 (review row P5).
The core's reset flag was still up when the register file left reset, and
its announcement ``core_down`` set core_reset. We fixed it as a first metal
revision: the new set term goes onto spare gates beside the register file,
the revision byte moves from 0x01 to 0x02, and nothing below M1 changes.
The figures below come from the working build of 04a0ec9; the release run's
figures are in *Release run from a clean checkout*, section Release 1.2.1.

The fix in the netlist
----------------------

The new RTL (cb13057) sets core_reset by

.. code-block:: text

   core_down & ~need_core_resend_q & ~need_decision_q | core_held | decide & status_resend_busy

Release 1.2's top netlist already had every net of it. The old term
``core_down | decide & status_resend_busy`` is the output of ``_51409_``
(OAI21), which drives pins A1 and B1 of ``core_reset_q``'s OA331 and one
other gate. Because ``decide`` holds only while ``core_down`` is low, the
new term is the old one and'ed with ``~core_down | ~ncr & ~nd`` and or'ed
with ``core_held``, three gates: an AOI21 on the QN pins of
``need_core_resend_q`` and ``need_decision_q`` and on ``_31960_`` (which
gives ``~core_down``), an INVx2, and an AO22 with ``_31959_`` (``core_held``)
on both B pins. The patch table ``flow/metal/core_reset.txt`` names the
sources by driver pin. The nearest group with all three free is
``spare_g16``, 9.3 um from the centre of the pins:

.. code-block:: text

   metal: group spare_g16, 9.3 um from the centre of the patch's pins
   metal: revision bit 0 moves from u_regfile.u_revision.g_bit\[0\].u_high to u_regfile.u_revision.g_bit\[0\].u_low
   metal: revision bit 1 moves from u_regfile.u_revision.g_bit\[1\].u_low to u_regfile.u_revision.g_bit\[1\].u_high
   metal: net _31262_ has no pin left and is removed
   metal: net _31263_ has no pin left and is removed
   metal: 17 pin changes, 11 nets to route

No gate of the old logic is freed, since ``_51409_`` keeps a load. The two
tie cells that the revision bits leave are left open.

Routing only the changed nets
-----------------------------

The router reroutes neighbours and clock trunks when it is run on the whole
routed top, so the changed nets are routed in a copy of the patched DEF in
which every other net is a special net. The first trial kept the held wires
only inside a 5 um window around the changed pins, and the router reported
28 violations, all on held shapes cut off at the window's edge (min area on
lone vias and end-of-line spacing). The held wires now reach 10 um, and only
violations that involve a changed net count; there were none.

The whole-layout rule check of that first spliced DEF then warned that metal
lay inside the spacing of ``clknet_7_1__f_clk``'s non-default rule, which a
special wire does not carry. The rule check of release 1.2's DEF gives no
such warning. The held wires of a net with a non-default rule are now drawn
wider by the rule's extra spacing in the copy (748 shapes), so the new wires
keep that spacing; the warning is gone and the stage fails if it returns.

.. code-block:: text

   metal route: 38910 nets held, 71236 of their shapes kept in the window, 748 widened for their non-default rule
   metal route: 0 rule violations on the changed nets, 1071 between held wires of this copy
   splice: 11 nets routed on M1-M4, every point inside the window
   metal final rule check: 0 violations

The new wires are 101 um long (M2 3, M3 51, M4 46 um) with 182 vias.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - revision 0x02 (working build)
   * - ID after reset
     - 0x42534301
     - 0x42534302
   * - STATUS after both resets, ``rst_n`` released first
     - 0x00000011
     - 0x00000010
   * - cells added, removed, moved or resized
     -
     - none
   * - masks that differ from release 1.2's
     -
     - M2, M3, M4, V1, V2, V3 (M1 too was allowed and is unchanged)
   * - slack through the new term, SS setup / FF hold
     -
     - +651.0 ps (a ``max_delay`` crossing path), +54.9 ps
   * - equivalence with the new RTL
     - not equivalent (``reg_rdata[0]``)
     - equivalent, 11 s
   * - sign-off's ``[frozen]`` (placement, base layers, clock tree, V4 to M9)
     -
     - 17 of 17 items
   * - spare report, largest distance to a complete group
     - 24.10 um, 56 of 56 groups
     - 24.11 um, 55 of 56 groups, 3 spares used

The equivalence tool's top-level job had to count both clocks and both
resets. Without the resets it ended with no answer, and without the number
of reset cycles the job was refused (``tools/README.rst``). With them the
revised netlist is proved equal to the new RTL, and release 1.2's netlist is
found to differ at ``reg_rdata[0]`` (the revision bit), which is the check's
bad case.

What is not covered
-------------------

- At the specified clocks the core's reset synchronizer stretches a
  minimum-width reset to 9 or 10 ``clk`` cycles, so ``core_held`` almost
  always sees it. A copy of the register file without the announcement's
  term passed every new bench run, so no run shows that term on its own.
- A core reset shorter than one ``reg_clk`` cycle that starts before the
  register file's synchronizer releases, two ``reg_clk`` edges after
  ``reg_rst_n`` rises, counts with the register reset (swept by the bench's
  probe, edges 0 to 20 at 9 offsets each). *Bolsena-BSC interface* now says
  so.
- The base top's sign-off run in this flow is limited to its power and drop
  checks, which the ECO needs; release 1.2's run signed off that top in
  full.
- The sign-off's ``cells_removed`` figure of ``bsc_metal`` is 2: the two tie
  cells that the revision bits left carry no net, though they stay placed and
  its placement and base-layer items find no change.
- The new wires run up to 9.3 um to the spare group, on M3 and M4 over the
  register file; the revision adds no buffer, and the slack through the new
  term (+54.9 ps hold at FF) leaves it far from a limit.
