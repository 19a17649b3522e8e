Integration notes
=================

Lorikeet-FBA is handed to chip integration as the finished top ``fba_top``
with its four site partitions. These notes give what integration needs beyond
the specification and the interface document: the views, the constraints by
mode, the board conditions and what chip assembly must provide, the fill and
its timing, and the floorplan sizes with their derivation.

Views
-----

``make handoff`` builds every view of the release from a clean checkout into
``build/handoff/``, with a manifest that gives the commit and the checksum of
each file below. The manifest lists exactly these files. Release 1.2 has the
pins, pin order and ports of releases 1.0 and 1.1. It is laid out afresh, and
its site is 3.78 um shorter than theirs (see Floorplan sizes).

+-------------------------------+--------------------------------------------------------------+
| file                          | content                                                      |
+===============================+==============================================================+
| fba_top.gds                   | layout of the top, cells and the site merged, with fill      |
+-------------------------------+--------------------------------------------------------------+
| fba_site.gds                  | layout of the site, cells and SRAMs merged, with fill        |
+-------------------------------+--------------------------------------------------------------+
| fba_top.v                     | final netlist of the top, scan stitched                      |
+-------------------------------+--------------------------------------------------------------+
| fba_site.v                    | final netlist of the site, scan stitched                     |
+-------------------------------+--------------------------------------------------------------+
| fba_top_slow_1p08V_125C.spef  | parasitics of the top with the fill and the sites as blocks, |
| fba_top_typ_1p20V_25C.spef    | one corner a file                                            |
| fba_top_fast_1p32V_m40C.spef  |                                                              |
+-------------------------------+--------------------------------------------------------------+
| fba_site_slow_1p08V_125C.spef | parasitics of the site with the fill, one corner a file      |
| fba_site_typ_1p20V_25C.spef   |                                                              |
| fba_site_fast_1p32V_m40C.spef |                                                              |
+-------------------------------+--------------------------------------------------------------+
| fba_top.lef                   | abstract of the top                                          |
+-------------------------------+--------------------------------------------------------------+
| fba_site.lef                  | abstract of the site                                         |
+-------------------------------+--------------------------------------------------------------+
| fba_top_buf_slow.lib          | timing view of the top in BUF with the sites' views inside,  |
| fba_top_buf_typ.lib           | one corner a file                                            |
| fba_top_buf_fast.lib          |                                                              |
+-------------------------------+--------------------------------------------------------------+
| fba_top_dir_slow.lib          | timing view of the top in DIR with the sites' views inside,  |
| fba_top_dir_typ.lib           | one corner a file                                            |
| fba_top_dir_fast.lib          |                                                              |
+-------------------------------+--------------------------------------------------------------+
| fba_site_slow.lib             | timing view of the site, one corner a file                   |
| fba_site_typ.lib              |                                                              |
| fba_site_fast.lib             |                                                              |
+-------------------------------+--------------------------------------------------------------+
| fba_top_buf.sdc               | constraints of the top at the 155 MHz grade, one mode a      |
| fba_top_dir.sdc               | file, resolved against the routed layout                     |
| fba_top_shift.sdc             |                                                              |
+-------------------------------+--------------------------------------------------------------+
| fba_top_buf_170.sdc           | constraints of the top at the 170 MHz grade, one mode a      |
| fba_top_dir_170.sdc           | file, resolved against the routed layout                     |
| fba_top_shift_170.sdc         |                                                              |
+-------------------------------+--------------------------------------------------------------+
| fba_site_func.sdc             | constraints of the site at the 155 MHz grade, one mode a     |
| fba_site_shift.sdc            | file, resolved against the routed layout                     |
+-------------------------------+--------------------------------------------------------------+
| fba_site_func_170.sdc         | constraints of the site at the 170 MHz grade, one mode a     |
| fba_site_shift_170.sdc        | file, resolved against the routed layout                     |
+-------------------------------+--------------------------------------------------------------+
| pin_order.tcl                 | the board pin order                                          |
+-------------------------------+--------------------------------------------------------------+
| manifest.txt                  | commit and checksums                                         |
+-------------------------------+--------------------------------------------------------------+

The constraint files in ``constraints/`` set the port budgets of the site and
of the scan ports from the mean clock arrival at the port registers, through
the sign-off command's SDC helpers. The hand-off files are written from them
in a timing session of the routed layout with the slow parasitics, one mode a
session, so they carry these budgets as numbers and read in any SDC reader
without the helpers.

``make handoff-readback`` reads the hand-off back into OpenSTA in each
functional mode at both grades and compares the worst setup slack at slow with
the sign-off's. Each session reads the hand-off netlist and the mode's SDC of
the grade, the kit's slow Liberty of the cells and SRAMs and, for the top, the
site's slow view. The hand-off SPEF holds the fill, which the sign-off does not
extract, so the compared figure is timed with the parasitics that the sign-off
read (``build/signoff/<configuration>/parasitics``), and the hand-off SPEF is
timed beside it. The target fails on a missing file, on an unconstrained
endpoint other than a clock's source, on any warning or error of the timer and
on a figure more than 0.005 ns from the sign-off's. ``make
handoff-readback-case`` gives it the other grade's SDC and a missing SPEF
(``tests/cases/readback``), and both must fail.

Worst setup slack at slow in ns, as ``make handoff-readback`` reported it on
release 2.3's layouts (run R35), with release 2.1's (run R31) beside it:

======== ====== ===== ========= ======== ========= ============================== =========
level    mode   grade read back sign-off with fill endpoint                       R31
======== ====== ===== ========= ======== ========= ============================== =========
fba_site func   155   +0.718    +0.718   +0.714    ``read_word[11]`` of bank 1    +0.718
fba_top  buf    155   +0.819    +0.819   +0.799    ``u_write_state_sync`` stage 1 +1.040
fba_top  dir    155   +2.435    +2.435   +2.424    ``retimed_first_q`` reset      +1.729
fba_site func   170   +0.166    +0.166   +0.162    ``read_word[11]`` of bank 1    +0.166
fba_top  buf    170   +0.250    +0.250   +0.230    ``u_write_state_sync`` stage 1 +0.719
fba_top  dir    170   +2.435    +2.435   +2.424    ``retimed_first_q`` reset      +1.160
======== ====== ===== ========= ======== ========= ============================== =========

On release 2.3's layouts the read-back equals the sign-off's figure in every
case. The top's worst path in ``buf`` is the FIFO write side's clear level
into its synchronizer on CORE_CLK, a crossing bounded by one core period.

The corners are slow (1.08 V, 125 C, maximum RC), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C, minimum RC). Each site timing view is written from its
own session with one corner loaded, and from constraints without the slow
library's driving cell, because a view written with several corners loaded
carries the slow clock-to-output at every corner. The views are timed with
the routed site's extracted wires, which the view session writes as a SPEF and
reads back, since without them the fast view's clock-to-output read 0.64 ns
against 0.88 ns and its input hold 0.16 ns short (run R6). The extraction rules
hold one nominal corner, so each view's SPEF carries the spread that the top's
sign-off applies, capacitance times 1.12 at slow and 0.88 at fast (run R9).
The views are written from the layout without fill, as the sign-off times it,
while the SPEF views hold the fill. The fill costs the site's worst path 7 ps
(Fill and timing).

The top's timing views are written in the same way, one mode and one corner a
session, each from that mode's constraints alone. One view cannot serve both
modes. The glitch-free mux that feeds CORE_CLK is switched by a register
inside the top, so its select cannot be set from outside the view. In BUF the
readout outputs, HOLD, ABORT and SCAN_OUT are timed from CLK_REF, and in DIR
from FCLK, whose path into the core tree is longer. The inputs (FAIL_D,
FAIL_V and the APB pins) have the same setup and hold in both views. The
layout tool writes the top's views without the exceptions that name
``-through`` or ``-to``, which in both modes are the bounds and false paths
between the top's clock domains and the bound from RST_N to HOLD, RD_V and
ABORT, and warns that a view may then be tighter
than the constraints. The site's views are written without that warning.

First clock-to-output in ns, at the first point of each table (clock
transition 0 and the table's smallest load), earliest to latest over the bits,
from the views that ``make handoff`` wrote in run R35. The clock is CLK_REF in
BUF and FCLK in DIR.

====== ==== ===== =============== =============== ===============
output mode edge  slow            typical         fast
====== ==== ===== =============== =============== ===============
RCLK   buf  fall  4.115 to 4.139  2.601 to 2.613  1.716 to 1.723
RCLK   dir  fall  4.737 to 4.761  2.968 to 2.981  1.943 to 1.950
RD_D   buf  rise  3.964 to 4.160  2.479 to 2.593  1.658 to 1.723
RD_D   dir  rise  4.639 to 4.837  2.880 to 2.994  1.906 to 1.971
RD_V   buf  rise  4.124 to 4.179  2.577 to 2.609  1.719 to 1.738
RD_V   dir  rise  4.799 to 4.854  2.978 to 3.010  1.967 to 1.986
HOLD   buf  rise  4.055 to 4.083  2.535 to 2.552  1.693 to 1.706
HOLD   dir  rise  4.730 to 4.760  2.936 to 2.953  1.941 to 1.954
ABORT  buf  rise  4.394 to 4.488  2.731 to 2.786  1.812 to 1.844
ABORT  dir  rise  5.069 to 5.168  3.132 to 3.186  2.059 to 2.092
====== ==== ===== =============== =============== ===============

Every output of the DIR view comes 0.62 to 0.68 ns later at slow, 0.37 to
0.40 ns at typical and 0.23 to 0.25 ns at fast than in the BUF view. This is
the longer clock tree from the FCLK pin, whose latest insertion at slow is
4.627 ns in DIR against 3.933 ns from CLK_REF in BUF (flat timing, run R35).
The APB outputs (PRDATA, PREADY, PSLVERR) follow PCLK and are the same in both
views. They also carry the combinational arcs from RST_N through the gates to
RD_V, HOLD and ABORT, 0.94 to 1.26 ns at slow and 0.38 to 0.49 ns at fast at
the first point.

Constraints by mode
-------------------

======== ========================================== ==================================
mode     case analysis                              clocks
======== ========================================== ==================================
buf      TEST_MODE 0, SCAN_EN 0, mux select 0       CLK_REF, FCLK, PCLK, CORE_CLK from
                                                    CLK_REF, RCLK_LAUNCH, RCLK
dir      TEST_MODE 0, SCAN_EN 0, mux select 1       CLK_REF, FCLK, PCLK, CORE_CLK from
                                                    FCLK, RCLK_LAUNCH, RCLK
shift    TEST_MODE 1, SCAN_EN 1                     SCAN_CLK at every root
======== ========================================== ==================================

The asynchronous clocks are bounded by a maximum delay on each crossing and
have no hold check there. In ``dir`` the paths from the FIFO to the core are
false, because the FIFO is held clear in DIR, and an RTL assertion checks that
the FIFO is never written in DIR.

CLK_REF's period is one setting, in ``constraints/clock_ref.sdc`` (6.451 ns),
which ``CLK_REF_PERIOD`` in the environment replaces. Make's ``GRADE`` (155
or 170) sets it for the checks, with the nominal period of the mode-switch
runs (6.4516 or 5.8824 ns), and the flow always reads 5.882 ns, since one
layout serves both grades. Every figure that follows it derives from it: the CLK_REF and, in
``buf``, CORE_CLK clocks, RCLK_LAUNCH and RCLK, the RD, HOLD and ABORT budget
at 45% of the RCLK period rounded up to the picosecond, the setup
uncertainties at 3% of each period, the scan and site port budgets that
follow the core period, the site's ``core_clk``, and the bounds of one
CLK_REF period on the crossings and resets. The flow reads the same files,
so a speed grade needs no copy of the constraints or scripts. FCLK, PCLK and
SCAN_CLK keep their fixed periods.

Board conditions
----------------

* The tester launches FAIL_D and FAIL_V on FCLK rise, 1.0 ns to 4.5 ns before
  they reach the pins, stops within 4 beats of sampling HOLD high on RCLK and
  starts every burst with a header.
* The FPGA samples RD_D, RD_V, HOLD and ABORT on RCLK rise, with a setup of 45%
  of the RCLK period and a hold of 1.0 ns at its pins.
* APB timing is 16 ns of input delay, 2 ns of hold and 18 ns of output delay
  against PCLK. The inputs keep this timing while PRESETn is asserted and
  released, as a master whose bus outputs are reset through a synchronizer on
  PCLK does, because the soft reset timer decodes the access phase at the
  pins and PRESETn does not reset it.
* CLK_REF and PCLK run while RST_N is low, also at power-up, and for 160 ns
  after it falls. ``mode_ctrl`` and the soft reset timer take RST_N at their
  clock edges, at the eighth rising CLK_REF edge and the third rising PCLK
  edge after its fall, or one edge later where the fall meets the first.
* FCLK runs without a pause whenever DIR is requested or applied.
  In BUF it can stand still, also through a reset and its release and after
  a switch to BUF, but HOLD then stays high until FCLK has given four rising
  edges (interface, section Resets). A tester that waits for HOLD low before
  it starts FCLK must therefore run FCLK, with FAIL_V low, after every reset
  release and every switch to BUF. In BUF it runs for at least one rising edge after the edge that
  captures the last beat. The FIFO takes a beat only at the next edge, so a beat left
  in the pad register is missed by a readout and lands in the bitmap after a
  CLEAR.

Clock jitter
~~~~~~~~~~~~

Each clock's setup uncertainty is 3% of its period and holds no other term,
since the clock trees are propagated and on-chip variation is set by derates.
The cycle-to-cycle jitter of each board clock at its pin must therefore stay
within the figures below.

========= ============ ================= ==============================
clock     period (ns)  uncertainty (ps)  jitter allowed (ps)
========= ============ ================= ==============================
CLK_REF   6.451        194               194
FCLK      10.0         300               300
PCLK      40.0         1200              1200
SCAN_CLK  40.0         1200              1200
RCLK      12.902, 20.0 388, 600          388 in BUF and 600 in DIR, over
                                         two cycles of CLK_REF or FCLK
========= ============ ================= ==============================

RCLK and RCLK_LAUNCH are derived from CORE_CLK at half its rate, so their
allowance applies to the jitter of CLK_REF (BUF) or FCLK (DIR) accumulated
over two cycles. The periods of RCLK are those of BUF and DIR.

Reset sequence
~~~~~~~~~~~~~~

The soft reset register ``soft_active_q`` in ``apb_bridge``, which holds the
core reset source (``core_reset_source_n`` in ``fba_top``) low while it is
set, is cleared by RST_N alone, through a synchronizer on PCLK, at the third
rising PCLK edge after RST_N falls. It therefore changes only at PCLK edges,
RST_N settles it at power-up once PCLK runs, and PRESETn neither ends nor
shortens a soft reset. ``mode_ctrl``, which holds the clock mux's select and
gate enables, takes RST_N in the same way on CLK_REF. RST_N must be held
low for at least 100 ns and PRESETn for at least 2 PCLK cycles. Both are
released through a synchronizer in each domain, and the constraints give their
release a bound of one core period (one SCAN_CLK period in shift).

Scan timing
~~~~~~~~~~~

In shift TEST_MODE and SCAN_EN are held at 1 and the board clocks are held
low. SCAN_EN is not timed against SCAN_CLK, so it must be changed only while
SCAN_CLK is stopped. The shift constraints time SCAN_IN and the functional
inputs from 5.0 to 16.0 ns after a SCAN_CLK rising edge, and SCAN_OUT against
an output delay of 16.0 ns (setup) and 0.0 ns (hold). Every one of these is
measured from SCAN_CLK's mean arrival at the registers, not from the SCAN_CLK
pin. The reference register, the one nearest the mean, is
``u_site1/u_site_count.read_word[6]``. Flat timing in shift (``make
timing-flat``) prints its SCAN_CLK arrival after the pin, and the figures below
add it to the constraints' delays.

==================================== ============== ==============
ns after a SCAN_CLK rise at its pin  slow           fast
==================================== ============== ==============
SCAN_CLK at the reference register   2.48 to 2.77   1.07 to 1.20
SCAN_IN may change from              7.48           6.07
SCAN_IN settled by                   18.77          17.20
SCAN_OUT valid from                  26.48          25.07
SCAN_OUT held until                  42.77          41.20
==================================== ============== ==============

The window that holds at both corners is SCAN_IN driven from 7.5 ns to
17.2 ns after a SCAN_CLK rising edge at its pin, and SCAN_OUT strobed from
26.5 ns after that edge up to the next rising edge. A tester that drives
SCAN_IN 5.0 ns after the pin edge is outside the constraints by up to 2.5 ns,
although the same session gives 5.20 ns (slow) and 5.05 ns (fast) of hold
slack at SCAN_IN with the constrained delay.

In the functional modes SCAN_IN and SCAN_EN are timed against CORE_CLK, with
0.2 ns to 2.58 ns of input delay in BUF and 0.2 ns to 4.0 ns in DIR, and
SCAN_EN must stay at 0.

Supplies and seal ring
~~~~~~~~~~~~~~~~~~~~~~

The top's grid ends in 72 TopMetal2 straps, 4.0 um wide, that run across the
die from x = 20.16 um to 2443.20 um at a pitch of 40 um (36 of VDD at
y = 40.68 um to 1440.68 um, 36 of VSS at y = 32.68 um to 1432.68 um). The
chip's core ring must join both ends of every strap. The static IR figure of
the top (0.27%, run R16) is taken with the grid fed at these 144 ends, 2 um in
from each (``signoff/fba_top.power.toml``, written by ``make power-sources``),
and does not hold for a ring that leaves out any strap end.

Neither GDS carries a seal ring, which chip assembly adds. The DRC and density
figures of both levels are taken without it.

Fill
----

Both GDS files carry fill on the kit's filler datatype 22, which
``scripts/fill.py`` adds to the merged layout. The merge without fill is kept
as ``fba_site_unfilled.gds`` and ``fba_top_unfilled.gds`` beside it. Each
layer is filled in passes of shrinking boxes, and a box is placed only where it
keeps the distances below. The site fills its own die, and the top fills only
its band, channels and margins.

================= ============================ ===== ======= =====================================
layer             boxes (um)                   fill  drawn   also kept away from
================= ============================ ===== ======= =====================================
Activ             4 x 4, then 2 x 2            1.0   0.6     GatPoly, Cont, NWell, nSD:block and
                                                             SalBlock by 1.1, PWell:block by 1.5,
                                                             every cell and macro outline by 1.1
Metal1 to Metal5  4 x 4, then bars 2.3 and 1.0 0.42  0.5     the SRAMs on Metal1 to Metal4, the
                  wide along the routing,                    site on every layer at the top, the
                  then 1 x 1                                 kept nets (below)
TopMetal1 and 2   10 x 10, then down to 5 wide 3.1   3.1     TRANS by 4.9, the kept nets
                  across the straps
================= ============================ ===== ======= =====================================

The distances are in um, to the next fill box and to the drawn shapes and pins
of the same layer. GatPoly is not filled, because the cells and SRAMs give
18.8% at the site and 18.4% at the top against the 15% minimum.

The top's TopMetal2 straps run over the sites, where the site's own fill would
short them. The site's fill therefore reads the routed top's DEF and keeps its
distance from every shape that the top draws over a site, so the site's GDS is
built after the top is routed. The sign-off treats the signed-off site as a
black box and does not look at its fill, so the top's fill run stops with an
error when any fill inside a site comes nearer to a top shape than the rules
allow.

Fill and timing
---------------

The sign-off extracts the routed database, which does not contain the fill,
so its timing figures are those of the layout without fill. ``make
timing-fill`` times the filled layouts. ``scripts/fill_boxes.py`` reads every
metal fill box of each level's GDS, the top's together with the fill inside
its four sites, and ``scripts/timing/extract.tcl`` adds the boxes to the
routed layout as shapes of VSS before it extracts, with the rules and corner
scaling of the own extraction. The fill floats, so grounding it gives each
wire the larger capacitance. The top is then timed flat in its three modes and
the site alone in its two, at the slow and fast corners, and the CORE_CLK
insertion and skew are measured again. The SPEF views of the hand-off come
from the same extraction.

Worst slacks in ns with the fill extracted (run R25, release 1.2):

====== ====== ====== ======= ======
level  mode   corner setup   hold
====== ====== ====== ======= ======
top    buf    slow   0.267   0.349
top    buf    fast   1.907   0.084
top    dir    slow   2.072   0.349
top    dir    fast   3.576   0.084
top    shift  slow   8.302   0.349
top    shift  fast   8.584   0.084
site   func   slow   0.267   0.349
site   func   fast   2.379   0.084
site   shift  slow   17.222  0.349
site   shift  fast   18.147  0.084
====== ====== ====== ======= ======

The fill costs the worst path, the bank read from an SRAM's data pins into
``d_read_word``, 24 ps of its 0.291 ns. CORE_CLK insertion at slow grows to
3.779 ns in ``buf`` and 4.446 ns in ``dir``, and the skew to 0.463 ns.

``scripts/timing/fill_capacitance.py`` compares each net's extracted
capacitance with and without the fill, at slow, for nets of 2 fF and more
(run R25). Percentages are increases.

====== ====== ===== ====== ====== =============== ==========================
level  nets   count total  median 95th percentile largest
====== ====== ===== ====== ====== =============== ==========================
site   kept   1187  1.1    0.4    4.4             25.8 (a CORE_CLK branch)
site   other  8161  6.2    0.7    33.3            103.7
top    kept   245   0.9    0.3    2.0             33.9 (CLK_REF)
top    other  1967  4.9    0.8    17.9            82.2
====== ====== ===== ====== ====== =============== ==========================

The check stops on a layout without fill and on a fill box that it cannot
read, as the cases in ``tests/cases/timing`` require.

Kept nets
---------

The fill is kept clear of the nets whose timing cannot afford it (the kept
nets). No fill is placed within 1.5 um of a kept net's wires on their own
layer, nor within 2.0 um of them on the metal layers above and below, with
square corners. The site's fill keeps the same distances from the top's kept
nets over and beside the site. After filling, ``scripts/fill.py`` measures
every fill box against these keep-outs and stops with an error on any box
inside them, at both levels, so the top's run also checks the fill inside the
sites against the top's kept nets.

The kept nets are chosen by ``scripts/timing/protect.py``, which ``make``
runs before each level's fill from the routed netlists and the own
extraction of both levels (``build/kept/fba_site.nets`` and
``fba_top.nets``). It scales every net but the kept ones by 1.30 and the kept
ones by 1.05, times the top flat in ``buf``, ``dir`` and ``shift`` and the
site alone in ``func`` and ``shift`` at the slow and fast corners, and adds
the clock nets first and then every net of up to 50 failing paths an
endpoint, with their clock paths, until no path fails. A site net found in the
flat top goes to the site's list under its name inside the site. The scale is
only the rule of choice. The extraction above shows that it overstates the
total and understates a few short nets, so the filled layout is judged by
``make timing-fill`` alone.

===== ============ =========== ===================================================
round site kept    top kept    failing paths
===== ============ =========== ===================================================
1     0            0           3440 (setup, buf and site func at slow)
2     1029 (clock) 298 (clock) 3480, worst -0.697 ns, 220 endpoints in the top
                               (55 a site) and 55 in the site alone
3     1451         298         none
===== ============ =========== ===================================================

All failing paths were setup paths at the slow corner, from the site bank's
``d_nibble`` registers to the site counters. The top's list holds only clock
nets.

The kit's density deck, run by the sign-off, gives these global densities in
percent before the keep-outs (the fill of commit 867ec9f) and after them
(run R11). The boxes moved from 0.6 to the kit's 0.42 um fill space, because
with 0.6 um a trial with 1.0 um on the adjacent layers already left the site's
Metal2 at 35.1%.

============ ======= ============ ============ ============ ============
layer        minimum site before  site after   top before   top after
============ ======= ============ ============ ============ ============
Activ        35      38.62        38.62        38.56        38.56
GatPoly      15      18.83        18.83        18.35        18.35
Metal1       35      42.58        41.91        44.22        43.69
Metal2       35      37.81        35.78        39.44        37.81
Metal3       35      39.65        37.40        40.73        38.82
Metal4       35      44.27        37.54        45.04        38.41
Metal5       35      50.78        45.92        50.58        46.56
TopMetal1    25      51.18        38.20        49.17        36.80
TopMetal2    25      34.38        34.38        53.27        53.27
============ ======= ============ ============ ============ ============

Before fill the top had 73 windows of 800 um under the 25% window minimum (one
on Metal1 and 18 on each of Metal2 to Metal5). With the kept fill both levels
pass the density rules, windows included, and the sign-off passes at both
levels, the top with the signed-off site as a black box (run R11).

Floorplan sizes
---------------

The figures are from the first placed netlists with scan flops in (run R1 of
the runs table) and the routed layouts of run R9.

A site's cells place as about 222,000 um2 after repair, and the flow allows
a growth of 1.10 for the tree and hold cells and a 3% reserve. With the five
SRAMs (255,475 um2) at 62% this asks for a core of about 788,000 um2. The SRAM
column needs 612 um of macro height plus a 40 um keep-out and a logic channel
at each pin edge. The core width is then solved so that four sites, three 30 um
channels, the margins and the top's band meet the 5:3 die, which gives a site
die of 583.20 x 1402.38 um. The routed site holds 12,758 cells at 63.1% of its
core (cells and SRAMs), run R9. The flow sizes the core from each synthesis,
so release 1.2, whose site synthesizes to fewer cells (9,435 against 9,653), has a site die
of 583.20 x 1398.60 um (815,664 um2) and 12,775 routed cells at 62.8% of its
core (run R24). Release 2.0's site, synthesized and repaired at 5.882 ns,
would ask for a larger core, so the floorplan holds the die to the outline
goal of 818,000 um2: 583.20 x 1394.82 um (813,459 um2), with 14,240 routed
cells at 64.9% of its core (run R28). Release 2.1 holds that outline
(``die_outline`` in ``flow/fba_site/setup.tcl``) in place of one sized from
the placed cells, whose smaller core came out 63.0% full after routing
(runs record, R30). Its site, which releases 2.2 and 2.3 keep byte for byte, holds
11,040 routed cells, 227,845 um2, at 61.68% of the core (runs R31, R33 and R35),
under the specification's 62%, which the floorplan check takes as a
ceiling.

The top synthesizes to 51,070 um2 of cells with scan flops in. Its clock
trees, hold cells and repair buffers add about 23% by
the end of routing (run R6), so the band is sized for 1.23 times the
synthesized area and a 3% reserve at 68%. That gives 11 rows (41.58 um) along
the south edge under the sites. The band rows are 67.2% full when routed and
59.6% when placed (run R9), and the floorplan check judges the routed figure. The die
is 2463.36 x 1489.32 um (3.669 mm2, aspect 1.654), and 2463.36 x 1485.54 um
(3.659 mm2, aspect 1.658) in release 1.2, whose band rows are 68.2% full,
and 2463.36 x 1481.76 um (3.650 mm2, aspect 1.662) in releases 2.0 to 2.3,
whose band rows are 68.5%, 68.00%, 68.74% and 67.37% full (runs R28, R31, R33
and R35). The planned 200 um band and 2,820 x 1,705 um die
assumed 20,000 cells at the top and 23,000 a site, which the design does not
have.

.. image:: images/fba_site.png
   :width: 250

The routed site, drawn by ``make pictures`` (``scripts/picture.py``) from its
merge without fill: the five SRAMs (orange) in their column with the keep-outs
at their pin edges, the standard cells (blue), the site's own routing on
Metal2 to Metal4 (grey) and the pins on the south edge (red). Filler and
decap cells, fill and the supply straps are left out.
