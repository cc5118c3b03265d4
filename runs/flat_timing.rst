Flat timing across the hierarchy
================================

``make flat-timing`` timed ``bsc`` flat, with the routed netlist and SPEF of
the top and one copy of the partition's SPEF read under each of the eight
``u_chain`` instances. It ran one session for each mode (func, shift) and
corner (SS, FF), with clocks propagated. The SRAMs are timed by their
typical-only Liberty view with the partition's 10% derate, so every figure
below that involves an SRAM is an estimate.

The databases were ``build/bsc`` and ``build/bsc_chain`` as rebuilt on
2026-12-25 from commit 2d65372 (the partition's M5 straps at 2.7 um and the
register file's counter fix), the same layouts that the whole sign-off runs
of both levels read. The partition's own hold figures come from its whole
sign-off run on the same DEF.

Results, from ``build/reports/flat_timing.txt`` (ps)::

    run          setup WNS      TNS  viol  hold WNS      TNS  viol    reset  inside hold  own hold
    func_slow         11.4      0.0     0      15.7      0.0     0    160.8         15.7      14.9
    func_fast        206.6      0.0     0       5.2      0.0     0    273.3          5.2       5.0
    shift_slow       163.5      0.0     0      15.7      0.0     0    163.5         15.7      14.9
    shift_fast       275.3      0.0     0       5.2      0.0     0    275.3          5.2       5.0

No run has a violating endpoint. The worst setup path in func at SS lies in
the top's divider (``u_solver.u_fit.u_divider.remainder_q[8]`` to
``saturate_q``, 11.4 ps), and the worst hold in every run lies inside a
partition. Of 268,048 nets, 350 drivers (0.13%) have no parasitics, and none
of them has a load. They are the unused CON and SN outputs of adder cells.

The five worst setup paths through a partition's ports in func at SS all run
from a partition's ``u_layer.out_data`` register to the top's
``u_combiner.pair_q`` registers (15.1 to 28.4 ps). The worst hold paths that
cross the boundary are the scan inputs into the first flop of a partition's
chain (62.8 ps at SS). The worst hold inside a partition is 5.2 ps at FF,
0.2 ps over the partition's own sign-off figure of 5.0 ps, so the
partition's hold holds up when it is timed in place. The reset pins' worst
bound is the path from ``rst_n`` to ``fft_ready`` under the 0.9 ns bound
(160.8 ps at SS).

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
the top's own registers only.
