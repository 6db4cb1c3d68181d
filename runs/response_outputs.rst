Response outputs between responses
==================================

The bench of commit a082a81 checks ``uop_hit``, ``uop_count``, ``uop_busy``
and ``uop_data`` in every judged cycle with ``uop_valid`` low, where the
Interface document ("Ports of uoc_top") requires them to be zero. Judging
starts at the eighth cycle of the first core reset. The RTL is that of
commit d32ae77, unchanged.

The fault
---------

``rtl/uoc_return.sv`` with its output register resetting ``uop_busy`` to 1
(``tests/faults/uop_busy_reset.patch``):

- With the bench of commit d32ae77, ``signoff run signoff/uoc_top.toml --only
  design,bench`` passed all twelve runs on this RTL (16 of 16 items).
- With the bench of commit a082a81, sign-off's ``faults`` check of
  ``uoc_top`` (``--only faults``) passed: the clean copy passed every run,
  and the fault failed all twelve, each from cycle 8, in the first reset::

    run                                                  errors
    workload                                                 82
    build,build_gap,three_branches,expand_runs             4,688
    snoop_back_to_back,stale_group                         2,030
    remap_2mb,fill_drop,fill_pair                          4,165
    shared_set_evict,page_cross,fill_gaps                  1,423
    flush_sweep,fill_rows,flush_wait                         951
    fill_collide,same_line,kept_line,busy_miss             2,368
    repeat_miss,hot_rebuild                                  675
    reset_core,fill_line,fill_paths,reset_read             3,351
    reset_apb,replacement,fill_sweep                      25,017
    registers,split_rest,instruction_edge,region_edge      5,664
    random                                                    77

    BENCH FAIL: uop_valid low with uop_hit 0, uop_busy 1, uop_count 0000 and uop_data     zero (82 errors)

- The unchanged RTL passed all twelve runs with the new check
  (``--only design,bench``, 16 of 16 items).

The same register reset to ``uop_hit`` 1, or to ``uop_count`` 1, was built
by hand in a scratch copy and run with the ``workload`` and
``reset_core,fill_line,fill_paths,reset_read`` runs only. Both failed both
runs from cycle 8, with 82 and 3,351 errors. Neither is a sign-off fault.

The message pads the word ``zero`` with spaces, since the simulator widens the
shorter text of the conditional; the check is not affected.

Release run of commit a082a81
-----------------------------

One fresh clone of commit a082a81 with an empty build folder ran
``make signoff-all SIGNOFF_ARGS=--release`` once, then ``make handoff`` and
``make handoff-938``. The call took 209 minutes, against 87 at commit 21408dd.
The tops' new ``faults`` check takes about 25 minutes each, the probes above
and a ``faults`` run of ``uoc_top`` shared the machine with its first hour, and
the tops' mutants and DRC checks took more than twice as long as in that run.

The layouts equal those of the release run of commit 21408dd: every figure in
the table below equals that run's at the precision given, and the record
check passed at all four configurations without ``--record``.

``uoc_bank``::

    PASS  slack        36 of 36 items passed, 492 s
    PASS  bench        15 of 15 items passed, 1573 s
    PASS  gatesim      24 of 24 items passed, 1922 s
    PASS  coverage     3 of 3 items passed, 1637 s
    PASS  mutants      2 of 2 items passed, 2022 s
    PASS  faults       2 of 2 items passed, 1719 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS uoc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``uoc_top``::

    PASS  slack        36 of 36 items passed, 1170 s
    PASS  bench        16 of 16 items passed, 1994 s
    PASS  gatesim      24 of 24 items passed, 2417 s
    PASS  coverage     3 of 3 items passed, 2265 s
    PASS  mutants      2 of 2 items passed, 3736 s
    PASS  faults       1 of 1 items passed, 1514 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS uoc_top: 31 passed; not applicable: frozen, antenna, rebuilt

``uoc_bank_938``::

    PASS  slack        36 of 36 items passed, 131 s
    PASS  bench        15 of 15 items passed, 1974 s
    PASS  gatesim      24 of 24 items passed, 2041 s
    PASS  coverage     3 of 3 items passed, 1938 s
    PASS  mutants      2 of 2 items passed, 2108 s
    PASS  faults       2 of 2 items passed, 1524 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS uoc_bank_938: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``uoc_top_938``::

    PASS  slack        36 of 36 items passed, 554 s
    PASS  bench        16 of 16 items passed, 2393 s
    PASS  gatesim      24 of 24 items passed, 2747 s
    PASS  coverage     3 of 3 items passed, 2425 s
    PASS  mutants      2 of 2 items passed, 3724 s
    PASS  faults       1 of 1 items passed, 1507 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS uoc_top_938: 31 passed; not applicable: frozen, antenna, rebuilt

Every other check of the four configurations (clocks, IR drop, power, DRC,
LVS and the rest) passed as well. The tops now count 31 checks, since their
``faults`` check has an entry. The gate-level runs, from three random starts
and from all ones on the synthesized and the final netlists, pass the new
check at both levels of both grades.

=======================  ==========  ==========  ==============  ==============
Figure                   uoc_bank    uoc_top     uoc_bank_938    uoc_top_938
=======================  ==========  ==========  ==============  ==============
setup slack at SS        +40.1 ps    +22.2 ps    +42.7 ps        +56.2 ps
hold slack at FF         +9.7 ps     +10.0 ps    +10.1 ps        +10.2 ps
IR drop                  0.39%       1.22%       0.45%           1.44%
power (leakage)          15.67       77.39       18.39           90.90
                         (0.78) mW   (1.30) mW   (0.79) mW       (1.36) mW
line / branch coverage   99.3 /      99.8 /      99.3 /          99.8 /
                         99.0%       99.2%       99.0%           99.2%
mutants, all / control   30 of 30 /  29 of 30 /  30 of 30 /      29 of 30 /
                         20 of 20    20 of 20    20 of 20        20 of 20
=======================  ==========  ==========  ==============  ==============

The surviving mutant of both tops is ``u_bank2.u_data.u_output_gate.en``
stuck at 1. It opens the clock gate of a bank's response count and data
registers in every cycle. Those registers load ``show_any & ...``, where
``show_any`` is ``expand_hit & !reset``, so outside a hit they load zeros.
The unmutated gate opens on a hit and in the cycle after it, so it also
leaves zeros in them after every hit, and from the first reset on the two
hold the same values in every cycle. Only the registers' state before the
first reset differs, which no run may judge. Its equivalence proof did not
end within sign-off's limit, so it counts as a survivor, within the bar of 26
of 30. This argument is reasoning; no proof of it was run here. The release
run of commit 21408dd reported 30 of 30 at the tops; why this run's draw
holds this mutant was not examined.

The project's checks passed in both grades with the figures of the release
run of commit 21408dd: flat setup +7.03 ps and hold +10.02 ps at 800 MHz
(insertion 458.15 ps, skew 43.40 ps), flat setup +17.80 ps and hold
+10.07 ps at 937.5 MHz (460.60 ps, 39.75 ps), SLVT 0% at 800 MHz and 4.7% and
16.1% at 937.5 MHz, scan shift through every chain, the reset check from X
and from ones, 575 and 925 spares, the refused damaged copies, and 1,397
equal signal pins.

Hand-off
--------

``make handoff`` wrote 30 files and ``make handoff-938`` 32, each with a
manifest from the clean tree of commit a082a81, kept in
``runs/manifests/release_1_2_handoff_a082a81.txt`` and
``runs/manifests/release_2_1_handoff_a082a81.txt``. Against the manifests of
commit 21408dd:

- At 800 MHz, 26 of the 30 hashes are equal. The two GDS files differ at equal
  size, and the two SPEF files differ by two bytes in their date line.
- At 937.5 MHz, 26 of the 32 hashes are equal. The GDS and SPEF files differ
  as at 800 MHz. The bank's two slow-corner constraint files
  (``uoc_bank.func.slow.sdc``, ``uoc_bank.shift.slow.sdc``) differ at equal
  size. Written again from the same build, all four of the bank's
  constraint files came out byte for byte the same as the hand-off's. The
  files of commit 21408dd are not on this machine, so the changed lines were
  not found.

Not run
-------

DRC ran on the windows that sign-off samples. No equivalence proof of the
tops' surviving mutant was run beyond sign-off's own. The
``uop_hit`` and ``uop_count`` variants ran two runs each, at RTL only.
