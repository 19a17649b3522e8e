Lorikeet-FBA specification
==========================

Lorikeet-FBA accumulates the fail bitmaps of four memory sites under test on a
fail-capture board. The tester streams one beat per FCLK cycle. A data beat
carries a 4-bit fail vector for each site. The chip ORs each vector into that
site's bitmap, counts newly set bits per row and per column, flags rows and
columns that must be repaired, and raises ABORT when a site can no longer be
repaired. After the test the bitmaps and counters are read out on RD_D.

The chip is built in IHP SG13G2 with a 155 MHz core and has two levels. The
top ``fba_top`` holds the stream intake, the clocks, the readout and the APB
registers. The site partition ``fba_site`` is hardened once and placed four
times as ``u_site0`` to ``u_site3``. What is seen at the pins and registers is
given in the Lorikeet-FBA interface document, which this specification does not
repeat.

Data flow
---------

A beat enters at the pad registers of ``fail_intake`` on FCLK. In BUF it is
written to ``beat_fifo`` and read on CORE_CLK, which runs from CLK_REF. In DIR
CORE_CLK runs from FCLK, the FIFO is bypassed and the beat passes through a
retiming register on the falling edge of FCLK. ``beat_issue`` decodes the
header, generates the logical address and sends each enabled non-zero vector
with its address to the site queues. Each site maps the address, accumulates
the vector in its bitmap banks and counters, and reports its queue level, its
idle state and its unrepairable flag to the top. ``flow_ctrl`` drives HOLD and
runs the operations that need the core drained. ``readout_merge`` takes the
sites' byte streams in site order and sends them through the RCLK output
registers.

Units
-----

============== ======== ===========================================================
unit           clock    function
============== ======== ===========================================================
fail_intake    FCLK     pad registers, burst start detect, falling-edge retiming
                        register for DIR
beat_fifo      FCLK,    16 entries of 17 bits (beat and first-of-burst), Gray
               CORE_CLK pointers, written in BUF only
beat_issue     CORE_CLK source select, header decode, address generator, site
                        delivery
flow_ctrl      CORE_CLK HOLD, the drain sequence for CLEAR, readout and mode switch,
                        the reset sweep wait
abort_ctrl     RCLK     ABORT output register and its RST_N gate
readout_merge  CORE_CLK site order and byte timing of the readout
rclk_gen       CORE_CLK RCLK_LAUNCH divider, RCLK register, RD and HOLD output
                        registers, RST_N gates of HOLD and RD_V
apb_bridge     PCLK,    APB slave, PCLK registers, soft reset timer, handshake onto
               CORE_CLK the CORE_CLK register bus
mode_ctrl      CLK_REF  applied mode and the switch sequence
clock_mux      mixed    glitch-free CLK_REF/FCLK mux and the test muxes at every
                        clock root
site_queue     core     16-entry vector queue, fall-through when empty
site_map       core     logical to physical row and nibble
site_bank      core     bank issue, conflict stall, forwarding, OR into the word,
                        zero sweep
site_count     core     row counts in the two-port SRAM, column counters, must-
                        repair flags and totals, unrepairable flag
site_stream    core     readout of bitmap, row counts and column counts
site_regs      core     map, spare and status registers
============== ======== ===========================================================

The SRAMs, clock gates, clock muxes and synchronizers stand behind wrappers:
``bank_ram`` (RM_IHPSG13_1P_256x32_c2_bm_bist), ``count_ram``
(RM_IHPSG13_2P_256x16_c2_bm_bist), ``clock_gate`` (sg13g2_slgcp_1),
``clock_mux_cell`` (sg13g2_mux2_2), ``sync_cell`` (two flops) and
``reset_sync`` (two flops with asynchronous assertion). The SRAM wrappers tie
the BIST inputs inactive, the bit mask to all ones and A_DLY and B_DLY to 1.

Bitmap organisation
-------------------

A repair region is 256 rows by COLUMNS columns. The physical nibble n (0 to
31) selects four columns 4n to 4n+3. The bank is n[4:3] and the nibble within
the 32-bit word is n[2:0], so bank b holds columns 32b to 32b+31 of every row,
one word a row, and the word address is the row. A word is the pair (row,
bank). COLUMNS is a multiple of 32 from 32 to 128. With fewer than 128 columns
the upper banks are still placed but never enabled, and the sweep skips them.

The two-port SRAM holds one word a row: the row count in bits [7:0] and the
row must-repair flag in bit 8. Port A reads and port B writes. Column counts
(9 bits, 0 to 256) and column must-repair flags are flops.

Bank pipeline
-------------

The site pipeline is counted in core cycle edges from the FCLK edge that
captures the beat at the pin, in DIR with no conflicts. The tester launched
the beat at e-1.

====== ================= ===========================================================
edge   register          content
====== ================= ===========================================================
e0     fail_intake       pad register on FCLK rise
e0.5   fail_intake       retiming register on FCLK fall (DIR)
e1     beat_issue        vectors, site valid bits and logical address
e2     site_queue        beat at the partition boundary, queue head
e3     M stage           physical row, bank, nibble and vector
e4     R stage           bank read issued (the SRAM latches the address); row count
                         read issued on port A
e5     D stage           read word and row count at the SRAM outputs, registered with
                         no logic between DOUT and the register
e6     write             merged word written to the bank; new row count and row flag
                         written on port B and registered
e7     flags             column counters step, column flags, must-repair totals
e8     stat_unrepairable registered at the partition boundary
e9/e10 abort_ctrl        ABORT output register on RCLK_LAUNCH
====== ================= ===========================================================

The vector in the M stage decides in its cycle whether it can move to the R
stage. The R and D stages and the write always advance. A vector in the D stage
writes its bank at the next edge. The words in flight are those of the R and D
stages.

Forwarding
  The M vector compares its word with the R and D vectors. If it matches either
  it does not read the bank. Its old word is then taken in the D stage from the
  merged word of the matched vector, the R match (the younger) winning. The
  merged words of the last two vectors to leave the D stage are held in two
  registers for this.

Conflict
  A vector that must read stalls in M while the D vector writes its bank, since
  the write wins the single port. So a read never issues in a cycle in which a
  write lands in its bank, and a read can slip by two cycles behind two writes.

Superseded write
  When the vector entering R matches the word of the vector entering D, the D
  vector's write is dropped, because the R vector will write the same word a
  cycle later with both vectors' bits. A dropped write does not block a read.

With these rules a run of vectors on one bank and one word issues at one a
cycle. A run on one bank in which each vector's word differs from those of
the two vectors before it issues two vectors in four cycles, one extra cycle a
vector. A run such as A, A, B, B, C, C on one bank issues at one a cycle,
because each pair's first write is superseded.

Steady rate
  The testbench measures these rates at the pins over a steady window, from a
  site's 64th to its 994th vector of a long run, so the pipeline's fill and
  drain are left out. The window holds 930 vector intervals. In DIR, where the
  tester's clock is the core clock, a same-bank run on other words spans 1860
  cycles of the window, exactly 500 vectors a kilocycle, and a run on one word
  or on word pairs A, A, B, B spans 930 cycles, exactly 1000. The figure is
  rounded to the nearest integer.

  The same-bank run is offered at the specified rate, a vector on every other
  beat with zero vectors between, so that HOLD stays low. A site that serves
  more slowly fills its queue, and a HOLD pause costs the window at least
  three cycles, one with FAIL_V low and the two header beats that restart the
  burst, which gives at most 499 (1000 x 930 / 1863). The check therefore
  requires exactly 500, or 1000 for one word and word pairs, and HOLD low at
  every RCLK edge of the window. Below the thresholds of section Flow control
  the queue hides up to 6 vectors (12 cycles) in DIR, and the queue, the FIFO
  and ``beat_issue`` about 15 vectors in BUF, so a small loss of rate can stay
  below HOLD in this check. The full offer below covers that.

  In BUF, two CLK_REF cycles a vector is 77.5 million vectors a second, which
  the tester offers as 31 vectors in every 40 FCLK cycles. The window is then
  30 such patterns, exactly 1200 FCLK cycles or 1860.2 core cycles at
  6.451 ns, and 499.95 a kilocycle rounds to 500. The BUF check has the same
  form as in DIR.

  Each site is measured in turn in both modes. The figure
  ``same_bank_steady_vectors_per_kcycle`` is the lowest of the four sites in
  DIR. The older figure ``same_bank_vectors_per_kcycle`` is taken from a full
  offer on site 0 over the whole run, with its fill, drain and HOLD pauses,
  and its check accepts 400 to 560.

Full offer
  Every site is also offered a same-bank vector on another word in every
  beat, all four at once, with HOLD active. The window opens and closes at RCLK
  rises at which the tester samples HOLD low after a pause, so it spans whole
  HOLD periods. In DIR the loop repeats exactly and a window of at least 4000
  cycles is exact. In BUF the window is at least 32,000 core cycles, which
  keeps the allowance of section Flow control below half a vector a
  kilocycle. Each site must accept exactly 500 vectors a kilocycle, within the
  allowance of half the window's cycles (1 in DIR, 14 in BUF), with at least as
  many HOLD pauses as the window holds longest loops of section Flow control,
  less one, a queue peak no higher than the peak derived there (13 in DIR, 9
  in BUF), and no overflow.
  Since a site idles only for lack of work, a site that lost a cycle in a
  pause, or served more slowly, would show 499 or less. The figure
  ``same_bank_full_offer_vectors_per_kcycle`` is the lowest site in DIR.

  One HOLD loop is also run on site 0 alone from an empty queue, at one vector
  a beat, starting at each phase of RCLK (2 in DIR, 16 in BUF), with the
  tester sending all 4 beats after HOLD and then ending the burst. A pause is
  one stop of the tester. In BUF HOLD can fall and rise again while the last
  beats cross the FIFO, which adds no pause because the burst has ended. Each
  case must show one pause, no overflow and a queue peak no higher than the
  derived one. In DIR the worst case must equal it. In BUF it must reach
  the threshold of 7, and the worst case is the recorded figure
  ``buf_hold_loop_queue_peak`` (9 at 6.451 ns).

A bank write lands exactly two cycles after its read issues, within the bound
of 4 cycles that the architecture allows. Counted from the edge that loads a
vector into M, its write lands at most 5 edges later (two slips, the read and
the write). Assertions in ``site_bank`` check both figures and that no read
issues to a bank in which a write that is not superseded lands.

Newly set bits are ``vector & ~old_nibble``. The row count is read on port A
when the vector leaves M and forwarded from the R or D vector when the row
matches, whatever the bank, because the two-port SRAM has no same-address
protection. The new row count is the old count plus the number of newly set
bits. The row flag is set when the new count exceeds SPARE_COLS and is written
with the count at e6. At e7 the four counters of the vector's column group are
selected through the group register, which takes the D vector's column group
at e6, and the counters of its newly set columns step, through one
incrementer for each column of a group that serves all COLUMNS/4 groups. The group's
clock gate opens for the e7 vector's group and for every sweep start, the one
after a reset included. The flag of a newly set column is set at the same edge
when its new count exceeds SPARE_ROWS, that is when its selected count is at
least SPARE_ROWS, and the flags of the group's other columns keep their value.
The must-repair totals count rows and columns whose flag went from 0 to 1. A
vector of the same group one cycle later selects the counts that the earlier
vector has just written, so the counters need no forwarding. At e8
the unrepairable flag is set when the row total exceeds SPARE_ROWS or the column
total exceeds SPARE_COLS, and it stays set until a reset or CLEAR.

Readout pipeline
  ``site_stream`` fetches one byte a cycle in three stages. The fetch stage
  addresses the banks or the count SRAM's port A, the first stage holds the
  SRAM's access, and the return stage registers the read word at the SRAM
  pins. A byte leaves the return stage into one of four output slots. Column
  counts have no SRAM, so their word is selected in two steps that take the
  place of the SRAM's access, through the e7 group register and its
  COLUMNS/4-way group selection (32 at 128 columns), which a readout finds
  free because it runs only with the pipeline drained. While a readout runs
  (``running`` of ``site_stream``), the group register takes bits 6:2 of the
  item that the fetch stage loads in place of the D vector's group. In the
  column section that is the column, and in the other sections the group words
  are loaded but never used. At the first edge the group's four column
  words (count and flag) are registered, and at the return edge bits 1:0 of
  the first stage's column select one of them, which is registered beside the
  SRAM read words. The readout stages advance every cycle, so the group words
  and the first stage always hold the same column. The byte select and the
  slot write then follow every section alike. The four group words and the
  column word are clocked through a gate that opens while a readout runs,
  which ends when the last byte is taken from the output slots, after the
  return edge of the last column.

  At 5.882 ns the one-cycle selection from the group register through the
  32-way group multiplexer, the lane select and the slot write took 23 cell
  stages (runs record, R24). A selection over all 128 columns in the return
  stage alone still missed by 0.336 ns after extraction (runs record, R27),
  because the counters spread over much of the site. The two steps split that
  selection over two cycles: the first is the path of the e7 flags, from the
  group register through the group selection, and the second a 4-way select.
  A readout runs only after the drain sequence, with every counter at rest, so
  the count is the same whichever edge samples it.

Zero sweep
----------

The five SRAMs of a site hold random data at power-up. After every reset and
on CLEAR the site writes zeros to row r of all four banks and of the count SRAM
in cycle r, for r from 0 to 255, and clears its counters, flags, totals and
sticky errors at the start. The queue does not pop during the sweep. The site
reports idle only when the sweep has ended. A CLEAR or readout pulse that
arrives while a sweep or readout runs is ignored, and CLEAR wins when both
arrive together.

The count SRAM's port A skips the read when the vector's row is already in
flight, so a read never meets a write to the same row. The queue level counts
stored entries, and ``stat_hold`` is the registered comparison of the level
with 7. A beat that arrives while 16 entries are held is dropped and sets
QUEUE_OVERFLOW, even when an entry leaves in the same cycle.

Burst framing and address generator
-----------------------------------

``fail_intake`` marks the first beat of a burst, a beat whose previous cycle
had FAIL_V low. The register that holds the previous FAIL_V resets to 1, so a
burst in progress when a reset ends is not taken as a new one and its data is
dropped until the next header. ``beat_issue`` counts the beats of a burst: beat
0 and beat 1 are the header and the rest are data. Header 1 loads the mask, the
step and the address register with the start address. Each data beat takes the
address register and adds the step.

Flow control
------------

The tester reacts to HOLD only through the RCLK sampling edge. After the
edge that samples HOLD high it may send 4 more beats, and after the edge that
samples it low it restarts the burst with its two header beats. A site serves
at least one vector every two cycles, the rate of a same-bank run on other
words. HOLD must rise early enough that no queue or FIFO overflows in the
loop, and fall while the work still held covers the restart, so that a full
offer never leaves a site idle.

In DIR HOLD is raised by any enabled site whose ``stat_hold`` is set, the
registered comparison of its queue level with 7. In BUF the FIFO stands
between the tester and the sites. There HOLD is raised by the FIFO's hold
register, the registered comparison with 6 of the FIFO level seen on CORE_CLK
through the Gray pointer synchronizer, and ``stat_hold`` only stops
``beat_issue`` from reading the FIFO. In BUF HOLD is also raised while the
FIFO's write side is in reset or cleared. That side leaves both only at FCLK
edges, and its clear level, which resets to cleared, returns to CORE_CLK
through a ``sync_cell`` that also resets to cleared. HOLD therefore stays high
after a reset or a switch to BUF until FCLK has run and the write side takes
beats, because FCLK can stand still in BUF and the first beats sent when it
starts would otherwise meet the intake in reset. The drain sequence raises
HOLD in both modes. ``flow_ctrl`` takes the mode from the synchronizer that ``beat_issue``
uses to choose its source, so both act on the same mode. The HOLD register of
``flow_ctrl`` resets to 1, so HOLD is high in every reset, while the FIFO's
hold register resets to 0 and the synchronized mode to BUF.

The loop is counted in core cycles from the edge at which a level crosses its
threshold. In BUF an FCLK period is 1.55 core cycles.

=============================================== ============== ==============
step                                            DIR (cycles)   BUF (cycles)
=============================================== ============== ==============
queue level or FIFO hold register               1              1
flow_ctrl HOLD register                         1              1
RCLK_LAUNCH output register, worst phase        2              2
next RCLK rising edge, where the tester samples 1.5            1.5
tester's next launch edge                       0.5            up to 1.55
two header beats, after HOLD falls              2              3.1
data beat from its launch to the queue          3              8.1
=============================================== ============== ==============

In DIR RCLK rises at its pin half a core cycle before the tester's next launch
edge only while its latency from the falling FCLK edge at the pins stays
under half an FCLK period (5 ns). A later RCLK puts the tester's reaction a
whole cycle later, and a long same-bank run then peaks at 14. The layout keeps
the RCLK register and the readout's output registers at their pins for this
reason (section Floorplan).

In BUF a data beat takes 1.55 cycles to the pad register and 1.55 to the FIFO
write. Its write pointer reaches the second stage of the synchronizer within
2 cycles, and the beat is read, issued and written to the queue in 3 more.

Falling
  In DIR the queue holds 6 vectors when its level falls below 7, 12 cycles of
  work. The next data vector is in the queue 11 cycles later and is needed
  at the 13th cycle at the earliest, so at least one cycle is in hand. In BUF
  HOLD falls when the FIFO level seen on CORE_CLK falls below 6. The FIFO then
  holds 5 beats, ``beat_issue`` keeps 1 beat in flight, and the queue holds at
  least 5 vectors, because it held 6 when ``stat_hold`` fell and reading
  resumes 3 edges later, with one vector served in between. These 11 vectors
  are 22 cycles of work, against a restart of 18.25 cycles, which leaves 3.75
  cycles in hand. At 5.882 ns an FCLK period is 1.7 core cycles, the restart
  takes 19.0 cycles and 3.0 are in hand.

Rising
  In DIR the worst case reaches a queue level of 7 at a launch edge E0.
  ``stat_hold`` is set at E1, which the HOLD register has just missed, so the
  register takes it at E3 and HOLD rises at the pin at E4. The tester samples
  it at E5.5 and sends its 4 beats at E6 to E9, and the last one is written to
  the queue at E12. The 12 writes from E1 to E12 meet 6 takes, which come in
  pairs every four cycles, so the queue peaks at 7 + 12 - 6 = 13 entries, 3
  below its depth of 16. In BUF ``beat_issue`` lets 4 more vectors into a queue
  that has reached 7 (E1 to E4) while 2 are taken, so the queue peaks at 9.
  The FIFO peaks at 12 beats, 4 below its depth. HOLD rises when the seen
  level reaches 6, up to 2 beats are then written but not yet seen, and reads
  can bring the seen level back to 5 while the last beats of the loop are
  still on their way. HOLD then falls for about 3 cycles, and the tester
  restarts with a short burst before it samples HOLD high again.

  The BUF peak of 9 needs beats waiting in the FIFO when the queue falls
  below its threshold. At 5.882 ns the tester's beats outrun the sites by
  less, and one loop from an empty queue peaks at 7, where the queue settles
  with two reads against each pair of takes. A full offer in BUF begins its
  loops with beats still in the FIFO and peaks at up to 9 at both grades.

Window of a full offer
  The testbench counts a full offer's vectors at the pins between RCLK rises
  at which the tester samples HOLD low after a pause. A site takes two vectors
  in every four cycles while it has work, so the count differs from half the
  window's cycles by at most one take and by the difference between the
  vectors held in the core at its two ends. In DIR the loop repeats exactly,
  and the allowance is 1. In BUF the seen FIFO level falls to 5 with a read
  4.5 or 5.5 cycles before such a rise, and the vectors held then are bounded
  as follows.

  ============================================= ======== ========
  part                                          fewest   most
  ============================================= ======== ========
  data among the 5 FIFO beats and the beat read 4        6
  vector delivered by ``beat_issue``            0        1
  queue                                         5        8
  counted at the pins, not yet seen in the FIFO 0        6
  taken before the rise                         -3       -2
  held at the rise                              6        19
  ============================================= ======== ========

  Every burst sends at least 3 data beats after its header, because the
  tester launches at least one beat before its next sample and 4 after it,
  so 6 beats in a row hold at least 4 data beats. The read needs the queue
  below 7 three edges earlier, and those edges add at most 3 writes against
  at least one take. The queue's lower bound is that of the falling case. A
  pause needs at least 4 samples of HOLD high, since the tester first sends
  its 4 beats, and its last beat is captured at most 5 FCLK cycles after the
  first sample.
  The beats still on their way at the fall were captured within 6 FCLK cycles
  less half a core cycle, at most 6 of them. The ends therefore differ by at
  most 13 vectors, and with the take the allowance is 14 vectors, 0.44 a
  kilocycle over a window of 32,000 cycles. None of these bounds depends on
  the ratio of FCLK to CORE_CLK, so they hold at both grades. The testbench has seen up to 7.

Longest loop
  A loop sends its data beats and 2 header beats, one an FCLK period of r
  core cycles (1 in DIR), while the sites take half a vector a cycle. A loop in
  which the tester stops for Z cycles therefore lasts (2r + Z) / (1 - r/2)
  cycles. In DIR the last beat reaches the queue in 3 cycles, a full queue
  drains to 6 in 20, the pairs of takes add 2, and the fall reaches the
  tester's next launch in 6.5, so Z is at most 31.5. In BUF the last beat is
  seen in the FIFO 2 FCLK periods and 2 cycles after its launch, a full FIFO
  drains to 5 in 22, and the next launch comes within an FCLK period of the
  sample, so Z is at most 3r + 31.5. The longest loop is 67 cycles in DIR,
  174 in BUF at 6.451 ns and 267 at 5.882 ns.

The peaks assume that every site keeps serving. A site stops serving only in
a zero sweep or a readout, both of which begin after the drain sequence has
raised HOLD and emptied the queues and the FIFO. A single level is used for
rising and falling, because a lower falling level would cut the work held at
the restart.

Drain sequence
--------------

CLEAR, readout and the mode switch share one sequence in ``flow_ctrl``:

#. raise HOLD;
#. wait 32 core cycles, which covers the loop above at both rates;
#. wait until the FIFO is empty, ``beat_issue`` has nothing in flight and every
   site reports idle;
#. run the operation (CLEAR pulse to every site, readout, or the switch
   handshake with ``mode_ctrl``);
#. wait until the sites report idle again, or the readout has sent its last
   byte, or ``mode_ctrl`` has dropped its request;
#. release HOLD.

For a mode switch, ``mode_ctrl`` raises a request that is synchronized into
CORE_CLK. ``flow_ctrl`` answers with a drained level synchronized into CLK_REF.
``mode_ctrl`` then turns off the running clock gate, waits 8 CLK_REF cycles,
changes the mux select, waits 8 cycles, turns on the other gate, holds the
FIFO clear for 8 cycles, changes the applied mode, waits 8 cycles and drops the
request. The FCLK-side gate enable passes through a ``sync_cell`` on FCLK. Each
gate latches its enable while its clock is low, so each side stops and starts on
its own falling edge, and the select changes only while both gated clocks are
low.

Clocks
------

=========== ============================= =========== =========== ===========
clock       source                        buf         dir         shift
=========== ============================= =========== =========== ===========
CLK_REF     port                          6.451 ns    6.451 ns    not used
                                          (5.882 ns)  (5.882 ns)
FCLK        port                          10 ns       10 ns       not used
PCLK        port                          40 ns       40 ns       not used
SCAN_CLK    port                          not used    not used    40 ns
CORE_CLK    test mux output in clock_mux  CLK_REF     FCLK        not created
RCLK_LAUNCH launch divider test mux       12.902 ns   20 ns       not created
                                          (11.764 ns)
RCLK        RCLK port                     12.902 ns   20 ns       not created
                                          (11.764 ns)
=========== ============================= =========== =========== ===========

The figures in parentheses are those of the 170 MHz grade, which differs from
the 155 MHz grade in CLK_REF alone. One layout serves both grades.

The clock structure is built from wrapper instances so that the constraints can
find it by name:

================================== ===============================================
instance                           function
================================== ===============================================
u_clock_mux/u_gate_ref             clock_gate on CLK_REF, enable from mode_ctrl
u_clock_mux/u_gate_fast            clock_gate on FCLK, enable from mode_ctrl
                                   through a sync_cell on FCLK
u_clock_mux/u_select               clock_mux_cell, 0 selects the CLK_REF side
u_clock_mux/u_test_core            clock_mux_cell, TEST_MODE selects SCAN_CLK;
                                   its output is CORE_CLK
u_clock_mux/u_test_ref             test mux at the CLK_REF root
u_clock_mux/u_test_fast            test mux at the FCLK root
u_clock_mux/u_test_pclk            test mux at the PCLK root
u_rclk_gen/u_launch_gate           clock_gate on CORE_CLK, opened on every other
                                   rising edge by the launch divider
u_rclk_gen/u_test_launch           test mux after the launch gate; its output is
                                   RCLK_LAUNCH
================================== ===============================================

The launch divider is a flop on CORE_CLK rise that toggles, and it opens the
launch gate on every other rising edge. RCLK_LAUNCH is therefore CORE_CLK with
every other pulse removed, which keeps its edges aligned with CORE_CLK in a
zero-delay simulation as in silicon. The RCLK register is a flop on CORE_CLK
fall that takes the divider, so RCLK rises half a core cycle before each
RCLK_LAUNCH edge in every start state, and the RD outputs change a quarter of an
RCLK period after RCLK rises at the pin (3.2 ns in BUF, 2.9 ns at the 170 MHz
grade, 5 ns in DIR). The FPGA's window is 1.0 to 7.096 ns in BUF, 1.0 to
6.470 ns at the 170 MHz grade (an RCLK period of 11.764 ns less the 5.294 ns
setup), and 1.0 to 11 ns in DIR. The divider is
never held in reset, so RCLK runs whenever CORE_CLK runs, through every reset
(interface, section RCLK phase), but it is loaded once in
the cycle after RST_N is released, which can stretch one low phase of RCLK by a
core cycle. ``readout_merge`` and ``flow_ctrl`` read the divider as data to
know which core edge the output registers take.

In ``shift`` TEST_MODE selects SCAN_CLK at every clock root and SCAN_EN shifts
every chain. Every clock gate is a sg13g2_slgcp_1 whose test enable is
SCAN_EN. Clock gates are used in every mode: the column counters are gated a
nibble group, the queue and FIFO entries an entry, the map and spare
registers a register, each bank SRAM with its read-word registers a bank, and
the readout's column words one gate.

A bank's gate opens for every access of the bank (its ``A_MEN``) and for the
edge after a read, at which the read-word registers take the SRAM's output. Its
enable is the bank's enable ORed with the R stage's source bit of that bank,
which is set exactly when a read of the bank was issued at the edge that
loaded the R stage, by a vector or by the readout (the R stage takes the
readout's bank reads as its source whenever no vector enters it, and a
readout runs only with the pipeline drained). At other edges neither the SRAM
nor the read-word registers need a clock: the SRAM is not enabled, and the
read word is used only when the D stage's source selects it, which the same
bit decides, for the merge and for the readout's return stage alike. The SRAM and its
read-word registers share the gate, so that their clock branch keeps the
SRAM's lead (SRAM clocks).

Synchronizers
-------------

================================================== =========== ===========
signal                                             from        to
================================================== =========== ===========
FIFO write pointer (Gray)                          FCLK        CORE_CLK
FIFO read pointer (Gray)                           CORE_CLK    FCLK
register request level                             PCLK        CORE_CLK
register acknowledge level                         CORE_CLK    PCLK
core reset state                                   CORE_CLK    PCLK
mode write request                                 PCLK        CLK_REF
mode write acknowledge                             CLK_REF     PCLK
switch request                                     CLK_REF     CORE_CLK
drained                                            CORE_CLK    CLK_REF
FIFO clear                                         CLK_REF     FCLK, CORE_CLK
FIFO write side cleared                            FCLK        CORE_CLK
applied mode                                       CLK_REF     CORE_CLK, PCLK
FCLK gate enable                                   CLK_REF     FCLK
soft reset                                         PCLK        all reset_sync
RST_N to ``mode_ctrl``                             pin         CLK_REF
RST_N to the soft reset timer                      pin         PCLK
================================================== =========== ===========

Register data (address, write data, direction, read data, written mode)
crosses as held data qualified by the synchronized handshake. None of these
registers has a reset, and the held address, data and direction do not load
while PRESETn is asserted, so that a reset on one side cannot change them
while the other side can still take them. A request that PRESETn cuts short
can still be in the core's synchronizer for two core edges, and the core then
performs the access as the master sent it. The other crossings are single
levels through synchronizers, and both sides of the FIFO are reset from one
source.

A register never samples a register that another reset can clear while its own
reset is released, apart from synchronizer first stages and one listed
exception. ``mode_ctrl`` and the soft reset timer take RST_N through the
synchronizers above and apply it at their clock edges, so neither changes
between edges. The timer starts on the write's access phase decoded at the APB
pins, never on the bridge's PREADY, which PRESETn clears at once, and the
bridge reads the timer directly. The exception is the HOLD output register,
which only RST_N resets and which takes ``flow_ctrl``'s HOLD, which the soft
reset sets at once. At the start of a soft reset the register can therefore go
metastable once, while HOLD rises. Its output path has at least 2.8 ns of
setup slack (section Pin timing of the interface), which is the time it has to
settle before the tester samples HOLD, against a resolution time constant of
tens of picoseconds, and either value it settles to is correct for that RCLK
edge. Registers without a reset are data that registers with a reset
qualify. ``make reset-crossings`` lists every such pair on the elaborated RTL
and fails on any other than this exception.

Resets
------

RST_N and the soft reset are combined ahead of the CORE_CLK and FCLK reset
synchronizers, and RST_N alone drives that of the HOLD register. The clock
path and the soft reset timer see RST_N through synchronizers that also delay
its assertion, so that they change only at their own clock edges. The FCLK
gate's enable is cleared at the second rising FCLK edge after RST_N falls, so
the gate shuts at the end of that whole pulse. ``mode_ctrl`` is reset at the
eighth CLK_REF edge, at least seven CLK_REF periods (41.2 ns at the 170 MHz
grade) after RST_N falls, by when the FCLK gate has shut even where its
synchronizer takes one more edge (35 ns). The select therefore returns to
CLK_REF while both gated clocks are low, as in a switch, and the CLK_REF gate
opens at the next low phase. The timer is cleared at the third PCLK edge
after RST_N falls. Each site has its own ``reset_sync`` on ``core_clk``. PRESETn
drives the PCLK synchronizer alone. The clock mux comes up on CLK_REF with the
CLK_REF gate on. The RCLK dividers are never reset. The HOLD output register is
set by RST_N and otherwise takes ``flow_ctrl``'s HOLD, which is high while the
core is in reset. RST_N also drives a gate beside each of the HOLD, RD_V and
ABORT pins, which forces their reset levels without passing a synchronizer or
a register, because the interface bounds them at 5 ns after RST_N falls and a
path through a register's reset is not timed. The top's constraints bound the
path from RST_N to the three pins in BUF and DIR.

Floorplan
---------

The four sites stand in one row, west to east, with channels of at most 30 um.
The top's logic fills a band along the south edge, where the fail stream enters
and the readout leaves. Every site port is on the site's south edge, facing the
band. FCLK sits near the middle of the south edge, with the FAIL group west of
it and the RD group east of it. The intake, FIFO and ``beat_issue`` sit above
the FAIL pins, ``readout_merge`` and ``rclk_gen`` above the RD pins, and
``clock_mux`` beside FCLK. The output registers of RD_D, RD_V, HOLD, ABORT and
RCLK are placed in the two rows nearest their pins before the rest of the
top's logic. The APB pins on the north edge reach ``apb_bridge``
through the channel between sites 1 and 2.

In each site the five SRAMs stand in one column along the east side, unrotated
(R0 or MX), with their pin edges facing the logic and a 40 um keep-out at every
pin edge. Every SRAM is placed R0, with its pins on its south edge. The
capture registers of each SRAM's read data stand in two rows just south of
its keep-out, in the order of the data pins, inside the channel of at least
30 rows below it. The logic fills the
south part and the west strip. A site is set for
62% utilization over its core and the top band for 68% over its rows.

The sites use Metal1 rails, Metal5 straps over the SRAMs' Metal4 supply pins
and TopMetal1 straps, which are also the site's supply pins. The top adds
TopMetal2 straps over the whole die, joined to the sites' TopMetal1 by a macro
grid. The 3% static IR limit is shared as 1.5% in a site and 1.5% at the top.
The outlines and the grid pitches are derived in the floorplan section of the
integration notes from the placed netlists.

CORE_CLK runs from ``clock_mux`` through a trunk in the band to the four site
clock pins and to the top's own CORE_CLK registers, which are balanced to the
sites. The CLK_REF and PCLK registers of the top are balanced with the core as
well, because BUF times CLK_REF against CORE_CLK as one clock. The FCLK pad
registers, the FIFO write side and the DIR retiming register are not: their
tree stays near the FCLK root, because the FAIL inputs have only 1.0 ns of hold
against FCLK at its pin. The DIR transfer into the core leaves the retiming
register on the falling FCLK edge, so the core's later insertion costs no hold
there. The limits are 6.0 ns of insertion from the CLK_REF pin (BUF) or the
FCLK pin (DIR) to any site flop or SRAM clock pin, and 0.6 ns of skew over
every CORE_CLK sink of both levels.

SRAM clocks
  An SRAM read leaves no room for logic: at the slow corner with the 5% derate
  the bank SRAM's clock-to-data is 5.431 ns and the count SRAM's 5.400 ns. The
  read words are therefore registered by capture registers that are placed at
  the SRAM's data pins, south of its keep-out, before the logic is placed
  around them. Each SRAM and its capture registers get a clock branch of their
  own, built after the tree of the other registers. A branch taps one net of
  that tree. A bank's clock gate (section Clocks) stands on the tap. From the
  tap, or from the gate, one buffer beside the SRAM drives its clock pins,
  and a driver and leaves of up to eight registers drive the capture
  registers. The SRAM and its capture registers thus share the tree down to
  the tap and the gate below it, and the derate falls only on the one or two buffers beyond it,
  which path pessimism removal does not credit. The tap and the driver's size
  bring the capture registers 0.2 ns after the mean arrival of the tree's
  registers. A gated branch has five stages from the tap to the capture
  registers, and taps early enough to bring them to the mean lie far from the
  SRAMs. With every branch near the same lag, no SRAM leads the early
  registers of the tree, and the paths from the capture registers, which
  start 0.2 ns later, are covered by the repair at 5.882 ns.

  The SRAM clock pins lead the mean arrival of their capture registers by a
  planned offset, which the leaves' and the SRAM buffer's sizes set. Its lower
  bound comes from the read at slow, with T = 5.882 ns and the setup
  uncertainty u = 0.177 ns:

  ================================================ =========
  term                                             ns
  ================================================ =========
  bank SRAM clock-to-data, with derate             5.431
  wire from the data pin to the capture register   0.05
  capture register setup (sg13g2_sdfrbpq)          0.33
  setup uncertainty                                0.177
  derate on the unshared buffers (about 0.4 ns)    0.02
  capture registers' spread below their mean       0.02
  sum, less the period                             0.146
  ================================================ =========

  The upper bound comes from the skew limit and from the SRAM inputs. Skew is
  taken over every CORE_CLK sink of both levels. With the capture registers at
  the mean, the SRAM pins would be the earliest sinks, and the skew the
  offset plus the latest sink's lead over the mean. On release 1.2's layout
  the latest sink was 0.15 ns after the mean of its site's flops and the sites
  differed by 0.15 ns, which leaves 0.3 ns for the offset. Release 2.1 aims
  the capture registers 0.2 ns after the mean, which puts the SRAM pins near
  the tree's early registers and takes the latest sinks to the capture
  registers themselves. The SRAM's write
  data, address and enables are launched from registers on the tree, so an
  early SRAM clock takes the offset from their setup and gives it to their
  hold at fast, where the SRAM's hold of up to 0.91 ns binds. On release 1.2's
  layout, timed at 5.882 ns, the worst of these paths had 0.136 ns of setup
  (the merged word into a bank's data pins, across the site from the south
  part to the northmost bank). That layout was repaired at 6.451 ns, and with
  the capture registers at the pins the merge logic is placed at each bank.
  A layout built at 5.882 ns with the branches in place is repaired against
  these paths.

  The planned offset is 0.25 ns, built between 0.235 and 0.265 ns for every
  SRAM, 0.015 ns inside the window because release 2.0's routed offsets came
  out up to 0.012 ns under the placement estimate that chose them, and the
  clock stage stops when no sizes put it there. Behind a bank's gate the
  capture driver may hang from a buffer of its own, which the gate's weak
  output needs to give the SRAM its lead. The gate itself hangs from a buffer
  at the tap, so that its wire does not slow the tree's registers below the
  tap.

  Because the SRAM pins are the earliest sinks, the skew is the offset plus
  the latest register's lag behind the mean. After the branches, the clock
  stage hangs a leaf whose registers arrive more than 0.08 ns after the mean
  from an earlier net of the tree nearby (or its parent buffer, where the
  leaf finds none), moves a register still late onto the nearest leaf with
  room that arrives at the mean, and removes the buffers left without loads. By
  the table this leaves 0.1 ns on each read at slow, and the skew comes to
  about 0.55 ns. At fast the SRAM's clock-to-data (about 1.7 ns) less the
  offset still exceeds the capture register's hold. The clock stage reports
  the tap, the sizes and the offset of every branch. The flat timing of both
  levels, which includes the SRAM inputs, and the clock tree check over every
  sink judge the result, and the runs record gives the measured figures.

  The clock tree check measures the offset of every SRAM on the extracted
  layout at the slow and the fast corner, from its read clock pin to the mean
  arrival of its capture registers, with each arrival taken midway between its
  early and late value as for the skew. At slow the offset must fall inside
  the window. At fast, where every delay is about half, it must be positive
  and no larger than the window's upper bound, because the lower bound comes
  from the read at slow.

  On the site's layout of releases 2.1 to 2.3 the routed offsets are 0.232
  to 0.266 ns at slow and 0.093 to 0.108 ns at fast over the 20 SRAMs, the
  capture registers arrive 0.17 to 0.29 ns after the tree's mean by the clock
  stage's estimate, and the skew over both levels is 0.466 ns at slow with
  release 2.3's top (run R35).

Scan
----

Flops are swapped for scan flops after the floorplan and stitched by location
after the first global placement. Each site has two chains and the top two, on
SCAN_IN[9:0] and SCAN_OUT[9:0]. A lockup latch is placed where a chain changes
clock domain, and no chain ends on a synchronizer's first stage. Each chain
ends on the core clock register nearest its scan output, taken from whichever
chain's share holds it, because the scan outputs are also timed in the
functional modes and a share can lie half a site away from its port.

Size
----

The planned size was 23,000 cells a site and 20,000 at the top. At the largest
accepted COLUMNS of 128 the RTL synthesizes to 9,653 cells a site and 1,801 at
the top, and the routed layouts hold 12,758 and 2,995 cells (runs R16 and
R17). COLUMNS is set to 128, the
nearest to the plan, and the plan's sizes are corrected to these figures. The
outlines are derived from them in the integration notes.
