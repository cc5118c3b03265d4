Layout report of both levels
============================

``make layout-report`` read the floorplan, placement and final databases of
``build/bsc_chain`` and ``build/bsc`` (the builds of 2026-12-25, 08:42 to
08:48, from the working tree at commit 2d58f1e with the partition's M5 strap
pitch of 2.7 um). The clock figures come from the final database with its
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
     - 76.5%
     - 77.0%

The partition starts at 56.9% against the specification's 53%. The core is
sized for 53% from the synthesized netlist, and the scan flops swapped in at
the same stage are larger, which most likely accounts for the difference.
That was not measured separately. At the top, the partitions make up 104,819 of the 144,010 um2
core, and the spine's own cells 5,084 to 6,002 um2.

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
     - 297.9
     - 519.0
     - 508.3
     - 221.1
     - 56.2
   * - ``bsc`` SS clk
     - 8 partition pins
     - 297.9
     - 305.6
     - 301.1
     - 7.7
     - 49.5
   * - ``bsc`` SS reg_clk
     - 1,290 registers
     - 249.3
     - 265.3
     - 256.3
     - 16.0
     - 51.9
   * - ``bsc`` FF clk
     - 6,415 registers
     - 186.7
     - 321.2
     - 311.7
     - 134.5
     - 36.4
   * - ``bsc`` FF clk
     - 8 partition pins
     - 186.7
     - 200.2
     - 194.2
     - 13.4
     - 26.3
   * - ``bsc`` FF reg_clk
     - 1,290 registers
     - 153.5
     - 164.4
     - 157.8
     - 10.8
     - 31.4

The top delivers the partition clock pins early, so a partition's registers
see the pin's latency plus the partition's own insertion delay. At SS that is
301.1 + 220.4 = 521.5 ps against 508.3 ps at the top's registers (13.2 ps
late), and at FF 194.2 + 127.3 = 321.5 ps against 311.7 ps (9.8 ps late).

The top's clk registers spread over 221 ps at SS because some of them sit as
early as the partition pins (297.9 ps). Which registers these are was not
looked into here, and the spread is not checked against any limit.

No constraint file sets ``set_max_transition -clock_path``, so the clock-pin
slews above are information only. The worst is 56.2 ps, at the top's clk
registers at SS.

``make layout-report-bad`` gives the partition a SPEF cut off after its header
and adds a constraint file with a clock-path slew limit. It failed as
expected, with the partition's clock sessions ending on the SPEF's syntax
error and with::

    FAIL the constraints set a clock-path slew limit, which this report does not check

Not checked: the typical corner, latency at the SRAM clock pins against the
registers beyond the table in ``build/reports/layout_report.txt``, and the
shift mode.
