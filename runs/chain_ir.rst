Partition IR drop: denser M5 straps
===================================

The partition's whole sign-off failed its IR check at virus power, against
the specification's partition share of 0.4%::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.75229 % (at most 0.4), 5.27 mV at clkbuf_leaf_26_clk (60.21, 87.75)
            fail drop/VSS: 0.579 % (at most 0.4), 4.05 mV at clkbuf_leaf_26_clk (60.21, 87.48)

The power run also counted each SRAM at 5.6 mW, because the limits add
2.5 mW to every instance and the kit's Liberty view still carried 3.1 mW of
internal and leakage power. Sign-off now reads the SRAM through a run-time
copy without either (``flow/power/sram_power_view.py``, made by the
Makefile), so each SRAM draws exactly 2.5 mW (review finding R13). On the old
grid that alone changed nothing at the hot spot, which sits in the logic:
power fell from 30.0 to 17.6 mW and the drop stayed at 0.752% and 0.579%.

Diagnosis
---------

The segment currents around the worst cell show where the voltage goes. The
M2 rails (18 nm wide, like the cells' own M1 rails) carry up to 30 uA over
2.7 um to the nearest M5 strap, and each rail reaches M5 through a stack of
single V2, V3 and V4 cuts, about 46 ohm in series. The M5 strap then carries
up to 100 uA to the next M6 pin::

    M2 56.952 87.750 -> M3 57.084 87.750   57.5 uA   (V2, one cut)
    M5 57.084 88.830 -> M5 57.084 89.370   87.3 uA
    M5 57.084 89.370 -> M6 56.880 89.457  107.2 uA

So the drop is set by how far the rails run between straps and by how many
stacks share the current, both of which the M5 pitch decides. The M6 pitch
matters much less, since the M6 straps are the partition's pins.

A quick grid study on the clock-tree database (our own analysis with the same
layer resistances, fed over the M6 pins, SRAMs at 2.5 mW) gave:

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - M6 pitch
     - VDD drop
     - VSS drop
   * - 5.4 um
     - 5.4 um
     - 0.95%
     - 0.69%
   * - 2.7 um
     - 5.4 um
     - 0.27%
     - 0.24%
   * - 1.8 um
     - 5.4 um
     - 0.20%
     - 0.22%
   * - 2.7 um
     - 2.7 um
     - 0.25%
     - 0.22%

Fix
---

The M5 pitch is halved to 2.7 um over the whole core, SRAMs included, which
costs about 15% of the M5 tracks. The global router's report had M5 at 19.6%
usage, so the straps fit without congestion. The denser pitch is the step
that gives most for the tracks it takes: 1.8 um saves little more on VSS.

Result
------

``signoff run signoff/bsc_chain.toml --only power,ir,slack,routing,grid,drc,lvs,placement``
on the rebuilt layout:

.. list-table::
   :header-rows: 1

   * - figure
     - before (M5 at 5.4 um)
     - after (M5 at 2.7 um)
   * - IR drop VDD
     - 0.752%
     - 0.203% (clkbuf_leaf_22_clk)
   * - IR drop VSS
     - 0.579%
     - 0.217% (clkbuf_leaf_85_clk)
   * - power at virus
     - 30.0 mW (SRAMs at 5.6 mW)
     - 17.3 mW (SRAMs at 2.5 mW)
   * - setup slack, SS
     - +35.0 ps
     - +35.4 ps
   * - hold slack, FF
     - +5.6 ps
     - +5.0 ps
   * - signal wire length
     - 169,020 um
     - 166,370 um

Routing, grid, DRC, LVS and placement pass on the new layout. The drop is
the sign-off command's static figure at its own virus power (a zero-delay
gate-level run), which leaves glitch power out.
