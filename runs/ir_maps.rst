Static IR maps of both workloads at both levels
===============================================

These maps are for the hand-off. They give the static drop of both rails for
the sustained workload and the power virus, at the partition and at the top,
with each cell drawing its power from the routed power run of that workload
(see the run record "Power of the routed block"). That run now takes the
activity of every pin from a gate-level simulation of the routed netlists.
Every map is within the specification's limit at virus power. The sign-off judges IR at each level, so these figures are
reported and not failed.

What was run
------------

``make ir-maps`` in the working tree at commit ``2d65372``, with the power
scripts not yet committed, on the partition's ``build/bsc_chain/final.odb``
(sha256 ``850a2f8dbd1f``) and the top's ``build/bsc/final.odb``
(``538ed5554f6d``), in which the partitions are blocks. Each run solves VDD
and VSS with ``analyze_power_grid``, a power per instance set with
``set_pdnsim_inst_power`` and a voltage file per rail.

- Partition. The map shows the copy that draws most in that workload
  (``u_chain2`` in both runs). It is fed over the whole of its own M6 supply pins, as the
  specification states: each of the 29 pin shapes of a net is tiled with
  square sources as wide as the shape (0.288 um), 7,830 sources a net, since
  a source only takes the grid nodes inside its square.
- Top. It is fed at the bump points on the M9 straps (4 points under each of
  30 VDD and 30 VSS bumps), written by ``flow/bumps.py`` from the final DEF
  into ``build/ir/sources.toml``. Each partition instance draws its own
  standard-cell power of that workload and its four SRAMs, through its M6
  pins as a block.
- SRAMs count 2.5 mW each, the specification's figure, in place of their
  typical view.
- The supply is 0.7 V.

The kit's RC script gives no resistance for M8 and M9, which stops the
analysis. We set them from the kit's extraction rules at each layer's
minimum width of 0.040 um, 8.447e-3 and 8.895e-3 kohm/um, which is 0.338 and
0.356 ohm per square. The technology LEF gives no resistance for any layer,
and the same rules give M6 and M7 within 1% of the RC script's values. The
sign-off takes 0.401 ohm per square on M7 to M9, about 15% more on M8 and M9.
Those layers only carry the top's current, so the top's figures below may be
slightly low against it.

Results
-------

Worst drop per rail (``build/ir/summary.txt``):

.. list-table::
   :header-rows: 1

   * - level
     - run
     - power (mW)
     - VDD (mV)
     - VDD (%)
     - VSS (mV)
     - VSS (%)
     - limit (%)
   * - partition
     - workload
     - 17.6
     - 1.80
     - 0.26
     - 1.75
     - 0.25
     - 0.4
   * - partition
     - virus
     - 19.9
     - 1.80
     - 0.26
     - 1.76
     - 0.25
     - 0.4
   * - top
     - workload
     - 156
     - 9.33
     - 1.33
     - 8.06
     - 1.15
     - 2.0
   * - top
     - virus
     - 180
     - 11.61
     - 1.66
     - 10.73
     - 1.53
     - 2.0

The power column is the tool's own total, to three figures. The average drop is far lower, 0.11 mV (virus) in the
partition and 3.1 mV on VDD at the top. In the partition the worst drop of
both runs sits at two clock tree leaf buffers (``clkbuf_leaf_22_clk`` at 59.1,
129.9 um on VDD and ``clkbuf_leaf_85_clk`` at 60.6, 85.9 um on VSS), because
the clock trees draw the same power in both runs and the data logic now draws
little. At the top the worst drops are on the spine's upper edge, at leaf
buffers of the top's clock tree (``clkbuf_leaf_42_clk`` at 404.1, 193.9 um in
the virus). Added up, the two levels give 0.26% + 1.66% = 1.92% on VDD at
virus power, under the 2.4% that 3% at 1.25 times the virus power leaves.

The maps are ``build/ir/{workload_s4,virus_s4}_{chain,top}_{vdd,vss}.png``:
the worst drop of any pin in each pixel of 1.08 um (the partition's drawn six
times over), from blue at no drop through green and yellow to red at the
worst drop of that map. Grey marks pixels without a pin. The voltage of each
pin is in the CSV files beside them.

Against the previous maps, which took propagated activity and fed the
partition at points every 10.8 um along its pins (virus, worst of both
rails):

.. list-table::
   :header-rows: 1

   * - level
     - previous (%)
     - now (%)
     - limit (%)
   * - partition
     - 1.82
     - 0.26
     - 0.4
   * - top
     - 2.66
     - 1.66
     - 2.0

Most of the change is the activity. With the earlier powers the whole-pin feed
alone took the partition's virus drop from 1.82% to 1.37%.

What is an estimate or unchecked
--------------------------------

- The powers come from 2,048 cycles at the start of symbol 4 in each
  workload (see the run record "Power of the routed block"), with one seed.
- The SRAM model is typical only, and SRAMs count their budget of 2.5 mW
  rather than a current of their own.
- The tool reports one voltage per partition instance at the top. How it
  spreads the partition's current over its M6 pins was not checked.
- The partition map is fed at ideal sources over its pins, so the drop of the
  top's grid down to them is left out of it. The sum of the two levels above
  is therefore an estimate.
- The power runs predate the last edit of ``tb/bsc_tb.sv`` in the working
  tree, so the next ``make ir-maps`` repeats the gate-level runs first.
- The maps were made with the power logs held as they stood
  (``make -o`` on both), while the testbench was being changed under them.

Checks of the run
-----------------

``make ir-maps-bad`` shows the run stopping on a missing database, on a
missing power run and on a missing IR result:

.. code-block:: text

   ir: /work/main/build/ir/bad/none/final.odb is missing, finish the layout of both levels first
   ir: build/ir/bad/none/virus_s4_instances.txt: no instance powers, so the power run is missing
   ir: workload_s4_chain.json: no result, so the IR run is missing
   ir-maps-bad: the IR maps failed on each bad input as expected

Each map also stops where the voltage file and the tool's report disagree on
the worst drop by more than 1%.
