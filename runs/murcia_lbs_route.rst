murcia_lbs clock tree and routing runs
======================================

The top continues from ``5_place.odb`` with ``6_cts`` (``flow/cts_top.tcl``, then the shift-mode
hold ECO), ``7_route``, ``8_eco`` and ``8_2_eco`` (the routed ECO in functional and shift mode, then
a second functional round) and ``6_final``, which are the partition's route, ECO and finish
scripts with the top's settings. These stages take eight threads. The partition is read from the views that
``abstract-lbs_port`` writes from the finished partition F1 (see the partition's run records),
with core_clk propagated and port_clk ideal. C1 and C2 took the partition's mean register latency
from its finish report (148.7 ps at FF, 280.2 ps at SS), and C3 from the views themselves (136.2
and 244.2 ps).

The top's tree is described in the plan (Clock plan). In short, the tree builder makes the tree of
the top's own 5,272 registers, a chain of buffers at its root moves them to the partitions' pins
plus the partitions' latency, an H-tree of SLVT buffers reaches the four partition pins, and each
macro is hung 30 ps ahead of the registers.

Run C1
------

The first tree on these views (commit f036508 with the top's functional SDC timing the port-clock
chains on their port clocks)::

   cts: registers 231.1 ps, partition pins at least 156.4 ps and their registers 148.7 ps later at FF
   cts: 7 delay stages, registers now at 312.5 ps at FF
   cts: u_bank0.u_ram_high.u_macro clocked from delaynet_0_core_clk, 388.7 ps at FF against the registers' 312.5 ps
   cts: u_bank2.u_ram_high.u_macro clocked from clknet_1_1_0_core_clk_regs, 225.3 ps at FF against the registers' 312.5 ps
   [INFO RSZ-0032] Inserted 3059 hold buffers.
   cts: core_clk at SS: 5272 registers, latency 538.1 to 656.9 ps (mean 581.2), skew 118.8 ps
   Error: eco.tcl, 74 RSZ-0060

Two causes:

- The macro taps looked beyond 50 um whenever the best tap nearby missed by more than 10 ps, and
  a far tap brings a long wire that the tap's own arrival leaves out. The macros landed 60 ps
  early to 76 ps late, and the hold repair at the macro inputs took most of the 3,059 buffers
  (worst -95 ps at ``u_bank0.u_ram_high.u_macro/wdata_in[35]`` before repair).
- The shift-mode ECO stopped at the resizer's buffer limit. The shift SDC counted the
  partitions' port pins from the mean of the top's registers (313 ps at FF), while the views
  keep the port registers at their port_clk pins, about 270 ps earlier. That hold was never in
  the layout.

Fix: the macros take the best tap within 50 um (``cts(tap_tolerance)`` inf), and the shift SDC
counts the port pins and the port-clock chains from scan_clk at the partitions' port_clk pins.

Two more tries on C1's placement changed nothing and were dropped: ``-balance_levels`` left every
figure as it was, and moving each of the 128 clock gates to the tap that matched its registers'
mean to the ungated registers' mean did not settle (the gated means stayed within -31 to +26 ps
of the ungated mean over three passes).

Run C2
------

C2 is the tree with both fixes, on a new placement (the shift SDC is an input of placement),
at commit 6631ab6::

   place: WNS -0.1 ps (target -47), TNS -0.1 ps, 19039 cells (RVT 16215, LVT 2812, SLVT 12 = 0.1%)
   cts: registers 231.1 ps, partition pins at least 156.4 ps and their registers 148.7 ps later at FF
   cts: 7 delay stages, registers now at 312.5 ps at FF
   cts: u_port0 clocked from clknet_chain_0, 159.2 ps at FF (target 163.8 ps)
   [INFO RSZ-0032] Inserted 1643 hold buffers.
   cts: setup WNS 36.9 ps, TNS 0.0 ps at SS; hold 6.5 ps at SS, 4.9 ps at FF
   cts: core_clk at SS: 5272 registers, latency 538.1 to 603.7 ps (mean 568.6), skew 65.6 ps
   cts: u_port0 registers at SS: 538.7 ps, -29.9 ps from the top's mean
   cts: core_clk at FF: 5272 registers, latency 293.3 to 327.9 ps (mean 312.9), skew 34.6 ps
   cts: u_port0 registers at FF: 307.9 ps, -5.0 ps from the top's mean
   eco: shift: 2 cells added, 2 new or resized

The partitions sit 5 ps under the top's mean at FF, where the balance is made, and 30 ps under it
at SS, since the SLVT trunk slows less than the RVT chain from FF to SS. The top's registers reach
603.7 ps at SS, past the plan's 595 ps from the root. The trunk alone takes 148 ps at FF (the mux
20 ps, the root buffer 14 ps, then six stages of 16 to 18 ps), and it sets the balance point
together with the partition's own latency.

Register arrivals at FF after C1's tree, by unit: the ungated registers lie within 307 to 335 ps,
and the 2,048 bank-row registers behind clock gates within 293 to 368 ps, which is where the top's
skew comes from.

Run TR1, route
--------------

TR1 routes C2's database (37 minutes at eight threads). Global route left no overflow on M2 to
M7 with one M7 track in three reserved, and detailed route ended clean in its fifth iteration::

   grt: overflow 0
   grt: setup WNS 18.1 ps, TNS 0.0 ps at SS; hold 5.0 ps at SS, 5.0 ps at FF
   grt: 21711 cells, 3606.1 um2, hold buffers 134.7 um2 (3.74%), SLVT 0.20% of cells
   route: 0 router violations, 0 antenna violations
   route: setup WNS 40.6 ps, TNS 0.0 ps at SS; hold 3.1 ps at SS, -5.7 ps at FF

The finish stage (TF1, 260 s) filled the rows, wrote the netlist and SPEF, and merged the
partition's GDS into the top's::

   final: setup WNS 40.6 ps, TNS 0.0 ps at SS; hold 3.1 ps at SS, -5.7 ps at FF, 0.1 ps at TT
   final: core_clk at SS: 5272 registers, latency 522.5 to 588.2 ps (mean 549.3), skew 65.6 ps
   final: core_clk at FF: 5272 registers, latency 285.3 to 322.6 ps (mean 304.5), skew 37.3 ps
   final: worst clock-pin slew 43.8 ps at TT (u_bank2.u_ram_high.u_macro/rclk)

The finish stage's clock lines were written for the partition: at the top they repeat core_clk
under the name port_clk, and their macro figures include the partitions' clock pins. The project's
own clock check gives the top's figures.

Run TS1, sign-off
-----------------

``signoff run signoff/murcia_lbs.toml --record`` on TF1, at commit 6631ab6 with the top's
crossing entries added (27 minutes at eight cores)::

   SIGNOFF FAIL murcia_lbs (not signed off): 21 passed; failed: power, ir, drc, parasitics, slack, electrical, sdc, levels

===== ====== ======================================== ========================================================
Mode  Corner Setup (ps)                               Hold (ps)
===== ====== ======================================== ========================================================
func  SS     +54.1 (p2_tx_ready to u_port2/tx_ready)  +3.1 (u_bank3.desc_group[1]/QN to a row's SI)
func  TT     +187.0                                   +0.1
func  FF     +259.5                                   -5.7 (bank_wr_data[86]/QN to u_bank0.u_ram_high.u_macro/wdata_in[22], 66 endpoints)
shift SS     +131.1 (reg_addr[2] to its register)     +3.1
shift TT     +374.3                                   +0.1
shift FF     +507.7                                   -5.7, as in func
===== ====== ======================================== ========================================================

- Passed: placement, grid, macros, routing (no marker, no open or short, nothing above M7),
  LVS, equivalence, RTL, structure, crossings (6 of 6), bench, gate simulation (24 runs),
  coverage (lines 99.8%, branches 99.6%), mutants (26 of 30, 19 of 20), clocks (port register
  skew 26.7 ps at SS against 47.1 ps, clock-pin slew 24.6 ps at TT), constrained, exceptions.
- DRC: 17 markers of V7.M7.EN.1 along the north edge at y = 179.74 um, where the M7 straps end
  under the grid's M8 vias (156 of 779 windows drawn).
- Electrical: test_mode reaches the root mux's select inverter and the partitions unbuffered,
  559.9 ps of slew at ``u_clk_mux.u_mux/B2`` at SS against 320 ps. The port buffering skips
  inputs under case analysis, so the net needs a buffer of its own.
- SDC: in shift mode the partitions' port pins count from scan_clk at their port_clk pins (see C1),
  and against the top registers' mean they read -564.9 to -164.9 ps for inputs.
- Parasitics, power and IR drop: the same name clash as at the partition, on the 32 bits of
  reg_rdata.
- Levels: the partition's own run ends in FAIL.

Other figures: 14,153 logic cells of the top's own, 22,223 placed cells with fill and taps,
479,474 um of wire, 84,657 logic cells over all levels.

Own checks on TF1
-----------------

``make check-NAME`` for each of the seven checks on TF1 and F1 (``checks/``). The power in
``ir_drop`` is a vectorless estimate (every input toggling 0.1 times a cycle of the fastest
clock, propagated by the timer) with the specification's 1.5 mW a macro, so its drop is an
estimate too. Fed over the whole length of every M9 strap the top still reads 23.4 and 28.6 mV,
so most of its drop lies in the grid between M9 and the partitions' M6 pins, not in the feed.

=================== ====== ==============================================================
Check               Result Figures
=================== ====== ==============================================================
spef_annotation     fail   318 (lbs_port) and 32 (murcia_lbs) output-port nets partly
                           annotated from the flow's own SPEF, for the flop-name clash
ir_drop             fail   lbs_port 0.69% on VDD and 0.76% on VSS against 1% (27.2 mW);
                           murcia_lbs 4.42% and 4.70% against 2% at the partitions' pins
                           (137.9 mW with the partitions), vectorless power at TT
slvt_share          pass   0.26% (lbs_port), 0.20% (murcia_lbs) against 32%
floorplan_targets   pass   partition 54.08% at the floorplan, channels 6.006 um between
                           partitions and 1.080 um to the strip, against 12 um
hold_buffers        fail   6.30% and 3.74% of standard-cell area; worst hold -7.5 ps
                           (lbs_port func SS) and -5.7 ps (murcia_lbs FF, both modes)
clock_tree          fail   partition skew 41.7 ps and insertion 304.3 ps at SS; top's own
                           skew 65.7 ps, insertion 588.2 ps at SS; across the hierarchy 131.4 ps
                           at SS (85.3 at TT, 61.0 at FF) against 100 ps
flat_timing         fail   func SS setup -34.0 ps, func hold -33.6 ps at SS and -17.6 ps at FF;
                           shift hold -438.2 ps at SS
=================== ====== ==============================================================

Flat timing puts the partitions' flops 65 to 70 ps ahead of the top's at SS and about 22 ps at
FF. The top was balanced against the partition's latency from its finish report (148.7 ps at FF),
which carries the BUFx4 driving cell of the partition's SDC at its clock pin. The views are made
without it and give 136.2 ps at FF and 244.2 ps at SS, the latency that the top's sharp trunk
edge actually sees. The tree now takes the latency from the views (``abstract.tcl`` writes it
beside them). Part of the SS gap stays, since the SLVT trunk slows less from FF to SS than the
RVT register tree.

The flat shift-mode hold of -438 ps at ``u_port1`` has not been told apart from the top's shift
SDC, which creates scan_clk on the partitions' port_clk pins for the views' sake. In the flat
netlist the real clock reaches those registers through the partition's test-mode mux instead.

Runs C3, TR2 and TS2, balanced against the views' latency
---------------------------------------------------------

C3, TR2 and TS2 repeat C2, TR1 and TS1 with the flow of commit 71fdf88, in which the tree reads
the partition's latency from its views (136.2 ps at FF, 244.2 ps at SS) instead of its finish
report (148.7 and 280.2 ps). They were built in a folder of their own beside TR1 and then
replaced it::

   cts: registers 231.1 ps, partition pins at least 156.4 ps and their registers 136.2 ps later at FF
   cts: 6 delay stages, registers now at 301.3 ps at FF
   [INFO RSZ-0032] Inserted 1513 hold buffers.
   grt: overflow 0
   route: 0 router violations, 0 antenna violations
   final: setup WNS 3.3 ps, TNS 0.0 ps at SS; hold 0.1 ps at SS, -7.8 ps at FF, -2.6 ps at TT
   final: 21524 cells, 3592.3 um2, hold buffers 121.2 um2 (3.37%), SLVT 0.20% of cells
   final: core_clk at SS: 5272 registers, latency 500.3 to 564.5 ps (mean 528.1), skew 64.2 ps

``signoff run`` on TF2 (the folder's copy of ``signoff/murcia_lbs.toml``, 26 minutes at ten
cores, recorded in ``runs/signoff.csv``)::

   SIGNOFF FAIL murcia_lbs (not signed off): 21 passed; failed: slack; open: power, ir, drc, parasitics, electrical, sdc, levels

===== ====== ============================================ ====================================================
Mode  Corner Setup (ps)                                   Hold (ps)
===== ====== ============================================ ====================================================
func  SS     +4.9 (u_port0/scan_out[6] to scan_out[6])    +0.1
func  TT     +121.1                                       -2.6 (u_bank3.desc_group[1]/QN to a row's SI, 1 endpoint)
func  FF     +189.5                                       -7.8 (bank_wr_data[86]/QN to u_bank0.u_ram_high.u_macro/wdata_in[22], 16 endpoints)
shift SS     +147.1                                       +0.1
shift TT     +385.2                                       -2.6, as in func
shift FF     +517.2                                       -7.8, as in func
===== ====== ============================================ ====================================================

The other checks end as in TS1: electrical on test_mode (542.5 ps at SS), the shift-mode port
budgets (-540.5 to -140.5 ps against the mean), the 17 DRC markers of V7.M7.EN.1, and parasitics,
power and IR drop on the flop names. The own checks on TF2 and F1:

=================== ====== ==============================================================
Check               Result Figures
=================== ====== ==============================================================
spef_annotation     fail   318 and 32 output-port nets partly annotated
ir_drop             fail   lbs_port 0.69% and 0.76% against 1%; murcia_lbs 4.42% and 4.70%
                           against 2% (137.9 mW with the partitions, vectorless)
slvt_share          pass   0.26% and 0.20%
floorplan_targets   pass   54.08%, channels 6.006 and 1.080 um
hold_buffers        fail   6.30% and 3.37% of standard-cell area; worst hold -7.5 ps
                           (lbs_port func SS), -7.8 ps (murcia_lbs FF) and -2.6 ps (TT)
clock_tree          fail   across the hierarchy 106.7 ps at SS (67.4 at TT, 46.7 at FF)
                           against 100 ps; insertion 563.8 ps at SS against 595 ps
flat_timing         fail   func SS setup -34.0 ps; func hold -9.9 ps at SS, -8.6 ps at TT,
                           -7.8 ps at FF; shift hold -435.4 ps at SS
=================== ====== ==============================================================

Against TR1 the balance moved the way the views said: flat skew across the hierarchy fell from
131.4 to 106.7 ps at SS and from 61.0 to 46.7 ps at FF, the flat functional hold from -33.6 to
-9.9 ps at SS, and the top's FF hold misses from 66 to 16 endpoints. The top's own setup margin
fell from +40.6 to +4.9 ps, with the top's registers 12 ps earlier. The rest of the SS gap comes
from the SLVT trunk, which slows less than the RVT tree from FF to SS.

======================================= ============ ============
Figure                                  TR1 / TS1    TR2 / TS2
======================================= ============ ============
worst setup at SS (sign-off)            +40.6 ps     +4.9 ps
worst hold at FF (sign-off)             -5.7 ps (66) -7.8 ps (16)
worst hold at TT (sign-off)             +0.1 ps      -2.6 ps (1)
flat skew at SS / FF                    131.4 / 61.0 106.7 / 46.7
flat functional hold at SS              -33.6 ps     -9.9 ps
insertion from the root at SS (flat)    588.2 ps     563.8 ps
top hold buffers                        3.74%        3.37%
======================================= ============ ============

Runs C4, TR3 and TF3, the top on the rebuilt partition
-------------------------------------------------------

The top was built again from synthesis at commit ee734b7 on the views of the partition F2, with
these changes against TR2:

- The grid: M7 straps every 1.344 um and to the die's edge, M8 1.92 um wide every 6.24 um, M9
  1.92 um wide, and the partitions' grid halo halved above and below. Before the change, on TR2's
  layout with the grid drawn again in a scratch session, the drop at TT went from 30.9 to 11.0 mV
  on VDD. The halo had cut the strip's top row off its M5 straps (18 mV along that row alone).
- The tree: balanced at TT, with the macros still hung at FF against the FF mean. A first try in
  a scratch folder hung the macros against the TT mean, which put them 46 ps late at FF and cost
  3,719 hold buffers at the tree; the macros now read their own corner.
- test_mode and the long wires to the south edge are repaired ahead of the tree, with case
  analysis lifted and a wire limit of 100 um (1,201 buffers on 1,153 nets, most of them on the
  strip's buses). Without the limit ``scan_out[63]`` missed setup by 25.0 ps after the tree.
- The shift constraints give the partitions' port_clk pins the top registers' mean as source
  latency, and the shift ECO repairs at FF alone.
- The ECO stage is in the chain, with a second functional round.

The stages' own lines::

   synth: 32 flops at output ports renamed
   place: WNS -19.0 ps (target -47), TNS -19.9 ps, 18972 cells (RVT 16297, LVT 2654, SLVT 21 = 0.1%)
   cts: registers 292.8 ps, partition pins at least 187.1 ps and their registers 174.6 ps later at TT
   cts: 5 delay stages, registers now at 368.4 ps at TT
   cts: setup WNS 7.1 ps, TNS 0.0 ps at SS; hold 13.8 ps at SS, 3.7 ps at FF
   cts: u_port0 registers at SS: 500.0 ps, -18.0 ps from the top's mean
   cts: u_port0 registers at FF: 293.9 ps, 8.5 ps from the top's mean
   eco: shift before: FF setup 520.5 ps (TNS 0.0), hold -11.3 ps (TNS -3859.4)
   eco: shift: 952 cells added, 952 new or resized
   grt: overflow 0
   route: 0 router violations, 0 antenna violations
   route: setup WNS -18.4 ps, TNS -50.1 ps at SS; hold 0.7 ps at SS, -10.7 ps at FF
   eco: func: 215 cells added, 222 new or resized
   eco: func after: SS setup -1.8 ps (TNS -1.8), hold 8.3 ps (TNS 0.0); FF setup 185.1 ps (TNS 0.0), hold -5.8 ps (TNS -10.4)
   eco: shift: 5 cells added, 5 new or resized
   eco: shift after: FF setup 532.5 ps (TNS 0.0), hold -0.7 ps (TNS -0.8)
   eco: func before: SS setup -1.8 ps (TNS -1.8), hold 8.3 ps (TNS 0.0); FF setup 185.1 ps (TNS 0.0), hold -0.7 ps (TNS -0.8)
   eco: func: 3 cells added, 3 new or resized
   eco: func after: SS setup -1.8 ps (TNS -1.8), hold 8.4 ps (TNS 0.0); FF setup 185.1 ps (TNS 0.0), hold -0.7 ps (TNS -0.8)
   final: setup WNS -1.8 ps, TNS -1.8 ps at SS; hold 8.4 ps at SS, -0.7 ps at FF, 6.6 ps at TT
   final: 23613 cells, 3843.5 um2, hold buffers 194.4 um2 (5.06%), SLVT 0.25% of cells
   final: core_clk at SS: 5272 registers, latency 467.2 to 533.7 ps (mean 498.9), skew 66.6 ps

Each ECO round times its new hold buffers on estimated wires, and the first round's macro inputs
came out 5.8 ps short at FF once extracted, so a second functional round follows the shift round.
The 952 buffers of the shift ECO after the tree are mostly on the tx outputs. The ECO reads the
SDC before the parasitics, so the top registers' mean that the shift constraints give the port
clocks is taken without wires, about 9 ps early at FF, and the outputs read that much hold that
sign-off does not find (TS3 reads shift-mode hold at FF only on the two macro inputs below). The
ECO script is to read the SDC after the parasitics.

Run TS3, sign-off of TF3
------------------------

``signoff run signoff/murcia_lbs.toml -j 8 --record`` on TF3, from commit 4c6e16c with the pending rows that this
record lists (22 minutes)::

   SIGNOFF FAIL murcia_lbs (not signed off): 24 passed; failed: ir, slack, electrical, sdc; open: levels

===== ====== ============ ======================================================================
Mode  Corner Setup (ps)   Hold (ps)
===== ====== ============ ======================================================================
func  SS     +20.2        +8.4
func  TT     +137.2       +6.6
func  FF     +202.0       -0.7 (bank_wr_data[21]/QN to u_bank0.u_ram_low.u_macro/wdata_in[21], 2)
shift SS     +192.3       +8.4
shift TT     +417.3       +6.6
shift FF     +540.9       -0.7, as in func
===== ====== ============ ======================================================================

DRC now passes: no marker outside the classes that stock blocks break, so the V7.M7.EN.1 markers
of TS2 are gone with the M7 straps run to the die's edge. Parasitics and power pass, every net
annotated. Electrical no longer names test_mode. The shift-mode port budgets pass against the
mean. What fails:

- slack: the two macro inputs above, 0.7 ps short at FF.
- electrical: three pins over the 320 ps slew limit at SS (``place7696/A`` 332 ps,
  ``fab_rx_data[225]/SI`` 324 ps), on long strip nets.
- sdc: ``read/shift``, since the shift constraints set the source latency on the four port_clk
  pins, and the command wants it on a clock.
- ir: 4.30% on VDD at ``u_bank2.u_ram_low.u_macro`` and 2.62% on VSS at ``u_port0`` against 2%.
  The command adds the locked 1.5 mW a macro to the macro view's own power, about 5.9 mW at the
  workload, and counts each partition with its own run's 39.69 mW, so the top draws 235.4 mW
  (217.9 mW of it in macros and partitions). The own check, at the specification's 1.5 mW a
  macro and a vectorless power, reads 1.56% and 1.71% at the partitions' pins.
- levels: the partition's S3 is OPEN.

The own checks on TF3 and F2 (``make checks``):

=================== ====== ==============================================================
Check               Result Figures
=================== ====== ==============================================================
spef_annotation     pass   every loaded net fully annotated at both levels
ir_drop             pass   lbs_port 0.75% and 0.78% against 1%; murcia_lbs 1.56% and 1.71%
                           against 2% (140.5 mW with the partitions, vectorless)
slvt_share          pass   0.25% and 0.25%
floorplan_targets   pass   54.02%, channels 6.012 and 1.080 um
hold_buffers        fail   6.60% and 5.06% of standard-cell area; worst hold -75.1 ps
                           (lbs_port shift SS), -0.71 ps (murcia_lbs FF, both modes)
clock_tree          pass   across the hierarchy 66.5 ps at SS, 48.3 at TT, 44.5 at FF
                           against 100 ps; insertion 533.7 ps at SS against 595 ps
flat_timing         fail   func SS setup -10.25 ps at u_port1/tx_data_q[66]/D; func and
                           shift hold -0.71 ps at FF; shift hold +8.4 ps at SS
=================== ====== ==============================================================

The first pass of the own checks held ``scan_en`` at 1 on the port in shift mode, as the flow
does, so it left the registers behind clock gates untimed: hold_buffers read the partition's shift
hold as +30.2 ps at SS, where S3 reads -71.0 ps. The timing sessions now move that hold onto the
scan flops' own SE pins (``free_clock_gates`` in ``checks/sessions/measure.tcl``), and the
figures above are from the second pass: -75.1 ps at the partition, as sign-off finds, while in
the flat hierarchy the same flops read +31.3 ps, since the top's scan inputs count from its own,
later mean. Before the flat check ran at all, its constraint reader had to learn the shift
constraints' new call (``::clock_arrival::measure``), which stopped all three shift sessions the
first time.

======================================= ============ ============
Figure                                  TR2 / TS2    TR3 / TS3
======================================= ============ ============
worst setup at SS (sign-off)            +4.9 ps      +20.2 ps
worst hold at FF (sign-off)             -7.8 ps (16) -0.7 ps (2)
worst hold at TT (sign-off)             -2.6 ps (1)  +6.6 ps
flat skew at SS / FF                    106.7 / 46.7 66.5 / 44.5
flat functional setup / hold at SS      -34.0 / -9.9 -10.25 / +8.4
insertion from the root at SS (flat)    563.8 ps     533.7 ps
top hold buffers                        3.37%        5.06%
IR drop at TT, own check (VDD / VSS)    4.42 / 4.70% 1.56 / 1.71%
DRC markers outside stock classes       17           0
======================================= ============ ============

Runs C5, TR4 and TF4, the top on the signed-off partition
---------------------------------------------------------

The top was built again from the partition's views on F4 (commit 1f9953b; the top's inputs are
the same at af2f1e5), with each view written in a session of its own (the LEF, then SS, TT and FF
alone) from the partition's SDC without ``set_driving_cell``. Against TR3, the top's ECO rounds
now repair slew and capacitance first, and read the SDC after the parasitics, so the top
registers' mean that the shift constraints give the port clocks includes the wires. Four threads
to the tree, eight in routing and the ECO; 2 hours 7 minutes from the views to the GDS, of which
routing took 35 minutes and the ECO rounds 77.

The stages' own lines::

   place: WNS -13.2 ps (target -47), TNS -13.8 ps, 18926 cells (RVT 16302, LVT 2612, SLVT 12 = 0.1%)
   cts: registers 294.8 ps, partition pins at least 187.3 ps and their registers 173.5 ps later at TT
   cts: 5 delay stages, registers now at 370.8 ps at TT
   cts: setup WNS 4.0 ps, TNS 0.0 ps at SS; hold 13.3 ps at SS, 2.9 ps at FF
   cts: core_clk at SS: 5272 registers, latency 494.5 to 555.1 ps (mean 521.8), skew 60.6 ps
   cts: u_port0 registers at SS: 501.1 ps, -20.7 ps from the top's mean
   eco: shift before: FF setup 522.4 ps (TNS 0.0), hold 2.9 ps (TNS 0.0)
   eco: shift: 4 cells added, 4 new or resized
   grt: overflow 0
   route: 0 router violations, 0 antenna violations
   route: setup WNS 5.3 ps, TNS 0.0 ps at SS; hold 3.2 ps at SS, -9.1 ps at FF
   eco: func before: SS setup -9.7 ps (TNS -17.6), hold 0.8 ps (TNS 0.0); FF setup 207.2 ps (TNS 0.0), hold -9.1 ps (TNS -73.4)
   eco: func: 241 cells added, 245 new or resized
   eco: func after: SS setup 2.5 ps (TNS 0.0), hold 10.8 ps (TNS 0.0); FF setup 208.4 ps (TNS 0.0), hold 4.9 ps (TNS 0.0)
   eco: shift: 1 cells added, 1 new or resized
   eco: shift after: FF setup 536.8 ps (TNS 0.0), hold 4.9 ps (TNS 0.0)
   eco: func: 2 cells added, 2 new or resized
   eco: func after: SS setup 2.2 ps (TNS 0.0), hold 10.6 ps (TNS 0.0); FF setup 208.0 ps (TNS 0.0), hold 5.1 ps (TNS 0.0)
   final: 258 router check markers, 0 antenna violations
   final: setup WNS 17.5 ps, TNS 0.0 ps at SS; hold 10.6 ps at SS, 5.1 ps at FF, 9.5 ps at TT
   final: 22748 cells, 3781.2 um2, hold buffers 132.1 um2 (3.49%), SLVT 0.21% of cells
   final: core_clk at SS: 5272 registers, latency 474.1 to 525.0 ps (mean 504.2), skew 50.9 ps

The shift round after the tree added 4 hold buffers, where TR3's added 952: with the SDC read after
the parasitics, the port clocks' source latency counts the wires, and the tx outputs no longer read
the 9 ps of hold at FF that sign-off did not find. The first functional ECO round took the macro
inputs from -9.1 to +4.9 ps at FF and setup from -9.7 to +2.5 ps at SS. The finish stage's 258
markers are the bare router checker's, tile-edge markers included; sign-off's routing and DRC
checks decide.

Run TS4, sign-off of TF4
------------------------

``signoff run signoff/murcia_lbs.toml --record -j 8`` on TF4, from commit 85ae780, with the
partition's passing run S7 beside it (22 minutes)::

   OPEN  ir           0 of 2 items passed, 595 s
           fail drop/VDD: 4.294 % (at most 2), 30.1 mV at u_bank2.u_ram_low.u_macro (250.376, 19.104) [open: tool: ...]
           fail drop/VSS: 2.6219 % (at most 2), 18.4 mV at u_port0 (51.81, 127.143) [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN murcia_lbs (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

===== ====== ============ ============ ====================================================
Mode  Corner Setup (ps)   Hold (ps)    Worst hold path
===== ====== ============ ============ ====================================================
func  SS     +1.0         +10.6        u_bank1.desc_group[2]/QN to u_bank1.desc_rows[2]/SI
func  TT     +136.5       +9.5         u_xbar_in.g_input.in_data_q[191]/QN to u_bank1.desc_rows[297]/SI
func  FF     +208.1       +5.1         bank_wr_data[36]/QN to u_bank0.u_ram_low.u_macro/wdata_in[36]
shift SS     +190.8       +10.6        as in func
shift TT     +415.6       +9.5         as in func
shift FF     +540.1       +5.1         as in func
===== ====== ============ ============ ====================================================

The worst setup at SS is the output path ``u_port0/scan_out[15]`` to ``scan_out[15]`` (+1.0 ps);
among the top's registers it is +58.7 ps, at a bank's clock-gate enable. Every check but ir
passes: slack and electrical (worst slew 288 ps at SS against 320 ps) with none of TS3's rows,
the shift-mode SDC with its clock ``scan_clk_port``, levels on the partition's S7, DRC and LVS,
power 235.3 mW on the workload, clock-pin slew 33.4 ps at TT, mutants 30 of 30 and 20 of 20 in
control, lines 99.8% and branches 99.6%. The ir row is the command's, as in TS3: 4.29% on VDD at a
bank macro and 2.62% on VSS at ``u_port0``, with each macro drawing its view's power plus the
locked 1.5 mW. Tried again with signoff 1.6d on TF4, with the same figures.

The own checks on F4 and TF4 (``make checks``, 11 minutes):

=================== ====== ==============================================================
Check               Result Figures
=================== ====== ==============================================================
spef_annotation     pass   every loaded net fully annotated at both levels
ir_drop             pass   lbs_port 0.72% and 0.81% against 1%; murcia_lbs 1.59% and 1.74%
                           against 2% (142.9 mW with the partitions, vectorless)
slvt_share          pass   0.32% and 0.21%
floorplan_targets   pass   54.02%, channels 6.012 and 1.080 um
hold_buffers        pass   7.41% and 3.49% of standard-cell area; worst hold +3.92 ps
                           (lbs_port func FF), +5.11 ps (murcia_lbs FF, both modes)
clock_tree          fail   lbs_port 81.1 ps at SS against 80 ps; across the hierarchy 85.5
                           ps at SS, 59.2 at TT, 43.8 at FF against 100 ps; insertion 525.0
                           ps at SS against 595 ps
flat_timing         fail   func and shift FF hold -1.55 ps at u_regs.rb_rdata_q[30]/D (TNS
                           -3.99 ps); func SS setup +12.74 ps
=================== ====== ==============================================================

The flat hold miss is a register-to-register path from ``u_port0/rb_rdata_q[30]`` through an
inverter and the partition's port buffer straight into ``u_regs.rb_rdata_q[30]``, whose clock
arrives 52 ps after the launching register's at FF. The top's timing through the partition's FF
view reads that path above +5.1 ps; flat timing, with the partition's own wires and tree, reads
6.7 ps less. The top's ECO holds no extra margin for the paths that start inside a partition.
(Correction, found after TS4: that flat figure was the check's own error. Flat timing read the
two SPEFs one after the other, and the net from the partition's port buffer to
``u_regs.rb_rdata_q[30]`` was timed with 0.54 fF and no wire, where its top-level wire has 15.9 fF
and 33 ps at FF. See "Flat timing with one joined SPEF" below.) The
scan shift simulation (``tests/scan/run.sh``, on the placed F4 and C5) passes on all chains, and
the four-state simulation (``make xcheck``) passes.

======================================= ============ ============
Figure                                  TR3 / TS3    TR4 / TS4
======================================= ============ ============
worst setup at SS (sign-off)            +20.2 ps     +1.0 ps (output), +58.7 ps (registers)
worst hold at FF (sign-off)             -0.7 ps (2)  +5.1 ps
pins over the slew limit                3            0
flat skew at SS / FF                    66.5 / 44.5  85.5 / 43.8
flat setup at SS / hold at FF (func)    -10.25/-0.71 +12.74 / -1.55
insertion from the root at SS (flat)    533.7 ps     525.0 ps
top hold buffers                        5.06%        3.49%
IR drop at TT, own check (VDD / VSS)    1.56 / 1.71% 1.59 / 1.74%
sign-off verdict                        FAIL         OPEN (ir, the command's row)
======================================= ============ ============

Flat timing with one joined SPEF
--------------------------------

Flat timing read the top's SPEF and then the partition's SPEF once for each copy. A net that
crosses a partition pin is then in two pieces, and the timer looks a driver's wires up on the
top-level net, whose piece holds neither the driver inside the partition nor the loads behind the
pin: on TF4, ``u_port0``'s ``rb_rdata[30]`` was timed with 0.54 fF where its top-level wire alone
has 15.9 fF and 2.6 kOhm. ``checks/merge_spef.py`` now joins both pieces of every such net into one
(2,676 nets across 2,676 partition pins on TF4), and the flat sessions read that one SPEF. Rerun
on F4 and TF4 (the stored layouts of TS4), flat timing read:

=================================== ================== ==========================================
Figure                              two SPEFs          one joined SPEF
=================================== ================== ==========================================
func SS setup                       +12.74 ps          -4.38 ps at ``scan_out[15]``, -1.14 ps at
                                                       ``scan_out[57]``
func FF hold                        -1.55 ps           +4.70 ps
shift hold (SS / TT / FF)           +10.57/+0.70/-1.55 -2.73/-2.42/-2.14 ps at
                                                       ``u_port0/tx_valid`` from ``p0_tx_ready``
=================================== ================== ==========================================

The rb_rdata miss of TS4's record was the check's own error. Two boundary paths stood instead:

- ``scan_out[15]`` and ``[57]`` at SS: launched in a partition, read +1.0 ps by the top through
  the view and 5.4 ps less flat.
- shift-mode hold at each partition's ``tx_valid`` register from ``pN_tx_ready``. In shift mode
  the port registers are clocked through the partition's port-clock mux, which flat timing puts
  82.8 ps (FF) to 144 ps (SS) after the mean arrival at the top's registers, where the shift
  constraints put ``scan_clk_port``. Through the view the top read +74.8 ps at FF there.

Runs C6, TR5 and TF5, the top on F5's views
-------------------------------------------

At b765f33: the views written from F5, and the top's ECO rounds, and only they, time the
partitions' arcs with a late derate of 1.06 and add 82.8 ps to ``scan_clk_port`` in shift mode,
for the two boundary gaps above. Four threads to the tree, eight from routing on; 2 hours from the
views to the GDS (routing 31 minutes, the ECO rounds 76)::

   place: WNS 0.8 ps (target -47), TNS 0.0 ps, 18965 cells (RVT 16313, LVT 2639, SLVT 13 = 0.1%)
   cts: setup WNS 1.8 ps, TNS 0.0 ps at SS; hold 14.8 ps at SS, 4.4 ps at FF
   cts: core_clk at SS: 5272 registers, latency 496.9 to 545.3 ps (mean 517.7), skew 48.4 ps
   eco: shift before: FF setup 527.7 ps (TNS 0.0), hold -6.9 ps (TNS -27.4)
   eco: shift: 55 cells added, 55 new or resized
   grt: overflow 0
   route: setup WNS 19.7 ps, TNS 0.0 ps at SS; hold 12.6 ps at SS, -4.7 ps at FF
   eco: func before: SS setup -0.2 ps (TNS -0.2), hold 12.6 ps (TNS 0.0); FF setup 203.0 ps (TNS 0.0), hold -4.7 ps (TNS -22.6)
   eco: func: 137 cells added, 138 new or resized
   eco: func after: SS setup 3.7 ps (TNS 0.0), hold 13.3 ps (TNS 0.0); FF setup 211.2 ps (TNS 0.0), hold 4.5 ps (TNS 0.0)
   eco: shift: 19 cells added, 19 new or resized
   eco: func after: SS setup 3.6 ps (TNS 0.0), hold 13.2 ps (TNS 0.0); FF setup 211.2 ps (TNS 0.0), hold 5.0 ps (TNS 0.0)
   final: setup WNS 22.9 ps, TNS 0.0 ps at SS; hold 17.8 ps at SS, 5.0 ps at FF, 11.1 ps at TT
   final: 22532 cells, 3768.6 um2, hold buffers 110.2 um2 (2.92%), SLVT 0.18% of cells

The ECO rounds' SS setup is read with the extra derate (3.6 ps); the finish stage, without it,
reads +22.9 ps. Run TS5 (``signoff run signoff/murcia_lbs.toml --record -j 8`` on TF5 at
d53a68f, 23 minutes) ended ``SIGNOFF OPEN murcia_lbs (not signed off): 28 passed; open: ir``:
setup +9.7 ps at SS at the output ``scan_out[9]`` (+58.3 ps among the registers), hold +5.0 ps at
FF, levels on S8.

But flat timing of F5 and TF5 read -27.65 ps at SS (TNS -548.5 ps) on the partitions' paths from
``tx_ready`` to ``tx_data_q[121]``::

   400.00  783.07 v input external delay
     1.29  784.37 v p1_tx_ready (in)
    29.66  814.03 v hold11907/Y (BUFx2_ASAP7_75t_R)
    28.67  842.70 v input8311/Y (BUFx2_ASAP7_75t_R)
    29.75  872.45 v hold11908/Y (BUFx2_ASAP7_75t_R)

The shift-mode repair against the later ``scan_clk_port`` had put two hold buffers on each
``pN_tx_ready``, 88 ps from the port to the partition pin where the partition closes its port
paths against 40 ps there. The partition's view did not hold the top to that: through it, the top
read +62.4 ps at ``u_port1/tx_ready``. 62 MAC inputs in all stood over the 40 ps with hold buffers
on them.

Run TF6, hold buffers out of the MAC inputs
-------------------------------------------

At 8a38d00, the stage ``8_3_eco`` (``flow/eco_port_budget.tcl``) on TF5's ``8_2_eco.odb``: every
hold buffer on the way from a MAC input port to a partition pin whose top side is over 40 ps at SS
comes out, and the nets are routed again (23 minutes)::

   budget: p1_tx_ready to u_port1/tx_ready: 88.1 ps at SS over 40 ps, hold buffers hold11907 hold11908
   budget: 66 hold buffers removed, 66 nets routed again
   budget: 0 router violations, 0 antenna violations
   final: setup WNS 22.8 ps, TNS 0.0 ps at SS; hold 17.7 ps at SS, 5.0 ps at FF, 11.1 ps at TT
   final: 22466 cells, 3763.8 um2, hold buffers 105.4 um2 (2.80%), SLVT 0.18% of cells
   final: core_clk at SS: 5272 registers, latency 475.8 to 538.3 ps (mean 504.6), skew 62.4 ps

Run TS6, sign-off of TF6
------------------------

``signoff run signoff/murcia_lbs.toml --record -j 8`` on TF6 at 8a38d00, with S8 beside it (23
minutes)::

   OPEN  ir           0 of 2 items passed, 654 s
           fail drop/VDD: 4.2984 % (at most 2), 30.1 mV at u_bank2.u_ram_low.u_macro (250.376, 19.104) [open: tool: ...]
           fail drop/VSS: 2.6217 % (at most 2), 18.4 mV at u_port0 (51.81, 127.143) [open: tool: ...]
   SIGNOFF OPEN murcia_lbs (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

===== ====== ============ ============ ====================================================
Mode  Corner Setup (ps)   Hold (ps)    Worst hold path
===== ====== ============ ============ ====================================================
func  SS     +10.5        +12.2        scan_in[69] to u_bank3.desc_rows[362]/SI
func  TT     +215.8       +11.1        u_bank1.desc_group[37]/QN to u_bank1.desc_rows[165]/SI
func  FF     +278.5       +5.0         bank_wr_data[22]/QN to u_bank0.u_ram_low.u_macro/wdata_in[22]
shift SS     +185.0       +11.0        as in func
shift TT     +411.7       +11.1        as in func
shift FF     +535.3       +5.0         as in func
===== ====== ============ ============ ====================================================

The worst setup at SS is the output path ``u_port0/scan_out[9]`` to ``scan_out[9]`` (+10.5 ps);
among the top's registers it is +57.2 ps. Every check but ir passes: worst slew 297 ps at SS
against 320 ps, clock-pin slew 26.1 ps at TT, levels on S8, DRC and LVS, power 235.4 mW on the
workload, mutants 30 of 30 and 20 of 20 in control, lines 99.8% and branches 99.6%. The ir row is
the command's, tried again with signoff 1.6d, with TS4's figures.

The own checks on F5 and TF6 (``make checks``, 17 minutes):

=================== ====== ==============================================================
Check               Result Figures
=================== ====== ==============================================================
spef_annotation     pass   every loaded net fully annotated at both levels
ir_drop             pass   lbs_port 0.72% and 0.81% against 1%; murcia_lbs 1.59% and 1.74%
                           against 2%
slvt_share          pass   0.32% and 0.18%
floorplan_targets   pass   54.02%, channels 6.012 and 1.080 um
hold_buffers        pass   7.45% and 2.80% of standard-cell area
clock_tree          pass   lbs_port 49.2 ps at SS, 36.0 at TT, 28.7 at FF against 80 ps;
                           across the hierarchy 66.2 ps at SS, 43.1 at TT, 41.5 at FF
                           against 100 ps; insertion 538.3 ps at SS against 595 ps
flat_timing         fail   func SS setup +0.20 ps (scan_out[9]); func SS hold -2.08 ps at
                           u_bank3.desc_rows[362]/SI from scan_in[69]; shift hold -0.52 ps
                           at TT and -0.98 ps at FF at u_port2/tx_valid D from p2_tx_ready
=================== ====== ==============================================================

The flat hold miss at ``u_bank3.desc_rows[362]/SI`` is a path from the input ``scan_in[69]``
inside the top. Flat, the top's port budgets count from the mean arrival of every register, the
partitions' included (494.1 ps at SS against the top's own 504.6 ps), so the input is launched
about 10 ps earlier than in the top's own timing, which reads +12.2 ps there. The shift-mode miss
at ``tx_valid`` is TF5's, with the hold buffers that covered it taken out for the partition's
budget on ``tx_ready``; it is a D-pin check of a scan flop in shift mode, where the flop takes SI.

======================================= ============== ==============
Figure                                  TR4 / TS4      TF6 / TS6
======================================= ============== ==============
worst setup at SS (sign-off)            +1.0 (output)  +10.5 (output), +57.2 (registers)
worst hold at FF (sign-off)             +5.1 ps        +5.0 ps
partition core_clk skew at SS           81.1 ps        49.2 ps
flat skew at SS / FF (joined SPEF)      not run        66.2 / 41.5
flat setup at SS (joined SPEF)          -4.38 ps       +0.20 ps
flat hold (joined SPEF)                 -2.73 ps       -2.08 ps (func SS), -0.98 ps (shift FF)
top hold buffers                        3.49%          2.80%
sign-off verdict                        OPEN (ir)      OPEN (ir, the command's row)
======================================= ============== ==============

Run TF7, the top with the shift-mode port clock carried
-------------------------------------------------------

At 4c78321 to b857238, on F5 and F5's views written again by the abstract stage, which now
measures the shift-mode port-register insertion from the ``core_clk`` pin (346.3, 238.6 and
178.6 ps at SS, TT and FF) and writes it beside the views. The grid is still TF6's; the reworked
grid came later. Changes against TF6:

- ``scan_clk_port`` takes the arrival at a partition's ``core_clk`` pin plus that insertion, in
  the flow, at sign-off and in the hand-off SDC, and the ECO-only lag of 82.8 ps is gone.
- The ECO-only late derate of 1.06 is gone. The views of this run still hold the plain check
  values of ``write_timing_model``, and the early-ratio files beside them were written as 1.0000,
  so the top's constraints took the plain 0.95 on the partitions.
- The routing stage starts its incremental global route ahead of each repair.

Four threads to the tree, eight from it on, with the partition's run F6 beside it on the
machine: 2 hours 33 minutes from the views to the GDS (routing 41 minutes, 8_eco 64, 8_2_eco
31)::

   cts: setup WNS 1.8 ps, TNS 0.0 ps at SS; hold 14.8 ps at SS, 4.4 ps at FF
   eco: shift before: FF setup 527.7 ps (TNS 0.0), hold 4.4 ps (TNS 0.0)
   grt: setup WNS 11.4 ps, TNS 0.0 ps at SS; hold 18.0 ps at SS, 1.8 ps at FF
   route: setup WNS 20.9 ps, TNS 0.0 ps at SS; hold 12.4 ps at SS, -4.6 ps at FF
   eco: func after: SS setup 6.1 ps (TNS 0.0), hold 13.5 ps (TNS 0.0); FF setup 206.6 ps (TNS 0.0), hold 4.7 ps (TNS 0.0)
   eco: shift: 5 cells added, 5 new or resized
   budget: every port input within its budget
   final: setup WNS 20.6 ps, TNS 0.0 ps at SS; hold 17.4 ps at SS, 5.0 ps at FF, 10.9 ps at TT
   final: 22469 cells, 3764.0 um2, hold buffers 105.6 um2 (2.81%), SLVT 0.17% of cells

With the real port clock, the shift round at the tree added 3 cells and the routed one 5, and
no hold buffer took a MAC input past the partition's 40 ps, so ``8_3_eco`` removed nothing (TF5
had added 66 such buffers against the ECO-only lag). Each ECO round still runs the detailed
router's full passes over the top however few nets it changed: 8_2_eco added 2 cells and took
31 minutes, two passes of 12.6 and 11.4 minutes.

The first sign-off attempt on TF7 stopped in every timing check at the shift SDC: a sign-off
session with one corner names its scene ``default``, which the insertion report has no line for.
The SDC now takes ``SIGNOFF_CORNER`` there. The next attempt failed the sdc check only::

   fail read/shift: u_port0/port_clk, u_port1/port_clk, u_port2/port_clk and 1 more: set a source latency on the clock, not on a pin or port

so the latency is now set on ``scan_clk_port`` itself, the least and largest over the four
partitions (they lie 3 to 4 ps apart at a corner). Flat timing of F5 in TF7 (``make
check-flat_timing``, top port budgets from the top's own registers, the shift D checks of stitched
scan flops cut) passes:

=================== ============= ============================================================
Mode and corner     Setup (ps)    Hold (ps)
=================== ============= ============================================================
func SS             +3.93         +12.51 at ``u_bank3.desc_rows[362]/SI`` (TF6: -2.08)
func TT             +132.35       +9.97
func FF             +205.24       +4.90
shift SS            +614.70       +8.44
shift TT            +735.80       +10.37
shift FF            +805.19       +5.03 (TF6: -0.98 at ``u_port2/tx_valid`` D)
=================== ============= ============================================================

Run TS7, sign-off of TF7
------------------------

``signoff run signoff/murcia_lbs.toml --record -j 8`` on TF7 at 77ada28 (32 minutes, with the
partition's run F7 beside it on the machine)::

   SIGNOFF OPEN murcia_lbs (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

===== ====== ============ =========== ==========================================================
Mode  Corner Setup (ps)   Hold (ps)   Shift-mode scan_clk_port latency (ps)
===== ====== ============ =========== ==========================================================
func  SS     +7.7         +12.5
func  TT                  +10.9
func  FF                  +5.0
shift SS                  +11.3       600.8 to 604.4 (the top registers' mean about 515)
shift TT                  +10.9       428.9 to 431.9
shift FF                  +5.0        334.4 to 337.1 (the top registers' mean about 285)
===== ====== ============ =========== ==========================================================

The exceptions check lists the cut D checks of the shift SDC as a false path inside one clock for
the project to prove; the proof and the assertion are in the design plan, section Clocks, modes
and resets. The ir row reads TS6's figures, since TF7 has the earlier grid (4.30% and 2.62%).
The own checks on F5 and TF7 (``make checks`` at 77ada28) pass: hold buffers 7.45% and 2.81%,
SLVT 0.32% and 0.17%, core_clk skew 49.2 ps in the partition and 66.1 ps across the hierarchy at
SS, insertion 538.6 ps, IR drop at 1.5 mW a macro 1.59% and 1.74% at the top, floorplan targets,
SPEF annotation and flat timing.

======================================= ============== =====================================
Figure                                  TF6 / TS6      TF7 / TS7
======================================= ============== =====================================
worst setup at SS (sign-off)            +10.5          +7.7
worst hold at FF (sign-off)             +5.0 ps        +5.0 ps
shift-mode port-register clock          top mean       core_clk pin plus measured insertion
ECO-only margins                        1.06, 82.8 ps  none
flat setup at SS                        +0.20 ps       +3.93 ps
flat hold, worst                        -2.08 ps       +4.90 ps (func FF)
top hold buffers                        2.80%          2.81%
sign-off verdict                        OPEN (ir)      OPEN (ir, earlier grid)
======================================= ============== =====================================
