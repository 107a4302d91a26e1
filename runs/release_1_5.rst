Release 1.5
===========

Release 1.5 is the third metal-only revision, made on the release 1.4 layout. It resets the flops
that decide a connection memory write at a CLK edge, brings quarter-load power back to the figure
listed for that miss, and times the shift hold of the spare flops that the revisions clock. ``ID``
reads 0x7513. runs/eco_request_reset.rst has the faults, the tests, the power split and the layout
runs that led to the plan.

The run
-------

The release 1.2, 1.3 and 1.4 layouts were not rebuilt: the build folder of the release 1.4 run
(commit b8ccf72) held them, and the stages that the new flow scripts touch (the release 1.3 and 1.4
patch layouts, after ``flow/eco/apply_patch.tcl`` changed) ran again and gave the same outputs by
content hash, so their finishing stages did not run. Release 1.5 was built on them by ``make
eco3-final``, then signed off and checked:

=================================================  ==========  ===========  ===========================
Part                                               Commit      Time (UTC)   Verdict
=================================================  ==========  ===========  ===========================
``signoff run signoff/brookite_eco3.toml -j 4``    4f13e61     04:41-04:46  stopped: the frozen table
``--record``                                                                named the wrong spare flop
``signoff run signoff/brookite_eco3.toml -j 4``    a3a4d78     04:46-05:29  brookite_eco3 OPEN
``--record``
``make own-checks-eco3``, in two parts             19adada     04:59-05:29  every check passes but the
                                                                            quarter_spread ratio
=================================================  ==========  ===========  ===========================

The first part was stopped after its frozen item failed: the layout put the request reset flop in
cluster c27, and the configuration named a flop of cluster c30 from an earlier plan. The layout
itself did not change between the two runs. The own checks ran beside the sign-off, the second part
once its parasitics and IR results were written. The verdict line::

    SIGNOFF OPEN brookite_eco3 (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

``electrical`` is open on the 35 tristate pad pins at 10.25 pF, as in every release, and listed in
``signoff/pending``. The record item wrote 20 figures to ``runs/signoff.csv``.

Sign-off excerpts
-----------------

::

    PASS  frozen       12 of 12 items passed, 226 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  slack        60 of 60 items passed, 575 s
    PASS  lvs          24 of 24 items passed, 1128 s
    PASS  drc          3 of 3 items passed, 2069 s
    PASS  gatesim      24 of 24 items passed, 2295 s
    PASS  mutants      2 of 2 items passed, 2577 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... synth_cells=14733 ... wire_length_um=2.3345e+06 power_mw=24.016 period_ns=10
             setup_slack_ns=0.31482 hold_slack_ns=0.086532 ...

The four frozen exceptions are the spare flops whose clock pins move (the applied toggle's two
synchronizer stages and ``armed``) or join a tree (the request reset flop). The worst hold moved
from +0.101 ns in release 1.4 to +0.087 ns.

Own checks
----------

::

    mask_diff: PASS no base or top layer changed
    rerouted_nets: 25094 nets, 26 new, 0 gone, 125 with changed wiring: 119 ECO nets, 6 others
    tolerance: 24 passed, 0 failed
    register timing: PASS over 12 runs: 3 busy falls, 3 STREAMS_ACTIVE clears (worst 19.385 ns after the C16I edge), 522 reads taken 30.103 to 40.000 ns after edge 7, 2 BIST_RESULT reads while busy
    eco3 mutants: 9 of 9 killed
    sram pins: PASS, 7603 connection and 953 data bank control pin changes, 52 control pin registers at their reset value after power-up, 20 resets (2 in a write cycle, 5 skewed with 2041 words written), 81920 words checked
    request_reset: PASS 157 flops in the cones, none that decides a write on the asynchronous domain reset
    scan shift: PASS, 8 chains
    reset: PASS, 336 checks / 511 checks / 508 checks (RTL and layout netlist, C16I running, held low, held high)
    shift_false_paths: PASS the hold false paths into D and GATE are unreachable in shift
    gating_share: 5673 of 5723 flip-flops behind a clock gate, 99.1% (limit 90%)
    request_reset_timing: func slow_1p08V_125C access registers setup 0.552 ns over 12 inputs
    eco_net_slack: func slow_1p08V_125C PASS 98 nets (... 4 crossings with hold cut ...), worst setup 1.526 ns
    eco_net_slack: shift fast_1p32V_m40C PASS 98 nets (10 untimed at scan flop data inputs or gate enables ...), worst hold 0.055 ns
    bist gate: PASS, 12295 CLK cycles, BIST_RESULT 0xff
    power_ratios: slow_1p08V_125C quarter_spread 43.8% of full load (limit 40%), over

Before and after
----------------

==========================================  =====================  =====================
Figure                                      Release 1.4            Release 1.5
==========================================  =====================  =====================
``ID``                                      0x7512                 0x7513
Cells after synthesis (sign-off size item)  14,727                 14,733
Spare gates and flops free                  363                    343
Setup slack, slow, all modes                +0.315 ns              +0.315 ns
Hold slack, all corners and modes           +0.101 ns              +0.087 ns
Routed wire length (sign-off)               2.3271 m               2.3345 m
C16I insertion and skew, slow               2.782, 0.252 ns        2.783, 0.253 ns
Workload, standard cells, slow / typ        3.3748 / 3.9944 mW     3.3642 / 3.981 mW
quarter_spread, slow / typ                  1.4855 / 1.7436 mW     1.4737 / 1.729 mW
quarter_grouped, slow / typ                 1.2818 / 1.4967 mW     1.2695 / 1.482 mW
Idle, slow / typ                            0.3675 / 0.4191 mW     0.3549 / 0.404 mW
quarter_spread share of full load, slow     44.0%                  43.8% (43.81% in 1.3)
Static IR drop at full-load power           0.0472%                0.0456%
Mutants caught (all, control)               29/30, 15/20           29/30, 16/20
New logic's own mutation check              14 of 15               9 of 9
==========================================  =====================  =====================

The hand-off views, the layout picture and the IR map in ``doc/`` are release 1.5's.

What failed or was not checked
------------------------------

* The own power ratio check fails on quarter_spread, 43.8% against 40%: 1.4737 of 3.3642 mW, where
  release 1.3 gave 1.4667 of 3.3478 mW (43.81%) and release 1.4 44.0%. This is the listed miss.
* The address, data and mask registers of the connection macros can take a value that has not
  settled at the CLK edge after a reset asserts, by up to 1.012 ns at the slow corner. The MEN, WEN
  and BIST_EN registers settle with +0.552 ns, so no access starts with such a value.
* Releases 1.2, 1.3 and 1.4 were not signed off again. Their own checks would now fail the SRAM
  control pin bench on release 1.4, which has the fault.
* The new runs are not simulated with SDF, and no layout netlist simulation lets the reset reach
  the request flops with skew.
* The five flops made from spares are in no scan chain.
