The top's first whole sign-off
==============================

``signoff run signoff/bsc.toml`` ran whole on the routed top after the ECO
stage, with the partition's views from its routed database.

From the run's printed summary::

    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed

The crossings check first failed on 2,892 unlisted crossings; the
``[[crossing]]`` entries now name the handshake flags into synchronizers, the
held command, reply and status words, and the two resets, whose asynchronous
assertion through each synchronizer's output is listed with its reason and
printed as not verified.

The IR figure does not stand yet. The IR solver reported::

    Total power      : 1.88e-02 W
    Worstcase IR drop: 8.26e-03 V
    Percentage drop  : 1.18 %

but the power report lists each ``u_chain`` instance at 0 mW, so only the
spine's own cells drew current. The partitions' power (their own run's
figure) has to come into the top's run before the top's share of 2.0% can be
judged. The top's timing is by the partitions' Liberty views as given, not
flat; no flat run was made.

Mutants, DRC and the levels check were still running when this record was
written; the levels check cannot pass while the partition's run is open.

Runs: ``signoff run signoff/bsc.toml --out build/signoff/bsc -j 4`` on
2026-12-25, log ``build/signoff_top_whole.log``.

Second whole sign-off, with the partitions' power
=================================================

After the partition's grid change and the register file's counter fix the
top was rebuilt on the new partition views, and both levels ran whole one
after the other (``make signoff-top SIGNOFF_FLAGS=--record``, which runs the
partition first). The partition's run on the same GDS now supplies its power
to the top: each ``u_chain`` instance draws the partition's own 17.29 mW in
the top's IR run, so the top's figure covers the whole block (156.97 mW with
the spine's own cells)::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD: 1.421 % (at most 2), 9.95 mV at clkbuf_leaf_42_clk (404.082, 193.86)
          drop/VSS: 1.4501 % (at most 2), 10.2 mV at u_chain5 (505.722, 79.273)
    PASS  mutants      2 of 2 items passed
          all: 93.333 % (at least 85), 28 of 30 caught
          control: 85 % (at least 70), 17 of 20 caught
    PASS  drc          3 of 3 items passed
    OPEN  levels       0 of 1 items passed
          bsc_chain: build/signoff/bsc_chain/report.json says OPEN

The top's own 28 checks pass: setup +14.1 ps at SS, hold +6.7 ps at FF,
coverage 98.9% of lines and 98.5% of branches, and the port skew 9.0 ps. The
levels check was open only because the partition's run still failed one
gate-level run. That run drove the testbench's own partition from class code
through the virtual interface, and in gate-level simulation those writes did
not always reach the gates ahead of the netlist's input registers. Moving the
drive to module variables on the falling edge made every gate-level run of
the partition pass, with no check changed (a bench and gate-level run of that
change: ``signoff run signoff/bsc_chain.toml --only bench,gatesim``).

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - top IR drop VDD / VSS
     - 1.18% / not stated (partitions at 0 mW)
     - 1.42% / 1.45%
   * - top power in the IR run
     - 18.8 mW
     - 157.0 mW
   * - top setup slack at SS
     - +12.0 ps
     - +14.1 ps
   * - top hold slack at FF
     - +7.1 ps
     - +6.7 ps
   * - levels
     - not run to the end
     - open (partition OPEN)

Runs: ``make signoff-top SIGNOFF_FLAGS=--record`` on 2026-12-25, logs
``build/signoff_top_s3.log``; the last whole runs of both levels are in
*Release run from a clean checkout*.
