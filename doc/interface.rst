Lorikeet-FBA interface
======================

This document gives what is seen at the pins and registers of ``fba_top`` and at
the ports of the site partition ``fba_site``. It is written to verify from.
Times are in core cycles unless a unit is given. A core cycle is one period of
CORE_CLK, which is CLK_REF in BUF (6.451 ns at the 155 MHz grade, 5.882 ns at
the 170 MHz grade) and FCLK (10 ns) in DIR.

Pins of fba_top
---------------

The board is reused, so the pin order is fixed. The pin-order file
``flow/fba_top/pin_order.tcl`` places the pins in the order given here.

South edge, west to east:

============== ====== ========= ===================================================
pin            dir    clock     function
============== ====== ========= ===================================================
FAIL_D[15:0]   in     FCLK      fail stream data, FAIL_D[15] westmost
FAIL_V         in     FCLK      beat valid
FCLK           in     (clock)   forwarded stream clock, 100 MHz
RD_D[7:0]      out    RCLK      readout byte, RD_D[7] westmost
RD_V           out    RCLK      readout byte valid
HOLD           out    RCLK      the tester must stop sending
ABORT          out    RCLK      at least one site is unrepairable
RCLK           out    (clock)   readout clock, CORE_CLK divided by 2
============== ====== ========= ===================================================

North edge, west to east:

============== ====== ========= ===================================================
pin            dir    clock     function
============== ====== ========= ===================================================
PCLK           in     (clock)   APB clock, 25 MHz
PRESETn        in     async     APB reset, active low
PSEL           in     PCLK      APB select
PENABLE        in     PCLK      APB enable
PWRITE         in     PCLK      APB write
PADDR[7:0]     in     PCLK      APB address
PWDATA[7:0]    in     PCLK      APB write data
PRDATA[7:0]    out    PCLK      APB read data
PREADY         out    PCLK      APB ready
PSLVERR        out    PCLK      APB error
============== ====== ========= ===================================================

West edge, south to north:

============== ====== ========= ===================================================
pin            dir    clock     function
============== ====== ========= ===================================================
CLK_REF        in     (clock)   board oscillator, 155 MHz
SCAN_CLK       in     (clock)   scan shift clock, 25 MHz
RST_N          in     async     chip reset, active low
TEST_MODE      in     static    selects SCAN_CLK at every clock root
SCAN_EN        in     SCAN_CLK  scan shift enable
SCAN_IN[9:0]   in     SCAN_CLK  scan chain inputs
SCAN_OUT[9:0]  out    SCAN_CLK  scan chain outputs
============== ====== ========= ===================================================

TEST_MODE and SCAN_EN are 0 in functional operation. SCAN_IN[2s+1:2s] and
SCAN_OUT[2s+1:2s] belong to site s, and SCAN_IN[9:8] and SCAN_OUT[9:8] to the
top's own chains.

Ports of fba_site
-----------------

Every port is on the south edge of the partition. Every input is sampled and
every output is launched by ``core_clk`` unless noted.

================== ====== ==========================================================
port               dir    function
================== ====== ==========================================================
core_clk           in     core clock (CORE_CLK at the top)
core_rst_n         in     reset, active low, asserted asynchronously
scan_en            in     scan shift enable
test_mode          in     test mode, static
scan_in[1:0]       in     scan chain inputs
scan_out[1:0]      out    scan chain outputs
beat_valid         in     a fail vector for this site
beat_addr[12:0]    in     logical address of the vector
beat_vector[3:0]   in     fail vector, bit i is logical column 4 x nibble + i
reg_sel            in     register access to this site, one cycle
reg_write          in     1 for a write
reg_addr[4:0]      in     register address
reg_wdata[7:0]     in     write data
reg_rdata[7:0]     out    read data, valid in the cycle after reg_sel
reg_clear          in     one-cycle pulse that starts a zero sweep
reg_stream         in     one-cycle pulse that starts a readout
rd_valid           out    readout byte valid
rd_data[7:0]       out    readout byte
rd_last            out    marks the last byte of this site's readout
rd_ready           in     the byte is taken in a cycle with rd_valid and rd_ready
stat_hold          out    queue level at or above its threshold, or in reset
stat_idle          out    queue and pipeline empty, no sweep or readout running
stat_unrepairable  out    sticky unrepairable flag
================== ====== ==========================================================

Outputs are driven straight from registers. While the site is in reset,
``stat_hold`` is 1, ``stat_idle`` and ``stat_unrepairable`` are 0,
``rd_valid`` is 0, and ``beat_valid``, ``reg_sel``, ``reg_clear`` and
``reg_stream`` are ignored. With ``test_mode`` high, ``core_rst_n`` reaches
the registers without the site's reset synchronizer, and a pulse while
``core_clk`` stands still clears them as one taken with the clock running.

Register accesses can follow one another in consecutive cycles, and each is
answered in the cycle after its own ``reg_sel``. ``reg_clear`` and
``reg_stream`` must be pulsed only while no vector is arriving, queued or in
the pipeline, or while a sweep or readout runs.

Fail stream
-----------

The tester launches FAIL_D and FAIL_V on the rising edge of FCLK. They reach
the pins 1.0 ns to 4.5 ns after FCLK and are captured on the next rising edge
of FCLK. A beat is a cycle with FAIL_V high.

A burst is a run of consecutive beats. Any cycle with FAIL_V low ends the
burst, so every burst, including one that follows a HOLD pause, starts with
a header. The first two beats of a burst are the header and the rest are data
beats.

=========== ================ ===================================================
beat        FAIL_D bits      meaning
=========== ================ ===================================================
header 0    [12:0]           start logical address
header 0    [15:13]          reserved, written as 0 and ignored
header 1    [11:0]           step, two's complement, sign-extended to 13 bits
header 1    [15:12]          site mask, bit s enables site s
data        [4s+3:4s]        fail vector of site s, bit i set for a failing bit
=========== ================ ===================================================

The header takes effect with header 1. A burst that ends before header 1
changes nothing, and a burst of one header beat followed by a pause leaves the
previous header in force only for the next burst's header to replace. Data
beats of a burst without a complete header are dropped, and so are data beats
that arrive after any reset until the first complete header.

The address generator gives the first data beat of a burst the start address
and adds the step, modulo 8192, after every data beat. A logical address
holds the row in bits [12:5] and the column nibble in bits [4:0]. A data beat
delivers the vector of site s to site s when mask bit s is set and the vector
is not zero. Zero vectors and masked sites take no site bandwidth, but the
address still advances.

HOLD
----

HOLD is launched by the RCLK output registers, so the tester sees it at the
rising edge of RCLK. The tester must stop within 4 beats after the first RCLK
rising edge at which it samples HOLD high, and must then keep FAIL_V low while
it samples HOLD high. A beat that the tester sends while HOLD has been high
for more than those 4 beats is outside this specification.

HOLD is high in each of these cases:

* any reset is asserted, and until the zero sweep that follows it has ended;
* in BUF, the FIFO's write side is in reset or cleared, as seen on CORE_CLK.
  It leaves both only at FCLK edges (section Resets);
* in BUF, the input FIFO holds 6 or more beats, as seen on CORE_CLK;
* in DIR, an enabled site's queue holds 7 or more vectors;
* a CLEAR, a readout or a mode switch is in progress, from the register write
  that requests it until it ends.

HOLD falls when none of these cases holds, so a fall that another section
gives can wait for FCLK in BUF.

In BUF a site whose queue holds 7 or more vectors stops the reading of the
FIFO and does not raise HOLD itself, so HOLD rises once the FIFO has filled
behind it. After HOLD falls the work still held in the FIFO and the queues
covers the tester's restart of the burst, so a full offer keeps every site
busy.

The site queue holds 16 vectors and the FIFO 16 beats. The derivation of
depth and thresholds is given in the specification, section Flow control. An
overflow of either is never expected with a tester that follows this rule. If
one happens the beat is dropped and a sticky error bit is set (FIFO_OVERFLOW in
CORE_STATUS, QUEUE_OVERFLOW in a site's STATUS).

Bitmap and counters
-------------------

Each site holds one repair region of 256 rows and COLUMNS columns
(COLUMNS is 128 in this build). The site maps the logical address to a
physical row and column nibble (section Site registers). The vector bit i of a
beat whose physical nibble is n marks physical column 4n + i.

For every delivered vector the site ORs the vector into the bitmap. Only
newly set bits (``vector & ~old``) are counted:

* the row count of the row rises by the number of newly set bits;
* the column count of each newly set column rises by 1;
* a row becomes must-repair when its count exceeds SPARE_COLS, and a column when
  its count exceeds SPARE_ROWS, evaluated when the count changes and against
  the spare values in force then;
* the site becomes unrepairable when the number of must-repair rows exceeds
  SPARE_ROWS or the number of must-repair columns exceeds SPARE_COLS, evaluated
  in every cycle.

A vector whose physical nibble is COLUMNS/4 or more is dropped and sets
RANGE_ERROR. Flags and counts are cleared only by a reset or CLEAR, so the
unrepairable flag is sticky. ABORT is the OR of the four sites' unrepairable
flags, with no mask term.

ABORT latency
-------------

In DIR, with no bank conflict and an empty site queue, ABORT is high at its pin
within 12 core cycles after the FCLK edge at which the tester launched the
beat that made a site unrepairable. In BUF, with no bank conflict, the bound is
one FCLK period plus 15 core cycles (106.8 ns), because the beat crosses the
FIFO. Bank conflicts add up to 2 cycles a queued vector in either mode.

Readout
-------

A readout is started by writing READOUT in CMD. HOLD rises, the core drains,
and the sites are then streamed in order 0, 1, 2, 3, each in full. A byte is
sent in every RCLK cycle with RD_V high. RD_V may fall between bytes, and RD_D
is then not defined. The FPGA takes RD_D in each RCLK rising edge with RD_V
high. The readout is not destructive. HOLD falls after the last byte of site 3.

Each site sends, in this order:

================== ===================== ========================================
section            bytes                 content
================== ===================== ========================================
bitmap             256 x COLUMNS/8       row 0 first; in a row, byte b holds
                                         columns 8b to 8b+7, column 8b+j in bit j
row counts         256 x 2               for each row from 0: count, then flags
                                         (bit 0 must-repair)
column counts      COLUMNS x 2           for each column from 0: count[7:0],
                                         then {must-repair, count[8]} in bits
                                         1 and 0
================== ===================== ========================================

With COLUMNS = 128 a site sends 4,864 bytes and a readout 19,456 bytes.

Pin timing
----------

Static timing covers the pins' windows. The constraints time every board
interface against the clock at its pin, and flat timing across both levels
reports the worst slack of each interface in each mode and corner. Run R35
(``scripts/timing/flat.tcl``, release 2.3) gives the figures below, at both
grades where they differ. The testbench runs on
RTL with zero delays, so it checks only which clock edge moves each output, as
given at the end of each part.

Readout outputs
~~~~~~~~~~~~~~~

RD_D, RD_V, HOLD and ABORT are launched by the output registers on
RCLK_LAUNCH. The launch edge is the CORE_CLK rising edge in the middle of the
RCLK high phase, so the outputs change a quarter of an RCLK period after RCLK
rises at its pin (3.2 ns in BUF, 2.9 ns at 170 MHz, 5 ns in DIR), before
delays. The FPGA samples
them on the next RCLK rise with a setup of 45% of the RCLK period and a hold of
1.0 ns at its pins.

========= ============ ==================== ======= =================
mode      RCLK period  FPGA allows a change corner   outputs change
========= ============ ==================== ======= =================
BUF, 155  12.902 ns    1.0 to 7.096 ns      slow    2.907 to 4.153 ns
BUF, 155  12.902 ns    1.0 to 7.096 ns      fast    3.068 to 3.805 ns
BUF, 170  11.764 ns    1.0 to 6.470 ns      slow    2.622 to 3.834 ns
BUF, 170  11.764 ns    1.0 to 6.470 ns      fast    2.783 to 3.485 ns
DIR       20 ns        1.0 to 11.0 ns       slow    4.733 to 6.193 ns
DIR       20 ns        1.0 to 11.0 ns       fast    4.864 to 5.810 ns
========= ============ ==================== ======= =================

Times are after the RCLK rise at its pin. The outputs change no earlier than
the FPGA's hold point plus the hold slack and no later than the end of its
window less the setup slack, from the slack of run R35 (release 2.3) below. The slack
already includes the constraints' clock uncertainty and on-chip variation, so
the window is conservative.

========= ====== ============= ============
mode      corner setup slack   hold slack
========= ====== ============= ============
BUF, 155  slow   +2.943 ns     +1.907 ns
BUF, 155  fast   +3.291 ns     +2.068 ns
BUF, 170  slow   +2.636 ns     +1.622 ns
BUF, 170  fast   +2.985 ns     +1.783 ns
DIR       slow   +4.807 ns     +3.733 ns
DIR       fast   +5.190 ns     +3.864 ns
========= ====== ============= ============

In RTL the testbench checks that each of the four outputs changes only at a
launch edge, which is a rising edge of the core's source clock (CLK_REF in
BUF, FCLK in DIR) with RCLK high. Each output must change at least once in
each mode. An RST_N assertion changes RD_D, RD_V, HOLD and ABORT at once,
and the soft reset RD_D, RD_V and ABORT. Those changes are excluded.

The path from the fall of RST_N through the gates to HOLD, RD_V and ABORT
takes at most 1.524 ns at slow and 0.608 ns at fast (run R35), against the
5 ns of section Resets.

APB
~~~

The APB master launches its signals on the rising edge of PCLK, and they reach
the pins between 2 ns and 16 ns after that edge. The master takes PRDATA, PREADY and PSLVERR 18 ns before the next rising
edge, with no hold. The same figures hold in BUF and DIR.

============== ====== ============= ============
interface      corner setup slack   hold slack
============== ====== ============= ============
APB inputs     slow   +16.804 ns    +1.685 ns
APB inputs     fast   +20.813 ns    +1.809 ns
APB outputs    slow   +16.962 ns    +2.527 ns
APB outputs    fast   +19.279 ns    +1.014 ns
============== ====== ============= ============

The outputs therefore change no earlier than 1.014 ns and settle no later than
5.038 ns after each rising edge of PCLK. In RTL the testbench checks that they
change only at a rising edge of PCLK, and its master drives every input 2 to
16 ns after the rising edge.

Scan shift
~~~~~~~~~~

In shift TEST_MODE and SCAN_EN are 1, SCAN_CLK (40 ns) clocks every register
and the board clocks are held low. Every input, SCAN_IN and the functional
inputs alike, must be driven no earlier than 5 ns and no later than 16 ns after
a rising edge of SCAN_CLK, because the shift constraints assume a 5 ns input
hold. The tester strobes SCAN_OUT at the next rising edge. SCAN_OUT settles
no later than 24 ns after the launching edge (an output delay of 16 ns) and
holds until that next edge. The functional outputs settle no later than 30 ns
after the edge (an output delay of 10 ns) and are not strobed.

The constraints take these times against SCAN_CLK at the clock pin of the
register nearest the mean arrival, which each layout chooses afresh, rather
than against its pin, so a tester refers them to the pin by adding that
arrival.
Flat timing in shift (``make timing-flat``) prints it with the scan pins'
slack. Run R35 (release 2.3) gives these figures.

===================================== ============== ==============
figure                                slow           fast
===================================== ============== ==============
SCAN_CLK pin to reference register    2.475 ns       1.073 ns
SCAN_IN setup slack                   +19.523 ns     +21.518 ns
SCAN_IN hold slack                    +5.196 ns      +5.046 ns
SCAN_OUT setup slack                  +20.455 ns     +21.845 ns
SCAN_OUT hold slack                   +1.203 ns      +0.434 ns
===================================== ============== ==============

The shift simulation with delays drives the inputs in two passes, 5.0 ns and
then 16.0 ns after SCAN_CLK reaches the reference register, with the FAIL and
APB inputs changing at the same moments. It takes SCAN_OUT 16.0 ns before the
next reference edge and requires it to hold until that edge.

RCLK phase
----------

A divider toggles at every CORE_CLK rising edge and is never reset. RCLK is
the divider registered on the CORE_CLK falling edge, so it runs at half the
core rate with a 50% duty cycle, and the launch edges are the CORE_CLK rising
edges in the middle of its high phases. RCLK keeps running through every
reset, except that it pauses with CORE_CLK after RST_N falls in DIR.

========================= =====================================================
event                     first RCLK edges afterwards
========================= =====================================================
RST_N asserted            No effect in BUF. In DIR the last RCLK edge is at
                          the falling FCLK edge after the second rising FCLK
                          edge after the fall, and RCLK then holds its level
                          until the falling CLK_REF edge after the ninth
                          rising CLK_REF edge after the fall (section Modes).
                          With FCLK at 100 MHz the level lasts 29.8 to
                          46.3 ns, or 25.0 to 40.9 ns at the 170 MHz grade.
RST_N release             Number the rising CLK_REF edges after the release
                          E1, E2 and so on. The divider's reset synchronizer
                          lets go at E2 and the divider is loaded at E3. RCLK
                          rises at the falling edge after E4 and after every
                          second edge from then on, so the launch edges are
                          E5, E7 and so on. Before E3 RCLK runs on from the
                          divider's old state, which can stretch one low level
                          by a core cycle.
soft reset                No effect. RCLK keeps its period and phase, each rise
                          two core edges after the last.
PRESETn                   No effect.
mode switch               The divider keeps its state across the pause. RCLK
                          holds the level it had at the last falling edge of
                          the old CORE_CLK and toggles at the first falling
                          edge of the new one, then at every falling edge.
========================= =====================================================

A release near a rising CLK_REF edge is a race, and E1 is then either that
edge or the next. ``make timing-release`` gives the window from the recovery
and removal checks at the synchronizer's first stage, as times of the RST_N
release against the CLK_REF rise at the pins, negative before it: +1.179 to
+1.766 ns at slow, +0.816 to +1.186 ns at typical and +0.607 to +0.854 ns at
fast, at both grades (run R35, release 2.3). When RCLK stands high through a switch's pause, the first new
CORE_CLK rising edge is a launch edge, so the outputs can change inside that
long high level, half a new core period before RCLK falls. The FPGA's next
sample comes 1.5 new core periods after that edge. The pause itself
lasts 16 CLK_REF periods less the CLK_REF high phase plus 2.5 to 3.5 FCLK
periods on a switch to DIR (125.0 to 135.0 ns), and 17 CLK_REF periods plus
the high phase less 1.5 to 2.5 FCLK periods on a switch to BUF (87.9 to
97.9 ns).

The testbench counts the edges after each of these events. After an RST_N
release it checks that the first RCLK rise after E3 follows E4, that every
later rise is two edges on, each at a falling CLK_REF edge, and that HOLD
falls at an odd-numbered edge. Through the soft reset, in BUF and in DIR, it
checks that every RCLK rise is two core edges after the last. Across each of
eight switches it checks that the pause level ends at a falling edge of the
new source and that every other level is one period of its clock.

APB registers
-------------

The APB slave has 8-bit address and data. Registers that live in the PCLK
domain answer with no wait state. The others are in the CORE_CLK domain and
answer after a handshake across the clocks, with PREADY low until it ends
(section Wait states). An access to an address below 0x80 that no register
occupies completes with PSLVERR high, writes nothing and reads 0. Addresses
from 0x80 up belong to the sites and never raise PSLVERR.

======== ============ ====== ==================================================
address  name         access content
======== ============ ====== ==================================================
0x00     ID           R      0xFB
0x01     MODE         RW     bit 0 requested mode (0 BUF, 1 DIR); read: bit 0
                             request, bit 1 applied mode, bit 2 switch busy
0x02     SOFT_RESET   RW     write 1 to bit 0 to start a soft core reset; read:
                             bit 0 soft reset active
0x10     CMD          W      bit 0 CLEAR, bit 1 READOUT; reads 0
0x11     CORE_STATUS  R      bit 0 BUSY (a CLEAR, readout or sweep runs),
                             bit 1 FIFO_OVERFLOW, bit 2 ABORT,
                             bit 3 HOLD, from the HOLD output register
0x12     HEADER_MASK  R      site mask of the header in force
0x80+32s site s       RW     site registers, s = 0 to 3 (below)
======== ============ ====== ==================================================

Addresses 0x10 and up are CORE_CLK registers. Writes to read-only registers
are ignored and complete without error. Bits that a register does not define
read 0. PRDATA is 0 in the cycle that completes a write, to any address.
HEADER_MASK reads 0 after RST_N or the soft reset, until a header arrives.

A MODE write completes only when ``mode_ctrl`` has taken the written value, so
it has wait states, and a completed MODE write starts its switch when the
value differs from the applied mode, unless RST_N resets ``mode_ctrl`` after it
has taken the value (section Resets). ``mode_ctrl`` takes each write once. MODE
bit 2 reads 1 from the first read after such a write until the switch ends.
After a MODE write that starts no switch, bit 2 can read 1 in reads whose setup
phase is sampled up to three PCLK cycles after the write completes, and after
RST_N in reads whose setup phase is sampled up to the second PCLK edge after
the release, where RST_N ended a switch.

Site registers
--------------

Offsets within the 32-byte window of a site. The map gives the physical
address p[12:0] (row p[12:5], nibble p[4:0]) from the logical address l[12:0]
as ``p[i] = l[SEL_i] ^ XOR[i]``, where a select value above 12 gives 0.

========== ============ ====== ========================================= ============
offset     name         access content                                   reset
========== ============ ====== ========================================= ============
0x00-0x0C  SEL_0..12    RW     bits [3:0]: logical bit for p[i]          i
0x0D       XOR_LO       RW     XOR[7:0]                                  0
0x0E       XOR_HI       RW     XOR[12:8] in bits [4:0]                   0
0x10       SPARE_ROWS   RW     spare rows                                0
0x11       SPARE_COLS   RW     spare columns                             0
0x12       STATUS       R      bit 0 UNREPAIRABLE, bit 1
                               QUEUE_OVERFLOW, bit 2 RANGE_ERROR,
                               bit 3 BUSY (sweep or readout)
0x13       MR_ROWS_LO   R      must-repair rows [7:0]
0x14       MR_ROWS_HI   R      must-repair rows [8] in bit 0
0x15       MR_COLS      R      must-repair columns
0x16       QUEUE_PEAK   R      highest queue level since reset or CLEAR
0x17       COLUMNS      R      the COLUMNS parameter
========== ============ ====== ========================================= ============

Other offsets read 0 and ignore writes. Map and spare registers keep their
values through CLEAR and are reset by any core reset. Software must write the
maps while no beat is in flight (after reset, or with the tester stopped and
CORE_STATUS idle). A map written while vectors are in flight applies to the
vectors that reach the map stage after the write, and which those are is not
specified.

Wait states
-----------

Wait states are counted as the rising PCLK edges of the access phase at which
PREADY is low. Let T1 be the edge that samples the setup phase and T2 the next
one. The table gives the most that any transfer can see, by the register group
and by what runs when its setup phase is sampled.

============================== ========= ========= ========= ========= =========
group                          at rest,  at rest,  switch to switch to in the
                               CLEAR or  CLEAR or  DIR       BUF       soft
                               readout,  readout,                      reset
                               BUF       DIR
============================== ========= ========= ========= ========= =========
ID, SOFT_RESET, MODE read,     0         0         0         0         0
unused addresses below 0x80
MODE write                     4         4         4         4         4
CMD, CORE_STATUS, HEADER_MASK, 4         5         8         7         37 (BUF),
site registers                                                         38 (DIR)
============================== ========= ========= ========= ========= =========

The first transfer after a reset ends, with its setup phase sampled at the
first rising PCLK edge after the release, sees at most the following.

============================== ============= ============= =====================
group                          after RST_N   after PRESETn after the soft reset
============================== ============= ============= =====================
ID, SOFT_RESET, MODE read,     0             2             0
unused addresses below 0x80,
a SOFT_RESET write of 0
SOFT_RESET write of 1          3             2             0
MODE write                     4             7             4
CMD, CORE_STATUS, HEADER_MASK, 6, or 8 after  7 (BUF),      5 (BUF), 6 (DIR)
site registers                 a soft reset  8 (DIR)
============================== ============= ============= =====================

A transfer whose setup phase is sampled at the second or third rising edge
after the release waits no longer than this table gives, and from the fourth
edge the first table applies.

The second table assumes that no mode switch runs. A switch can run through
PRESETn and the soft reset, and its pause of CORE_CLK adds to their figures
what it adds at rest in the first table, at most 4 PCLK cycles for a switch
to DIR and 2 for a switch to BUF. No switch runs after RST_N.

While RST_N is low a transfer to a CORE_CLK register, a MODE write or a write
of 1 to SOFT_RESET waits with no bound, and it completes as given in section
Resets.

The bounds follow from the handshake in ``apb_bridge``:

* A PCLK register sets PREADY at T1, so the access phase has no wait state.
* A write of 1 to SOFT_RESET sets PREADY at T1 only while the soft reset timer
  runs, as a two-flop synchronizer of RST_N on PCLK shows it. After RST_N that
  synchronizer shows the release at the second rising edge, or at the third
  where the release meets the first, so a write whose setup phase is sampled
  at the first edge sets PREADY at the third or fourth, which gives 3.
* A CORE_CLK register raises its request at T2. The request passes a
  two-flop synchronizer on CORE_CLK, and the register bus then selects,
  reads and acknowledges, so the acknowledge rises at the fifth core edge
  after T2. That is more than 4 and at most 5 core periods after T2 (25.8 to
  32.3 ns in BUF, 40 to 50 ns in DIR). The acknowledge passes a two-flop
  synchronizer on PCLK and PREADY is set at the following edge. The first
  PCLK edge after the acknowledge is T2 + 40 ns in BUF and T2 + 80 ns in DIR,
  so PREADY is set at T2 + 120 ns or T2 + 160 ns. A transfer at rest
  therefore waits exactly 4 in BUF and 5 in DIR.
* A MODE write takes the same path to ``mode_ctrl``, which runs on CLK_REF
  and acknowledges at the third CLK_REF edge (19.4 ns). CLK_REF never stops,
  so the write waits 4 in every mode and situation.
* The register bus does not depend on ``flow_ctrl``, so a CLEAR or a readout
  adds nothing.
* In a switch CORE_CLK stands still between its last edge on one source and
  its first on the other. The longest interval between two CORE_CLK rising
  edges is 16 CLK_REF periods plus 3 FCLK periods (133.2 ns) on a switch to
  DIR and 17 CLK_REF periods less one FCLK period (99.7 ns) on a switch to
  BUF. Five core edges then take at most 133.2 + 4 x 10 = 173.2 ns or
  99.7 + 4 x 10 = 139.7 ns, the acknowledge reaches PCLK by T2 + 200 ns or
  T2 + 160 ns, and the bounds are 8 and 7. Two switches are at least 32 core
  cycles apart, so a transfer meets one pause at most.
* The soft reset starts at the PCLK edge S0 that completes its write and ends
  32 PCLK cycles later (S0 + 1280 ns). The request waits for its end and for
  the core's ready level, which rises three core edges after the end and
  crosses a two-flop synchronizer, so the request rises at S0 + 1400 ns and
  PREADY is set at S0 + 1520 ns (BUF) or S0 + 1560 ns (DIR). The earliest
  possible T2 is S0 + 80 ns, which gives 37 and 38.
* During RST_N the core's ready level is low. It rises three core edges after
  the release and crosses to PCLK in two edges, so a transfer whose setup
  phase is sampled at the first edge after the release raises its request
  at the third or fourth edge, which gives 6. A soft reset that ran when
  RST_N fell can hold the core up to 60 ns longer than a 100 ns RST_N, where
  the timer's synchronizer takes one more edge, which adds up to 2. RST_N
  always leaves BUF.
* PRESETn is released through a two-flop synchronizer on PCLK, so the bridge
  starts a transfer at the third rising edge after PRESETn rises, even when
  the master is already in the access phase. The acknowledge synchronizers
  reset to acknowledged and the core's ready level resets to not ready, and
  both need two more edges before a request can rise. This gives 2 for a PCLK
  register and 7 or 8 for the others.
* After the soft reset ends, the request rises at the third edge, as in the
  soft reset itself, which gives 5 and 6.

The testbench measures every transfer of the meeting run at the pins, in BUF
and DIR, at rest, in a CLEAR, in a readout, across eight switches, in the soft
reset and first after each reset, and fails any transfer above the bound. It
expects exactly 36 (BUF) and 37 (DIR) for a core access that its master starts
one cycle after the SOFT_RESET write, and exactly 2, 7 and 7 or 8 for a first
transfer after PRESETn.

CLEAR
-----

Writing CLEAR in CMD raises HOLD, drains the core and then zeroes the bitmap,
row counts, column counts, flags, totals, QUEUE_PEAK and the sticky error bits
of every site in 256 cycles, and clears FIFO_OVERFLOW. HOLD falls when every site has finished. The
header in force is kept.

Modes
-----

The applied mode is BUF after RST_N. Writing MODE starts a switch when the
written mode differs from the applied one. A write during a switch is kept in
the request, and a switch to it starts when the running switch ends, if it
then differs from the applied mode. PRESETn alone never changes the applied
mode and starts no switch of its own (section Resets).

A switch raises HOLD, waits for the tester to stop and the core to drain,
moves CORE_CLK to the other source, clears the FIFO pointers, changes the beat
source and releases HOLD. After a switch to BUF, HOLD falls only once FCLK has
run and the FIFO's write side takes beats (section HOLD). Between a switch and the kept switch that follows
it, HOLD can fall for a few cycles, and beats sent then are taken. CORE_CLK
and therefore RCLK pause for a few cycles during the switch, and no pulse of
CORE_CLK is shorter than half a CLK_REF period. In DIR, FCLK must run without
a pause.

RST_N returns CORE_CLK to CLK_REF in the order of a switch. In DIR the FCLK
gate takes RST_N at the second rising FCLK edge after its fall and passes no
pulse after that edge's, so the FCLK pulses at CORE_CLK end whole. ``mode_ctrl``
takes RST_N at the eighth rising CLK_REF edge after its fall, moves the select
to CLK_REF with both gated clocks low, and opens the CLK_REF gate, which passes
CLK_REF pulses from the next low phase on. The first rising CORE_CLK edge on
CLK_REF is therefore the ninth rising CLK_REF edge after RST_N falls, and RCLK
pauses with CORE_CLK (section RCLK phase). Each of these edges is one later
where the fall meets the first edge. No pulse is shorter than half a CLK_REF
period. In BUF RST_N leaves the clock path as it is.

Resets
------

================ ============================== ============================= ==================
reset            clears                         does not clear                minimum length
================ ============================== ============================= ==================
RST_N            CLK_REF, FCLK and CORE_CLK     PCLK logic but the soft       100 ns
                 logic, all sites, applied      reset timer
                 mode, clock mux, HOLD, the
                 soft reset timer (SOFT_RESET)
PRESETn          PCLK logic: MODE request, the  everything else               2 PCLK cycles
                 APB handshake
soft core reset  FCLK and CORE_CLK logic, all   mode, clock mux, RCLK, HOLD   self-timed,
                 sites                          register, PCLK logic          32 PCLK cycles
================ ============================== ============================= ==================

Every reset is asserted asynchronously and released through a synchronizer in
each clock domain and in each site, except that ``mode_ctrl`` and the soft
reset timer see RST_N through a synchronizer on both edges (section Modes for
the clock mux). RST_N clears the timer, which is PCLK logic, at the third
rising PCLK edge after it falls, and PRESETn leaves the timer alone, so a soft
reset always runs its 32 PCLK cycles unless RST_N ends it. A soft reset that
runs when RST_N falls can therefore hold the core up to 120 ns after the fall,
20 ns beyond the shortest RST_N. A SOFT_RESET write whose setup phase is
sampled at the first or second rising PCLK edge after RST_N falls completes at
once, and no soft reset follows RST_N for it. A write of 1 whose setup phase
is sampled later while RST_N is low waits with PREADY low. It completes at
the fourth rising PCLK edge after RST_N is released, and its soft reset starts
at that edge and runs its 32 PCLK cycles. The core leaves RST_N for those few
PCLK cycles, with HOLD high, before the soft reset holds it again. Each of
these edges is one later where the fall or the release of RST_N meets the
first edge.
After RST_N or the soft reset is released
the sites sweep their SRAMs, and HOLD falls at most 300 core cycles after the
release. Section RCLK phase gives RCLK's edges through each reset.

In BUF, FCLK can stand still through a reset and its release. The FIFO's write
side then stays in reset and cleared until FCLK runs, and HOLD stays high
until the fourth rising FCLK edge after the release. HOLD falls at most 6
core cycles after that edge, or 300 core cycles after the release if that is
later. As at any other time, the tester sends its first beat only after it
has sampled HOLD low on RCLK, and then at any FCLK edge.

Under TEST_MODE, RST_N and PRESETn reach their registers around the
synchronizers, so they are also released at once. A reset takes effect without
a clock edge, so RST_N pulsed under TEST_MODE while SCAN_CLK stands still leaves
every register that RST_N clears at its reset value, and the outputs at the
levels below while it is low. The soft reset timer is the exception, as it
takes RST_N only at clock edges, and TEST_MODE keeps it off the core resets.

At power-up ``mode_ctrl`` holds an unknown state until it takes RST_N at the
eighth CLK_REF edge, so CORE_CLK is defined only from the ninth rising CLK_REF
edge of RST_N on. Every partition is in reset meanwhile.

RST_N forces HOLD high and RD_V and ABORT low through a gate beside each pin,
so these levels hold from at most 5 ns after RST_N falls. The output
registers are reset too and keep the levels after RST_N rises, until the
synchronizers release. While a reset is asserted:

* HOLD is high, and FAIL_V is ignored;
* RD_D is 0, and RD_V and ABORT are low;
* RCLK runs, except for its pause after RST_N falls in DIR (section RCLK
  phase);
* an APB access to a CORE_CLK register waits with PREADY low and completes
  when the core has left reset, against the reset state. An access to a PCLK
  register completes at once, except a write of 1 to SOFT_RESET during RST_N
  (above).

PRESETn ends an APB transfer in progress without a response, and a write in
progress may or may not take effect. A core-register access that PRESETn cuts
short is performed as the master sent it or not at all, because the bridge
keeps its address, data and direction through PRESETn. After PRESETn alone the MODE request
reads 0, the applied mode is kept and no switch starts, except that a MODE
write that PRESETn cuts short after its request has reached ``mode_ctrl``
still starts its switch, while the request reads 0. After RST_N alone the
MODE request keeps its value, the applied mode is BUF and no switch starts
until MODE is written. A MODE write that ``mode_ctrl`` has taken before it
takes RST_N, at the eighth CLK_REF edge, completes and starts no switch after
RST_N, even where the write completes after the release. One that it has not
yet taken waits and is taken once ``mode_ctrl`` leaves reset, and its switch
then runs. An access to a CORE_CLK register that RST_N meets
completes with the value read before the reset if its acknowledge has reached
the PCLK side, and is otherwise performed after the reset against the reset
state. A transfer that starts while the bridge leaves PRESETn completes, with
wait states.
The soft reset timer starts at the first rising PCLK edge of the write's
access phase at which it runs. It decodes that phase at the APB pins, and
never reads logic that PRESETn clears, so a SOFT_RESET write that PRESETn cuts
short starts a whole soft reset or none. That edge completes the write,
except where the write meets the bridge leaving PRESETn and completes a few
edges later, and no handshake is in flight when the soft reset asserts.

Minimum lengths
~~~~~~~~~~~~~~~

Every reset clears its registers asynchronously, through reset trees that take
at most 4.4 ns at slow, and the RST_N and PRESETn pins are timed to every
register within one CLK_REF period (6.451 ns). The lengths in the table come
from what each reset must clear beyond that.

RST_N (100 ns)
  A register handshake can have its acknowledge in the first stage of the
  PCLK synchronizer when RST_N falls. The PCLK side then completes the
  transfer and drops its request at the second PCLK edge after the fall, at
  most 80 ns later. RST_N must still hold the core in reset at that point, or
  the request synchronizer would take the request again after the release and
  perform the access a second time. The MODE handshake in ``mode_ctrl`` has no
  reset and takes a request only out of reset, so it takes each request once
  whatever the length of RST_N. The soft reset timer's synchronizer must see
  RST_N low at a rising PCLK edge, which a pulse of 80 ns ensures even where
  the first edge meets the fall. The FCLK gate shuts within 35 ns, and
  ``mode_ctrl`` takes RST_N at the eighth CLK_REF edge (51.6 ns), both inside
  the same 80 ns. With the pin timing this gives 87 ns, and the 100 ns of the
  specification leave 13 ns of margin.

PRESETn (2 PCLK cycles)
  The bridge needs no clock edge to clear. A handshake that PRESETn cuts short
  recovers by itself, because the acknowledge synchronizers reset to
  acknowledged and a new request waits until the far side's true level has
  crossed. The held address, data and direction keep their values through
  PRESETn and load again only from the third PCLK edge after it, no earlier
  than 153 ns after PRESETn falls. A request that PRESETn cut short has left
  the core's synchronizer by then, within two core edges, or within 144 ns
  when it meets a switch's pause of CORE_CLK. Two PCLK cycles make sure that an APB master whose reset is
  sampled on PCLK sees PRESETn low at one rising edge at least, whatever its
  phase, and so ends its transfer with the bridge. The second cycle is
  margin.

soft reset (32 PCLK cycles, self-timed)
  The core's ready level must fall at the PCLK side before the soft reset
  ends, so that no request enters a core that has not left reset. It falls
  at once and crosses in two PCLK edges, so the logic needs 3 PCLK cycles.
  The RD_D, RD_V and ABORT registers reset at once, and the HOLD register
  takes the reset HOLD at the next launch edge. The timer runs 32 cycles
  (1280 ns), and the rest is margin. Writing SOFT_RESET while it runs does
  not restart it.

The testbench applies RST_N for exactly 100 ns and PRESETn for exactly 80 ns.
The resets run applies each alone and every pair, and the meeting run applies
all three together and checks the width of every pulse it applies. The
meeting run checks the soft reset's length through the first core access
after its write, which completes exactly 39 PCLK cycles (BUF) or 40 (DIR)
after the write.

Requests that meet
------------------

============================================ ==================================================
case                                         outcome
============================================ ==================================================
two vectors on one word (same row and bank)  both are ORed in, in order; the later one counts
                                             only bits that the earlier one did not set
two vectors on one row, other banks          row count rises by the sum of both new bits
two vectors in one bank, other words         the later waits (bank conflict, specification
                                             section Bank pipeline); result as in order
readout or CLEAR against accumulation        never overlap: both drain the core first
APB access against a mode switch             completes after CORE_CLK runs again
MODE written during a switch                 taken after the running switch (section Modes)
CMD written during a CLEAR or readout        ignored; BUSY is high
two CMD bits in one write                    CLEAR runs, READOUT is ignored
soft reset during a CLEAR, readout or switch the CLEAR or readout ends; a switch finishes, as
                                             mode_ctrl is not reset
CMD written during a mode switch             ignored, CLEAR and READOUT alike. CORE_STATUS
                                             BUSY reads 0 in a switch and HOLD reads 1, and
                                             MODE bit 2 shows the switch
MODE written during a CLEAR or a readout     the write completes with 4 wait states, the CLEAR
                                             or readout runs to its end and the switch follows.
                                             HOLD stays high from the CMD write until the
                                             switch ends
CMD CLEAR, then MODE, back to back           the CLEAR runs first, then the switch
MODE, then CMD CLEAR, back to back           the switch runs and the CLEAR is ignored
CLEAR and a switch request in one core cycle the CLEAR runs and the switch follows it
a map register written with vectors in       the vectors that reach the map stage before the
flight                                       write keep the old map and all later ones take the
                                             new map, in stream order
readout while ABORT is high                  the readout runs in full and ABORT stays high
APB access in the first cycle after RST_N    completes against the reset state (CORE_STATUS
                                             reads 0x09, BUSY and HOLD, while the sweep runs)
APB access in the first cycle after PRESETn  completes, with the wait states of section Wait
                                             states
APB access in the first cycle after the soft completes against the reset state, as after RST_N
reset
SOFT_RESET written while the soft reset runs ignored, and the soft reset ends 32 PCLK
                                             cycles after the first write
site register written during the soft reset  waits, and is written after the reset, so the
                                             value is kept
MODE written during the soft reset           the switch runs after the sweep, and HOLD stays
                                             high until it ends
CMD written during the soft reset            ignored, as the core is in its sweep
soft reset in a readout                      RD_V falls at once and no byte follows. HOLD
                                             stays high until the sweep ends
SOFT_RESET written while RST_N is low        waits, and its soft reset runs its 32 PCLK cycles
                                             from the fourth PCLK edge after the release
SOFT_RESET written as RST_N falls            completes at once, and RST_N ends its soft reset
                                             (section Resets)
SOFT_RESET write that PRESETn cuts short     a whole soft reset or none
MODE written as RST_N falls                  taken once; a switch follows RST_N only where
                                             mode_ctrl takes the write after leaving reset
RST_N asserted in DIR                        CORE_CLK returns to CLK_REF with no short pulse
                                             (section Modes)
============================================ ==================================================

A CMD write and a MODE write are separate APB transfers, so a CLEAR and a
switch request that a MODE write raises reach ``flow_ctrl`` at least two PCLK
cycles apart. They can meet in one core cycle only when a MODE request kept
during a switch starts the next switch, which ``mode_ctrl`` raises without an
APB access. ``flow_ctrl`` then takes the CLEAR, because a command wins over a
switch request in the same cycle. The testbench posts a CLEAR at 14 times
spread over the end of such a first switch and the start of the kept one. It
checks that every CLEAR either runs in full before the kept switch or is
ignored, that the switch completes in every case, and that both outcomes
occur. The order on either side of the meeting is seen, and the same-cycle
case cannot be told apart from the CLEAR a cycle earlier at the pins.

The pipeline and registers runs of the testbench check the first eight rows,
and the resets run checks the soft reset in a switch. Every later row up to
the soft reset in a readout, CMD written during a readout and the soft reset
in a CLEAR or a readout have directed checks in the meeting run. The last five
rows are checked by directed testbenches of their own (``make
sim-reset-cases``).
