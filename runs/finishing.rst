Finishing for sign-off: timing, electrical and GDS
==================================================

The partial sign-off of the previous layout failed ``slack``, ``clocks``, ``electrical`` and
``crossings``, and the flow's GDS had neither seal ring nor fill. We reran the flow from the RTL in a
work folder of our own after each change and judged each layout with ``signoff run --only
slack,electrical,clocks,sdc,constrained,exceptions,crossings``. The first rerun reproduced the
previous figures to the picosecond.

Input hold at the fast corner
-----------------------------

``mosi`` to the first SPI shift flop missed hold by 57 ps at the fast corner and 30 ps at the
typical one, in every mode::

    fail hold/func/fast_1p32V_m40C: -0.057231 ns (at least 0), mosi to u_core.u_spi_slave.shift[0]$_DFF_PP0_/D

The flow had put two hold cells on the path and saw 0.275 ns of slack there. The delay cell's input
is the long wire from the south pad into the core. The placement estimate gave that wire 0.27 pF
and 2.6 kOhm, where extraction reads 0.14 pF and 0.94 kOhm, so the router's timer saw a 0.80 ns edge
at the delay cell and 0.69 ns through it. Sign-off saw 0.17 ns and 0.33 ns.

The flow's constraints now hold every timed input 0.4 ns before its clock edge (stream, SPI and scan
inputs), on top of the tester's hold of zero. The functional and shift constraints keep the
specification's values.

Port skew in shift
------------------

Shift was timed as one tester clock on all three clock pins, so the SPI flops on the small SCLK
tree (1.24 ns) were judged against the mean of all port registers (2.95 ns)::

    fail port_skew/shift/slow_1p08V_125C/clk: 1.7134 ns (at most 1.5), u_core.u_spi_slave.miso$_DFF_PP0_/CLK at 1.236, mean 2.949

The shift constraints now create ``clk``, ``c16i`` and ``sclk`` on their own pins with one 50 ns
waveform, so paths between them stay timed as synchronous. The clock of each chain is found from the
flop that drives its scan point, because the chains are stitched by location. Each scan input and
output is strobed against its chain's clock, the other streams and frame pulses against ``c16i`` and
the SPI pins against ``sclk``. Hold checks from registers into functional data pins and clock gate
enables are cut in shift, since every flop takes its scan input and ``test_mode`` holds every gate
open.

SPI enable path
---------------

``cs_n`` to the ``miso`` pad enable has 6.5 ns after the 20 ns input delay, the 22 ns output delay
and 1.5 ns of uncertainty. The input pad takes 1.30 ns with the 1 ns edge, the enable of the
tristate pad into 10.25 pF takes 4.64 ns, and the buffer and inverter between them 0.25 ns. Both
cells are already placed in the first row, beside the south pads. The flow's constraints hold ``miso``
0.2 ns tighter, so that repair keeps them that way.

Electrical
----------

The 35 tristate pad pins carry the board's 10 pF and their own 0.25 pF, against delay tables that
end at 10 pF. Every tristate and bidirectional pad of the PDK, at 4, 16 and 30 mA, ends its tables
at 10 pF. The 30 mA pad has 0.34 pF of its own, so it would read 10.34 pF. The board load is the
specification's and stays, so this stays open.

Seven more pins were over the 300 fF limit at the slow corner, by up to 48 fF, all on long nets
from the macro pin registers. One of them, a 1x buffer on the read data of a connection macro, also
made the only setup miss of the second layout (-0.161 ns). Extraction reads up to 45% more load on
those nets than the placement estimate, so the repair margin on load went from 20% to 40%. On the
next layout setup met (+0.313 ns), and four pins were still over at the slow corner, by up to 42 fF
(``load_slew5607``, ``rebuffer10043``, ``load_slew5515``, ``load_slew5723``), one of them by 6 fF at
the typical corner. Those are repair buffers whose load the margin does not reach.

Crossings
---------

Two entries named registers that synthesis no longer has (``u_rx_slot.slot_data`` and
``u_frame_timer.root_gate``), and three groups of crossings had no entry. The slot register is now
listed by its lanes and the FIFO write pointer as a synchroniser. The rest ran from the last flop of
a scan chain to its stream pad, from ``dout_q[12]`` and ``bit_count[0]`` on one layout and from
``u_rx_writer.g_lane[2].lane_q[1]`` on the next. Synthesis had built the scan output selector with a
consensus term (scan and stream data) that ``test_mode`` did not reach. Since the selector became one
PDK multiplexer, ``test_mode`` reaches every term, so that crossing has no entry. The layouts here
were built before that change, and the check has not been run on a layout with it.

Seal ring and fill
------------------

``flow/finish_gds.py`` adds the PDK's seal ring, flat in the top cell, and then fill on Activ and
Metal1 to Metal5, also in the top cell. Activ fill stays 1.5 um outside every cell, and metal fill
stays off the pads and bond pads. Metal1 fill runs one box per row between the rails. The rows also
use the wider fill cells now, which carry dummy Activ and GatPoly. The fill runs in horizontal bands
side by side, one per core of ``NUM_CORES``. It took 6 minutes in four bands and 16 in two, with
about 1.5 million boxes. The seal ring is added in a run of its own before them, because two runs
that load the PDK's PCell library at the same moment can miss it.
TopMetal1 and TopMetal2 get no fill, because they hold 28% against the 25% minimum, and the
TopMetal2 spacing check passes on the finished GDS.

With the first fill pattern LVS passed (24 of 24 items) and the PDK's density rules for Activ,
GatPoly and Metal1 were met. Metal2 held 30.9% of the die against 35%, and 800 um windows in the
core held 19% to 25% of Metal2 to Metal5 against 25%, most of them over the macros::

    'M2.j' Global Density Violation ratio_percent : 30.918 limit_percent : 35.000
    'M5Fil.h' window (1600,1200) - (2400,2000) ratio_percent : 18.877

The metal patterns are now denser (0.6 um from the layer's own shapes, 3 um squares on Metal2 and
2.5 um on Metal3 to Metal5, with 1 um squares in the gaps), and Metal5 also fills over the macros,
which end at Metal4. The density run of sign-off was stopped by its time limit on Metal5 after
16 minutes. The main and extra rule decks had not finished after 45 minutes, so the rest of DRC,
and the density of the denser pattern, are still unchecked.

Figures
-------

=========================================  ===============  ===============
Item                                       Before           After
=========================================  ===============  ===============
Hold, fast corner, worst                   -0.057 ns        +0.042 ns
Hold endpoints missing, fast corner        3                0
Port skew in shift, worst                  1.713 ns         0.129 ns
``cs_n`` to ``miso``, slow corner          0.315 ns         0.315 ns
Setup, slow corner, worst                  0.315 ns         0.313 ns
Crossings without an entry                 262              0
Pad pins over capacitance                  35               35
Other pins over capacitance (slow)         4                4
``ode`` enable paths (own script)          none             34 of 34 met
=========================================  ===============  ===============

The ``ode`` script fails, as it should, on a copy of the constraints without ``-probe``. Every
``sto`` port then loses its timed path from the enable flop (32 of 34 outputs). Its worst met port
is ``sto[24]``, 9.77 ns from the C16I edge against 10.5 ns.
