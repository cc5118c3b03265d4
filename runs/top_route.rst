The top to GDS
==============

``make finish-top`` took ``bsc`` through its clock trees, routing, fill and
the GDS merge with the partitions' GDS in about two minutes on 4 threads.

Clock trees
-----------

The tree builder reads each partition's insertion delay from the
``max_clock_tree_path`` arcs of its timing view and balances the partition
clock pin plus that delay against the spine's registers. At SS the spine's
registers sit at a mean of 506 ps and the partition pins at 289 to 342 ps,
183 to 200 ps early, against 171 to 209 ps in the views; at FF the pins are
107 to 125 ps early against 108 to 134 ps. The ``clk`` tree has 6,415 sinks
and 276 buffers, the ``reg_clk`` tree 1,290 sinks, 129 buffers, 272 ps of
insertion delay and 3.9 ps of skew. A ``set_clock_latency`` on the partition
pins was not used, because a pin with one is timed as ideal.

First run: the reset bound
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup, clk
     - SS setup, reset bound
     - hold SS / FF
   * - placement (ideal clocks)
     - +3.7
     - +125.8
     - -7.2 / -9.5
   * - clock tree, repaired
     - -86.9
     - -435.1
     - +9.9 / +5.8
   * - global route, repaired
     - -221.7
     - -520.4
     - +27.4 / +8.1
   * - final, extracted
     - -194.0
     - -318.2
     - +28.4 / +8.3

The reset pins' input delay referred to the mean register arrival, which put
about 510 ps of insertion delay inside the 0.9 ns bound on the asynchronous
inputs, and ``-ignore_clock_latency`` does not take a reference pin's latency
out. No layout could meet that bound, and the repair spent its effort on
about 930 reset paths and rebuilt shared logic, so the ``clk`` group swung
between -67 and -194 ps from run to run.

Fix: each reset pin now refers to its clock's source edge
(``set_input_delay -clock clk 0``), so the bound measures the wire from the
pin.

Second run
----------

::

    final slow: setup WNS -10.8 TNS -10.8, hold WNS 27.3 TNS 0.0 ps
    final slow: setup WNS by group (ps): clk -10.8, reg_clk 3172.6, asynchronous 808.5, path delay 193.8
    final fast: setup WNS 188.5 TNS 0.0, hold WNS 8.3 TNS 0.0 ps

One path misses: ``u_chain4/out_data[36]`` through the first adder level to
``u_combiner.pair_q[2][2][11]``, where hold repair put eight buffers (about
180 ps) behind the adder at SS, because the partition's fast clock-to-output
against the spine register's later clock leaves hold tight at FF. Routing had
no overflow (ten gcell edges over the 15% reserve, all with free tracks),
detailed routing and the final rule check found no marker, nothing is routed
on M8 or M9, and every one of the 129 spine rows is filled. The spine is 23.8%
used.

Open: the last setup miss is for an ECO on the routed database (hold buffers
sized down where FF hold has room); the whole sign-off of the top has not been
run.

Runs: ``make finish-top`` on 2026-12-25 (logs ``build/bsc/*.log``, paths in
``build/bsc/reports/final_paths.txt``).
