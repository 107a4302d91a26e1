==========================
Brookite-TSI design review
==========================

The planned design was reviewed before design work started, by reviewers who had only the requirements
and that design, and a second time once the unit interfaces were fixed. Each finding below was shown
with a concrete failing case. Testbench runs are named by their ``+test=`` argument.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - With the engine one slot ahead, the last FIFO write lands 41 to 46 CLK cycles after the strobe,
       but the write pointer needs about 12 more to cross into C16I. Every output slot underruns when
       32 reads fall in one bank (broadcast). Depth does not help.
     - blocks function
     - The strobe drives the writer first, then the engine for output slot ``s + 1``, about 1.9 slots
       ahead. The pointer now arrives about 0.6 slot before the load.
     - workload (all outputs broadcast from one bank, ``bytes_per_frame`` = 8192); FIFO empty-at-load
       assertion
   * - DR-02
     - The writer, waiting for the engine, started at cycle 45 or later and wrote its eight words after
       the next capture of the slot register.
     - blocks function
     - Same change as DR-01: the writer goes first and is done by about ``s + 2.1``.
     - rx_writer assertion (word equals captured lanes); workload compared with the reference model
   * - DR-03
     - Minimum delay at the frame wrap: output slot 0 reading input slot 255 with ``b = 7`` sent the
       previous frame's byte only 2.125 slots after it arrived.
     - blocks function (narrow)
     - Three-case rule, with frame ``F - 2`` (still in the current page) for ``j = 0``, ``s = 255``,
       ``b > 0``. Also in the reference model.
     - delay_edges; reference model tests
   * - DR-04
     - Per-frame state taken at FPO while the engine prepares output slot 0 one slot earlier: slot 0 used
       the old data page and a swap split an output frame between pages.
     - blocks function
     - The engine frame boundary is the strobe of input slot 255. Swap and CLK-side enables apply there,
       C16I-side changes at edge 23.
     - swap_pending (distinct pattern in slot 0 after a swap); delay_edges (constant delay, output slot
       0 from input slot 255); port-sharing assertion
   * - DR-05
     - SPI toggle cleared by ``cs_n`` made a phantom command after every odd transfer, a short ``cs_n``
       lag cleared the held word before the CLK side took it, and ``rst_n`` mid-transfer replayed the
       last command.
     - blocks function
     - ``cs_n`` clears only the bit counter and shift register. The toggle has its own reset, the CLK
       side loads its copy in reset, and ``cs_n`` lag and high time are at least 4 CLK cycles.
     - spi_timing (single-command transfers back to back, minimum ``cs_n`` lag); resets (``rst_n``
       mid-transfer and mid-command)
   * - DR-06
     - Disabling a stream group or the last stream closed the gate with the OE flop set, so the pad kept
       driving other devices' slots.
     - blocks function
     - OE is cleared on the applying edge and the gate closes one C16I period later.
     - idle (streams with OE entries disabled, high impedance in every later slot, root gate closing)
   * - DR-07
     - BIST started 2 us after "all streams off" ran while the writer, engine or fill still used the
       macros, and March data read as entries drove the bus.
     - blocks function
     - Start accepted only with enables applied as zero, C16I side idle and no activity, with a quiet
       cycle each side of ``BIST_EN``. Otherwise it is refused with a status bit. Pages reloaded after
       BIST.
     - bist (start soon after disabling is refused, outputs stay in high impedance, then a clean run)
   * - DR-08
     - ``ode`` bounded to the stream ports: the 49 ns output delay is subtracted, about -46 ns on every
       stream pin in func and bist.
     - blocks sign-off
     - The bound ends at the pad enable pins. The pad's enable delay is stated in the specification,
       section Output enable pin.
     - signoff checks (sdc, constrained, slack in func and bist); ode_async
   * - DR-09
     - A binary-to-Gray pointer modulo 12 (depth 6) flips three bits at the wrap, and the synchronizer
       can decode a wrong count.
     - degrades function at some depths
     - Johnson pointer of ``2 * FIFO_DEPTH`` states, one bit per step at every depth from 2 to 8.
     - FIFO pointer unit test at every depth from 2 to 8
   * - DR-10
     - Quarter load spread one stream per group keeps every group gate, word write and connection read
       running, about 45 to 50% of full load against 40%.
     - fails a target
     - Per-stream gates under the group gates for stream flops and FIFO storage. Quarter load measured
       spread and grouped.
     - quarter_spread, quarter_grouped, idle; own power script on the final netlist
   * - DR-11
     - The locked cell ceiling of 62,000 allows 93,000 cells in synthesis.
     - minor
     - None. The ceiling is twice the estimate because synthesis settings alone move the count by half.
       The estimate is held by our own count and by ``FIFO_DEPTH``.
     - own record of the first synthesis count against 31,000
   * - DR-12
     - Output clock-to-out margin overstated: with 1.5 ns uncertainty, 5% derate and 3.5 ns insertion
       from the pin, about 1 ns is left, not 2.5 ns. Both tristate pads list ``max_capacitance`` below
       10 pF.
     - degrades margin
     - Budget restated. Output flops beside their pads, the 16 mA pad, pad pins listed as macro pins
       with the reason.
     - signoff checks (output budgets, electrical at the slow corner); own C16I insertion and skew
       script
   * - DR-13
     - SRAM input hold of 0.85 to 1.4 ns against 0.3 ns clock to Q needs about 800 delay cells, and the
       stream inputs' 2 ns hold is 1.4 ns short of the insertion.
     - degrades margin
     - Channel width and cell count allow for the delay cells.
     - signoff checks (hold slack at slow and fast); own record of congestion in the macro channels at
       the first routed run
   * - DR-14
     - ``FIFO_DEPTH`` moves the count by only about 3,500 cells, and the unit estimates span 15,000 to
       25,000.
     - minor
     - Depth set at the first synthesis. If the count is still off, the planned size is corrected with
       figures and the core sized from synthesis, with no logic added or cut.
     - own record of the first synthesis count and depth setting

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R2-1
     - Enables applied on each side from separate copies: a stream enabled on C16I before the engine
       wrote for it loads a stale FIFO entry left from an earlier enable (or one meant for another
       frame) into output slot 0.
     - blocks function
     - Enables latched once at the engine frame boundary. That copy goes to C16I and applies at the next
       edge 23, the load of output slot 0 of the same output frame.
     - quarter_grouped (streams enabled and disabled under traffic); reference model test of the
       enable frame
   * - R2-2
     - A ``set_max_delay`` ending at the pad enable pins makes them path endpoints, so the path from the
       OE flop through the pad to the stream port drops out of the 12 ns output check.
     - blocks sign-off
     - The ``ode`` bound uses ``-probe``, which leaves the enable pins as points on the path, so the
       flop-to-port enable path stays timed against 12 ns.
     - signoff checks (output budgets in func and bist); ode_async
   * - R2-3
     - BIST started with enables requested but not yet applied: the next boundary applies them during the
       run. Enable changes, connection writes or swaps during BIST collide with March accesses.
     - blocks function
     - BIST start refused while any requested enable is set. Enable writes, connection writes, fills and
       swaps refused while BIST runs.
     - bist; reference model tests
   * - R2-4
     - A swap applied while a fill or connection write is still running leaves the new active page half
       written, and the write lands in the macro pair the engine now reads.
     - blocks function
     - A swap applies only at a multiframe boundary with no fill or accepted connection write
       unfinished. Otherwise it stays pending. Shadow writes are refused while it is pending.
     - swap_pending; reference model tests
   * - R2-5
     - Output slot timing given only as a position in slots: the testbench and the RTL could differ by
       one C16I period.
     - blocks verification
     - Bit 0 of output slot ``j`` is launched at edge ``8j + 23`` and sampled at ``8j + 24``, counted from
       the edge that samples FPI. FPO is launched at edge 23.
     - delay_edges (bit-exact edges); reference model tests

Gating change
=============

The clock gating was reworked after the first power measurement, because the gates as first planned did
not meet the quarter-load target. The change is recorded here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G-1
     - With the gates as first planned (root, group and stream gates on C16I, one gate per unit on
       ``clk``), quarter load spread one stream per group measured 72% of full load on the synthesized
       netlist.
       Flops behind a unit gate clocked in every cycle of the unit's busy time, the slot register lanes
       and byte registers at every C16I edge of their stream, and the FIFO write pointer and SPI bridge
       on the free clock. A FIFO write moved the data inputs of all 32 FIFOs.
     - fails a target
     - Gates per register group below the unit gates: slot register lanes on the stream clocks, byte
       registers, engine stages and entries, macro pin registers per access and lane, one gate per FIFO
       entry with one write register per group, the FIFO write pointer, the writer's and the SPI
       bridge's edge detectors, and the SPI transfer gate. Engine connection reads go back to back when
       every word ahead holds one stream. Stream-side inputs stay still while a stream is off.
     - power ratio script on the final netlist (quarter_spread, quarter_grouped, idle); FIFO pointer
       unit test at every depth from 2 to 8; every testbench run

Free clock root change
======================

The free ``clk`` root was rebuilt after the quarter-load power split showed its balancing chain
running at every load (runs/power_recovery.rst). The change to Free trees was reviewed with only the
specification and the change in hand. Findings that share one answer are merged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CR-1
     - The reset synchronizer is clocked about 1.7 ns ahead of the gated registers, so its release
       could fall inside their removal window and some flops would leave reset a cycle late.
     - blocks function
     - None in the tree. Removal and recovery on every ``clk`` reset pin are timed in every mode at
       every corner, and the hold repair pads the release where removal needs it.
     - sign-off slack check (recovery and removal, func, shift and bist, three corners); memory BIST
       on the final netlist with SDF at slow and fast, from reset; four-state reset simulation
   * - CR-2
     - In shift mode a chain that runs from a free flop into a gated flop loses about 1.2 ns of hold.
     - blocks testability
     - None in the tree. The shift constraints time every chain link for hold at every corner, and
       the hold repair sees them.
     - sign-off slack check (shift, hold, three corners); scan shift simulation through all eight
       chains
   * - CR-3
     - Paths from the ten free flops into gated logic need about 1.2 ns of padding at slow and less
       at fast, so a repair at one corner could leave the other failing.
     - sign-off risk
     - Hold is repaired and signed off at slow and fast in func and bist. The lead is given in Free
       trees at the slow corner only, as built.
     - sign-off slack check (hold, three corners); hold cell count in runs/power_recovery.rst
   * - CR-4
     - CLK gates named the register file's boundary logic on the free root, while Free trees counted
       ten synchronizer and reset flops.
     - documentation
     - The boundary logic is the ``c16i_busy`` synchronizer, and both sections now say so. The
       script logs every free register it moves (FLW-0954) and stops on any free sink that is not a
       buffer, gate or register.
     - clock-tree stage log of the release run
   * - CR-5
     - A gate's clock pin moves up to about 1.5 ns earlier, so its enable loses that much setup.
     - sign-off risk
     - None needed: the clock-gating checks close.
     - sign-off slack check (gating setup and hold, three corners)
   * - CR-6
     - Each gate now has its own delay chain, which takes the full on-chip derate and is matched at
       one corner, so skew between gated branches can grow at fast and on the macro paths.
     - sign-off risk
     - None needed if setup and hold close at every corner with the sign-off derates.
     - sign-off slack check (three corners); C16I insertion and skew check
   * - CR-7
     - Delay cells rise and fall unequally, so the falling edge and the duty cycle of a rebuilt branch
       differ from the tree's. Only the rising edge is matched.
     - sign-off risk
     - The script reports the falling change of every gate (up to about 0.3 ns) and Free trees gives
       it. Pulse width and slew are checked at every corner.
     - sign-off slack check (pulse width); sign-off clock check (slew); clock slew check
   * - CR-8
     - One hub buffer drove about 35 clock pins against the tree's limit of 8, and gates moved onto
       the trunk loaded it.
     - sign-off risk
     - Fixed: the hub is a buffer on the trunk with leaf buffers of at most 8 pins each, and the late
       gates share one buffer on the trunk. The first layout with one hub buffer failed the sign-off
       fanout items (25 and 11 pins) and a clock slew item (153.7 ps against 150 ps at typ).
     - sign-off electrical check (fanout); sign-off clock check (slew)
   * - CR-9
     - New cells were trimmed at their driver's place before legalization.
     - sign-off risk
     - Fixed: the script legalizes, re-estimates and reports after placement, and stops if a gate's
       rising arrival is over 0.2 ns from the tree's. It was seen to stop with the limit set to
       0.01 ns (FLW-0950 at 0.150 ns).
     - clock-tree stage log of the release run
   * - CR-10
     - The tree is found by cell names, and a buffer with another name would pass as a register and
       leave part of the chain running.
     - sign-off risk
     - Fixed in part: any free sink that is not a ``clkbuf`` buffer, a gate or a register clock pin
       stops the flow, and after the rebuild every gate and free register must be within two hub
       buffers of the trunk. The gate and register counts are logged, not checked.
     - clock-tree stage log of the release run
   * - CR-11
     - The 0.2 ns, 0.3 ns and 1.5 ns figures were not measured, and the logged worst change mixed
       gates and free flops.
     - documentation
     - Gates and free registers are reported apart. The 0.2 ns is enforced by the script, the 0.3 ns
       is stated for the gated registers, and the lead is given as built at the slow corner.
     - clock-tree stage log of the release run
   * - CR-12
     - The new buffer list rebuilds the C16I tree too, against 3.5 ns of insertion.
     - fails a target if over
     - The C16I figures are measured again on the new layout and Free trees now says that every tree
       takes the list.
     - C16I insertion and skew check; sign-off slack check (stream outputs and inputs)
   * - CR-13
     - Ratios alone could improve through a rise at full load.
     - sign-off risk
     - Absolute power is given before and after for every run.
     - power ratio check; runs/power_recovery.rst
   * - CR-14
     - An environment switch could turn the rebuild off with no stage input changed.
     - sign-off risk
     - Fixed: the switch is gone, and the script is an input of the clock-tree stage.
     - Makefile stage inputs
   * - CR-15
     - Comments, code and text disagreed (register chains that the code did not build, unused
       paths, the 24th and 25th gate, stale cell counts).
     - documentation
     - Fixed: the unused register chains are removed, and the comments and Free trees describe what
       the script does. The 25th gate is the SPI bridge's settle gate. The cell counts in the
       specification come from the release 1.1 run.
     - reading against the release 1.1 records

Hold, SRAM clock and scan order change
======================================

Hold repair was moved to its causes for release 1.2 (runs/layout_quality.rst): a small margin
everywhere with the SRAM inputs' own margin in the flow constraints, no hold check on ``scan_en``,
the scan chains ordered by clock branch after the tree, and the SRAMs clocked ahead of their pin
registers. The changes to SRAM clocks, Hold and Test modes were reviewed with only the
specification and the change in hand. Findings that share one answer are merged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SC-1
     - The SRAM inputs need the most hold at the slow corner, while the advance is bounded at the
       fast corner.
     - blocks function
     - None in the plan. Hold repair runs at the slow and fast corners, and sign-off times hold at
       all three. The lead grows with the corner, as the input hold does.
     - sign-off slack check (func, shift, bist, three corners); cell budget (binding corner of each
       SRAM class)
   * - SC-2
     - In shift, a chain link from an early free-root synchronizer or between gated branches misses
       hold.
     - blocks testability
     - None in the plan. The flow constraints leave ``scan_en`` free, so every chain link is timed
       for hold in the repair, and the reorder runs before it.
     - sign-off slack check (shift, hold, three corners); scan shift simulation through the eight
       chains on the final netlist
   * - SC-3
     - No mode times a ``scan_en`` transition, so a tester that moves it near a clock edge could
       capture scan data.
     - blocks testability
     - Fixed in the documents: the test program changes ``scan_en`` only with the tester clocks
       stopped, at least one tester period from any clock edge (Test modes, Hold and the
       integration notes). No capture mode is specified, and at-speed capture is not planned.
     - measure-shift-false-paths (``scan_en`` held by case analysis); not checked on a tester
   * - SC-4
     - The clock pins of one SRAM can move by different amounts, so ports A and B, or the
       functional and BIST clocks, lose their alignment.
     - timing risk
     - Partly fixed: the pins that share a leaf (functional and BIST clock of a port) move together
       onto one buffer. The ports of a data bank hang on different gates and move apart. The SRAM
       models give no arc between the port clocks, and the BIST enable is static while a port runs.
       The first BIST run on the release 1.2 netlist failed at the slow corner, because the SRAM
       simulation model reads through a BIST port with a 1.0 ns placeholder that the Liberty models
       do not replace. Its SDF now copies each port's clock-to-output arcs to the BIST clock.
       Leaving the BIST clocks on their leaves instead took the clock-tree step from 1,148 to 2,088
       hold cells in a trial.
     - sign-off slack check (func and bist); memory BIST on the final netlist with SDF at slow and
       fast
   * - SC-5
     - An SRAM pin hung on an upstream buffer or a gate output slows the other sinks there and may
       get a slow edge.
     - timing risk
     - Fixed: each moved pin group has its own 2x buffer. It stands at the SRAM pin, because at the
       tap its long wire gave the SRAM a 0.34 ns slower edge and a 0.53 ns hold time in a trial. The
       free-root check of arrivals ran before the move.
     - clock slew check (every clock pin, three corners); sign-off electrical check; sign-off slack
       check
   * - SC-6
     - The larger lead at the slow corner can cost setup on long SRAM input paths, and the read
       path loses hold margin.
     - timing risk
     - None in the plan. Setup at the slow corner and hold at every corner are signed off in every
       mode.
     - sign-off slack check (func, shift, bist, three corners)
   * - SC-7
     - The 0.2 ns pin uncertainty rests on a gap measured before the move, and the cells of the
       routed repair get no fresh extraction.
     - timing risk
     - Fixed in part: the routed repair sets the SRAM pins back to their clock's uncertainty, and
       the pin value replaces the clock's. Sign-off extracts the final layout again and times it.
     - sign-off parasitics and slack checks
   * - SC-8
     - The order of the steps after the tree is not fixed, so an SRAM can be left without a tap.
     - timing risk
     - Fixed: the order is free-root rebuild, chain reorder, SRAM move, then repair, and the flow
       logs each pin group's tap and lead, or that it stays.
     - clock-tree stage log of the release run
   * - SC-9
     - A hold miss at an SRAM input shows only in timing, and the functional ports are not run at
       speed on silicon.
     - timing risk
     - None in the plan. Sign-off times every mode at three corners on extracted parasitics, and
       BIST runs on the netlist with SDF. A workload run with SDF is not made.
     - sign-off slack check; memory BIST on the final netlist with SDF
   * - SC-10
     - The reorder can make chains double back, and a first stage can still drive a far scan input.
     - timing risk
     - The second stage follows its first directly, because flops joined from Q to D stay together.
       The flow logs the chain wire before and after the reorder. A chain never ends on a first
       stage.
     - sign-off crossings check; scan shift simulation; clock-tree stage log
   * - SC-11
     - The moved SRAM clock wires add clock power in the quarter-load runs.
     - power risk
     - None in the plan. Every SRAM stays behind its gate.
     - power ratio check at slow and typical, before and after, in absolute figures
   * - SC-12
     - The floorplan text still planned about 400 hold cells per block, and Hold gave figures for
       the address pins alone.
     - documentation
     - Fixed: Macros and channels and Hold were rewritten, with the hold figures of each SRAM pin
       kind and the constraints file that carries the 0.2 ns. The cell counts come from the cell
       budget of the release run.
     - reading against the release 1.2 records

Floorplan change
================

The macro blocks were opened up for release 1.2 so that the global route ends with no overflow
(runs/layout_quality.rst). The change to Macros and channels was reviewed with only the
specification and the change in hand.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - FP-1
     - The via stacks under a TopMetal1 strap stay, so SRAM pins under a strap may have no access
       point.
     - routing risk
     - None in the plan. The detailed router reports pins it cannot reach.
     - sign-off routing check; detailed-route violation count; LVS
   * - FP-2
     - Nets across a rowless gap run unbuffered for up to 0.93 mm, the clock trunks among them.
     - timing risk
     - None in the plan. Repair buffers outside the gaps, and the clock trees are measured.
     - C16I insertion and skew check; clock slew check; sign-off electrical, antenna and slack
       checks
   * - FP-3
     - The gap counts leave out clock, slot, BIST, scan and reset nets, and the overflow claim names
       no step.
     - routing risk
     - Fixed in the documents: the claim now names every pass of the global route in the route
       step and in the routed repair.
     - global-route overflow in 5_1_grt.log and 5_4_eco.log of the release run
   * - FP-4
     - The new SRAM clock buffer beside a tap drives a long wire and gives the SRAM a slow edge.
     - timing risk
     - Fixed: the buffer stands at the SRAM pin (see SC-5).
     - clock slew check; sign-off slack check
   * - FP-5
     - The channels may not hold the pin registers and hold cells at 0.50, and the 60 um halo keeps
       the north pair's registers away from their pins.
     - timing risk
     - None in the plan. The halo only guides global placement, and read data still goes into a
       flop at the macro.
     - sign-off slack check (read paths at slow); cell budget; layout picture
   * - FP-6
     - The edge strips may not hold the stream flops and FIFOs beside their pads.
     - timing risk
     - None in the plan. The blocks keep their 80 um edge band.
     - sign-off slack check (stream outputs and input hold); ode enable path check
   * - FP-7
     - The 0.3 mm band between the blocks holds the engine and the clock block, and the engine may
       spread.
     - timing risk
     - None in the plan.
     - sign-off slack check; global-route congestion of the release run
   * - FP-8
     - Current gathers in the band at the core centre, and channel rows that stop short of a gap are
       fed only where straps cross them.
     - power risk
     - None in the plan. Every row keeps its followpins and is crossed by straps.
     - sign-off ir and grid checks; supply current density check; IR map
   * - FP-9
     - The rowless gaps and the sites under the strap keep-outs have no Activ or GatPoly.
     - DRC risk
     - None in the plan. The fill of the finished GDS covers every area without cells.
     - sign-off drc check with the density deck and the extra rules
   * - FP-10
     - The ``scan_en`` tree is never timed, and the tester rule relies on it settling.
     - timing risk
     - Fixed in the documents: Test modes states that the tester clocks are stopped while
       ``scan_en`` changes. Its settling is not timed.
     - not checked
   * - FP-11
     - The Size table still rests on the cell estimate, and the 0.75 setting, the trial results and
       spare cells were not named.
     - documentation
     - Fixed: the Size table takes the release figures, the setting is named, the trials are in
       the layout quality record, and Spare cells has its own section.
     - reading against the release 1.2 records

Swap cancel revision
====================

Release 1.3 adds ``CONTROL.SWAP_CANCEL`` and ``ID`` 0x7511 as a metal-only change of release 1.2. Before
the RTL patch was written, the change to the specification and the interface document, with the ECO
method, was reviewed with only the requirements, the specification and the change in hand. The
reviewed text already held the cases that meet (interface document, Requests that meet).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CR-1
     - ``SWAP`` and ``SWAP_CANCEL`` in one write (0x0009) in the cycle in which a boundary applies a
       pending swap: the Logic section let the swap win, which read as a swap left pending, while
       the interface document said none is pending.
     - blocks function
     - Fixed in the documents: the cancel clears whatever the release 1.2 logic would leave
       pending, with no exception, and the apply uses the state held before the cycle. The page
       changes and none is pending.
     - patched testbench, swap cancel run (combined write at the boundary sweep); crosscheck
       against the patched model
   * - CR-2
     - "A boundary acts before a write in its own cycle" was stated for every write, and then
       ``CONN_DATA``, ``FILL_START`` or ``BIST_START`` in the apply cycle would be taken, against
       the refusal rules.
     - documentation
     - Fixed: every request is judged on the state before its cycle, as in release 1.2, and those
       requests in the apply cycle are refused. A bullet says so.
     - release 1.2 testbench on the revision's RTL (swap_pending run); swap cancel run
   * - CR-3
     - If the clock gate of ``swap_pending`` opened only for the events that changed it in release
       1.2, a write with only bit 3 set would be lost, and a comparison of data pins would not see
       it.
     - blocks function
     - None needed: the flop sits behind ``u_file_gate``, which opens on every register write. The
       Logic section names the gate, and the method compares clock gate enables too.
     - cone derivation (every clock gate enable compared); swap cancel run (write of 0x0008 alone)
   * - CR-4
     - Nothing showed that the revision is metal-only: the rebuilt release database could differ
       from the released one, and a new seal and fill could change base layers.
     - blocks release
     - Fixed in the method: the rebuilt release layout is compared with the release 1.2 GDS, and
       the revision's GDS is compared layer by layer with the rebuilt release. Any change below
       Metal1 or on the top grid layers fails.
     - sign-off frozen check (base layers, placement); mask comparison of the revision; record item
       of the rebuilt release
   * - CR-5
     - New nets are not timed before they are kept, the spares have no delay cell, and cells taken
       one by one from the nearest cluster can land far apart.
     - timing risk
     - Partly fixed: the patch drives the first net of a buffer chain ahead of the changed
       register, and a cone's cells come from one cluster where it has them. Spare buffers are the
       only hold repair that the change allows.
     - sign-off slack check in every mode and corner; slack on the ECO nets in the revision record
   * - CR-6
     - ``make check-spares`` expects every spare tied, so it fails on the revision, and nothing lists
       the spares that now carry logic.
     - documentation
     - Fixed: the ECO writes the list of spares it used with their nets, and the spare check on the
       revision checks those as used and every other spare as tied.
     - spare check on the revision's database
   * - CR-7
     - No run covered ``SWAP_CANCEL`` or ``ID`` 0x7511, and the cycles beside the boundary cannot be
       chosen from the pins.
     - blocks verification
     - Fixed: the patched testbench sweeps the cancel over consecutive CLK cycles around the
       boundary and checks one of the two outcomes at each, and has directed runs for every case
       that meets, plus a random crosscheck with the cancel. A cancel while a ``CONN_DATA`` write
       is unfinished cannot occur, and the testbench sends those commands at the shortest spacing.
       A first RTL assertion for that case also fired on a fill's own writes, which may meet a
       cancel, and was dropped from the patch.
     - patched testbench on the RTL and both netlists; mutation check of the new logic
   * - CR-8
     - The reset case said a cancel finds nothing pending at any time after a reset, and that a swap
       stays pending across a C16I reset alone, which ``rst_n`` would have cleared.
     - documentation
     - Fixed in the interface document: a cancel before the first ``SWAP`` after a CLK reset finds
       nothing, and a swap requested while only the C16I domain is in reset stays pending.
     - swap cancel run (cancel after each reset)

Frame pulse and reset revision
==============================

Release 1.4 mends five faults of release 1.3 as a metal-only change of its layout: an FPI on a slot
edge of the free count, enables applied a frame apart across an early FPI, stream pads driving after
a shortened frame, MFI kept in a frame without FPI, and the SRAM control pin registers cleared between
clock edges. Once the RTL patch passed its tests, the change was reviewed with the specification, the
interface document and the release 1.3 and 1.4 sources in hand.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - FR-1
     - Two enable changes around an FPI at count 8 to 15: the FPI makes the new count's edge 7 a
       boundary before the C16I side has applied the first change, the second change toggles
       ``enable_toggle`` back, and the C16I side, which compares levels, applies neither while the
       clk side runs with the second.
     - blocks function
     - Fixed: the C16I side's applied toggle comes back into ``clk`` through two flops, and the
       register file latches no change at a boundary while the two toggles differ. The change then
       waits one boundary. The specification (Stream enables) and the interface document (Enables)
       say so.
     - patched testbench, ``fpi_enable_pair``; sign-off crossings; mutation check of the new logic
   * - FR-2
     - ``armed`` and ``cut`` are in no scan chain, and no document said so.
     - test
     - Stated in the specification (Test modes) and the integration notes, with the two flops of the
       new synchronizer. Stitching them would change the chains' order and length, which the
       metal-only change keeps.
     - scan shift check (the chains are unchanged)
   * - FR-3
     - The FPI pin now reaches the slot edge, the clock gate enables, the read pointer and the
       serializers through logic, so its hold paths end deep in the C16I tree.
     - timing risk
     - No change: the sign-off timing of the revision covers these paths in every mode and corner.
     - sign-off slack check; slack on the nets of the change
   * - FR-4
     - The specification said that the FPI's edge loads nothing from the FIFOs, while the serializers
       do load at an FPI off the cadence, and that the edge is edge 0 although the receive bit phase
       still follows the free count there. The interface document gave edge 23 of the frame for the
       enables without the early FPI.
     - documentation
     - Fixed in the documents: the edge takes no entry off the FIFOs, the bit phase at that one edge
       touches only bytes of the shortened frame, and the Enables section gives the wait of FR-1.
     - review of the documents
   * - FR-5
     - The reset term of the SRAM port gate enables changes asynchronously as the reset asserts. On an
       idle port that can clip a macro clock pulse.
     - low
     - No change: a busy port's gate is already open, and an idle port holds MEN low, so the clipped
       pulse starts no access. The specification (Resets) says so. At power-up the first reset
       edge acts on pin registers of unknown value, while the macros' contents are unknown anyway.
       The four-state reset check passes on the revision's RTL and netlist.
     - four-state reset check; SRAM control pin bench
   * - FR-6
     - Comments in the new RTL ran longer than the team's rules, and one line past 100 columns.
     - style
     - Fixed in the patch.
     - none

Request reset revision
======================

Release 1.5 mends three faults of release 1.4 as a metal-only change of its layout: a reset that
straddles a CLK edge could hand the SRAM pin registers a connection write request that never existed,
quarter-load power had risen past its listed figure, and the shift constraints left the data hold of
the clocked spare flops untimed. Its first RTL patch gave the whole CLK domain a reset asserted at a
CLK edge. That patch was reviewed with the specification, the interface document, the integration
notes, the release 1.4 and 1.5 sources and the patch plan in hand, and with short simulations of the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RR-1
     - A reset with CLK stopped cleared no CLK flop. The C16I side then applied the old enables and
       drove the streams, and a read returned stale data.
     - blocks function
     - Fixed: only the flops that decide a connection write take the reset asserted at a CLK edge
       (``rst_n_request``), and every other CLK flop keeps ``rst_n_clk``.
     - bench entry ``resets``; SRAM control pin bench; ``make eco3-request-reset``
   * - RR-2
     - The timer does not follow the RESET_B to Q arcs, so nothing timed the clear that the mend
       relies on, and the new flop's data hold from the early reset synchronizer was critical.
     - timing risk
     - Fixed: ``make measure-eco3-request-timing`` times the clear at every corner. The flop takes its
       data from a leaf of the reset tree after its delay cell, and sign-off times its hold.
     - request reset timing check; sign-off slack check
   * - RR-3
     - In test mode the reset came from an unscanned flop, unknown until the first CLK edge.
     - test
     - Fixed: ``test_mode`` holds ``rst_n_request`` inactive, and ``rst_n_clk`` is the synchronizer's
       output as before.
     - scan shift check
   * - RR-4
     - About twenty sentences of the documents became false (resets, minimum length, one domain in
       reset, crossings, clock gates, free trees, test modes, spare cells, ``ID``).
     - documentation
     - Fixed in the documents for the change as built.
     - review of the documents
   * - RR-5
     - ``rst_n_clk`` falls at any phase of CLK, into the new flop and the register file gate's enable.
     - low
     - No change: the flop is a single-stage synchronizer for the assertion with most of a CLK period
       to resolve, and a clipped register file clock pulse changes only that flop. The
       specification (Resets, CLK gates) says so.
     - request reset timing check
   * - RR-6
     - The window in which C16I and SCLK are in reset and CLK is not yet.
     - low
     - No change: with ``rst_n_clk`` asserted at once again for all but the write request, the window
       is gone for every crossing, and the write request's own clear is the change itself.
     - bench entry ``resets``
   * - RR-7
     - The mutation check could not pass as committed, and ran three jobs side by side.
     - check
     - Fixed: two jobs, mutants of the release 1.5 logic only besides the release 1.4 port gate term,
       which the SRAM control pin bench's power-up case now catches.
     - ``make eco3-mutants``
   * - RR-8
     - The register file clock runs while an enable change crosses, and release 1.4's four delay
       multiplexers now sit on a path within one clock.
     - low
     - No change: the clock runs for about 100 CLK cycles per enable change, and the path meets its
       timing in every mode and corner.
     - early power run; sign-off slack check
   * - RR-9
     - ``armed`` on the slot clock.
     - none
     - Equivalent to release 1.4 in func and bist.
     - plan proof; patched testbench
