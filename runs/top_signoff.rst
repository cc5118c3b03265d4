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
