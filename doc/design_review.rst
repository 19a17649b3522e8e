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

Release 2.1 recovers area and power with three changes (specification,
sections Bank pipeline, Readout pipeline and Clocks): the column counters
step at e7 through one incrementer for each column of the selected group, each
bank SRAM shares one clock gate with its read-word registers, and the
readout's column word goes through the e7 group selection. Before the RTL
change each was reviewed in the same way, against the requirements and the
changed specification. The counters were worked through back-to-back
vectors of one group and one column, vectors without a new bit, the flag
threshold at SPARE_ROWS of 0 and 255 and counts of 255 and 256, CLEAR and
reset against a vector in flight, and the ABORT bound. The gate was worked
through a read followed by a write, a readout with gaps, the zero sweep,
forwarding, the first edges after reset, scan and the skew budget. The
readout was worked through the first and last columns, a readout paced by
RD_D, the step from the row counts into the columns, COLUMNS of 32 to 128,
and a vector, a CLEAR or a reset meeting a readout. The R5 rows are what was
shown, with each row's cover. Each cover of R5-1 to R5-3 was seen to fail on
the RTL with the fault put back in: the top's bench runs at 6.451 ns fail 9 of
11 runs without the new-bit term in the flag, 11 of 11 without the source bit
in the gate's enable, and 11 of 11 without the sweep start in the counters'
gate.

Release 2.2 mends three defects with changes to the flow control and the
reset structure (specification, sections Flow control, Synchronizers and
Resets): in BUF HOLD waits until the FIFO's write side has left reset and
clear, the bridge keeps its held address, data and direction through
PRESETn, and RST_N forces HOLD, RD_V and ABORT through a gate beside each
pin. The changed RTL was reviewed in the same way, against the requirements,
the specification and the interface. It was worked through FCLK standing
still through an RST_N release and a soft reset, with FCLK starting before,
at and after the end of the sweep at each RCLK phase, FCLK running as
before, a soft reset in DIR, switches in both directions and kept switches,
CLEAR and readout, PRESETn at every point of a core-register handshake, in a
switch's pause of CORE_CLK and with the other resets, the levels at the pins
on either edge of RST_N and under TEST_MODE, four-state reset, and the 5 ns
bound and the readout window with the gates. The R6 rows are what was shown.
R6-3 to R6-5 were there before the change and came out of the search for
registers that one domain's reset clears while another domain uses them.

Release 2.3 changes the soft reset timer and the clock mux's reset
(specification, sections Synchronizers and Resets): the timer and
``mode_ctrl`` take RST_N through synchronizers that apply it at their clock
edges, the timer starts on the access phase at the APB pins, and the FCLK
gate's enable clears at an FCLK edge. The changed RTL was reviewed in the same
way, against the requirements, the specification and the interface. It was
worked through RST_N in DIR at every phase of FCLK and CLK_REF, with FCLK
stopped high or low and against each step of a switch in both directions,
SOFT_RESET writes at every PCLK edge around the fall and the release of RST_N,
PRESETn at every point of the write, a second write during a soft reset,
PRESETn and RST_N together, power-up from an unknown state and the wait-state
figures, partly in small RTL simulations. R7-1 gives the two defects of the
release 2.2 timer that the change mends. The other R7 rows are what the review
showed, R7-5 being found while its fixes were worked through. ``make reset-crossings``
then searched the whole RTL for registers that sample a register which another
reset can clear, and found only the listed HOLD register.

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
   * - R5-1
     - serious
     - The text set a column's flag when its selected count is at least SPARE_ROWS, for every column of the group. A repeated fail onto a column at exactly SPARE_ROWS (2, with SPARE_COLS 0) would set its flag without a step and raise ABORT, and at SPARE_ROWS 0 the first vector into a group would flag all four columns.
     - Only a newly set column's flag can rise, when its selected count is at least SPARE_ROWS, which equals a new count over SPARE_ROWS. The RTL's rise term holds the new bit, and the specification now says so.
     - bench runs on the RTL at both periods (make sim-bench-periods), every flag, total and ABORT against the model; without the new bit, runs abort, pipeline and random fail
   * - R5-2
     - serious
     - The text took the gate's second term from reads of the pipeline alone. A readout read followed by an edge without an access would not be captured, and the return stage would send the previous word.
     - The R stage takes the readout's bank reads as its source whenever no vector enters it, so its source bit marks every read that must be captured. The specification now says so.
     - bench runs on the RTL at both periods, every readout against the model with RD_D at half the core rate; without the source bit in the enable every top run fails
   * - R5-3
     - minor
     - If the counters' gate opened only for a CLEAR, counters without a reset would keep their power-up state after RST_N.
     - Every sweep start opens the gate, the one that a reset starts included.
     - bench run resets from a random start state (+verilator+rand+reset+2); without the sweep start in the gate every top run fails
   * - R5-4
     - note
     - The bank gate adds a setup check from the bank enable to the gate, which no budget gave.
     - Measured on the routed site at 5.882 ns: +0.905 to +1.755 ns at slow for the four bank gates, against +0.160 ns for the worst path of the site.
     - sign-off timing of fba_site_170 (clock gating checks); runs record R30
   * - R5-5
     - minor
     - The group register's second source and its select were not given in the text, only in the review request.
     - The specification names the D vector's column group at e6 and, while ``running`` of ``site_stream`` is high, bits 6:2 of the item that the fetch stage loads.
     - bench runs on the RTL at both periods, column counts and flags in every readout
   * - R5-6
     - minor
     - "32-way" and "all 32 groups" hold only at 128 columns, and the group words in the bitmap and row sections were left undefined.
     - The text says COLUMNS/4 groups, and that the group words loaded outside the column section are never used.
     - bench runs at COLUMNS = 128 only; other values of COLUMNS were not run
   * - R5-7
     - minor
     - The end of the readout gate's enable was not given, and a gate closed after the last fetch would lose the last column's word.
     - ``running`` falls when the last byte is taken from the output slots, after the return edge of the last column, and the text says so.
     - bench runs on the RTL at both periods, the last column of every readout against the model
   * - R5-8
     - minor
     - Wording: a section named that does not exist, the gate placed above the tap, and the list of clock gates without the readout's.
     - Corrected in the specification.
     - none needed
   * - R6-1
     - serious
     - A tester that waits for HOLD low before it starts FCLK never sees HOLD fall after a release of RST_N or of the soft reset, or after a switch to BUF, with FCLK standing still, because HOLD now waits for the FIFO's write side, which leaves reset and clear only at FCLK edges.
     - The interface (sections HOLD, Resets and Modes) and the integration notes (Board conditions) say that HOLD stays high until the fourth rising FCLK edge after the release and falls at most 6 core cycles after it, so such a tester must run FCLK with FAIL_V low after every release and every switch to BUF.
     - make sim-fclk-start (RST_N release and soft reset in BUF with FCLK still, the tester starting FCLK idle when HOLD stays high); the switch to BUF with FCLK stopping is not run
   * - R6-2
     - minor
     - No test covered the lost first burst: the top testbench and the four-state reset run keep FCLK running.
     - tests/fclk_start sends a burst at the first FCLK edge after HOLD falls and checks every site's bitmap in a readout.
     - make sim-fclk-start; it fails on the RTL without the write-side term (make sim-reset-cases-fault)
   * - R6-3
     - serious
     - PRESETn cleared the soft reset timer, whose level drives the resets of the core, the intake, the readout registers and the sites. PRESETn meeting the PCLK edge that starts a soft reset gave those resets a runt pulse below the reset pins' minimum width, after which each synchronizer could release on its own (the FIFO's read side reset and its write side not), and PRESETn later in the soft reset cut it short.
     - RST_N alone resets the timer, so the soft reset always runs 32 PCLK cycles unless RST_N ends it. Release 2.3 moves that reset to a synchronizer applied at PCLK edges (rows R7-1 and R7-4).
     - make sim-preset-write (PRESETn swept over a soft reset, every core reset pulse 32 PCLK cycles); it fails on the RTL with the timer on PRESETn (make sim-reset-cases-fault)
   * - R6-4
     - minor
     - RST_N in DIR clears the mux select at once while FCLK is high, so CORE_CLK falls early and its high phase is cut short, and the RCLK register and its divider, which no reset reaches, can see the short pulse.
     - Mended in release 2.3 (rows R7-2 and R7-3): the select follows RST_N in the order of a switch.
     - make sim-reset-pulse on the RTL and the netlists; it fails on the RTL with mode_ctrl's reset at once (make sim-reset-cases-fault)
   * - R6-5
     - minor
     - A MODE write that PRESETn cuts short after its request has reached mode_ctrl's synchronizer still starts its switch, while MODE bit 0 reads 0, against the interface's "no switch starts" after PRESETn.
     - The interface (sections Modes and Resets) states the case, which is a write in progress taking effect.
     - none; the top testbench applies PRESETn only after MODE writes have completed
   * - R6-6
     - note
     - A short PRESETn that meets a switch's pause of CORE_CLK leaves about 10 ns between the cut request leaving the core's synchronizer and the held registers' first reload.
     - The interface (section Resets, Minimum lengths) gives both figures.
     - make sim-preset-write sweeps PRESETn over transfers at rest only; not run in a switch
   * - R7-1
     - serious
     - The release 2.2 timer was in reset through an asynchronous-assert reset_sync while RST_N was low and for two PCLK edges after the release, while the bridge completed a SOFT_RESET write at once, so such a write started no soft reset. It also started on transfer_done, whose ready_q PRESETn clears at once, so PRESETn at the completing edge could leave the timer metastable and give the core resets a runt.
     - The timer takes RST_N through a two-flop synchronizer applied at PCLK edges, the bridge holds a write of 1 while the synchronizer shows RST_N, and the start decodes the access phase at the pins.
     - make sim-soft-reset (writes at rest, around the fall and the release of RST_N and through it) and make sim-preset-write (PRESETn over the write); they fail on the release 2.2 timer and on a timer that PRESETn resets (make sim-reset-cases-fault); make reset-crossings and its bad input
   * - R7-2
     - serious
     - The FCLK gate's enable synchronizer was cleared at once by RST_N, so its output could change inside the clock gate's setup window before an FCLK rise and cut that pulse short. With the select moving at the third CLK_REF edge, the gate shut only about 0.5 ns before it at the 170 MHz grade, and not at all for an FCLK high phase above 5 ns.
     - The enable synchronizer's reset comes from a two-flop synchronizer of RST_N on FCLK, so the enable clears after an FCLK rise and the gate shuts at the end of that pulse, within 35 ns. mode_ctrl takes RST_N at the eighth CLK_REF edge, at least 41.2 ns after the fall at the 170 MHz grade.
     - make sim-reset-pulse checks the order (the last FCLK pulse at the second FCLK edge, the first CLK_REF pulse at the ninth CLK_REF edge); the setup window itself is not simulated, and the enable now changes only just after FCLK rises, as it does in a switch
   * - R7-3
     - minor
     - At power-up mode_ctrl runs from an unknown state until it takes RST_N at its delayed reset, and can move the select while the CLK_REF gate passes a high phase, so CORE_CLK can carry short pulses in the first CLK_REF periods of RST_N.
     - The interface (section Resets) says that CORE_CLK is defined from the ninth rising CLK_REF edge of RST_N at power-up. Every partition is in reset meanwhile.
     - none needed; the four-state reset runs start from an unknown state and pass
   * - R7-4
     - serious
     - With the timer cleared at the fourth PCLK edge after RST_N fell, a write sampled at the second edge started the timer at the third. With a 100 ns RST_N that was after the release, so the core resets were released for up to 19 ns and then held for one PCLK cycle. A soft reset running when RST_N fell also held the core up to 60 ns past the release, and the first core access then waited 7 against the interface's 6.
     - The timer clears at the edge after its synchronizer shows RST_N and starts only one edge after it shows the release. The interface states the hold past a 100 ns RST_N (up to 60 ns where the synchronizer takes one more edge) and gives 8 for that first access.
     - make sim-soft-reset (writes sampled at the first, second and third edges after RST_N falls, RST_N in a soft reset)
   * - R7-5
     - serious
     - With mode_ctrl's reset delayed to the eighth CLK_REF edge, mode_ctrl could still acknowledge a MODE request after RST_N fell. The PCLK side then dropped the request up to about 170 ns after the fall, after a 100 ns RST_N had released mode_ctrl, which took it a second time and started a switch after RST_N that no write had asked for.
     - mode_ctrl's request synchronizer and acknowledge register have no reset, and the acknowledge rises only while mode_ctrl is out of reset, so each request is taken once. The interface (sections APB registers and Resets) gives the outcome of a MODE write that RST_N meets.
     - make sim-mode-reset (RST_N of 100 ns, 131 ns and 1 us swept over a MODE write's handshake, each request taken once, a switch after RST_N only for a request taken after it); it fails on the RTL with the handshake reset again (make sim-reset-cases-fault)
   * - R7-6
     - minor
     - Documents: the TEST_MODE statement in section Resets was false for the timer, which takes RST_N only at clock edges, and the RST_N length derivation gave the old edge counts.
     - Both corrected in the interface.
     - none needed
