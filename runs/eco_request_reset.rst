Request reset, quarter-load power and shift hold (release 1.5)
==============================================================

Release 1.5 is the third metal-only revision, made on the release 1.4 layout. It mends three faults
of release 1.4: a reset whose arrival straddles a CLK edge in a connection write could write a word
made of cleared and uncleared request state, the release 1.4 logic raised quarter-load power past
the figure listed for that miss, and the shift constraints made the data hold of the four spare
flops of release 1.4 false although they load their functional input in shift. ``ID`` reads 0x7513.

Reset of the write request
--------------------------

Release 1.4 took the asynchronous clear off the SRAM control pin registers, but the state that they
sample (the fill state, the connection address, ``active_page``, ``swap_pending``, the bridge's
``register_write``, the BIST engine) still cleared as ``rst_n`` asserted. The project's SRAM
control pin bench now lets the reset reach one request flop 0.3 ns after its own reset net falls.
On release 1.4 three of its five runs fail, as the fault report describes::

    ERROR at 1020100.000 ns: fill_busy late: connection macro 2 word 0 of page 1, active before the reset, is 0000000000000000 (before eeccefccecccedcc)
    sram pins: FAIL, fill_busy late: connection macro 2 word 0 of page 1, active before the reset, is 0000000000000000 (before eeccefccecccedcc) at 1020100.000 ns

The first plan gave the whole CLK domain a reset that a flop on the register file clock asserts at
a CLK edge. It passed the SRAM control pin bench, but a reset with CLK stopped then cleared no CLK
flop, and the C16I side applied the old enables and drove the streams. The bench's ``resets`` entry
failed (stream pads driven where high impedance is due, then the FIFO pointer assertion), and so did
an independent review of the change (finding RR-1, the same case on seven seeds). The mend now
resets only the 89 flops that decide a connection write from ``rst_n_request``, the copy of
``rst_n_clk`` on the register file clock, whose gate runs while the two differ. Every other flop
keeps ``rst_n_clk``, so a reset with CLK stopped behaves as in release 1.4, and the write request
clears at the first CLK edge when CLK starts again. ``test_mode`` holds ``rst_n_request`` inactive
(review finding RR-3).

=====================================================  ===============  ===============
Check                                                  Release 1.4      Release 1.5
=====================================================  ===============  ===============
SRAM control pin bench, 5 skewed resets                3 fail           pass
``request_reset.py``, write cone on the domain reset   fails (no copy)  none, 157 flops
Bench entry ``resets``                                 pass             pass
=====================================================  ===============  ===============

Power
-----

A split of the power reports by cell against release 1.3 found where release 1.4's extra quarter
load power went. The two flops of the applied toggle's synchronizer, on the free CLK root, took
3.41 uW each at every load, and the root buffer that drives them 4.0 uW more for the wire out to
them. That is 10.8 of the 18.9 uW that quarter_spread gained. The rest was the frame timer's new
logic, which runs at every C16I edge, and the long nets from it to the serializers.

Release 1.5 puts the synchronizer on the register file clock, whose gate runs while the toggle and
its copy differ, and ``armed`` on the slot clock. The serializers' load strobe goes back to the
release 1.3 branches of the slot tree, and two inputs of the FPI cut's count decode come from the
count flops beside it. The figures of these early runs are from the slow corner, with sign-off's
parasitics of each layout and the revision's own testbench activity:

================================================  ===========  ===========  ==============
Layout                                            Full load    quarter      share
================================================  ===========  ===========  ==============
Release 1.3                                       3.3478 mW    1.4667 mW    43.81%
Release 1.4                                       3.3748 mW    1.4855 mW    44.02%
Synchronizer on the file clock                    3.3641 mW    1.4746 mW    43.83%
... and the load strobe on the release 1.3 tree   3.3651 mW    1.4746 mW    43.82%
... and the count decode from the count flops     3.3642 mW    1.4737 mW    43.81%
================================================  ===========  ===========  ==============

The load strobe's return to its old tree took out an inverter, four buffers and about 2.5 mm of
new wire, but the old buffers carry the load again and the reroute added some 15 fF to a clock net
of the connection memory's select gate, so quarter load gained nothing from it. The count decode
took about 0.9 uW off every load.

Shift hold
----------

``constraints/shift.sdc`` now leaves the spare cells out of the data hold exception, so the hold of
every spare flop that a revision connects is timed in shift. ``make measure-shift-false-paths``
proves the exception from the pins that it names: it passes on release 1.4 with the new
constraints and fails with the old ones (four clocked spare flops in the exception). On release
1.4 those four flops met their shift hold by at least +0.176 ns (fast corner, own run).

On release 1.5 the synchronizer's first stage moves to the register file clock, which arrives
later than C16I in shift, and its hold from ``toggle_seen`` failed by 0.096 ns at the fast corner in
the first layout. Two buffers gave +0.004 ns, and four give +0.05 ns or more.

Layout
------

=========================================  ==================  ======================================
Layout run (``--only slack``)              Setup, hold         Cause and next step
=========================================  ==================  ======================================
Whole-domain reset flop at the OR gate     -0.473, -0.451 ns   the flop's late gated clock launched
                                                               into the tree; its D hold from the
                                                               early synchronizer
Flop after the tree's delay cell           +0.096, +0.004 ns   shift hold of the first stage
Four hold buffers                          +0.096, +0.050 ns   the bench's ``resets`` failed (above)
Request reset only, data from the root     -0.311, +0.098 ns   the two new loads on the tree's root
                                                               slowed the port gate reset terms
Data from a leaf beside the register file  +0.315, +0.102 ns   --
Count decode inputs moved                  +0.315, +0.087 ns   --
=========================================  ==================  ======================================

The plan of the last layout is proved against the revised synthesis at 98 changed compare points
and against the release 1.4 layout at 986 other points that it reaches. It takes 25 spare gates and
one spare flop, gives 6 gates back, and routes 115 nets again with no violation.
