Layout report of both levels
============================

``make layout-report`` read the floorplan, placement and final databases of
``build/bsc_chain`` and ``build/bsc`` as built from commit 2d65372 (the
partition's M5 straps at 2.7 um, the register file's counter fix), the
layouts of both levels' whole sign-off runs. The clock figures come from the final database with its
final SPEF and the func constraints of each level, one session for each level
and corner. The top times each partition by its slow or fast Liberty view.

Utilization counts the cells without taps, fill and decap, plus the macros
(the SRAMs in the partition, the eight partitions at the top), over the core:

.. list-table::
   :header-rows: 1

   * - level
     - floorplan
     - placement
     - final
   * - ``bsc_chain``
     - 56.9%
     - 58.4%
     - 62.3%
   * - ``bsc``
     - 76.3%
     - 76.6%
     - 76.9%

The partition starts at 56.9% against the specification's 53%. The core is
sized for 53% from the synthesized netlist, and the scan flops swapped in at
the same stage are larger, which most likely accounts for the difference.
That was not measured separately. At the top, the partitions make up 104,819 of the 144,010 um2
core, and the spine's own cells 5,091 to 5,994 um2.

Clock latency is the late arrival of the rising edge at each sink, and skew
is the spread of that latency without common-path credit (ps):

.. list-table::
   :header-rows: 1

   * - level, corner, clock
     - sinks
     - min
     - max
     - mean
     - skew
     - worst clock-pin slew
   * - ``bsc_chain`` SS clk
     - 6,534 registers
     - 210.8
     - 226.0
     - 220.4
     - 15.2
     - 50.7
   * - ``bsc_chain`` FF clk
     - 6,534 registers
     - 122.0
     - 131.9
     - 127.3
     - 9.9
     - 29.6
   * - ``bsc`` SS clk
     - 6,415 registers
     - 342.6
     - 550.4
     - 543.6
     - 207.8
     - 58.9
   * - ``bsc`` SS clk
     - 8 partition pins
     - 342.6
     - 351.4
     - 346.8
     - 8.8
     - 44.5
   * - ``bsc`` SS reg_clk
     - 1,290 registers
     - 295.8
     - 309.4
     - 302.7
     - 13.6
     - 58.7
   * - ``bsc`` FF clk
     - 6,415 registers
     - 207.3
     - 336.9
     - 329.7
     - 129.6
     - 34.9
   * - ``bsc`` FF clk
     - 8 partition pins
     - 207.3
     - 213.8
     - 210.9
     - 6.5
     - 27.2
   * - ``bsc`` FF reg_clk
     - 1,290 registers
     - 171.2
     - 179.9
     - 175.9
     - 8.7
     - 33.6

The top delivers the partition clock pins early, so a partition's registers
see the pin's latency plus the partition's own insertion delay. At SS that is
346.8 + 220.4 = 567.1 ps against 543.6 ps at the top's registers (23.5 ps
late), and at FF 210.9 + 127.3 = 338.3 ps against 329.7 ps (8.6 ps late).
Flat timing, which sees both, meets setup and hold with these offsets.

The top's clk registers spread over 208 ps at SS because some of them sit as
early as the partition pins (342.6 ps). Which registers these are was not
looked into here, and the spread is not checked against any limit.

No constraint file sets ``set_max_transition -clock_path``, so the clock-pin
slews above are information only. The worst is 58.9 ps, at the top's clk
registers at SS.

``make layout-report-bad`` gives the partition a SPEF cut off after its header
and adds a constraint file with a clock-path slew limit. It failed as
expected, with the partition's clock sessions ending on the SPEF's syntax
error and with::

    FAIL the constraints set a clock-path slew limit, which this report does not check

Not checked: the typical corner, latency at the SRAM clock pins against the
registers beyond the table in ``build/reports/layout_report.txt``, and the
shift mode.
