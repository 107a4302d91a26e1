First whole sign-off run
========================

The first routed layout (FIFO depth 4, commit 6a383a6 with the RTL of 8799b6a) went through
the whole sign-off configuration in every mode and corner. The run was stopped after 70
minutes while the PDK's extra DRC rules were still running on one core each. Every other
check had reported. Since then we set ``[decks] extra_rules = false``, which the sign-off
command allows over 10,000 cells and prints on every run.

Results
-------

===========  =========  ==========================================================
Check        Verdict    Lines from the report
===========  =========  ==========================================================
lock         PASS
design       PASS
size         PASS       the design has 11577 of the 62000 cells planned
structure    PASS
equiv        PASS       compared only with scan_en = 0
rtl          ERROR      read_slang: simple if-else pattern expected in modeling an
                        asynchronous load (assertion blocks)
mutants      ERROR      Yosys cannot read the RTL (same cause)
coverage     ERROR      run test=resets does not pass
bench        OPEN       test=resets: read of register 22: expected 0000, seen 5555
crossings    FAIL       262 crossings with no [[crossing]] entry
placement    PASS
electrical   FAIL       u_pad_e_sto0.u_cell/pad 1.025e+04 fF (at most 1e+04), 39 pins
slack        FAIL       hold/func/fast: -0.057 ns, mosi to u_spi_slave.shift[0]
clocks       FAIL       port_skew/shift/slow/clk: 1.7134 ns (at most 1.5)
constrained  PASS
exceptions   PASS
sdc          PASS
power        PASS
routing      PASS       0 router violations
gatesim      FAIL       test=resets, as in bench
macros       PASS
grid         PASS
ir           PASS       static, VDD and VSS fed at 2 points each
lvs          PASS       24 of 24
antenna      PASS
drc          not ended  stopped in the extra rules
===========  =========  ==========================================================

What followed
-------------

* The assertion blocks lost their asynchronous reset in the sensitivity list (66b8fff).
* The resets failure was a real fault. A command that completes on SCLK while CLK is
  stopped in reset was executed once CLK restarted. The bridge now masks events for two
  edges after its reset ends (fe71c02).
* Hold on mosi, the shift port skew, the crossing list and the pad load went to the
  finishing work, recorded in the run record Finishing for sign-off.
* The IR drop was fed from two points per net on the east and west straps, not from the
  four core pad pairs that the specification names in section Power grid. That is open.
