Flat timing across the hierarchy
================================

``make flat-timing`` timed ``bsc`` flat, with the routed netlist and SPEF of
the top and one copy of the partition's SPEF read under each of the eight
``u_chain`` instances. It ran one session for each mode (func, shift) and
corner (SS, FF), with clocks propagated. The SRAMs are timed by their
typical-only Liberty view with the partition's 10% derate, so every figure
below that involves an SRAM is an estimate.

The databases were ``build/bsc`` and ``build/bsc_chain`` as rebuilt on
2026-12-25 between 08:42 and 08:48 from the working tree at commit 2d58f1e,
with the partition's M5 strap pitch of 2.7 um that commit 3883e60 has since
taken in. The partition's own hold figures come from its whole sign-off run
of 07:46, which timed the partition's previous final.def, so the last two
columns compare two databases.

Results, from ``build/reports/flat_timing.txt`` (ps)::

    run          setup WNS      TNS  viol  hold WNS      TNS  viol    reset  inside hold  own hold
    func_slow          2.1      0.0     0      15.7      0.0     0    124.1         15.7      18.7
    func_fast        215.5      0.0     0       5.2      0.0     0    248.7          5.2       5.6
    shift_slow       127.0      0.0     0      15.7      0.0     0    127.0         15.7      18.7
    shift_fast       250.6      0.0     0       5.2      0.0     0    250.6          5.2       5.6

No run has a violating endpoint. The worst setup path in func at SS lies in
the top's divider (``u_solver.u_fit.u_divider.remainder_q[8]`` to
``saturate_q``, 2.1 ps), and the worst hold in every run lies inside a
partition. Of 268,369 nets, 335 drivers (0.12%) have no
parasitics, and none of them has a load. They are the unused CON and SN
outputs of adder cells.

The five worst setup paths through a partition's ports in func at SS all run
from a partition's ``u_layer.out_data`` register to the top's
``u_combiner.pair_q`` registers (18.2 to 30.0 ps). The worst hold paths that
cross the boundary are the scan inputs into the first flop of a partition's
chain (26.3 ps at FF). The worst hold inside a partition is 5.2 ps at FF, 0.4
ps under the partition's own sign-off figure of 5.6 ps, and 15.7 ps at SS
against 18.7 ps. The reset pins' worst bound is the path from ``rst_n`` to
``fft_ready`` under the 0.9 ns bound (124.1 ps at SS).

``make flat-timing-bad`` runs the same script at SS on a top netlist without
``u_chain5`` and with a 950 ps setup uncertainty and a false path to a pin
that does not exist. It failed as expected::

    FAIL func_slow: 7 partitions linked, not 8
    FAIL func_slow: constraints: [WARNING STA-0363] pin 'u_nowhere/D' not found.
    FAIL func_slow: setup WNS -920.9 ps, 107412 violating endpoints

Not checked here: the typical corner, recovery and removal apart from the
reset bound, and the port budgets against the flat mean arrival. The top's
constraints refer the port budgets to the mean arrival over every register of
the flat design, partitions included, where the sign-off run of the top uses
the top's own registers only. The figures have to be made again once the
layouts are rebuilt and the partition has a sign-off run on the same DEF.
