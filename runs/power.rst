Power at the slow and typical corners
=====================================

Brookite-TSI's power targets are ratios of standard-cell power to full load: at most 15% at idle
and at most 40% at quarter load, from the Brookite-TSI specification, section Power. We hold them
at the slow corner (``slow_1p08V_125C``) and list the typical corner (``typ_1p20V_25C``) beside it.
The macros and the pads are reported on their own and are not part of any ratio.

Runs and layout
---------------

Every figure below comes from the release run, ``make signoff`` on the layout built from commit
2dd3638 in an emptied build folder, which runs this check after the sign-off command:

========================  =====================================================================
Item                      Value
========================  =====================================================================
Layout database           ``build/signoff/brookite/layout/final.odb`` (from
                          ``build/flow/brookite_final.def``)
Netlist                   ``build/signoff/brookite/layout/final.v``
Parasitics                ``build/signoff/brookite/parasitics/<corner>.spef``
Command                   ``make measure-power-ratios`` (defaults)
Reports                   ``build/measure/power/<corner>/<run>.rpt``, timer logs beside them
Check log                 ``build/measure/power/power_ratios.log``
========================  =====================================================================

``make power-reports`` records the activity once for each testbench run (workload, quarter_spread,
quarter_grouped, idle). The RTL run gives the window from the testbench's FIGURE lines, and the layout
netlist is then simulated from the start of that window and stopped at its end. The windows were the
same as the bench figures of the sign-off run (full load 502,624 to 877,623 ns, quarter loads
252,625 to 377,625 ns, idle 2,626 to 127,625 ns). The timer then runs once for each corner on that
same activity, with the corner's Liberty files and parasitics, and annotated 96,948 of 96,948 pins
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
workload         3.428                 100.0%        4.059               100.0%
quarter_spread   1.553                 45.3% (over)  1.825               45.0%         40%
quarter_grouped  1.348                 39.3%         1.577               38.9%         40%
idle             0.421                 12.3%         0.483               11.9%         15%
===============  ====================  ============  ==================  ============  =======================

No memory enable pin moved at idle at either corner (0 of 24). The check ends with::

    power_ratios: FAIL quarter_spread 45.3% over 40% at slow_1p08V_125C

The split of each report, all in mW:

===============  ===============  =====  ==========  =============  =======  ==========  ======  ======
Corner           Run              Clock  Sequential  Combinational  Leakage  Cells (mW)  Macros  Pads
===============  ===============  =====  ==========  =============  =======  ==========  ======  ======
slow_1p08V_125C  workload         1.240  1.561       0.591          0.036    3.428       1.170   15.142
slow_1p08V_125C  quarter_spread   0.651  0.595       0.272          0.036    1.553       0.363   32.115
slow_1p08V_125C  quarter_grouped  0.537  0.529       0.247          0.035    1.348       0.198   32.213
slow_1p08V_125C  idle             0.229  0.086       0.071          0.035    0.421       0.036   38.043
typ_1p20V_25C    workload         1.541  1.810       0.700          0.008    4.059       1.477   18.387
typ_1p20V_25C    quarter_spread   0.809  0.685       0.323          0.008    1.825       0.413   38.855
typ_1p20V_25C    quarter_grouped  0.668  0.607       0.294          0.008    1.577       0.210   38.975
typ_1p20V_25C    idle             0.287  0.102       0.087          0.008    0.483       0.006   46.005
===============  ===============  =====  ==========  =============  =======  ==========  ======  ======

The ratios are about 0.4 points higher at the slow corner. Dynamic power falls with the supply at
every load, but leakage rises from 0.008 to 0.036 mW and is the same at every load. On the layout of
5f50153 the same check read 45.8% (spread), 39.6% (grouped) and 12.7% (idle) at the slow corner.
The release layout differs from it in the grid feed, the rows of two empty corners, the fill and the
last routing repair.

Report excerpts
---------------

From ``slow_1p08V_125C/quarter_spread.rpt``::

    window_ns 252625 377625
    pins_annotated 96948 96948
    clock_mw 0.650743
    sequential_mw 0.594733
    combinational_mw 0.271835
    leakage_mw 0.035859
    standard_cells_mw 1.553169
    macro_mw 0.363373
    pad_mw 32.114840

From the timer log of the same run (W)::

    Group                    Internal    Switching      Leakage        Total
    Sequential           5.635610e-04 3.117179e-05 1.829988e-05 6.130327e-04   1.8%
    Combinational        7.920083e-05 1.926339e-04 1.346612e-05 2.853008e-04   0.8%
    Clock                3.417853e-04 3.089578e-04 4.092844e-06 6.548360e-04   1.9%
    Macro                3.272167e-04 0.000000e+00 3.615592e-05 3.633726e-04   1.1%
    Pad                  5.567362e-04 3.155782e-02 2.818920e-07 3.211484e-02  94.4%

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

The difference between the two quarter loads is 0.205 mW at the slow corner (clock 0.114,
sequential 0.066, combinational 0.025). We did not split it by unit. Meeting 40% would need
0.182 mW less in the spread case. The RTL is frozen and no logic is added or removed for a power
figure, so the miss stays open and listed.

Checking the check
------------------

The check was run again, without new runs, on copies of the eight reports of the 5f50153 layout with
one bad input each (``make measure-power-ratios -o power-reports MEASURE_SIGNOFF=build/signoff/final3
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

* quarter_spread is over its limit at both corners (45.3% slow, 45.0% typical).
* The fast corner was not measured. Activity comes from one seed of each testbench run.
* The window comes from an RTL run of the checkout's RTL. The windows matched the release run's
  testbench figures, so they belong to this layout.
* Pad power comes from the testbench's pin activity and is larger at idle than at full load. It is not
  part of any target and was not examined further.
