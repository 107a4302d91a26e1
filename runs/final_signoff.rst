Last sign-off runs
==================

Two runs give the final sign-off state.

* Whole run on the layout built from b3398f4 (seal ring, fill, shift clocks per pin, scan
  multiplexer). Every check ran, the decks included.
* Run of the function, logic, timing and layout groups on the layout built from 5f50153,
  which differs from the first only in the SPI bridge's event gate, a dropped false path and
  the testbench. The decks were not run again on it, because LVS alone took 33 minutes.

Whole run (b3398f4)
-------------------

::

    FAIL  drc          3 of 6 items passed, 1811 s
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
            fail rule/M2Fil.h: 1 of '... Metal2 ... coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (2000.00, 1600.00)
            fail rule/M3Fil.h: 1 of '... Metal3 ... coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (2000.00, 1600.00)
    PASS  lvs          24 of 24 items passed, 1971 s
    PASS  ir           2 of 2 items passed, 955 s
    PASS  gatesim      24 of 24 items passed, 856 s
    FAIL  exceptions   fail paths: 1 of 22 exceptions match no path in any mode: set_false_path at constraints/brookite.sdc:86
    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 35 pins over; worst u_pad_e_sto0.u_cell/pad 1.025e+04 fF (at most 1e+04)
    SIGNOFF FAIL brookite (not signed off): 26 passed; failed: drc, electrical, exceptions, record

The false path was left over from the scan output term that the PDK multiplexer removed,
and was dropped in 1f2a6ff.

Groups run (5f50153)
--------------------

::

    PASS  slack        60 of 60 items passed
    PASS  clocks       27 of 27 items passed
    PASS  crossings    17 of 17 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     lines 100 % (717 of 717), branches 100 % (294 of 294)
    FAIL  electrical   19 of 28 items passed (the 35 pad pins, as above)
    SIGNOFF FAIL brookite (not signed off): 24 passed; failed: electrical; not run: lock, drc, lvs, rebuilt, levels, goals, faults, record

Own checks on the same layouts
------------------------------

=====================  ==============================  ===========  ======
Check                  Figure                          Limit        Layout
=====================  ==============================  ===========  ======
scan shift             8 chains flushed                all chains   5f50153
four-state reset       336 checks, no unknown output   none         5f50153
C16I insertion, slow   2.540 ns                        3.5 ns       b3398f4
C16I skew, slow        0.108 ns over 131 registers     0.6 ns       b3398f4
gating share           99.1% (5,669 of 5,718)          90%          b3398f4
idle power             0.497 mW, 12.3% of 4.036 mW     15%          b3398f4
quarter_spread power   1.823 mW, 45.2%                 40% (miss)   b3398f4
quarter_grouped power  1.573 mW, 39.0%                 40%          b3398f4
memory enables, idle   0 of 24 pins ever high          0            b3398f4
TopMetal2 spacing      0 violations, 258 wide parts    0            b3398f4
ode enable paths       34 of 34 outputs timed, met     12 ns        b3398f4
clock-path slew        not limited by the SDC          n/a          b3398f4
=====================  ==============================  ===========  ======

What was not checked
--------------------

* DRC and LVS on the 5f50153 layout, whose cells differ from b3398f4 only in the SPI bridge.
* The power ratios on the 5f50153 layout. The bridge change adds one gate and two flops.
* The figures are not recorded in ``signoff.csv`` yet.
