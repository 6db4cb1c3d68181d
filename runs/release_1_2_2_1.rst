Releases 1.2 and 2.1: release run
=================================

One fresh clone of commit 21408dd with an empty build folder ran
``make signoff-all SIGNOFF_ARGS=--release`` once, then ``make handoff`` and
``make handoff-938``. The call built both levels of the 800 MHz grade and then
of the 937.5 MHz grade on the flow's eight threads (18 minutes), signed off the
two grades side by side with seven threads a run, bank before top (60 minutes
for the banks and the tops), ran the project's checks of each grade (8
minutes), and compared the two tops' pins. It took 87 minutes, and the two
hand-off sets 11 more. Before it, ``make ci`` passed 12 of 12 steps on the same commit in a
fresh clone with an empty ``HOME`` (14 minutes).

The layouts equal those that the trials of commit 4b89ba5 gave on the same
sources: every ECO stage ended with the same slacks (800 MHz bank +37.8 ps and
top +21.0 ps setup, 937.5 MHz bank +10.3 ps and top +34.9 ps, hold +10.0 to
+10.1 ps), and sign-off's record check found every figure within 2% of the
rows that ``--record`` had written from those trials.

Sign-off
--------

``uoc_bank``::

    PASS  slack        36 of 36 items passed, 76 s
    PASS  clocks       10 of 10 items passed, 385 s
    PASS  ir           2 of 2 items passed, 891 s
    PASS  power        3 of 3 items passed, 806 s
    PASS  drc          3 of 3 items passed, 933 s
    PASS  lvs          7 of 7 items passed, 102 s
    PASS  bench        15 of 15 items passed, 896 s
    PASS  mutants      2 of 2 items passed, 1115 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS uoc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``uoc_top``::

    PASS  slack        36 of 36 items passed, 185 s
    PASS  clocks       16 of 16 items passed, 747 s
    PASS  ir           2 of 2 items passed, 928 s
    PASS  power        4 of 4 items passed, 693 s
    PASS  drc          3 of 3 items passed, 1687 s
    PASS  lvs          7 of 7 items passed, 287 s
    PASS  bench        16 of 16 items passed, 660 s
    PASS  mutants      2 of 2 items passed, 1574 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS uoc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``uoc_bank_938``::

    PASS  slack        36 of 36 items passed, 61 s
    PASS  clocks       10 of 10 items passed, 201 s
    PASS  ir           2 of 2 items passed, 1024 s
    PASS  power        3 of 3 items passed, 955 s
    PASS  drc          3 of 3 items passed, 1034 s
    PASS  lvs          7 of 7 items passed, 107 s
    PASS  bench        15 of 15 items passed, 636 s
    PASS  mutants      2 of 2 items passed, 1065 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS uoc_bank_938: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``uoc_top_938``::

    PASS  slack        36 of 36 items passed, 180 s
    PASS  clocks       16 of 16 items passed, 746 s
    PASS  ir           2 of 2 items passed, 1257 s
    PASS  power        4 of 4 items passed, 1106 s
    PASS  drc          3 of 3 items passed, 1802 s
    PASS  lvs          7 of 7 items passed, 300 s
    PASS  bench        16 of 16 items passed, 1057 s
    PASS  mutants      2 of 2 items passed, 1625 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS uoc_top_938: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks
--------------------

Both grades passed every check of ``make checks`` and ``make GRADE=938
grade-checks``::

    flat_timing:   setup slack     7.03 ps          (800 MHz, SS)
    flat_timing:   hold slack     10.02 ps          (800 MHz, FF)
    flat_timing:   setup slack    17.80 ps          (937.5 MHz, SS)
    flat_timing:   hold slack     10.07 ps          (937.5 MHz, FF)
    vt_mix: PASS, SL is 0.0% of the instances (at most 35.0%)     (800 MHz, both levels)
    vt_mix: PASS, SL is 16.1% of the instances (at most 35.0%)    (937.5 MHz top)
    scan_shift: PASS (uoc_top, 32 chains)                         (both grades)
    reset_x: PASS from ones                                       (both grades)
    spares: PASS uoc_bank, 575 spares in 23 clusters, 2.77% of 20748 logic cells, 23 flops on chains of at most 488, reach within 33.5 um
    spares: PASS uoc_top, 925 spares in 37 clusters, 3.30% of 28000 logic cells, 37 flops on chains of at most 397, reach within 35.1 um
    check-spares-case: the layout without spares was refused, as it must be
    eco-eq-case: uoc_top refused, as it must be                   (both grades, both levels)
    check-pins-case: refused, as it must be
    pins: PASS, 1397 signal pins and the size 411.588 x 269.19 equal to build/uoc_top/uoc_top.lef

Every netlist of both grades held 0 cells outside the approved list, and the
floorplan and scan targets passed at both levels of both grades.

Hand-off
--------

``make handoff`` wrote 30 files and ``make handoff-938`` 32 (the same files
and the two spare lists), each with a manifest from the clean tree of commit
21408dd, and every constraint file loaded with its netlist, Liberty and SPEF.
The manifests are kept in ``runs/manifests/release_1_2_handoff.txt`` and
``runs/manifests/release_2_1_handoff.txt``.

Not run
-------

DRC ran on the windows that sign-off samples. The figures of SRAM paths, power
and IR drop rest on typical-only SRAM views and the specified SRAM power. No
check of release 1.0's layouts was run, since the tree no longer builds them.
