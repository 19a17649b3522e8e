Integration notes
=================

Lorikeet-FBA is handed to chip integration as the finished top ``fba_top``
with its four site partitions. These notes give what integration needs beyond
the specification and the interface document: the views, the constraints by
mode, the board conditions, the fill, and the floorplan sizes with their
derivation.

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/handoff/``, with a manifest that gives the commit and each file's
checksum.

================================== ==================================================
view                               content
================================== ==================================================
fba_top.gds, fba_site.gds          layout, cells and SRAMs merged, with fill
fba_top.v, fba_site.v              final netlists, scan stitched
fba_top_CORNER.spef                parasitics of the top, with the sites as
fba_site_CORNER.spef               blocks, and of the site, at the slow, typical
                                   and fast corners
fba_site.lef                       abstract of the site
fba_site_CORNER.lib                timing view of the site, one corner a file
fba_top_MODE.sdc (buf, dir, shift) constraints by mode, resolved against the
fba_site_MODE.sdc (func, shift)    routed layout
pin_order.tcl                      the board pin order
manifest.txt                       commit and checksums
================================== ==================================================

The constraint files in ``constraints/`` set the port budgets of the site and
of the scan ports from the mean clock arrival at the port registers, through
the sign-off command's SDC helpers. The hand-off files are written from them
in a timing session of the routed layout with the slow parasitics, one mode a
session, so they carry these budgets as numbers and read in any SDC reader
without the helpers. Read back into a timer with the hand-off netlist, slow
Liberty and slow SPEF, they give the same worst setup slack as the sign-off
run of the same layout (+0.758 ns for ``fba_top`` in ``buf`` and +0.158 ns
for ``fba_site`` in ``func``, run R11).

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

Board conditions
----------------

* The tester launches FAIL_D and FAIL_V on FCLK rise, 1.0 ns to 4.5 ns before
  they reach the pins, stops within 4 beats of sampling HOLD high on RCLK and
  starts every burst with a header.
* The FPGA samples RD_D, RD_V, HOLD and ABORT on RCLK rise, with a setup of 45%
  of the RCLK period and a hold of 1.0 ns at its pins.
* APB timing is 16 ns of input delay, 2 ns of hold and 18 ns of output delay
  against PCLK.
* At power-up PRESETn is asserted before RST_N is released. RST_N is held low
  for at least 100 ns.
* FCLK runs without a pause whenever DIR is requested or applied.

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
Metal1 to Metal5  4 x 4, then bars 2.3 and 1.0 0.6   0.5     the SRAMs on Metal1 to Metal4, the
                  wide along the routing,                    site on every layer at the top
                  then 1 x 1
TopMetal1 and 2   10 x 10, then down to 5 wide 3.1   3.1     TRANS by 4.9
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

The kit's density deck, run on the GDS of commit 867ec9f, gives these global
densities in percent. Before fill the top also had 73 windows of 800 um under
the 25% window minimum (one on Metal1 and 18 on each of Metal2 to Metal5), and
after fill it has none.

============ ============ ============ ============ ============ ===========
layer        minimum      site before  site after   top before   top after
============ ============ ============ ============ ============ ===========
Activ        35           31.20        38.62        29.63        38.56
GatPoly      15           18.83        18.83        18.35        18.35
Metal1       35           28.38        42.58        26.49        44.22
Metal2       35           17.33        37.81        15.75        39.44
Metal3       35           19.47        39.65        18.24        40.73
Metal4       35           20.67        44.27        18.88        45.04
Metal5       35           20.52        50.78        19.28        50.58
TopMetal1    25           11.20        51.18        10.76        49.17
TopMetal2    25           0.00         34.38        19.02        53.27
============ ============ ============ ============ ============ ===========

The parasitics in the SPEF views, and every timing figure of the sign-off,
come from extraction of the routed database, which does not contain the fill.
In the filled site, fill lies within 0.6 um of 7% to 10% of the signal wire
edges on Metal2 to Metal5, and within 1.0 um of 19% to 25%. Taking each such
edge as a 0.49 um plate across the gap and the fill as grounded, this adds
about 0.01 fF/um to an average signal wire, or 5% to 10% of its wire
capacitance, and less because the fill floats. This is an estimate, not an
extraction. Its weight was judged with the flat timing of the top at the slow
corner, in ``buf`` mode, on the sign-off's extracted wires with every wire
capacitance scaled up. The worst setup slack, on the path from the site bank's
``d_nibble`` registers to the site counters, is 0.158 ns as extracted, 0.013 ns
with 5% more capacitance and -0.133 ns with 10% more. The fill may therefore
use up the site's setup margin, and an extraction of the filled GDS is needed
before the slack figures can stand for the filled layout.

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
core (cells and SRAMs), run R9.

The top synthesizes to 51,070 um2 of cells with scan flops in. Its clock
trees, hold cells and the antenna diodes beside the site pins add about 23% by
the end of routing (run R6), so the band is sized for 1.23 times the
synthesized area and a 3% reserve at 68%. That gives 11 rows (41.58 um) along
the south edge under the sites. The band rows are 67.2% full when routed and
59.6% when placed (run R9), and the floorplan check judges the routed figure. The die
is 2463.36 x 1489.32 um (3.669 mm2, aspect 1.654). The planned 200 um band and 2,820 x 1,705 um die
assumed 20,000 cells at the top and 23,000 a site, which the design does not
have.

.. image:: images/fba_site.png
   :width: 200

The routed site, made by ``scripts/picture.py`` from its GDS: the SRAM column
with its keep-outs at the pin edges, and the logic below and beside it.
