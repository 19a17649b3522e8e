Lorikeet-FBA interface
======================

This document gives what is seen at the pins and registers of ``fba_top`` and at
the ports of the site partition ``fba_site``. It is written to verify from.
Times are in core cycles unless a unit is given. A core cycle is one period of
CORE_CLK, which is CLK_REF (6.451 ns) in BUF and FCLK (10 ns) in DIR.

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
* in BUF, the input FIFO holds 4 or more beats;
* an enabled site's queue holds 4 or more vectors;
* a CLEAR, a readout or a mode switch is in progress, from the register write
  that requests it until it ends.

The site queue holds 16 vectors and the FIFO 16 beats. The derivation of
depth and threshold is given in the specification, section Flow control. An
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

APB registers
-------------

The APB slave has 8-bit address and data. Registers that live in the PCLK
domain answer with no wait state. The others are in the CORE_CLK domain and
answer after a handshake across the clocks, with PREADY low until it ends
(about 4 PCLK cycles). An access to an address below 0x80 that no register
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
                             bit 3 HOLD as driven to the pin
0x12     HEADER_MASK  R      site mask of the header in force
0x80+32s site s       RW     site registers, s = 0 to 3 (below)
======== ============ ====== ==================================================

Addresses 0x10 and up are CORE_CLK registers. Writes to read-only registers
are ignored and complete without error. Bits that a register does not define
read 0. PRDATA is 0 in the cycle that completes a write, to any address.
HEADER_MASK reads 0 after RST_N or the soft reset, until a header arrives.

A MODE write completes only when ``mode_ctrl`` has taken the written value, so
it has wait states, and a completed MODE write always starts its switch when the
value differs from the applied mode. MODE bit 2 reads 1 from the first read
after such a write until the switch ends.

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
mode and never starts a switch.

A switch raises HOLD, waits for the tester to stop and the core to drain,
moves CORE_CLK to the other source, clears the FIFO pointers, changes the beat
source and releases HOLD. CORE_CLK and therefore RCLK pause for a few cycles
during the switch, and no pulse of CORE_CLK is shorter than half a CLK_REF
period. In DIR, FCLK must run without a pause.

Resets
------

================ ============================== ============================= ==================
reset            clears                         does not clear                minimum length
================ ============================== ============================= ==================
RST_N            CLK_REF, FCLK and CORE_CLK     PCLK logic                    100 ns
                 logic, all sites, applied
                 mode, clock mux, HOLD
PRESETn          PCLK logic: MODE request,      everything else               2 PCLK cycles
                 SOFT_RESET, the APB handshake
soft core reset  FCLK and CORE_CLK logic, all   mode, clock mux, RCLK, HOLD   self-timed,
                 sites                          register, PCLK logic          32 PCLK cycles
================ ============================== ============================= ==================

Every reset is asserted asynchronously and released through a synchronizer in
each clock domain and in each site. At power-up PRESETn must be asserted before
RST_N is released, because the soft reset timer is PCLK logic and holds a
random value until PRESETn clears it. After RST_N or the soft reset is released
the sites sweep their SRAMs, and HOLD falls at most 300 core cycles after the
release. RCLK keeps running through every reset.

Under TEST_MODE, RST_N and PRESETn reach their registers around the
synchronizers, so they are also released at once. A reset takes effect without
a clock edge, so RST_N pulsed under TEST_MODE while SCAN_CLK stands still leaves
every register that RST_N clears at its reset value, and the outputs at the
levels below while it is low.

RST_N reaches the output registers through the reset tree without a clock
edge, so the levels below hold from at most 5 ns after RST_N falls. While a
reset is asserted:

* HOLD is high, and FAIL_V is ignored;
* RD_V is low and ABORT is low;
* RCLK runs (in BUF from CLK_REF; after RST_N the mux starts on CLK_REF);
* an APB access to a CORE_CLK register waits with PREADY low and completes
  when the core has left reset, against the reset state. An access to a PCLK
  register completes at once.

PRESETn ends an APB transfer in progress without a response, and a write in
progress may or may not take effect. After PRESETn alone the MODE request
reads 0, the applied mode is kept and no switch starts. After RST_N alone the
MODE request keeps its value, the applied mode is BUF and no switch starts
until MODE is written. An access to a CORE_CLK register that RST_N meets
completes with the value read before the reset if its acknowledge has reached
the PCLK side, and is otherwise performed after the reset against the reset
state. A transfer that starts while the bridge leaves PRESETn completes, with
wait states.
The soft reset starts only at the end of the APB write that requests it, so
no handshake is in flight when it asserts.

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
============================================ ==================================================
