Design review
=============

The plan was reviewed against the requirements alone, by reading, in three
passes: ordinary operation, limits and mode changes, and budgets. A second
reading of the plan added four cases (R2 rows). Each row gives the failing
case, its severity, the fix now in the specification, and the test or run
that covers it. Every cover exists and passes.

Release 1.1 changes the HOLD thresholds (specification, section Flow control).
Before its RTL patch was written, the change was reviewed in the same way,
against the requirements and the specification's Bank pipeline, Flow control
and Drain sequence sections. The loop was worked through a full offer in both
modes and at every RCLK phase, the worst rising case with one site at half
rate, a masked site, a site at full rate beside one at half rate, the drain
sequence for CLEAR, readout and a mode switch, and the registered stall of
``beat_issue``, partly with a small cycle model of the loop. No overflow, idle
site, lost beat or deadlock was found. The R3 rows are the faults that were
shown. The reviewed sections give no reset behaviour, so the reset values of
the new terms are stated in section Flow control rather than reviewed.

Release 2.0 adds the 170 MHz grade, for which the readout's column word is
registered a stage earlier (specification, section Bank pipeline, Readout
pipeline) and the SRAMs get a clock plan of their own (section Floorplan,
SRAM clocks). Before the RTL change, both were reviewed in the same way,
against the requirements and the changed specification. The readout was
worked through a readout right after a CLEAR and after a mode switch, the
first byte of the column section and the e7 flag path, and was found sound:
the column section starts more than 1,000 fetches after the drain, so no
counter or flag can change when it is sampled. The clock plan was worked
through the skew budget over every sink, the read and the SRAM inputs at slow
and fast, and the arithmetic of its table. The R4 rows are the faults that
were shown. The plan was then changed to the branch of section SRAM clocks,
in which the capture registers are balanced to the tree's mean. The
readout's selection in the return stage alone then missed at 5.882 ns after
extraction, so it was split into two steps, and that change was reviewed in
the same way, through the first and last columns, the changes of group, the
step from the row counts into the columns, and COLUMNS of 32 to 128. It was
found to send the right byte in every case, and its two faults are R4-5 and
R4-6.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - row
     - severity
     - failing case
     - fix
     - cover
   * - DR-1
     - serious
     - The last beat of a burst makes site 0 unrepairable and the next header masks site 0 off before the flag reaches the top, so a masked OR never raises ABORT.
     - The unrepairable flag is sticky in the site and ABORT is the OR of the four flags with no mask term.
     - bench run abort, check DR-1 in BUF and DIR
   * - DR-2
     - serious
     - ABORT reached its pin 12.3 to 12.4 cycles after the launch edge, with no cycle in hand.
     - The ABORT register takes the sites' registered flags directly and the bound is counted from the launch edge e-1 (11.4 cycles at slow).
     - bench run abort, ABORT latency in both RCLK phases; flat timing of both levels
   * - DR-3
     - serious
     - SRAMs hold random data at power-up, so counts undercount and the readout shows fails never sent.
     - Zero sweep of all five SRAMs after every reset and on CLEAR, HOLD high until it ends.
     - bench run abort, two tests around CLEAR; gate simulation from random memories
   * - DR-4
     - serious
     - A mode switch can finish its drain before the tester's last beats arrive.
     - The switch waits a fixed 32 cycles after HOLD, the FIFO is not written in DIR and its pointers are cleared before BUF.
     - bench run switch; mode-switch netlist check, bursts started a beat before HOLD
   * - DR-5
     - serious
     - PRESETn alone changed the clock mode with no HOLD and no drain.
     - The applied mode lives in mode_ctrl on CLK_REF, reset by RST_N alone, and a switch starts only on a write of MODE.
     - bench run resets, PRESETn alone in DIR and RST_N alone
   * - DR-6
     - serious
     - HOLD was invisible during a reset, because RCLK stopped.
     - RCLK runs through every reset, HOLD is high in any reset, data is dropped until the next header.
     - bench run resets; reset check from unknown
   * - DR-7
     - serious
     - Vectors k-2, k-1 and k in one bank, other words: k's read slipped into k-1's write and wrote the wrong word.
     - A read issues only in a cycle with no write landing in its bank, so a read slips up to two cycles.
     - bench run pipeline, three and long same-bank runs; 481 vectors a kilocycle
   * - DR-8
     - serious
     - Utilization was set before scan and hold cells, taking a site from 62% to 69%.
     - Outlines come from the first placed netlist with scan flops and a 3% reserve.
     - first placement of both levels with scan flops; floorplan check
   * - DR-9
     - serious
     - Half of 6.451 ns is already below half a 155 MHz period.
     - The pulse check runs on the zero-delay netlist with CLK_REF at 6.452 ns, and the tree's duty-cycle distortion is reported from static timing.
     - mode-switch netlist check at 6.452 ns, narrowest pulse 3.226 ns; duty-cycle report from static timing
   * - DR-10
     - minor
     - The row must-repair flag had no write port at e7.
     - The flag is computed from the new count and written with it at e6.
     - bench run pipeline, same-row fails across the spare-column threshold
   * - DR-11
     - minor
     - A HOLD pause could be decoded as a header.
     - Any cycle with FAIL_V low ends a burst and every burst starts with a header.
     - bench run pipeline, bursts broken by HOLD in BUF and DIR
   * - DR-12
     - minor
     - SRAM enable setup is positive (+0.3 to +1.0 ns), not negative.
     - Enables are driven from shallow logic after the M stage.
     - placed timing of the site, enables at the SRAM pins with positive slack
   * - DR-13
     - minor
     - In DIR the FIFO paths become synchronous and hold repair would pad BUF paths.
     - The FIFO is not written in DIR and its paths are false in the dir constraints.
     - assertion in beat_fifo that DIR never writes the FIFO; dir constraints
   * - DR-14
     - minor
     - 68% over the band measures 47% over the whole free core.
     - Top utilization is measured over the band rows.
     - floorplan check, utilization over the band rows
   * - R2-1
     - serious
     - RCLK and RCLK_LAUNCH were separate unreset dividers, so in half the start states RD changed 1.5 core cycles after RCLK rose and missed the FPGA's setup.
     - One launch divider opens a clock gate on every other CORE_CLK edge for RCLK_LAUNCH, and the RCLK register takes the divider on CORE_CLK fall, so the phase is fixed in every start state.
     - RCLK phase check of the FPGA model in every bench run
   * - R2-2
     - serious
     - CLEAR or readout started with beats in flight: a write landed after the sweep, and a readout saw counts change mid-stream.
     - CLEAR and readout run the drain sequence of the mode switch first.
     - bench run pipeline, CLEAR and readout against a running stream
   * - R2-3
     - serious
     - A, A, B, B, C, C on one bank cost two extra cycles a word change, over the requirement's one.
     - The superseded-write rule drops a write whose word the next vector rewrites, so such a run issues at one a cycle.
     - bench run pipeline, A, A, B, B on one bank never raises HOLD in DIR
   * - R2-4
     - serious
     - A soft reset bit set by software blocked the register bus, so the write that clears it could never complete.
     - The soft reset is a self-timed pulse of 32 PCLK cycles, and an access waiting on the core completes after it.
     - bench runs registers and resets, an access during the soft reset
   * - R3-1
     - medium
     - With thresholds of 7, a site that lost one cycle every 64 to 128 vectors would still read exactly 500 a kilocycle with HOLD low in the steady check at the specified offer, because up to 12 (DIR) or about 32 (BUF) core cycles of work now hide below HOLD.
     - A full offer with HOLD active is measured over whole HOLD periods, where the work held is the same at both ends, and must read exactly 500 for every site in both modes.
     - bench run pipeline, full offer in DIR and BUF; a site mutant that stalls 3 cycles after every 64th vector reads 496 there in both modes
   * - R3-2
     - low
     - The FIFO peaks at 12 beats in BUF, not the 10 first derived, because reads can drop the seen level below 6 while the loop's last beats are still before the FIFO, so HOLD falls for about 3 cycles and the tester restarts.
     - Figures corrected (peak 12, 4 below the depth). The single level is kept, because a lower falling level would cut the work held at the restart.
     - bench run pipeline, full offer and HOLD loops in BUF with FIFO_OVERFLOW clear (the FIFO level is not visible at the pins)
   * - R3-3
     - low
     - The BUF restart rows summed to 19.35 cycles, not the 18.3 stated.
     - The data beat's path was recounted edge by edge, 8.1 cycles from its launch to the queue, so the restart is 18.25 cycles against 22 cycles of work.
     - bench run pipeline, full offer in BUF at exactly 500 with no idle site
   * - R4-1
     - serious
     - The planned offset (0.25 ns) passed the skew bound that the plan itself derived (0.24 ns), and an SRAM whose capture registers were among the earliest flops would give 0.61 ns of skew.
     - The capture registers get a branch of their own, balanced to the mean of the tree's registers, so that the SRAM pins lead the mean by the offset alone. The offset is built inside a window (0.22 to 0.28 ns) and the clock stage stops outside it. The upper bound is taken from the latest sink's lead over the mean, measured on the layout.
     - clock stage report of every branch; the clock tree check over every CORE_CLK sink at both grades (make timing, GRADE=155 and 170)
   * - R4-2
     - low
     - The read's setup bound was taken against the mean of 32 capture registers spread over two rows, so an earlier register had less margin than the table gave.
     - The table has a row for the capture registers' spread below their mean, and the branch's leaves are sized together.
     - flat timing of both levels at 5.882 ns, slow (make timing, GRADE=170), and the sign-off of fba_site_170
   * - R4-3
     - serious
     - Setup into the SRAM inputs was not budgeted: an early SRAM clock takes the offset from the forward path into the bank data pins, the row count into port B and the M-stage enables, one of which had 0.136 ns at 5.882 ns on release 1.2's layout.
     - The layout is built at 5.882 ns with the branches in place, so that repair works against these paths, and the capture registers at the pins bring the merge logic to each bank. The measured slack of every SRAM input group is given in the runs record.
     - flat timing of both levels at 5.882 ns in every mode and corner, and the sign-off of fba_site_170 and fba_top_170
   * - R4-4
     - low
     - "Below the keep-out" holds only for an SRAM placed R0; an MX SRAM has its pins on the far edge, where the capture rows would sit one SRAM height away.
     - Every SRAM is placed R0 with its pins on the south edge, and the capture rows stand in the channel of at least 30 rows south of its keep-out.
     - the floorplan check (macro orientation), and the global placement log, which lists the capture registers placed for each SRAM
   * - R4-5
     - low
     - "Four quarters of 32 counters" had no meaning at COLUMNS below 128: at 96, a column read as the 24th of a quarter of 24 would name a counter that does not exist.
     - The groups are the 32 columns that bits 6:5 of the column select, and COLUMNS/32 group words are registered; the readout stages advance every cycle, so the group words and the first stage hold the same column.
     - bench runs on the RTL at both periods (make sim-bench-periods), where every readout is checked against the model
   * - R4-6
     - low
     - The two-step selection was offered as closing timing without a measurement, although its first step still fans the column address out to every counter.
     - The slack of both steps is measured on the layout and given in the runs record.
     - flat timing of both levels at 5.882 ns (make timing, GRADE=170), runs record R27
