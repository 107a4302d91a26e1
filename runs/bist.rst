Memory BIST on the routed netlist
=================================

We ran the memory BIST on the routed netlist of the final layout, with the delays of that layout, to
see that the BIST starts, runs through all eight macros and reports a pass per macro at the pads.
``make bist-gate`` does this in two steps:

* The router reads the final database, extracts it with the PDK's rules and writes one SDF per corner
  from the PDK's slow and fast Liberty of the cells, pads and SRAMs, timed with the ``bist`` mode
  constraints (``flow/write_sdf.tcl``).
* The simulator runs ``tests/bist_gate/bist_gate_tb.sv`` on the netlist with the PDK's cell, pad and
  SRAM models and the bond pad model, once per corner with good macros and once with a stuck bit.
  The slow corner takes the late delays of its SDF and the fast corner the early ones.

The simulator takes SDF, so both corners ran annotated, with every timing check of the models on. A
violated check makes its flop unknown, and a run passes only with no violation at all, every cell of
the SDF found in the netlist, and the testbench's PASS line.

Testbench
---------

The testbench drives the pads only. It is written from the Brookite-TSI interface document,
sections SPI commands, Register map and Memory BIST:

* ``rst_n`` low for 100 CLK periods with the clocks running, then released a quarter period after a
  CLK edge.
* ``ID`` and ``STATUS`` are read (0x7510 and 0x0000 expected), then ``BIST_CONFIG`` = 0 and
  ``CONTROL.BIST_START`` are written.
* ``STATUS`` must show ``BIST_BUSY`` without ``BIST_REFUSED``, and ``BIST_RESULT`` must read 0 during
  the run.
* ``STATUS`` is polled as software would, up to 100,000 CLK cycles, until ``BIST_DONE``.
* ``BIST_RESULT`` must read 0xFF with good macros, or 0xFF with the bit of the stuck macro clear, and
  ``STATUS`` must then read 0x0010 (done alone).

Every command checks MISO for unknown bits and for ones outside the read data field. The stream pads
must stay in high impedance throughout, since no stream is enabled.

``BIST_RESULT`` holds one pass bit per macro, so the stuck bit run checks the whole byte, with fail
for the macro with the stuck bit and pass for the other seven. The stuck bit is bit 9 of word 517 of
connection macro 2 (``BIST_RESULT`` bit 6), held at 0 in the PDK's behavioural array of that instance
(``u_core.u_connection_memory.g_macro[2].u_macro.u_macro``).

Clocks and SPI timing
---------------------

CLK runs at the specified 10 ns. The three clocks are asynchronous in the design, but a timed run
with drifting phases would sooner or later make a synchronizer's first flop unknown through a
violated check. The testbench therefore takes all three from one time base:

=======  ========  ==================================================================
Clock    Period    Rising edge
=======  ========  ==================================================================
CLK      10 ns     time base
C16I     70 ns     5 ns after a CLK edge (seven CLK periods, against 61.035 ns)
SCLK     50 ns     6 ns after a CLK edge, during transfers only
=======  ========  ==================================================================

C16I is slower than specified, which only adds slack on its paths. MOSI and ``cs_n`` change 20 ns
after an SCLK rising edge and MISO is read 22 ns before the rising edge that samples it, the limits of
the interface. ``cs_n`` rises one SCLK period after the last rising edge and stays high for
two.

The router's timer, on the same extraction and ``bist`` constraints, gives these worst slacks at the
10 ns period:

============  ===============  ==============  ===============  ==============
Clock group   Setup, slow      Hold, slow      Setup, fast      Hold, fast
============  ===============  ==============  ===============  ==============
clk           +0.574 ns        +0.059 ns       +6.259 ns        +0.029 ns
c16i          +1.451 ns        +0.441 ns       +6.483 ns        +0.148 ns
sclk          +0.006 ns        +0.492 ns       +3.262 ns        +0.174 ns
============  ===============  ==============  ===============  ==============

Layout of 5f50153
-----------------

The layout in ``build/final3/flow`` was built from the RTL and constraints of 5f50153, the RTL
freeze (its stamps match them). The run was::

    make bist-gate BIST_DIR=build/h_bist FLOW_WORK=build/final3/flow

on the checkout at 14f76f1 with the files of this record, netlist
``build/final3/flow/results/ihp-sg13g2/brookite/base/6_final.v`` and database ``6_final.odb`` beside
it. Every cell of both SDF files was found in the netlist (23,536 of 23,536), and every timing check
of the SDF was applied.

======  ============  ===========  ===========  ==============  ==========  =======
Corner  Macros        BIST_RESULT  Expected     Start to done   Violations  Verdict
======  ============  ===========  ===========  ==============  ==========  =======
slow    good          0xFF         0xFF         12,295 cycles   0           PASS
slow    stuck bit     0xBF         0xBF         12,295 cycles   0           PASS
fast    good          0xFF         0xFF         12,295 cycles   0           PASS
fast    stuck bit     0xBF         0xBF         12,295 cycles   0           PASS
======  ============  ===========  ===========  ==============  ==========  =======

From the slow corner's good run::

    bist gate: BIST_RESULT 0x00ff, expected 0x00ff
    bist gate: start accepted to BIST_DONE 12295 CLK cycles (12295 expected)
    bist gate: over SPI, busy at 12200 and done at 12376 CLK cycles after the start command, 69 polls
    bist gate: PASS, 12295 CLK cycles, BIST_RESULT 0xff

The count from the accepted start to ``BIST_DONE`` is exact, because it is taken inside the core from
the register file's start pulse to the BIST's done flop, and equals the 12,295 cycles of the
Brookite-TSI specification, section Memories. Over SPI the pads resolve it only to one read. The last
read that saw the BIST busy took its value 12,200 cycles after the last SCLK edge of the start
command, and the first that saw it done 12,376 cycles after. Both corners give the same figures,
because the reads fall at the same CLK edges.

With ``BIST_STUCK_MACRO`` set to 1 (data bank 1, slow corner) ``BIST_RESULT`` read 0xFD, and with
macro 4 and bit 63 of word 1000 held at 1 (fast corner) it read 0xEF, each as expected.

Checks seen to fail
-------------------

==================================================  =================================================
Input                                               Result
==================================================  =================================================
CLK at 6 ns, slow corner                            15,351 violations, ``BIST_RESULT`` 0x1X, FAIL
Testbench copy that holds the bit in connection     ``BIST_RESULT`` 0x7F against 0xBF, FAIL
macro 3 while it expects macro 2
Missing netlist                                     the simulator cannot read it, FAIL
Layout in ``build/flow`` (RTL of b3398f4)           unknown ``ID``, ``STATUS`` and stream pads, FAIL
==================================================  =================================================

The layout in ``build/flow`` predates 5f50153. The hashes in its stamps match the SPI bridge and
constraints of b3398f4. The run reads unknown ``ID`` and ``STATUS`` and sees every stream pad go
unknown at about 3 us, near the first frame start, without delays as well. That matches the unknown
toggle copies behind the bridge's event gate that 5f50153 fixed. That layout is not the RTL freeze,
so it says nothing against the design, and ``make bist-gate`` on it is expected to pass once the
flow in ``build/flow`` is rebuilt.

Not checked
-----------

* The enable arcs of the tristate pads are not applied, because the PDK's pad model has no such path,
  so pad enables switch without delay. The bond pads and antenna diodes in the SDF are not in the
  Verilog netlist and carry no logic.
* The PDK's SRAM models list their own timing violations but do not corrupt data on one.
* The fixed phases of the clocks leave the synchronizers' metastable cases out. The crossings are
  bounded by ``set_max_delay`` alone, so a later layout could put a crossing path into a capture
  window at these phases. Such a violation fails the run and must be read before the layout is
  judged.
* The typical corner was not run.

Final layout
------------

The release layout was built from commit 2dd3638 in a clean build folder, and ``make bist-gate``
ran on its netlist and on an SDF per corner written from its database, with the clock at 10 ns.
All four runs passed, and every run saw BUSY at the poll after 12,200 cycles and DONE at the poll
after 12,376 cycles over SPI.

======  ============  ===========  ==============  ==========  =======
Corner  Macros        BIST_RESULT  Start to done   Violations  Verdict
======  ============  ===========  ==============  ==========  =======
slow    good          0xFF         12,295          0           PASS
slow    stuck bit     0xBF         12,295          0           PASS
fast    good          0xFF         12,295          0           PASS
fast    stuck bit     0xBF         12,295          0           PASS
======  ============  ===========  ==============  ==========  =======
