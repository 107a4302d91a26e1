Power at the slow and typical corners
=====================================

Brookite-TSI's power targets are ratios of standard-cell power to full load: at most 15% at idle
and at most 40% at quarter load, from the Brookite-TSI specification, section Power. We hold them
at the slow corner (``slow_1p08V_125C``) and list the typical corner (``typ_1p20V_25C``) beside it.
The macros and the pads are reported on their own and are not part of any ratio.

Runs and layout
---------------

Every figure below comes from one run on the layout of commit 5f50153, the groups sign-off run:

========================  =====================================================================
Item                      Value
========================  =====================================================================
Layout database           ``build/signoff/final3/layout/final.odb`` (from
                          ``build/final3/flow/brookite_final.def``)
Netlist                   ``build/signoff/final3/layout/final.v``
Parasitics                ``build/signoff/final3/parasitics/<corner>.spef``
Command                   ``make measure-power-ratios MEASURE_SIGNOFF=build/signoff/final3
                          MEASURE_DIR=build/h_power``
Reports                   ``build/h_power/power/<corner>/<run>.rpt``, timer logs beside them
Check log                 ``build/h_power/power/power_ratios.log``
Wall time                 4 min 3 s, 2 threads in every step
========================  =====================================================================

``make power-reports`` records the activity once for each testbench run (workload, quarter_spread,
quarter_grouped, idle). The RTL run gives the window from the testbench's FIGURE lines, and the layout
netlist is then simulated from the start of that window and stopped at its end. The windows were the
same as the bench figures of the sign-off run (full load 502,624 to 877,623 ns, quarter loads
252,625 to 377,625 ns, idle 2,626 to 127,625 ns). The timer then runs once for each corner on that
same activity, with the corner's Liberty files and parasitics, and annotated 89,553 of 89,553 pins
in every run.

A report gives clock network, sequential, combinational and leakage power, which add up to the
standard-cell total. The first three are internal and switching power, and leakage is that of all
standard cells. Clock is the cells of the clock trees and gates, and the flops' clock pins count
as sequential. ``make measure-power-ratios`` reads the eight reports and prints the tables below.

Results
-------

===============  ====================  ============  ==================  ============  =======================
Run              slow_1p08V_125C (mW)  of full load  typ_1p20V_25C (mW)  of full load  Limit (slow_1p08V_125C)
===============  ====================  ============  ==================  ============  =======================
workload         3.369                 100.0%        3.988               100.0%
quarter_spread   1.542                 45.8% (over)  1.812               45.4%         40%
quarter_grouped  1.334                 39.6%         1.562               39.2%         40%
idle             0.427                 12.7%         0.492               12.3%         15%
===============  ====================  ============  ==================  ============  =======================

No memory enable pin moved at idle at either corner (0 of 24). The check ends with::

    power_ratios: FAIL quarter_spread 45.8% over 40% at slow_1p08V_125C

The split of each report, all in mW:

===============  ===============  =====  ==========  =============  =======  ==========  ======  ======
Corner           Run              Clock  Sequential  Combinational  Leakage  Cells (mW)  Macros  Pads
===============  ===============  =====  ==========  =============  =======  ==========  ======  ======
slow_1p08V_125C  workload         1.234  1.569       0.533          0.033    3.369       1.170   15.142
slow_1p08V_125C  quarter_spread   0.653  0.595       0.262          0.033    1.542       0.363   32.114
slow_1p08V_125C  quarter_grouped  0.540  0.531       0.231          0.033    1.334       0.198   32.212
slow_1p08V_125C  idle             0.241  0.086       0.067          0.032    0.427       0.036   38.041
typ_1p20V_25C    workload         1.534  1.821       0.626          0.007    3.988       1.477   18.388
typ_1p20V_25C    quarter_spread   0.811  0.685       0.309          0.007    1.812       0.413   38.855
typ_1p20V_25C    quarter_grouped  0.672  0.610       0.273          0.007    1.562       0.210   38.974
typ_1p20V_25C    idle             0.302  0.102       0.082          0.007    0.492       0.006   46.004
===============  ===============  =====  ==========  =============  =======  ==========  ======  ======

The ratios are about 0.4 points higher at the slow corner. Dynamic power falls with the supply at
every load, but leakage rises from 0.007 to 0.033 mW and is the same at every load. Without leakage
the slow ratios would be 45.3% (spread), 39.0% (grouped) and 11.8% (idle).

Report excerpts
---------------

From ``slow_1p08V_125C/quarter_spread.rpt``::

    window_ns 252625 377625
    pins_annotated 89553 89553
    clock_mw 0.652883
    sequential_mw 0.594502
    combinational_mw 0.261901
    leakage_mw 0.033062
    standard_cells_mw 1.542348
    macro_mw 0.363373
    pad_mw 32.113760

From the timer log of the same run (W)::

    Group                    Internal    Switching      Leakage        Total
    Sequential           5.640684e-04 3.043342e-05 1.829357e-05 6.127954e-04   1.8%
    Combinational        6.547884e-05 1.964225e-04 1.073605e-05 2.726374e-04   0.8%
    Clock                3.412718e-04 3.116112e-04 4.032719e-06 6.569157e-04   1.9%
    Macro                3.272167e-04 0.000000e+00 3.615592e-05 3.633726e-04   1.1%
    Pad                  5.569790e-04 3.155649e-02 2.818920e-07 3.211376e-02  94.4%

Quarter load spread
-------------------

Every data word carries four input streams, and every connection word holds the entries of four
output streams of one slot. A quarter load with one stream in each group of four therefore has an
enabled stream in every word, and pays every word write and every connection read of a slot, as full
load does. Only the byte reads, the FIFO writes and the stream logic fall to a quarter. The grouped
quarter load writes and reads only the two words of its own groups.

The memory enables of the slow reports show this. Over one frame (the 125 us window) the spread run
holds the connection macros' enables high for 2 x 10,240 ns and the written data banks' for 10,160
and 10,240 ns. At one access per 10 ns cycle that is about 2,048 connection reads and 2,048 word
writes, the full-load count per frame. The grouped run holds the same enables for 2 x 2,560 ns and
2,540 and 2,560 ns, a quarter of that. Byte reads are 2,048 per frame in both (20,480 ns on the read
ports), a quarter of full load.

The difference between the two quarter loads is 0.209 mW at the slow corner (clock 0.113,
sequential 0.064, combinational 0.031). We did not split it by unit. Meeting 40% would need
0.195 mW less in the spread case. The RTL is frozen and no logic is added or removed for a power
figure, so the miss stays open and listed.

Checking the check
------------------

The check was run again, without new runs, on copies of the eight reports with one bad input each
(``make measure-power-ratios -o power-reports MEASURE_SIGNOFF=build/signoff/final3
MEASURE_DIR=build/h_power MEASURE_POWER_DIR=build/h_power/bad_<case>``). Every run failed, with
make's exit status 2:

* The idle report at the slow corner cut to its first 700 bytes::

      power_ratios: FAIL build/h_power/bad_truncated/slow_1p08V_125C/idle.rpt does not end with its end line, so it is cut short

* One figure written with a decimal comma::

      power_ratios: FAIL build/h_power/bad_garbled/slow_1p08V_125C/idle.rpt:12 cannot be parsed: 'clock_mw 0,241470'

* The typical quarter_grouped report deleted::

      power_ratios: FAIL missing report build/h_power/bad_missing/typ_1p20V_25C/quarter_grouped.rpt

* The slow quarter_spread report with its standard-cell total lowered by 0.2 mW::

      power_ratios: FAIL build/h_power/bad_sum/slow_1p08V_125C/quarter_spread.rpt gives a standard-cell total that is not the sum of its parts

* A clean copy of the reports in ``bad_layout``, checked with
  ``MEASURE_SIGNOFF=build/signoff/brookite``, another layout. All eight were refused, the first
  with::

      power_ratios: FAIL build/h_power/bad_layout/slow_1p08V_125C/workload.rpt was made from build/signoff/final3/layout/final.v and build/signoff/final3/parasitics/slow_1p08V_125C.spef, not build/signoff/brookite/layout/final.v and build/signoff/brookite/parasitics/slow_1p08V_125C.spef

Refreshing the figures
----------------------

On a new layout, run the command above with ``MEASURE_SIGNOFF`` pointing at its sign-off folder and
a fresh ``MEASURE_DIR``. The two tables are printed in the check log as lines that start with
``power_ratios: |``, and the excerpts are in the reports. The layout commit and database path
above must be changed with them.

Open and unchecked
------------------

* quarter_spread is over its limit at both corners (45.8% slow, 45.4% typical).
* The fast corner was not measured. Activity comes from one seed of each testbench run.
* The window comes from an RTL run of the checkout's RTL, not of the layout's commit. The windows
  matched the sign-off run's bench figures, so they belong to this layout.
* Pad power comes from the testbench's pin activity and is larger at idle than at full load. It is not
  part of any target and was not examined further.
* The figures in the Brookite-TSI overview and in the record Last sign-off runs come from the layout
  of commit b3398f4 at the typical corner (quarter_spread 45.2% there).
