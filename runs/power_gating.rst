Clock gating against the quarter-load ratio
===========================================

The gates as first planned (root, group and stream gates on C16I, one gate per clk unit)
left the quarter loads far above the specification's 40% of full load. We measured
standard-cell power in the testbench's windows on the synthesized netlist, at the typical
corner, without parasitics or clock tree.

Cause
-----

Almost all flop power was clock-pin power of flops that were clocked on every edge behind
an enable multiplexer. The 256-bit slot register and the 32 byte registers ran at 16 MHz
whatever the load, the engine's stage registers stayed open for its whole busy time, and
the memory pin registers loaded on every gated edge, including 128 data and mask flops per
connection read that a read never uses.

Fix
---

* Per-lane gates on the slot register, each under its own stream's clock and open only at
  the slot edge, and a byte-register gate in each receive stream.
* Per-entry and per-stage gates in the engine, and connection reads issued back to back
  when each word ahead holds one stream.
* Access-qualified gates on the SRAM pin registers, with read data loaded per entry for the
  enabled streams only.
* One gate per FIFO entry with no enable multiplexer, and one engine write register per
  group of four streams, so that a FIFO write reaches only four FIFOs.
* A transfer gate on the SPI shift logic, and toggle copies that clock only on a change.

Figures
-------

================  ==========  =============  ==============  ========
Synthesized run   Full load   Idle           quarter_spread  grouped
================  ==========  =============  ==============  ========
planned gates     5.24 mW     6.4%           72.1%           42.8%
first round       2.58 mW     9.4%           43.5%           35.2%
second round      2.44 mW     6.4%           36.9%           31.5%
================  ==========  =============  ==============  ========

Open
----

On the routed layout of the second round, with the clock tree and parasitics, full load
was 4.90 mW, idle 36.0%, quarter_spread 59.5% and quarter_grouped 54.8%. The free clk
tree alone took 1.50 mW at every load, in 127 large buffers that delay the 34 sinks on the
free root to the latency of the deep gated leaves (about 3 ns). The tree is the subject of
the run record Clock trees against the idle and quarter-load ratios.
