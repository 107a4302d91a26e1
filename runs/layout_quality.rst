Layout quality
==============

Release 1.1 (commit 7e513f4, layout of 3599e80) met its timing with 5,903 hold cells, went to
detailed routing with 10,980 tracks of global-route overflow and had no spare cells. Release 1.2
fixes the first two at their causes and adds spare cells. The RTL, the testbench and its
crosscheck vectors are unchanged. This record holds the cell budget before and after, the
diagnosis of the hold cells and of the congestion, and every run that decided something.

Every trial ran in a folder of its own under ``build/x`` with its own ``FLOW_WORK`` and ``STAMPS``,
on four to eight cores. The hold trials ``h1`` to ``h7`` and the integration runs ``i1`` and ``i2``
were taken to the clock-tree step or to GDS. Where the table gives slacks, the sign-off command
timed them (``--only slack``, with crossings on ``h4``, clocks on ``i2`` and eleven items on
``i1``). The floorplan trials were judged at global route, and three of them were also routed.

Cell budget
-----------

``make cell-budget`` lists the instances of every stage database, takes each instance's origin
from its name and cell and the stage from the first database that holds it, and times every
chain of hold cells of the final layout in func, shift and bist at the slow and fast corners on
the sign-off parasitics. A chain is a hold cell fed by another cell, with every hold cell behind
it. Its class comes from the pins it feeds (SRAM pins by kind, then scan inputs), else from the
endpoint and the startpoint of its worst path (ports, free-root registers, other registers). The
skew is the capture clock's arrival less the launch clock's, with the hold uncertainty added and
the reconvergence credit taken off, so that each path's slack is its data delay less the skew and
the hold time. The script fails unless both splits add up to the layout's totals. It was seen to
fail on a listing cut short, on a chain whose length differs between reports, on a chain missing
from one report and on a missing mode and corner.

Release 1.1, by origin and stage (``make cell-budget`` on the release 1.1 build):

=================  =========  =========  =========  ==========  ============  ==============  =============  =======
Origin             synthesis  floorplan  placement  clock tree  global route  detailed route  routed repair  Total
=================  =========  =========  =========  ==========  ============  ==============  =============  =======
synthesized logic  13,749     0          0          0           0             0               0              13,749
spare cells        0          0          0          0           0             0               0              0
pad ring           94         316        0          0           0             0               0              410
SRAM macros        8          0          0          0           0             0               0              8
fill               0          0          0          0           0             125,697         317            126,014
antenna diodes     0          0          0          0           6             30              0              36
ties               0          1,603      0          0           0             0               0              1,603
hold repair        0          0          0          4,698       1,168         0               37             5,903
clock tree         0          0          0          2,452       0             0               0              2,452
setup repair       0          0          0          1,064       0             0               0              1,064
electrical repair  0          0          4,204      0           212           0               8              4,424
total              13,851     1,919      4,204      8,214       1,386         125,727         362            155,663
=================  =========  =========  =========  ==========  ============  ==============  =============  =======

Release 1.1, hold cells by class:

==========================  =====  ======  ==============================  ===========  ===========  ===========  ========
Class                       Cells  Chains  Binding mode/corner (chains)    Worst slack  Median skew  Median data  No check
==========================  =====  ======  ==============================  ===========  ===========  ===========  ========
SRAM data inputs            224    137     func/fast 136, shift/fast 1     +0.109       +0.035       0.693        0
SRAM address inputs         16     16      func/fast 14, shift/fast 2      +0.167       +0.013       0.551        0
SRAM mask inputs            232    169     func/fast 161, shift/fast 8     +0.095       +0.020       0.669        0
SRAM control inputs         4      4       func/fast 3, shift/fast 1       +0.176       +0.004       0.379        0
SRAM BIST ports             145    116     func/fast 108, shift/fast 8     +0.128       -0.008       0.553        0
scan shift (SCD)            4,789  4,430   shift/fast 3960, func/fast 470  +0.092       +0.080       0.187        0
from or to ports            229    32      shift/fast 30, func/fast 2      +0.609       +1.178       1.968        0
from free-root registers    21     10      func/fast 9, shift/fast 1       +0.221       +0.851       1.082        0
other register to register  243    226     func/fast 221                   +0.155       +0.077       0.194        5
total                       5,903  5,140
==========================  =====  ======  ==============================  ===========  ===========  ===========  ========

Release 1.2, by origin and stage (the release run):

=================  =========  =========  =========  ==========  ============  ==============  =============  =======
Origin             synthesis  floorplan  placement  clock tree  global route  detailed route  routed repair  Total
=================  =========  =========  =========  ==========  ============  ==============  =============  =======
synthesized logic  13,745     0          0          0           0             0               0              13,745
spare cells        0          0          592        0           0             0               0              592
pad ring           94         316        0          0           0             0               0              410
SRAM macros        8          0          0          0           0             0               0              8
fill               0          0          0          0           0             116,358         260            116,618
antenna diodes     0          0          0          0           3             7               0              10
ties               0          1,584      0          0           0             0               0              1,584
hold repair        0          0          0          1,148       512           0               109            1,769
clock tree         0          0          0          2,510       0             0               0              2,510
setup repair       0          0          0          1,333       0             0               0              1,333
electrical repair  0          0          2,710      0           633           0               0              3,343
total              13,847     1,900      3,302      4,991       1,148         116,365         369            141,922
=================  =========  =========  =========  ==========  ============  ==============  =============  =======

Release 1.2, hold cells by class:

==========================  =====  ======  ============================  ===========  ===========  ===========  ========
Class                       Cells  Chains  Binding mode/corner (chains)  Worst slack  Median skew  Median data  No check
==========================  =====  ======  ============================  ===========  ===========  ===========  ========
SRAM data inputs            636    336     func/fast 332, shift/fast 4   +0.175       -0.309       0.378        0
SRAM address inputs         22     13      func/fast 13                  +0.200       -0.319       0.263        0
SRAM mask inputs            372    232     func/fast 231, shift/fast 1   +0.198       -0.302       0.373        0
SRAM BIST ports             26     15      func/fast 15                  +0.199       -0.286       0.278        0
scan shift (SCD)            110    30      shift/fast 27, func/fast 3    +0.113       +0.243       0.277        0
from or to ports            242    32      shift/fast 30, func/fast 2    +0.556       +1.195       1.996        0
from free-root registers    31     12      func/fast 12                  +0.287       +0.901       1.183        0
other register to register  330    211     func/fast 211                 +0.107       +0.390       0.566        0
total                       1,769  881
==========================  =====  ======  ============================  ===========  ===========  ===========  ========

Hold diagnosis
--------------

The 5,903 hold cells of release 1.1 came from three stages: 4,698 in the clock-tree step, where
the repair stopped at its buffer limit, 1,168 in the global-route step and 37 in the repair on
extracted wires. The clock-tree log shows what the repair saw::

    repair_timing -setup_margin 0 -hold_margin 0.2 -repair_tns 100 -match_cell_footprint -verbose
    [INFO RSZ-0046] Found 10633 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -2.684 | -2240.737 | u_core.u_connection_memory.g_macro\[2\].u_macro.mask_q\[28\]$_DFF_P_/SCD
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 4698 buffers, because its limit is 4698.

The split by class, and the paths themselves, showed four causes:

* The 0.2 ns margin of ``HOLD_SLACK_MARGIN`` applied to every endpoint, while its reason was the
  SRAM inputs alone. A scan link between neighbours in a chain shares most of its clock path, and
  the link traced from ``mask_q[47]`` to ``mask_q[53]`` of connection macro 3 met hold by 0.15 ns
  at the fast corner without its delay cell (clock to output 0.12 ns, hold time -0.09 ns,
  uncertainty 0.05 ns). Nearly every link took one cell: 4,789 cells on scan shift paths, with a
  median skew of 0.080 ns. The worst, -2.684 ns, was the first flop of chain 0, which ``sti[0]``
  feeds with the flow's 0.4 ns input hold margin.
* ``scan_en`` was timed against ``clk`` with no minimum input delay, so the scan enable of about
  4,000 flops missed hold against their clock insertion (in the trials, 5,140 violating endpoints
  fell to 1,112 without that check). No signed-off mode times it, since every mode holds it by
  case analysis. Few cells went there in the end (5 chains that no mode checks), but the repair
  counted those endpoints and stopped at its buffer limit before it was done.
* The scan chains were stitched by place before the tree, so 4,281 of 5,710 links joined flops
  on different leaves, and 3,439 of them flops under different gates.
* The SRAM clock pins were balanced with the registers at their pins, while the SRAM inputs need
  up to 0.48 ns of hold at the fast corner and 1.38 ns at the slow corner against 0.2 ns and 0.35
  ns of clock to output. Each input took two to three delay cells.

The fixes, each in the flow and described in the specification's SRAM clocks, Hold and Test modes
sections:

* ``HOLD_SLACK_MARGIN`` is 0.05 ns. The flow constraints give the SRAM clock pins 0.2 ns of hold
  uncertainty in place of the clock's 0.05 ns, for the measured 0.15 ns gap between estimate and
  extraction on their input paths, and the repair on extracted wires sets them back.
* The flow constraints take the hold check off ``scan_en``.
* After the tree, each chain is ordered again within itself, leaf by leaf and branch by branch,
  with its first and last flops kept (``flow/scan_order.tcl``).
* After that, each SRAM's clock pins that share a leaf move up their gated branch onto a new 2x
  buffer at the pin, to the earliest tap that leads their old arrival by at most 0.55 ns at the
  fast corner (``flow/sram_clock.tcl``).

Hold trials
~~~~~~~~~~~

All on the release 1.1 floorplan, except ``i1``, ``i2`` and the release. Hold cells are the
``RSZ-0032`` counts of the clock-tree step, the global-route step and the repair on extracted
wires. Setup and hold slack are the sign-off command's, at the slow corner for setup and over all
corners for hold.

=========  ===========================================  ===================  ======  ======  ======
Run        Change                                       Hold cells           Total   Setup   Hold
=========  ===========================================  ===================  ======  ======  ======
release    release 1.1                                  4,698, 1,168, 37     5,903   +0.321  +0.099
h1         margin 0.05, SRAM pins 0.2                   1,436, 342, 533      2,311   +0.278  +0.099
h2         h1, chains ordered by clock branch           1,404 (tree step)    n/r     n/r     n/r
h3         h2, no hold check on scan_en                 1,330 (tree step)    n/r     n/r     n/r
h4         h3, SRAM pins on an earlier tap, no buffer   766, 254, 95         1,115   +0.321  +0.113
h5         h4, 2x buffer beside the tap, repair on      1,200, 191, 12       1,403   n/r     n/r
           extracted wires without the SRAM margin
h6         h5 with 0.65 ns of advance                   1,303 (tree step)    n/r     n/r     n/r
h7         h5, buffer at the SRAM pin, 0.55 ns          408, 375, 49         832     +0.321  +0.116
i1         h7 with the new floorplan                    944, 549, 104        1,597   +0.284  +0.107
i2         i1, spare cells, chain ends kept             1,148, 512, 109      1,769   +0.315  +0.100
release    release 1.2, as i2                           1,148, 512, 109      1,769   +0.315  +0.100
=========  ===========================================  ===================  ======  ======  ======

What the trials showed:

* ``h1``: the margin alone took the count to 2,311, and the layout still met hold at sign-off. The
  repair on extracted wires then padded 533 paths that the 0.05 ns estimate had left close.
* ``h2`` and ``h3``: the chain order cut the links between leaves from 4,278 to 1,775 but only 32
  cells, because with the small margin the scan links needed few. Without the ``scan_en`` check
  the violating endpoints fell from 5,140 to 1,112.
* ``h4``: with the SRAM pins on an earlier tap, most SRAM delay cells went, and the count fell to
  1,115.
* ``h5`` and ``h6``: a buffer placed beside the tap drove a long wire to the SRAM. The trace of an
  ``A_BM`` pin showed 0.34 ns of wire delay after the buffer and a hold time of 0.53 ns at the slow
  edge, so the lead shrank. A larger advance only moved the tap further up, and the count rose.
* ``h7``: the buffer at the SRAM pin restored the lead, and the count fell to 832.
* ``i1``: on the new floorplan the count is 1,597, since the pin registers now sit in the
  channels beside their SRAMs and the paths into the SRAMs are short. The sign-off clocks item
  failed on one run: ``port_skew/shift/slow_1p08V_125C/clk`` at 1.984 ns against 1.5 ns, because
  the reorder had made the early ``u_rx_writer.u_toggle_sync.q`` the last flop of a chain and so
  a port register. The reorder now keeps each chain's first and last flops, and ``i2`` passed all
  27 clocks items.

What is left
~~~~~~~~~~~~

Of the 1,769 hold cells of release 1.2, 1,056 sit on the SRAM inputs (636 data, 372 mask, 22
address, 26 BIST). With the pin registers now in the channels beside their SRAMs, those paths are
short (median data delay 0.38 ns with the cells), the SRAM clock leads its registers by about 0.3
ns after the uncertainty and the reconvergence credit (median skew -0.31 ns), and the SRAM hold
times reach 0.48 ns at the fast corner. The repair adds the rest to the 0.2 ns uncertainty of the
SRAM clock pins. A larger advance was tried only with the buffer beside the tap (``h6``), where the
long wire behind the buffer took the lead back. It was not tried with the buffer at the pin. The 242 cells from the ports are the input hold of the
stream and frame inputs, which the specification plans (about 1.4 ns each). The other register
paths keep 330.

Global route congestion
-----------------------

The release's tightest area, (1800.0, 763.2) to (1828.8, 792.0) um, lay in the 20 um column gap
between connection macros 2 and 3, just below the pin channel. Its three gcell columns offered 52
vertical tracks after the layer adjustments, and 88 nets crossed them at y = 780. Of the 28 nets in
the window, 13 were ``mask_q`` and ``data_q`` pin registers of macros 2 and 3 placed in the band
below the block, 336 um from the pins they drive, 5 were buffers in that band, and the rest logic,
stream outputs, write data and one clock net.

The cause was the macro placer's default halo (40 um on every side), a soft placement blockage
that also closed the narrow gaps. It left only a 20 um strip of each channel open, so just 111 of
808 connection memory pin registers and 50 of 496 data bank pin registers sat in their channels.
Every pin net then ran into its channel from outside, through the channel mouths or up the
column gaps. The 9,761 tracks of the release's first pass were 2,705 in the connection gap, 3,456
in the connection channel's mouths, 1,722 in the data bank gap, 829 east and 465 west of the
connection block, and 584 elsewhere.

In the release's detailed routing, 39 Metal2 and 45 Metal4 wires crossed y = 780 in the 20 um gap,
where the adjustments leave 14 and 35 tracks. After the fix, the busiest channel cut at x = 1570
carried 200 Metal3 and 246 Metal5 wires of 452 tracks each, against the 226 and 316 that the
adjustments leave, and the 110 um gap 57 Metal2 and 131 Metal4 wires of 229 tracks each. The
router used fewer tracks than the adjustments allow, so ``flow/routing_layers.tcl`` is unchanged.

The fix, described in the specification's Macros and channels section:

* no halo from the macro placer, so the pin registers sit in the channels;
* column gaps without rows, 110 um for the connection memory and 80 um for the data banks, and
  channel rows that stop 40 um and 30 um short of them;
* channels of 260 um (connection memory, 500 to 541 nets at its busiest cut) and 120 um (data
  banks, about 240);
* a 60 um halo below the north connection pair, which keeps the read logic and the engine's
  connection stage off the top of that channel;
* no cell under a TopMetal1 strap in a channel (84 hard blockages), because each strap's via
  stack leaves about 5 of 20 vertical tracks in its gcell, and every single-track overflow left in
  the trials sat there;
* a placement density of 0.50 with a routability target of 0.75.

Taking out any one part again left one or two tracks with one of two placement seeds. The full
set gave zero on four seeds.

Floorplan trials
~~~~~~~~~~~~~~~~

These ran with the release 1.1 hold settings, so their hold cells are not those of release 1.2.

Overflow is given for the four passes of ``5_1_grt``: the first route, after design repair, after
timing repair and after power recovery, the last before detailed routing. Setup and hold are the
final rows of the repair tables in ``5_1_grt.log``, hold buffers the ``RSZ-0032`` counts of
``4_1_cts.log`` and ``5_1_grt.log``, and utilization the last one of ``5_1_grt.log``. For the
routed runs the last column but one gives the detailed route violations and the overflow of the
ECO's incremental route, with what its second pass left where there was one.

Runs from ``t9_widegaps`` on carried a clock root tolerance of 0.4 ns in their copies of
``flow/clock_root.tcl``, which only turns the check into a pass. Three of them moved a gate's
branch by more than 0.2 ns and would have stopped at the clock tree step with the project's file:
``t9_widegaps`` (0.233 ns), ``tG_d45`` (0.226 ns) and ``K2_c230`` (0.208 ns). All others stayed
under 0.2 ns, and the chosen fix moved it by 0.146 ns.

=================  =======================================  =================  ======  ======  ==================  =====  ==================  ==========
Run                Overflow, 4 passes                       Tightest area      Setup   Hold    Hold buffers        Util.  Routed              Change
=================  =======================================  =================  ======  ======  ==================  =====  ==================  ==========
release            9761/9768/9274/9274                      136% (1800, 763)   +0.119  +0.200  4698, 1168          52.2   0, ECO 350 then 72  release build (its own logs)
t0_release         9761/9768/9274/9274                      136% (1800, 763)   +0.119  +0.200  4698, 1168          52.2                       release flow again in a trial folder
t1_pinhalo         stopped: clock root 0.203 ns (FLW-0950)                                                                                    halo 10 um on the pin side and 40 um elsewhere
t1d_pinhalo_diag   9402/9679/9832/8460                      134% (1123, 2059)  +0.118  +0.200  4624, 1789          52.3                       t1_pinhalo, clock root tolerance 0.3 ns in its copy
t2_halo0           5290/4787/4814/4376                      125% (1123, 1930)  +0.071  +0.200  4386, 2, 2112       52.1                       no macro halo (MACRO_PLACE_HALO 0 0)
t3_gap60           7151/6758/5013/5013                      124% (1714, 792)   +0.070  +0.200  4368, 2194          52.1                       t2_halo0, gaps 60 um under a hard placement blockage
t4_chan150         3522/3506/2115/2115                      134% (1123, 1944)  +0.121  +0.200  4406, 1900          52.2                       t2_halo0, connection channel 150 um
t5_chan150_gap40   4780/3191/4004/3987                      133% (1181, 1757)  +0.167  +0.200  4375, 2035          52.2                       t4_chan150, gaps 40 um under a hard placement blockage
t6_gapM2           3522/3506/2115/2115                      134% (1123, 1944)  +0.121  +0.200  4406, 1900          52.2                       t4_chan150, Metal2 region adjustment in the gaps set at floorplan (lost by the database)
t7_gap40clean      5629/4722/4172/4172                      136% (1742, 950)   +0.061  +0.200  4391, 4, 1978       52.2                       t4_chan150, gaps 40 um, rows cut 20 um from the macros in x
t8_gapadj          4156/4038/2572/2572                      136% (1123, 2045)  +0.120  +0.200  4406, 1923          52.2                       t4_chan150, Metal2 region adjustment 0.15 in the gaps at global route
t9_widegaps        1046/940/1140/1169                       90% (1598, 835)    +0.063  +0.200  4413, 2057          52.3                       t2_halo0, gaps without rows, 80 um (connection) and 60 um (banks), connection channel 150 um
t10_chan180        34/33/31/31                              88% (1426, 864)    +0.109  +0.200  4392, 1961          52.2                       t9_widegaps, connection channel 180 um, bank gap 70 um
t11_chan200        134/129/79/79                            82% (1800, 1210)   +0.165  +0.200  4398, 1960          52.2                       t10_chan180, connection channel 200 um
t12_cgap100        36/37/42/45                              95% (1426, 864)    +0.118  +0.200  4386, 1950          52.2                       t10_chan180, connection gap 100 um
t13_g100c200       17/17/15/15                              88% (1426, 878)    +0.117  +0.200  4396, 2000          52.2                       connection gap 100 um and channel 200 um
t14_g90c190        13/9/8/8                                 93% (1426, 864)    +0.067  +0.200  4392, 1974          52.1                       connection gap 90 um and channel 190 um
t15_chan45         36690/42597/35658/35658                  137% (446, 2074)   -0.778  +0.200  4857, 152, 4, 2608  53.3                       t14_g90c190, partial blockage of 45% over both channels
t16_g90c190_rc75   25/26/25/25                              85% (1498, 864)    +0.111  +0.200  4391, 1958          52.1                       t14_g90c190, routability target 0.75
t17_g100c200_rc75  19/19/15/15                              82% (1454, 922)    +0.117  +0.200  4434, 1904          52.3                       t13_g100c200, routability target 0.75
tA_g110c210b80     16/16/12/12                              87% (1426, 878)    +0.168  +0.200  4420, 1985          52.3                       connection gap 110 um and channel 210 um, bank gap 80 um
tB_g100c220b80     34/34/33/33                              83% (1498, 936)    +0.113  +0.200  4406, 1994          52.1                       connection gap 100 um and channel 220 um, bank gap 80 um
tA_d55             21/22/15/15                              83% (1454, 936)    +0.113  +0.200  4421, 2042          52.2                       tA_g110c210b80, density 0.55
tA_d50             9/9/6/6                                  81% (1426, 878)    -0.041  +0.200  4372, 2248, 1       52.2                       tA_g110c210b80, density 0.50
tA_rc60            7/8/7/7                                  78% (1195, 1699)   +0.116  +0.200  4427, 2049          52.3                       tA_g110c210b80, routability target 0.6
tA_d50_rc75        2/2/1/1                                  80% (1526, 850)    +0.112  +0.200  4414, 2100          52.3   0, ECO 0            tA_g110c210b80, density 0.50 and routability target 0.75
tC_s2              3/4/7/6                                  83% (1526, 878)    +0.113  +0.200  4452, 2017          52.2                       tA_d50_rc75, placement seed 2
tC_s3              3/4/2/2                                  78% (1512, 878)    +0.112  +0.200  4426, 2035          52.2                       tA_d50_rc75, placement seed 3
tD_c230_s1         1/2/2/2                                  82% (1512, 950)    +0.112  +0.200  4421, 1952          52.2                       tA_d50_rc75, connection channel 230 um
tD_c230_s2         4/4/4/4                                  81% (1512, 950)    +0.116  +0.200  4450, 1935          52.3                       tD_c230_s1, seed 2
tE1_d45            1/2/2/1                                  79% (1656, 950)    +0.118  +0.200  4418, 2497          52.3                       tD_c230_s1, density 0.45
tE2_pin30          2/2/0/0                                  78% (1526, 907)    +0.104  +0.200  4408, 2, 2352       52.3                       tD_c230_s1, halo 30 um below all four connection macros
tS1_stagger        209/272/235/261                          83% (1598, 864)    +0.118  +0.200  4423, 2049          52.3                       t2_halo0, staggered gaps (connection 110 um north, 20 um south, banks 20 um north, 80 um south), connection channel 180 um
tF1_stag           15/20/19/18                              88% (1613, 965)    +0.110  +0.200  4472, 2053          52.3                       tA_d50_rc75, staggered gaps (connection 200 um north, 110 um south, banks 80 um north, 120 um south)
tF2_stag_d45       7/6/14/6                                 81% (1541, 878)    +0.110  +0.200  4438, 2137          52.3                       tF1_stag, density 0.45
tG_c260b120        1/0/1/0                                  78% (1296, 2117)   +0.187  +0.200  4434, 2049, 15, 1   52.3                       tA_d50_rc75, connection channel 260 um, bank channel 120 um
tG_d45             3/3/2/2                                  78% (1613, 979)    +0.118  +0.200  4464, 2094          52.3                       tG_c260b120, density 0.45
tG_d40             1/1/0/0                                  76% (1310, 2117)   +0.119  +0.200  4536, 1960          52.4                       tG_c260b120, density 0.40
tH_west150         2/2/3/3                                  77% (1296, 1022)   +0.110  +0.200  4450, 2081          52.3                       tG_d40, connection block 150 um further west
tH_west250         1/1/3/3                                  81% (1339, 1022)   +0.111  +0.200  4447, 1988          52.2                       tG_d40, connection block 250 um further west
tI1_pad1           1/0/0/0                                  78% (1670, 1210)   +0.120  +0.200  4460, 2241          52.3                       tG_c260b120, one site of padding in global placement
tI2_pad11          stopped: placement check (DPL-0033)                                         4438                                           tI1_pad1, and one site in detailed placement
tJ_stripes         0/0/0/0                                  79% (1181, 1426)   +0.117  +0.200  4453, 2089          52.3                       tG_c260b120, cells kept out from under the TopMetal1 straps in the channels
K1_c210            2/2/2/2                                  81% (1426, 965)    +0.195  +0.200  4348, 2259          52.2                       tJ_stripes at density 0.60 without routability target, channels 210 um and 100 um
K2_c230            1/2/1/1                                  83% (1541, 893)    +0.116  +0.200  4437, 2031          52.3                       K1_c210, connection channel 230 um
K3_c260b120_d60    3/4/3/3                                  81% (1469, 1008)   +0.115  +0.200  4444, 2157          52.3                       tJ_stripes at density 0.60 without routability target
K4_tJ_seed2        0/2/1/1                                  80% (1642, 979)    +0.098  +0.200  4446, 2090          52.3                       tJ_stripes, seed 2
L1_nhalo40_s1      0/0/1/1                                  78% (1670, 1181)   +0.117  +0.200  4466, 2129          52.3                       tJ_stripes, halo 40 um below the north connection pair
L1_nhalo40_s2      0/0/1/0                                  80% (1181, 1426)   +0.092  +0.200  4436, 2274          52.3                       L1_nhalo40_s1, seed 2
M1_funnel_s1       2/2/2/2                                  77% (1166, 1440)   +0.117  +0.200  4480, 2136          52.4                       tJ_stripes, rows stop 40 um (connection) and 30 um (banks) short of the gaps in the channels
M1_funnel_s2       1/2/1/1                                  78% (1670, 1325)   +0.117  +0.200  4480, 2289          52.4                       M1_funnel_s1, seed 2
N1_nh60_funnel_s1  0/0/0/0                                  76% (1714, 1224)   +0.116  +0.200  4454, 2121          52.3   0, ECO 0            M1_funnel_s1, halo 60 um below the north connection pair (chosen)
N1_nh60_funnel_s2  0/0/0/0                                  78% (1670, 1195)   +0.117  +0.200  4463, 2257          52.3                       N1_nh60_funnel_s1, seed 2
N1_nh60_funnel_s3  0/0/0/0                                  78% (1138, 1426)   +0.111  +0.200  4449, 2186          52.3                       N1_nh60_funnel_s1, seed 3
N1_nh60_funnel_s4  0/0/0/0                                  77% (1152, 1454)   +0.116  +0.200  4468, 2276          52.4                       N1_nh60_funnel_s1, seed 4
A1_nodens_s1       0/1/1/0                                  83% (1426, 965)    +0.120  +0.200  4395, 2336          52.3                       N1_nh60_funnel_s1 at density 0.60 without routability target
A1_nodens_s2       1/1/2/1                                  79% (1382, 1642)   +0.112  +0.200  4422, 2262          52.2                       A1_nodens_s1, seed 2
A2_nofun_s1        1/1/1/1                                  80% (1166, 1440)   +0.117  +0.200  4459, 2287          52.4                       N1_nh60_funnel_s1 with rows up to the gaps
A2_nofun_s2        0/0/0/0                                  76% (1714, 1051)   +0.117  +0.200  4458, 2302          52.3                       A2_nofun_s1, seed 2
A3_nostr_s1        0/0/0/0                                  77% (1181, 1440)   +0.117  +0.200  4445, 2316          52.2                       N1_nh60_funnel_s1 without the strap keep-outs
A3_nostr_s2        0/0/2/1                                  78% (1339, 1670)   +0.117  +0.200  4395, 2459          52.2                       A3_nostr_s1, seed 2
A4_c240_s1         0/0/0/0                                  80% (1454, 878)    +0.117  +0.200  4477, 2229          52.3                       N1_nh60_funnel_s1, connection channel 240 um
A4_c240_s2         0/0/0/0                                  81% (1195, 1411)   +0.117  +0.200  4447, 2208          52.3                       A4_c240_s1, seed 2
A4_c240_s3         0/0/0/0                                  78% (1670, 1339)   +0.117  +0.200  4450, 2280          52.3                       A4_c240_s1, seed 3
A4_c240_s4         0/0/0/0                                  80% (1670, 1037)   +0.115  +0.200  4478, 2310          52.3                       A4_c240_s1, seed 4
W1_worktree        0/0/0/0                                  76% (1714, 1224)   +0.116  +0.200  4454, 2121          52.3                       worktree files, as N1_nh60_funnel_s1
final              0/0/0/0                                  76% (1714, 1224)   +0.116  +0.200  4454, 2121          52.3   0, ECO 0            build folder, make place, route and final from the worktree
=================  =======================================  =================  ======  ======  ==================  =====  ==================  ==========

Spare cells
-----------

The placement step now adds 37 clusters of spare cells (2 scan flops, 2 NAND2, 2 NOR2, 2
inverters, a multiplexer, an AND-OR-invert, 2 buffers and 4 tie cells each) on a grid over the
rows and at each unit's flop centroid. runs/spare_cells.rst records the first layout built with
them, on the release 1.1 floorplan. In release 1.2 they are 592 cells: 444 spare gates and flops (74 scan flops, 74 each of NAND2,
NOR2, inverter and buffer, 37 each of multiplexer and AND-OR-invert), 1.8% of the 24,886 placed
standard cells without fill, and 148 tie cells. ``make check-spares`` found all of them placed and
tied in the placed, clock-tree, routed and final databases of the release run. They draw 0.0004 mW
at the slow corner.

Before and after
----------------

The release 1.1 figures come from its own run and the release 1.2 figures from the release run
(``make signoff SIGNOFF_FLAGS=--record`` on the layout of commit 3a867a7, in an emptied build
folder). Slacks are the sign-off command's.

==========================================  ===================  ===================
Figure                                      Release 1.1          Release 1.2
==========================================  ===================  ===================
Hold cells (clock tree, global route, ECO)  4,698, 1,168, 37     1,148, 512, 109
Hold cells in all                           5,903                1,769
Hold cells on scan shift paths              4,789                110
Hold cells on SRAM inputs and BIST ports    621                  1,056
Spare cells                                 none                 592 (444 and ties)
Placed standard cells without fill          29,231               24,886
Global-route overflow at its last pass      10,980 tracks        0
Tightest global-route area                  136% (1800, 763)     76% (1670, 1224)
Routed wire length (sign-off)               3.573 m              2.290 m
Setup slack, slow, all modes                +0.321 ns            +0.315 ns
Hold slack, all corners and modes           +0.099 ns            +0.100 ns
C16I insertion and skew, slow               2.755, 0.194 ns      2.779, 0.250 ns
Stream data to port, worst slack, slow      +1.108 ns            +1.931 ns
Stream enable to port, worst slack, slow    +1.449 ns            +1.760 ns
Core utilization (design cells)             51.9%                50.8%
==========================================  ===================  ===================

The stream slacks here are the worst setup slack from the ``sto_data`` and ``sto_oe`` flops to the
``sto`` ports in func at the slow corner, measured the same way on both releases.

Standard-cell power at the slow and typical corners (mW, and share of full load):

===============  ================  ================  ================  ================
Run              1.1 slow          1.2 slow          1.1 typical       1.2 typical
===============  ================  ================  ================  ================
workload         3.365             3.348             3.976             3.962
quarter_spread   1.488 (44.2%)     1.467 (43.8%)     1.741 (43.8%)     1.721 (43.4%)
quarter_grouped  1.262 (37.5%)     1.263 (37.7%)     1.468 (36.9%)     1.475 (37.2%)
idle             0.350 (10.4%)     0.352 (10.5%)     0.393 (9.9%)      0.400 (10.1%)
===============  ================  ================  ================  ================

Full load and the spread quarter load fell, and quarter_spread fell to 43.8%. Idle and the grouped
quarter load **rose** by 0.0017 and 0.0016 mW at the slow corner (0.007 mW each at the typical
corner), so the aim that no load's absolute power rise is not met. The split by unit (``make
power-split``, slow corner, idle) puts the idle rise in the free ``c16i`` root (0.0250 to 0.0274
mW), whose tree the new floorplan changed, and in combinational power of the frame timer (0.002 to
0.004 mW) and the FIFO pointer (0.000 to 0.004 mW). Clock power rose in every run (1.164 to 1.234
mW at full load), and the fewer hold cells took combinational power down (0.600 to 0.507 mW). The
``c16i`` hub, which the flow gathers at the centroid of its gates and free registers, moved from
(1480, 1584) to (1632, 1618) um with the new floorplan, and the free ``c16i`` root's nets grew from
4,064 to 5,373 um of half-perimeter wire (a script on both final databases). A hub nearer the
``c16i`` pad would shorten that root but lengthen the gated branches that run at every other load.
That trade was not tried in this release.

Not done or not checked
-----------------------

* The floorplan trials after ``t9_widegaps`` carried a relaxed clock root tolerance (0.4 ns) in
  their copies of ``flow/clock_root.tcl``. Three of them moved a gate's branch by more than the
  project's 0.2 ns and would have stopped. The release's worst gate moved by 0.184 ns with the project's
  file, close to that limit. The check can trip on a later placement change.
* Only the runs named routed in the tables were detail-routed. The other floorplan trials were
  judged at global route.
* No metal-only change has been made with the spare cells.
