Runs
====

One row a run that decided something. WNS and hold are the worst over modes
and corners at the stage reached, in ns. Area is standard-cell area of the
level in um2 (SRAMs and sites excluded). Records of each run follow the table.

===== ================================ ======== ============ ========= ========= ======== ====== ==========
run   level, input                     stage    WNS          TNS       hold      overflow DRC    area
===== ================================ ======== ============ ========= ========= ======== ====== ==========
R1    fba_site, first real RTL         placed   +0.253       0         -0.038    n/a      n/a    222,475
R1    fba_top, first real RTL          placed   +1.403       0         +0.322    n/a      n/a    55,998
R2    fba_site, full pass              signoff  +0.140       0         +0.071    0        0      243,122
R2    fba_top, full pass               signoff  (see R2)     (see R2)  (see R2)  0        8,192  65,719
R3    fba_site, CI from a clean clone  routed   +0.140       0         +0.071    0        0      243,122
R3    fba_top, CI from a clean clone   routed   +0.044       0         +0.095    0        0      65,719
R4    fba_site, whole sign-off         signoff  +0.140       0         +0.071    0        0      243,122
R4    fba_top, whole sign-off          signoff  +0.044       0         +0.095    0        0      65,719
R5    fba_top, band for routed cells   signoff  +1.021       0         -0.001    0        0      n/a
R6    fba_top, views, estimate, trees  signoff  +0.683       0         +0.100    0        0      63,029
R7    fba_site, RTL freeze sign-off    signoff  +0.140       0         +0.071    0        0      243,122
R7    fba_top, RTL freeze sign-off     signoff  +0.683       0         +0.100    0        0      63,029
R8    both levels, new machine         signoff  +0.683       0         +0.100    0        0      63,029
R9    fba_site, repair after the tree  signoff  +0.158       0         +0.075    0        0      241,700
R9    fba_top, views at their corners  signoff  +0.758       0         +0.124    0        0      63,854
R11   fba_site, fill and density       signoff  +0.158       0         +0.075    0        0      241,700
R11   fba_top, fill and density        signoff  +0.758       0         +0.124    0        0      63,854
R12   fba_site, kept fill              signoff  +0.158       0         +0.075    0        0      241,700
R12   fba_top, kept fill               signoff  +0.758       0         +0.124    0        0      63,854
R13   both levels, fill extracted      timing   +0.151       0         +0.076    n/a      n/a    n/a
R14   fba_site, chip delay runs        signoff  +0.158       0         +0.075    0        0      241,700
R14   fba_top, chip delay runs         signoff  +0.758       0         +0.124    0        0      63,854
R15   fba_top, CLEAR check in bench    signoff  +0.758       0         +0.124    0        0      63,854
R16   fba_site, sign-off at HEAD       signoff  +0.158       0         +0.075    0        0      241,700
R16   fba_top, sign-off at HEAD        signoff  +0.758       0         +0.124    0        0      63,854
R17   fba_top, FIFO read side timed    signoff  +0.758       0         +0.124    0        0      63,854
R18   fba_top, record updated          signoff  +0.758       0         +0.124    0        0      63,854
===== ================================ ======== ============ ========= ========= ======== ====== ==========

R1: first placement of both levels at full size
-----------------------------------------------

Synthesis of the real RTL gave 9,658 cells a site (2,109 registers, five
SRAMs) and 1,761 at the top (621 registers). COLUMNS is at its largest
accepted value of 128, so the plan's 23,000 cells a site cannot be reached and
the plan's figure was corrected instead. With scan flops swapped in, the site
placed as 11,837 cells after repair. The outline was solved from that area at
62% and the die aspect of 5:3, with the SRAM column on the east side: die
583.20 x 1402.38 um, 60.7% over the core. The top placed four sites in a row
with 30 um channels over a 37.8 um band: die 2463.36 x 1485.54 um (3.659 mm2,
aspect 1.658), 66.6% over the band rows.

Before repair the site read -9.7 ns at placement with ideal clocks, from long
unbuffered nets across the SRAM column. Repair took it to +0.253 ns, and the
hold misses of -0.038 ns into the SRAMs were closed after the clock tree.

R2: first full pass and sign-off
--------------------------------

Both levels were routed with no router violation and streamed to GDS. The
site's whole sign-off run left only the testbench checks open (the resets run
then failed), with DRC, LVS, equivalence, crossings, antennas, slack and the
grid passing. The first top run failed crossings, antennas, slack, electrical
and exceptions. The causes were: scan-data timing checks in functional modes
(disabled with a commented ``set_disable_timing``), long nets from the site
pins without antenna protection (a diode is now placed beside every site pin),
and a lockup latch at an edge change that made a hold race (removed). After
those, every top check outside the pending list passed except DRC, which shows
8,192 ``metal1_pin_Offgrid`` markers. They lie inside the SRAMs of the site's
GDS: the kit's own SRAM layout has 385 (1P 256x32) and 314 (2P 256x16) Metal1
pin shapes off the 5 nm grid, which the site run leaves out as kit black boxes
and the top run reads through the site's GDS. The item stands as a tool row.

The static IR drop read 0.04% in a site and 0.05% at the top, with the grid fed
over all its top straps. The chip has no pad ring here, so the figure is
optimistic against real bumps.

R3: CI from a clean clone
-------------------------

``bash .ci/run`` in a fresh clone of commit 270f712 took about seven minutes
and closed with ``12 passed, 0 failed``. The flow rebuilt both levels from RTL
to GDS, the layout checks passed placement, grid, macros, routing, constraints,
exceptions and slack at both levels, and the early checks passed on both
placed layouts. The testbench passed 11 of 12 items at the site and 14 of 15 at
the top. The miss was the switch run, which failed its own stimulus check (a
burst meant to start the beat before HOLD missed the window in BUF), so
mutants did not run. The bench was mended in commit 49c1813 and the run passes
there (all 16 bench items of the top).

Not run in R3: coverage, gate simulation, power, IR, DRC and LVS, and the
project's flat timing and clock-tree scripts, which do not exist yet.

R4: whole sign-off of both levels
---------------------------------

``make signoff-site`` and then ``make signoff-top`` on commit 440da18, after the
switch run's stimulus was mended and the abort run given a test for the sticky
flag, closed with::

    SIGNOFF PASS fba_site: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS fba_top: 31 passed; not applicable: frozen, rebuilt, faults

The site reached 100% of lines and 99.3% of branches, and its testbench caught
96.7% of the drawn mutants and 100% of the control mutants. The top's figures
were recorded in ``runs/signoff.csv``: setup +0.044 ns (buf, slow), hold
+0.095 ns, 1,787 synthesized cells, 3.659 mm2 of die, 34.4 mW in the BUF
workload. The top's DRC ran the kit's main rules without the extra rules, as a
release does above 10,000 cells; an earlier run with the extra rules found
8,192 off-grid Metal1 pin shapes, all inside the kit's SRAM layout.

The project's own checks passed on the same layouts: the floorplan check at
both levels (and its bad-input case), equivalence of both final netlists with
the RTL (and the swapped-gate case), flat timing in every mode and corner
(worst setup +0.043 ns, worst hold +0.038 ns, both in buf), CORE_CLK insertion
of 3.890 ns at most and skew of 0.514 ns over 8,662 sinks, the mode-switch
netlist simulation on three seeds (narrowest site clock pulse 3.226 ns), the
scan shift through all 2 site chains and 10 top chains, and the four-state
reset simulation in both orders of release.

Survivors, each still waiting for a better test:

======== ================================================================
run      mutant
======== ================================================================
site     ``site_stream``: ``item_end`` stuck at 0 as the condition of the
         offset step
top      ``u_rclk_gen.u_phase_reset_sync`` first stage stuck at 1
top      ``site_bank``: ``busy`` stuck at 0 in ``head_ready``
top      ``site_stream``: ``count_read`` inverted
======== ================================================================

R5: the top's band on the routed layout
---------------------------------------

The floorplan check on the routed top found the band rows 78.0% full against
68%::

    FAIL band utilization       78.0% of 82720 um2 of band rows, target 68%, 81 cells above the band

The band had been sized from the placed cells (66.6%), and the clock tree, hold
cells and antenna diodes beside the site pins added 28% of cell area by the end
of routing. A growth factor of 1.26 in place of 1.10 raised the band to 45.36
um and gave 68.4% routed, with the top's own sign-off still passing except for
the recorded figures. Flat timing across both levels then showed a hold miss
that the site's timing view hides:

    FAIL hold buf fast: wns -0.001 ns against at least 0.0 ns
    (u_beat_issue.beat_vector_q[8] to u_site2/u_site_queue.g_entry[1].vector[0])

A hold margin of 0.15 ns in place of 0.10 ns made it -0.005 ns, since the top's
repair sees the site only through its view. Both changes were taken back, and
the layout is again the signed-off one of R4 (flat hold +0.038 ns). The miss
stands in ``signoff/pending``. The fix is a hold margin on the site's input
paths inside the site, or a top repair that reads the site's own netlist.

========================== ================= ================= =================
figure                     R4 layout         band 45.36 um     and hold 0.15 ns
========================== ================= ================= =================
band rows, routed          78.0%             68.4%             68.4%
die                        3.659 mm2, 1.658  3.669 mm2, 1.654  3.669 mm2, 1.654
setup, top sign-off        +0.044 ns         +1.021 ns         not run
hold, flat, fast           +0.038 ns         -0.001 ns         -0.005 ns
========================== ================= ================= =================

R6: site views with wires, a calibrated estimate and early pad registers
------------------------------------------------------------------------

The 1 ps flat hold miss of R5 came from the site's timing views. The view
session extracted the routed site but never timed it: the timer takes an
extraction only from a SPEF, so the views were written with no wire delay at
all. Against the same extraction read back, the fast view had moved::

    beat_vector[0] hold, fast    0.313 ns    now 0.459 ns
    rd_valid clock to output     0.639 ns    now 0.882 ns

The session now writes the extraction as a SPEF and reads it back before
``write_timing_model``. One extraction serves all three corners, where sign-off
scales capacitance by 1.12 (slow) and 0.88 (fast).

With true views and the band resized for the routed cells, flat timing failed
setup by 0.338 ns on the FIFO read mux into ``beat_issue.fetched_word_q``. The
flow had seen +0.889 ns on the same path at global route. Its nets run along
the band on Metal5, which the platform estimates at 0.086 fF/um; a least-squares
fit of the extracted top against the routed lengths gave::

    signal wires, fF/um     Metal2  Metal3  Metal4  Metal5
    top, extracted          0.112   0.185   0.178   0.207
    site, extracted         0.166   0.161   0.180   0.123
    platform estimate       0.169   0.183   0.166   0.086

The top now estimates Metal5 at 0.207 fF/um, and repair met flat setup at
+0.141 ns.

The clock trees then still spent area. The tree builder balanced every FCLK,
CLK_REF and SCAN_CLK register against the core tree behind the clock mux, so
the FCLK pad registers sat behind a chain of 16 buffers at about 2.2 ns, and the
FAIL inputs, whose hold is 1.0 ns at the pins, took up to eleven delay cells
each. The FCLK and SCAN_CLK trees are now built again without waiting for the
core tree behind the mux (the DIR retiming register on the falling edge covers
that transfer), while CLK_REF and PCLK stay balanced with the core. The pad
registers now see 0.89 ns of FCLK at slow, the FAIL hold slack is +0.56 ns
with no delay cell, and the top's hold cells fell from 164 to 52.

Sign-off's port-skew rule then reported the 17 FAIL registers 0.50 ns ahead of
the mean FCLK arrival, which the FIFO entries behind their clock gates set.
They are listed under ``[[timing.offset]]`` with that reason. The IR check now
feeds the top's grid at both ends of every TopMetal2 strap, where a core ring
would join it, instead of over the whole strap (``signoff/fba_top.power.toml``,
written by ``scripts/power_sources.py``).

=================================== ================== ================== ==================
figure                              R4                 R6, first trees    R6
=================================== ================== ================== ==================
band rows, placed / routed          66.6% / 78.0%      59.8% / 71.3%      59.8% / 67.4%
die                                 3.659 mm2, 1.658   3.669 mm2, 1.654   3.669 mm2, 1.654
top clock cells / hold cells        n/a                338 / 164          272 / 52
FCLK at the pad registers, slow     n/a                about 2.2 ns       0.89 ns
setup, top sign-off (views)         +0.044 ns          not run            +0.683 ns
hold, top sign-off (views)          +0.095 ns          not run            +0.100 ns
setup, flat                         +0.043 ns          +0.141 ns          +0.141 ns
hold, flat                          +0.038 ns          +0.065 ns          +0.071 ns
CORE_CLK insertion, buf, slow       3.890 ns           3.832 ns           3.797 ns
CORE_CLK skew, slow                 0.514 ns           0.550 ns           0.529 ns
static IR, top                      0.05% (all straps) not run            0.28% (strap ends)
=================================== ================== ================== ==================

The band is judged on the routed layout, for which it is sized. The placed
band reads 59.8%, outside the check's 4-point window around 68%, because the
clock trees, hold cells and antenna diodes come after placement.

R7: sign-off at RTL freeze
--------------------------

The testbench gained checks for the mutants that survived R4 and the reruns
of seeds 1 to 3, and the site gained a testbench of its own (``site_tb``)
whose readout takes a byte every cycle. Each new check was seen to fail on its
mutant, applied to a copy of the RTL outside the repository::

    RCLK rose after 3 CLK_REF edges from the RST_N release, expected an even count
    QUEUE_PEAK after six vectors during the sweep: 0x96 reads 0x05, expected 0x06
    readout ready high: row counts byte 2 (row 1 count) is 0x1f, expected 0x1d

The offset step of ``site_stream`` with ``item_end`` stuck at 0 was proved
equal to the original at every port of ``site_stream`` by induction, since
each readout section holds a multiple of 16 bytes. The other survivors are
listed in the README with their reasons.

===================== ====================== ======================
draw                  before (R4 testbench)  after
===================== ====================== ======================
site, default         96.7% / 100%           96.7% / 100%
site, seed 1          90.0% / 90%            100% / 95%
site, seed 2          93.3% / 90%            96.7% / 100%
site, seed 3          93.3% / 95%            93.3% / 95%
top, default          93.3% / 95%            100% / 95%
top, seed 1           86.7% / 75%            86.7% / 80%
top, seed 2           76.7% / 85% (fails)    93.3% / 90%
top, seed 3           83.3% / 95% (fails)    86.7% / 95%
===================== ====================== ======================

The bars are 85% of all and 70% of the control mutants. Site seeds 1 and 2
include ``site_tb``; the top's draws use the top's testbench alone.

Both levels were then signed off on the layouts of R6, at commit 6e9f869,
with the recorded figures compared::

    SIGNOFF PASS fba_site: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS fba_top: 31 passed; not applicable: frozen, rebuilt, faults

Lines from the two reports::

    fba_site  slack      39 of 39 items passed; setup +0.140 ns, hold +0.071 ns
    fba_site  ir         VDD and VSS fed at the site's TopMetal1 pins; 0.04%
    fba_site  mutants    96.7% of 30 drawn, 100% of 20 control
    fba_top   clocks     27 of 27 items passed; 17 listed registers are not held to the mean arrival
    fba_top   ir         VDD and VSS at the 72 points of power.sources; 0.28%
    fba_top   slack      69 of 69 items passed; setup +0.683 ns, hold +0.100 ns
    fba_top   drc, lvs   3 of 3 and 10 of 10 items passed

Not run in R7: the extra DRC rules at the top (``[decks] extra_rules =
false``), and any simulation with delays.

R8: rebuild on a new machine
----------------------------

The build folder was empty on a replaced machine. ``make signoff`` at commit
1c0410f rebuilt both levels from RTL to GDS and views, ran the sign-off command
at each level and then the project's own checks, in about 13 minutes::

    SIGNOFF PASS fba_site: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS fba_top: 31 passed; not applicable: frozen, rebuilt, faults

Every figure of both reports equals the one recorded in R7, so the layouts
came out as before. ``make ci`` in a fresh clone of the same commit, with an
empty HOME, passed all 14 steps in about 10 minutes.

The strict antenna check (``make antenna``) was added in this run. It judges
each metal and via step with only the diffusion that the layers so far join,
where the kit's deck takes any diffusion on the whole net. Both GDS pass it
with no marker; its case, a gate whose Metal1 plate meets its diode only on
Metal2, fails it on Ant.b_Metal1 and passes the kit's deck.

R9: site views at their own corners
-----------------------------------

The site's views took one extraction at every corner, while the top's sign-off
reads the same rules with capacitance 1.12 times nominal at slow and 0.88
times at fast. The view step now writes those factors into the capacitance
unit of each corner's SPEF before it reads it back. Clock to output of the
slow view rose by about 9 ps and that of the fast view fell by about 7 ps.

The top, rebuilt on the new views, failed the electrical check::

    fail slew/buf/slow_1p08V_125C: 4 pins over; worst u_beat_fifo.g_entry[15].u_entry_gate.u_cell/GATE 2.706 ns (at most 2.507)

The FIFO entry gate had been placed beside its enable driver, a NOR2 at
x = 1156 um. The tree builder copied clock gates out to their registers (four
copies in the clock stage's log) and the copy of this one landed at
x = 354 um, so the enable net crossed 800 um behind a 1x gate, and no slew
repair ran after the tree. The clock stage now repairs slew and capacitance
after the tree and ahead of timing repair. A second repair in the
global-route ECO was tried and dropped: it buffered the register bus to the
sites with 1x buffers for fanout (the diodes beside the site pins count as
loads), and setup at global route fell to -0.795 ns.

=================================== ================== ==================
figure                              R8                 R9
=================================== ================== ==================
setup, top sign-off (views)         +0.683 ns          +0.758 ns
hold, top sign-off (views)          +0.100 ns          +0.124 ns
setup, flat                         +0.141 ns          +0.158 ns
hold, flat                          +0.071 ns          +0.075 ns
CORE_CLK insertion, buf / dir, slow 3.797 / 4.635 ns   3.900 / 4.652 ns
CORE_CLK skew, slow                 0.529 ns           0.556 ns
low phase at a site pin, buf, slow  3.105 ns           3.130 ns
band rows, routed                   67.4%              67.2%
top cell area                       63,029 um2         63,854 um2
top wire length                     427,817 um         444,160 um
=================================== ================== ==================

The site was rebuilt with the same repair after its tree, which found eight
fanout misses there and inserted nine buffers. Its sign-off passed with setup
+0.158 ns and hold +0.075 ns (R8: +0.140 and +0.071), 12,758 placed cells
against 12,961, and an IR drop of 0.09% against 0.04%. The figures recorded in
``runs/signoff.csv`` were written again from the R9 reports of both levels.

The top's ``[decks] extra_rules = false`` was removed. The command holds it
only above 10,000 cells, and the top has 2,975, so the extra rules ran in
every top run, with the site checked inside by its own run.

Both levels at commit e183691::

    SIGNOFF PASS fba_site: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS fba_top: 31 passed; not applicable: frozen, rebuilt, faults

Lines from the two reports::

    fba_site  slack      39 of 39 items passed; setup +0.158 ns, hold +0.075 ns
    fba_site  ir         VDD and VSS over the site's 15 TopMetal1 pin shapes; 0.09%
    fba_site  mutants    96.7% of 30 drawn, 100% of 20 control
    fba_top   slack      69 of 69 items passed; 0.7579 ns, u_site1/scan_out[0] to SCAN_OUT[2]
    fba_top   ir         0.27267 % (at most 1.5), 3.27 mV at clkbuf_0__0121_ (1182.96, 34.527)
    fba_top   drc        ran 862 KLayout rules; 3 of 3 items passed
    fba_top   mutants    100 % (at least 85), 30 of 30 caught; 95 %, 19 of 20 caught

The project's own checks on the same layouts (``make timing sim
check-floorplan equivalence antenna``) all passed, among them::

    skew buf slow: 0.556 ns over 8662 sinks, latest 3.714 ns at u_site2/...count[3]$_SDFFE_PP0P_/CLK
    duty cycle u_site0 buf slow: rise 1.992 ns, fall 2.087 ns, distortion +0.095 ns, low 3.130 ns of 6.451 ns
    pulses: during the switches narrowest 3.226 ns, longest 126.869 ns; 0 narrower than 3.2258 ns, 0 unknown
    ANTENNA PASS fba_top: no marker over 31 rules

Not run in R9: the kit's density rules (no fill is drawn) and any simulation
with delays.

Simulation with delays on the R9 site
-------------------------------------

``make sim-delays`` ran the site testbench (seed 1) on the routed R9 site,
with SDF written from the sign-off extraction at slow and at fast and every
timing check of the kit's models reported::

    slow  SUMMARY site seed 1: 25 checks, 0 errors, 8673 beats, 41613 cycles, 268.4 us
    slow  timing checks: 99 violations, 99 at power-up or a reset assertion (2 assertions), 0 elsewhere
    fast  timing checks: 0 violations, 0 at power-up or a reset assertion (2 assertions), 0 elsewhere

The first run failed the two checks of the outputs an eighth of a cycle after
reset assertion (``hold 0, idle 1, unrepairable 1``). The reset reaches
stat_hold 2.1 ns and rd_valid 3.2 ns after assertion at slow, and 0.8 and
1.25 ns at fast, through the site's reset tree, so the delay runs look at
those outputs 4.0 ns after assertion, before the next falling edge. At a
period of 4.5 ns the same run fails with 716 setup violations and 39 bench
errors. The top was not simulated with delays.

The kit's density deck was run outside the flow on the R9 top GDS, which holds no fill.
It reports the global density of Activ, Metal1 to Metal5, TopMetal1 and
TopMetal2 under the minimum, and 73 windows of 800 um under the window
minimum (one on Metal1, 18 each on Metal2 to Metal5).

R10: testbench checks for the surviving mutants, sign-off at HEAD
-----------------------------------------------------------------

The testbench gained checks for the mutants listed after R7: each switch must
hold RCLK still for at least 11 CLK_REF cycles, every RCLK edge must follow a
falling edge of the selected clock, the APB outputs must change only on a
rising PCLK edge, HOLD, RD_V and ABORT must take their reset levels at once
when RST_N falls, twenty vectors on one word during a CLEAR sweep must keep
the first sixteen and set the overflow, and a new run (``+test=scan``) holds
TEST_MODE high with SCAN_CLK running. ``site_tb`` checks that ``stat_idle``
stays low for the 256 cycles after an accepted CLEAR or readout start. Each
check was seen to fail on its mutant, applied to a copy of the RTL outside the repository::

    workload: the switch to DIR paused RCLK for 56.018 ns at most, expected 70.961 ns or more
    RCLK went to 0 off a falling edge of SCAN_CLK
    10 ps after RST_N fell: HOLD 0 RD_V 0 ABORT 0
    MR_COLS after twenty vectors on one word: 0x95 reads 0x01, expected 0x02
    stat_idle high in cycle 1 after a CLEAR was taken

Of the 19 mutants that survived the top's testbench after R7, 13 now fail it.
The bench's runs together take 25 to 28 s, against 21 to 25 s before.

``make signoff`` at commit e285765 reused the R9 layouts and passed::

    SIGNOFF PASS fba_site: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS fba_top: 31 passed; not applicable: frozen, rebuilt, faults
    fba_site  coverage   100 % of 338 lines, 100 % of 139 branches
    fba_top   coverage   100 % of 738 lines, 99.69 % of 323 branches; not rtl/flow_ctrl.sv:108 (else)

``make ci`` in a fresh clone of the same commit, with an empty HOME, passed all
15 steps in 23 minutes, the flow rebuilt from RTL.

===================== ====================== ======================
draw                  R7                     R10
===================== ====================== ======================
site, default         96.7% / 100%           96.7% / 100%
site, seed 1          100% / 95%             100% / 95%
site, seed 2          96.7% / 100%           96.7% / 100%
site, seed 3          93.3% / 95%            96.7% / 95%
top, default          100% / 95%             100% / 95%
top, seed 1           86.7% / 80%            93.3% / 85%
top, seed 2           93.3% / 90%            90.0% / 90%
top, seed 3           86.7% / 95%            86.7% / 95%
===================== ====================== ======================

The top's draw of seed 2 leaves five survivors: lost resets of
``spare_columns``, of ``rd_valid_q`` in ``rclk_gen`` and of a synchronizer
stage, the held APB write data (``transfer_start`` inverted) and a constant
bit in the APB bridge's ``mode_pending_q`` condition. The survivors of the
top's draws are listed in the README.

R11: new machine, hand-off views, fill, the chip with delays, more mutants caught
---------------------------------------------------------------------------------

``make signoff`` at commit 3ea85da on a new machine rebuilt both levels from
RTL and gave the R9 and R10 figures again to the last digit (setup +0.158 and
+0.758 ns, hold +0.075 and +0.124 ns, CORE_CLK insertion 3.900 and 4.652 ns,
skew 0.556 ns), with SIGNOFF PASS at both levels. The release bars were then
tried on the same layouts, before fill, with ``signoff run --release``::

    SIGNOFF PASS fba_site: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS fba_top: 31 passed; not applicable: frozen, rebuilt, faults

The release run counts only the design's own testbench for mutants, and left
the site's extra DRC rules out (over 10,000 cells) and density unchecked.

Hand-off views
~~~~~~~~~~~~~~

The integration notes named a ``make handoff`` target that did not exist. It
now writes both GDS and netlists, the site's LEF and Liberty views, SPEF of
both levels at three corners, the pin order, and each mode's constraints
resolved against the routed layout, with a manifest of checksums. Read back
into a timer outside the flow (netlist, slow Liberty, slow SPEF and the written SDC
alone), the top's ``buf`` constraints gave setup +0.758 ns and the site's
``func`` constraints +0.158 ns, the sign-off figures of the same layouts.

Fill
~~~~

Both GDS files now carry fill on the kit's filler datatype 22
(``scripts/fill.py``), and both sign-off configurations run the kit's density
rules. The kit's density deck on the filled GDS::

    layer        minimum  site before  site after  top before  top after
    Activ        35       31.20        38.62       29.63       38.56
    Metal2       35       17.33        37.81       15.75       39.44
    TopMetal2    25       0.00         34.38       19.02       53.27

Every layer meets its minimum (the integration notes give all nine), and the
73 windows of the top under the window minimum are gone. Sign-off passed on
the filled GDS at both levels (drc: 862 rules and density, no marker), as did
``make antenna``.

The timing figures come from extraction of the routed database, which holds
no fill. Raising every wire's capacitance in the flat timing at slow, in
``buf``, moved the worst setup slack from +0.158 ns to +0.013 ns at 5% and to
-0.133 ns at 10%, on the path from the site bank's ``d_nibble`` registers to
the site counters. The fill's own share, from lateral coupling to grounded
fill alone, is estimated at 5% to 10%, so the slack figures do not yet stand
for the filled layout.

The chip with delays
~~~~~~~~~~~~~~~~~~~~

``make sim-delays-top`` writes one SDF for every cell of both levels, the top
and the four sites linked as one design with each level's extracted wires,
and runs the top testbench's ``switch`` and ``workload`` runs on the routed
netlists at slow and fast. The testbench's pin checks allow for the clock
latencies at the pins under ``+pin_delays``. The first runs after the merge
of the new switch checks failed: the RCLK pause and HOLD release windows were
exact at zero delay (``the switch to DIR paused RCLK for 138.386 ns, expected
124.991 to 134.991 ns``), and the site testbench's last reset had no RESET
line for the timing-check judge (9 SRAM setup misses at its assertion). With
both mended::

    slow  SUMMARY switch: 12 checks, 0 errors, 2800 data beats, 309.7 us
    slow  timing checks: 490 violations, 449 at power-up or a reset assertion (0 assertions), 41 at synchronizer inputs, 0 elsewhere
    slow  SUMMARY workload: 11 checks, 0 errors, 12392 data beats, 400.7 us
    fast  timing checks: 11 violations, 0 at power-up or a reset assertion (0 assertions), 11 at synchronizer inputs, 0 elsewhere

Violations at the first stage of a synchronizer are counted apart. The SDF
leaves out the scan-data checks of scan flops, which the kit's model makes at
every edge and the library only in shift. The bad-input case delays the clock
root of ``u_site1`` by 1 ns at fast and is caught (64 violations elsewhere,
first a setup miss in the site queue).

Testbench and mutants
~~~~~~~~~~~~~~~~~~~~~

New checks: RST_N pulsed under TEST_MODE with SCAN_CLK stopped in mid-readout,
then the pins, the registers and the first readout bytes; the RCLK pause of
every switch against the window of the specified counts; HOLD falling 20 or 21
CLK_REF cycles after CORE_CLK restarts on a switch to BUF; PRDATA 0 on every
write; and in ``site_tb`` a ``core_rst_n`` pulse under ``test_mode`` with the
clock stopped. Each failed on its mutant, for example::

    ERROR at 38831.865 ns: 10 ps after RST_N fell: HOLD 1 RD_V 1 ABORT 0
    ERROR at 5339.309 ns: workload: the switch to DIR paused RCLK for 116.018 ns, expected 124.991 to 134.991 ns
    ERROR at 4859.309 ns: write of 0x01 to 0x01 completed with PRDATA 0x80
    ERROR at 86241.855 ns: site register after RST_N with SCAN_CLK stopped: 0xd1 reads 0x37 under TEST_MODE, expected 0x00

The draws were taken at the testbench's commit 0f7087c:

===================== ====================== ======================
draw                  R10                    R11
===================== ====================== ======================
site, default         96.7% / 100%           96.7% / 100%
site, seed 1          100% / 95%             100% / 95%
site, seed 2          96.7% / 100%           100% / 100%
site, seed 3          96.7% / 95%            96.7% / 95%
top, default          100% / 95%             100% / 95%
top, seed 1           93.3% / 85%            96.7% / 90%
top, seed 2           90.0% / 90%            96.7% / 90%
top, seed 3           86.7% / 95%            93.3% / 95%
===================== ====================== ======================

Sign-off at commit 8d5f0c1
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` rebuilt the filled GDS and ran both levels, the project's own
checks and the hand-off::

    SIGNOFF PASS fba_site: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS fba_top: 31 passed; not applicable: frozen, rebuilt, faults
    fba_site  drc        ran 862 KLayout rules, density; 0 markers
    fba_top   drc        ran 862 KLayout rules, density; 0 markers
    fba_site  mutants    96.667 % (at least 85), 29 of 30 caught; 100 %, 20 of 20 control
    fba_top   mutants    100 % (at least 85), 30 of 30 caught; 95 %, 19 of 20 control
    ANTENNA PASS fba_site: no marker over 31 rules
    ANTENNA PASS fba_top: no marker over 31 rules

Slack, clock and floorplan figures are those of R9, since the routed
databases are unchanged. Not run in R11: an extraction that includes the fill,
and ``make ci`` at 8d5f0c1.

Fill kept clear of the critical nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A geometric estimate of the fill's capacitance (``scripts/fill_coupling.py``,
grounded fill, lateral and from the layers above and below) gave the site's
wires 52.6% more capacitance on the first fill, far above the 5% to 10% of
lateral coupling alone. The fill was therefore kept 1.5 um from the kept nets
on their own layer and 2.0 um on the metal layers beside, and the kept nets
are chosen by flat timing with every other wire's capacitance times 1.30,
until no path fails:

===== ============ =========== ===================================================
round site kept    top kept    failing paths
===== ============ =========== ===================================================
1     0            0           3440 (setup, buf and site func at slow)
2     1029 (clock) 298 (clock) 3480, worst -0.697 ns
3     1451         298         none
===== ============ =========== ===================================================

With the keep-outs the estimate falls to 24.1% for the site's other wires and
4.2% for its kept nets (20.6% and 7.0% at the top). ``make timing-fill``
passes with the other wires at 1.30 and the kept nets at 1.05 (site) and 1.10
(top), worst setup +0.010 ns at slow on the path from ``d_nibble`` to the site
counters, and fails with empty kept lists::

    FAIL setup buf slow: wns -0.689 ns against at least 0.0 ns

Site Metal2, the thinnest layer, fell from 37.81% to 35.78% (minimum 35%). At
the branch's commit f37d615 both levels passed the whole sign-off (site in 22
minutes, top in 20) and the antenna check on the kept fill.

R12: sign-off of the merged design with the kept fill
-----------------------------------------------------

``make signoff``, started at commit 85a2fda (the testbench of R11 with the
kept fill, later commits change documents only), chose the same kept nets in
three rounds (1,451 at the site, 298 at the top), filled both levels and
passed::

    SIGNOFF PASS fba_site: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS fba_top: 31 passed; not applicable: frozen, rebuilt, faults
    fba_site  drc        ran 862 KLayout rules, density; 0 markers
    fba_top   drc        ran 862 KLayout rules, density; 0 markers
    fba_site  mutants    96.667 % (at least 85), 29 of 30 caught; 100 %, 20 of 20 control
    fba_top   mutants    100 % (at least 85), 30 of 30 caught; 95 %, 19 of 20 control
    PASS setup buf slow: wns 0.010 ns against at least 0.0 ns      (the fill bound, flat)
    PASS setup site func slow: wns 0.010 ns against at least 0.0 ns

The flat timing as extracted, the clock tree, the duty cycle, the floorplan
check, equivalence, the mode-switch, scan, reset and delay simulations, the
antenna check and the hand-off passed with the figures of R11. Not run: an
extraction of the filled GDS.

``make ci`` in a fresh clone of commit de5fc40, with an empty HOME, passed all
17 steps in 52 minutes on a machine shared with the R12 sign-off run, the flow
rebuilt from RTL and the kept fill included.

R13: timing of the filled layouts from an extraction
----------------------------------------------------

The fill's effect on timing had rested on a uniform scale of the wire
capacitance (1.30, the kept nets 1.05 or 1.10), set above a plate estimate of
grounded fill (24.1% for the site's other nets). The extractor sees the fill
when its boxes are added to the routed layout as shapes of VSS, so ``make
timing-fill`` now reads every metal fill box from both GDS files (the top's
with its sites' fill, 523,536 boxes, and the site's 107,650), extracts both
levels with them and times the result flat. The scaled check was removed.

``make timing timing-cases handoff`` at commit 9d99e90 (with the integration
notes' new section uncommitted) passed::

    fill capacitance fba_site slow other: 8056 nets, total +5.7%, median +0.6%, 95th percentile +33.8%, largest +103.0% (_00140_)
    fill capacitance fba_top slow other: 1988 nets, total +4.9%, median +1.0%, 95th percentile +21.1%, largest +79.8% (net823)
    PASS setup buf slow: wns 0.151 ns against at least 0.0 ns
    PASS setup site func slow: wns 0.151 ns against at least 0.0 ns
    PASS skew buf slow: 0.557 ns against at most 0.6 ns
    timing cases: 7 passed, 0 failed

========================== =============== ===============
figure                     without fill    with fill
========================== =============== ===============
setup, flat, buf slow      +0.158 ns       +0.151 ns
hold, flat, fast           +0.075 ns       +0.076 ns
insertion, buf / dir slow  3.900 / 4.652   3.925 / 4.674
skew, slow                 0.556 ns        0.557 ns
========================== =============== ===============

The extraction puts the total increase at about a quarter of the plate
estimate, because fill between two wires takes their coupling to ground
rather than adding to it, but some short nets gain far more than the scale
allowed (up to +103% at the site, +21% on a kept clock net). The scale stays
as the rule that chooses the kept nets, and the filled layout is judged by the
extraction alone. The plate estimate (``scripts/fill_coupling.py``) was
removed. The hand-off SPEF views now come from the filled extraction.

Not run: the sign-off command on the filled parasitics, since it extracts the
routed database itself, and the delay simulations with the filled SPEF.

R14: sign-off with the chip's delay simulation of every test
-------------------------------------------------------------

The chip's delay simulation had run only the ``switch`` and ``workload`` tests
at slow and fast. It now runs every test of the top testbench and a scan shift
through all ten chains at slow, typical and fast, 27 runs side by side. The
first runs failed on testbench checks written for zero delay, on the SDF and on
what the timing-check judge was told, and on no timing fault of the design:

============================================ ===================================================
failure                                      cause and change
============================================ ===================================================
scan test, outputs late under TEST_MODE      pin checks exact at the SCAN_CLK edge; they now
                                             allow the pins' learnt latencies, as in BUF and DIR
HOLD 0 10 ps after RST_N fell (resets, scan) the reset tree takes 4.2 to 4.4 ns to the pins at
                                             slow; the levels are judged 5 ns after the edge,
                                             which the interface now states
odd RCLK phase count after a mid-run RST_N   a release 0.46 ns after a rising CLK_REF edge; under
release (typ, 474224.302 ns)                 delays releases are made at a falling edge
setup misses at site registers and SRAMs     the soft reset clears them asynchronously and was
after a soft reset (registers, typ)          not announced to the judge; it now is, and every
                                             miss lies 2.6 to 8.9 ns after it
RCLK after a direct MODE write to DIR        the FCLK latency was learnt only in the switch task
D setup at a synchronizer in the shift,      the shift SDF leaves out the D checks of scan
289 ps against 347 ps, 547 times             flops, as the shift constraints do
============================================ ===================================================

``make signoff`` at commit 8a88efc, with the flow's results kept from R12 and
the testbench changed, passed in 65 minutes::

    SIGNOFF PASS fba_site: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS fba_top: 31 passed; not applicable: frozen, rebuilt, faults
    sim-delays-top-slow-resets: PASS in 429 s
    timing checks: 2612 violations, 2015 at power-up or a reset assertion (78 assertions), 597 at synchronizer inputs, 0 elsewhere
    PASS setup buf slow: wns 0.151 ns against at least 0.0 ns      (filled layouts)
    ANTENNA PASS fba_top: no marker over 31 rules

Every figure of R12 and R13 came out the same, coverage and mutants included
(100% and 99.69% of the top's lines and branches, 30 of 30 and 19 of 20
mutants caught). Not run with delays: seeds other than 1, on-chip variation,
and RST_N releases near a rising CLK_REF edge, which only the zero-delay runs
vary. The scan shift drives its inputs at the falling SCAN_CLK edge, so the
hold side of the chain inputs is not exercised.

The checks of every landing now run side by side: the function checks, with
coverage added, beside the flow, and after one extraction of the shared
parasitics, the checks of the routed layouts in six chains. ``make ci`` in a
fresh clone, with an empty HOME, passed all 24 steps:

========== ====================================== ======== ==========
commit     arrangement                            steps    wall time
========== ====================================== ======== ==========
9d99e90    one step after another                 17       about 66 min, beside the
                                                           R14 sign-off
63fd0e6    function beside flow, four then six    24       1752 s
           chains, parasitics one at a time
c295e37    parasitics six at a time               24       1250 s
========== ====================================== ======== ==========

The longest steps of the last run were the top's antenna check (604 s) and the
chip's 27 delay runs (589 s), after the flow (531 s) and the parasitics
(115 s).

R15: CLEAR against a deep site queue
------------------------------------

The mutants with a term of a site's ``stat_idle`` stuck at 1 survive the top's
testbench. The pipeline test gained a check for them: a burst of 120
same-bank vectors on other words fills the queue of site 0, and CLEAR is
written 0 to 39 FCLK cycles after HOLD falls, 14 times in DIR and 14 in BUF,
after which status, must-repair counts and the queue peak must match the
model. The drain then waits past its 32 cycles in some tries (up to 43 core
cycles in BUF), but the mutants still pass: a queued vector already makes the
pipeline busy, and the sweep drops a vector still in the pipeline, so the
bitmap ends at zero either way. A ``flow_ctrl`` mutant whose CLEAR skips the
drain fails at once::

    ERROR at 150297.860 ns: CLEAR 0 FCLK cycles after HOLD fell: 0x93 reads 0x0a, expected 0x00

``make signoff-top`` at commit 27cf58b passed, with the top's last uncovered
branch (the drain step's wait in ``flow_ctrl``) now covered::

    PASS  coverage     3 of 3 items passed, 394 s
    PASS  mutants      2 of 2 items passed, 1005 s
    SIGNOFF PASS fba_top: 31 passed; not applicable: frozen, rebuilt, faults

========================= ============== ==============
figure                    R14            R15
========================= ============== ==============
top branches covered      322 of 323     323 of 323
top mutants, all/control  30/30, 19/20   30/30, 19/20
========================= ============== ==============

``make ci`` in a fresh clone of commit 27cf58b, with an empty HOME, passed all
24 steps in 1445 s, beside the top's sign-off run, the chip's 27 delay runs
with the new testbench included (739 s). The site was not signed off again in
this run, although its sign-off's testbench is the top's and had changed. R16
signs off both levels at one commit.

R16: both levels at one commit, and the board interfaces
--------------------------------------------------------

R14 signed off the site and R15 the top at different commits. ``make signoff``
at commit 69184a8, with the flow's results kept from R12, ran every check of
both levels again in 69 minutes and passed::

    SIGNOFF PASS fba_site: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS fba_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  coverage     3 of 3 items passed, 466 s
    PASS  mutants      2 of 2 items passed, 962 s
    ANTENNA PASS fba_top: no marker over 31 rules

Every figure of R14 and R15 came out the same, and the 27 delay runs of the
chip passed again (the resets runs took 305 to 375 s). The site's timing
views were checked for the corner that each was written at: the first
clock-to-output table of the three views starts at 2.41 ns (slow), 1.47 ns
(typical) and 0.95 ns (fast), so the fast view does not carry slow delays.

Flat timing now also prints the worst slack of each board interface. ``make
timing-flat`` at commit 3cbf036 on the same layouts and the sign-off's
parasitics gave:

================================ ============== ============== ============== ==============
interface                        setup, slow    hold, slow     setup, fast    hold, fast
================================ ============== ============== ============== ==============
FAIL_D, FAIL_V (buf and dir)     +5.013         +0.647         +5.141         +0.817
RD_D, RD_V, HOLD, ABORT (buf)    +2.592         +2.160         +3.208         +2.125
RD_D, RD_V, HOLD, ABORT (dir)    +4.471         +3.973         +5.110         +3.918
APB inputs                       +16.995        +1.487         +20.882        +1.743
APB outputs                      +17.159        +2.148         +19.414        +0.841
================================ ============== ============== ============== ==============

Every interface meets its window in both modes and at both corners. The FAIL
inputs have the least hold slack of them at slow (+0.647 ns).

R17: the FIFO's read side timed in DIR
--------------------------------------

The ``dir`` constraints cut every path from ``beat_fifo`` to CORE_CLK, so the
FIFO's read side, which runs on the core clock, had paths inside one clock
that were not timed in DIR (read pointer, HOLD level and overflow flag into
``flow_ctrl`` and the register bus). The exception now names only the write
side's FCLK registers, 282 clock pins, which the assertion in ``beat_fifo``
holds still in DIR. The top was laid out again from synthesis (the site is
unchanged) and routed with no violation. Flat timing gave the figures of R16
in every mode and corner, now with the read side's paths timed. The flow's thread count is now 8
whether make runs jobs or not.

``make signoff-top`` at commit 7c08956 gave::

    PASS  coverage     3 of 3 items passed, 416 s
    PASS  mutants      2 of 2 items passed, 956 s
    PASS  drc          3 of 3 items passed, 1250 s
    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 1109, recorded as 1142 (within 0.02)
    SIGNOFF FAIL fba_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Every check of the layout and the testbench passed with the figures of R16.
The record check compares the run's main figures with the project's record,
which still held the 1142 excepted endpoints of the old exception. The 33
fewer are the read side's endpoints, now timed, so the record was set to
1109 at commit 268fccd and the top's sign-off was started again at that
commit (R18, below).

The floorplan check, equivalence, the mode-switch, scan shift and four-state
reset simulations and the antenna check passed on the new top. Its DEF,
netlist and GDS came out byte for byte those of R16, since the flow's repairs
took the same decisions, so the chip's delay runs and the filled layouts'
timing of R16 stand for it without a rerun. ``make handoff`` now also writes the top's abstract and its timing
views at three corners, in BUF.

R18: the top signed off with the corrected DIR exception
--------------------------------------------------------

``make signoff-top`` at commit 268fccd, on the layout of R17 and with the
record holding 1109 excepted endpoints, passed every check::

    SIGNOFF PASS fba_top: 31 passed; not applicable: frozen, rebuilt, faults

Its figures are those of R16 (setup +0.758 ns, hold +0.124 ns with the sites
as views, coverage 100% of lines and branches, mutants 100% and 95%).

