Clock tolerance, reset with C16I stopped, register timing
=========================================================

The integration notes (Clocks and reset) allow CLK and C16I each 100 ppm off nominal, and allow
``rst_n`` to be released with C16I stopped, as in their Bring-up. The specification (Resets,
Minimum length) gives the reason for the second. Before these runs, the bench ran only at the
nominal clocks, and the four-state reset check only with C16I running. Its ``resets`` run already
stops C16I through a reset and releases it, but from a known state.

The runs
--------

All of them ran at commit d055050, on the build folder of the release 1.4 run. That folder holds
the rebuilt release 1.2 and 1.3 layouts (commit 7f31623) and the release 1.4 layout (commit
b8ccf72), 2026-12-27 00:29 to 00:38 UTC. The commands::

    make reset-sim                                   # release 1.2 RTL and layout netlist
    make reset-sim RESET_NETLIST=... RESET_RTL=...   # the same for release 1.3 and 1.4, with the
                                                     # variables that own-checks-eco1/-eco2 pass
    make eco2-tolerance

Four-state reset, from an unknown state, ``rst_n`` low for 300 ns from 1 ns, checks from 301 ns.
In the stopped cases C16I is held at its level from time 0 and starts at 2,000 ns, 1.7 us after
the release. The checks cover the stream pads, MISO, FPO and C16O, then one FPI and an ``ode``
pulse, and FPO must go high once:

=============  =====================  =======================  ========================
Release        C16I running           C16I held low            C16I held high
=============  =====================  =======================  ========================
1.2 RTL        PASS, 336 checks       PASS, 511 checks         PASS, 508 checks
1.2 netlist    PASS, 336 checks       PASS, 511 checks         PASS, 508 checks
1.3 RTL        PASS, 336 checks       PASS, 511 checks         PASS, 508 checks
1.3 netlist    PASS, 336 checks       PASS, 511 checks         PASS, 508 checks
1.4 RTL        PASS, 336 checks       PASS, 511 checks         PASS, 508 checks
1.4 netlist    PASS, 336 checks       PASS, 511 checks         PASS, 508 checks
=============  =====================  =======================  ========================

Clock ratio: release 1.4's twelve bench entries (the sign-off configuration's, on the patched RTL
and testbench in Verilator, seed 1), with the CLK period 200 ppm short (9.998 ns) and 200 ppm long
(10.002 ns) against the bench's nominal C16I:

    tolerance: 24 passed, 0 failed

Seen to fail
------------

* Reset check on the release 1.4 netlist with ``RESET_ARGS=+reset_ns=0`` (no reset): all three
  cases fail, with 10,619, 17,219 and 17,120 errors (unknown stream pads from 10 ns on).
* ``bench-tolerance`` with ``BENCH_TOLERANCE_PERIODS=11.5`` on ``workload`` and ``resets``: both
  fail on the engine's assertion "strobe while the previous slot is still in progress"
  (tx_engine.sv line 497).

Margin
------

The same target with ``BENCH_TOLERANCE_PERIODS="9.0 10.6 11.0"`` (after the runs above):

* 9.0 ns (CLK 10% fast): 12 of 12 pass.
* 10.6 ns (CLK 6% slow, 46.1 CLK cycles a slot): 12 of 12 pass.
* 11.0 ns (44.4 cycles a slot): 6 of 12 fail on the same engine assertion.

The 200 ppm of the allowed ratio moves a slot by 0.01 CLK cycle (48.83 nominal). The bench does
not reach the engine's worst slot (46 cycles, specification, Work on one strobe) at every
strobe, so the 10.6 ns pass is no bound on the design.

Not run
-------

* C16I off nominal on its own. The bench's C16I period is a constant, so the ratio is varied
  through CLK alone. Nothing in the design depends on the absolute C16I rate.
* The tolerance runs on releases 1.2 and 1.3, on netlists and with SDF delays.
* SCLK off its nominal rate (the bench's SPI runs at 20 MHz).

Register timing
---------------

Three statements that commit 86f718f put in the interface document come from the release 1.4 RTL.
``make eco2-register-timing`` checks them with a probe bound into the release 1.4 testbench over
its twelve entries (Verilator, seed 1, nominal clocks). It ran at commit 8956f7f on the same build
folder, 01:07 to 01:11 UTC::

    register timing: PASS over 12 runs: 3 busy falls, 3 STREAMS_ACTIVE clears (worst 19.385 ns
    after the C16I edge), 522 reads taken 30.103 to 40.000 ns after edge 7, 2 BIST_RESULT reads
    while busy

* ``STREAMS_ACTIVE``: the three last disables (in ``bist``, ``delay_edges,fpi_enable_pair`` and
  ``enables``) each drop ``c16i_busy`` at edge 25, and the bit clears 14.8 to 19.4 ns after that
  C16I edge, against 30 ns. No entry applies a last disable across an FPI, so the edges 9 and 17
  of that case are not reached.
* Reads: 3.0 to 4.0 CLK cycles after edge 7, against 3 to 5. The fifth cycle is the one that a
  metastable first synchronizer flop can add, which RTL simulation does not show.
* ``BIST_RESULT``: both reads taken while ``BIST_BUSY`` was set return 0.

Seen to fail: ``bist`` with ``+probe_read_max_ns=35 +probe_status_ns=10`` gives 3 violations
(reads up to 37.2 ns, the clear at 19.4 ns). With ``mbist`` changed so that an accepted start no
longer clears the pass bits (a copy of the release 1.4 RTL in a scratch folder), ``bist`` reads
``BIST_RESULT`` 0x00FF and 0x00F7 while busy, and the probe fails with 2 violations.
