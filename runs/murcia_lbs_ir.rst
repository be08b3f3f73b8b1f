murcia_lbs power grid and IR drop runs
======================================

The sign-off command read 4.30% on VDD and 2.62% on VSS on TF6 against the top's 2%, while the
partition reads 0.66% and 0.69% against its own 1%. These runs rework the top's grid
(``flow/pdn_top.tcl`` and the ``pdn(...)`` settings) and judge each grid on the placed top, with
no clock tree and no detailed routing. They were built at d3255db.

Method
------

A scratch session repeats the command's own analysis. It reads no Liberty and gives each instance
the power of TS6's ir run. Each fakeregfile_128x64 draws its view's power on the workload plus the
locked 1.5 mW, 7.35 to 7.46 mW, and each partition draws its own run's 39.71 mW. The session sets
the kit's resistances (0.401 ohm a square on M7, M8 and M9, 8.2 ohm a cut on V6 and V7, 6.3 on V8)
and feeds each net only at the 32 points of the sources file, each a square as wide as the M9
strap. On TF6's final layout it reads what TS6 read::

   TS6      fail drop/VDD: 4.2984 % (at most 2), 30.1 mV at u_bank2.u_ram_low.u_macro (250.376, 19.104)
   TS6      fail drop/VSS: 2.6217 % (at most 2), 18.4 mV at u_port0 (51.81, 127.143)
   scratch  VDD Worstcase IR drop: 3.01e-02 V  Percentage drop  : 4.30 %
   scratch  VSS Worstcase IR drop: 1.84e-02 V  Percentage drop  : 2.62 %

The placed top has none of the tree, hold and repair buffers, so the TS6 power of the cells it
has (10.5 mW) is scaled up to TS6's whole cell power (17.4 mW). The placed top at d3255db reads
4.33% on VDD (30.3 mV at ``u_bank2.u_ram_low.u_macro``) and 2.62% on VSS (18.4 mV at
``u_port0``).

Where the drop builds up
------------------------

Each layer in turn was given a resistance of 1e-4 ohm on the placed top. The table gives the
drop in mV that is left.

================= ================= ============ ================= ============
Ideal layer       VDD bank macro    VDD u_port0  VSS bank macro    VSS u_port0
================= ================= ============ ================= ============
none              30.3              17.2         17.1              18.4
M9                17.4              10.6         12.9              10.0
M8                22.7              10.7         11.2              13.2
V8                29.2              16.2         16.6              17.2
V7                29.6              16.8         16.5              18.1
M7                12.8              10.0         9.3               8.1
V6                29.4              16.0         15.9              17.4
M6                19.4              4.9          10.2              6.6
M5 and V5         19.3              17.4         10.7              18.0
M4 and V4         25.0              17.2         11.9              18.4
M1 to V3          28.9              17.2         16.3              18.4
================= ================= ============ ================= ============

The bank macro is ``u_bank2.u_ram_low.u_macro``. Three findings follow from it.

The bank macros lose their drop on every layer from M4 to M9. Over a macro 33.6 um tall the strip
had three core M6 straps of each net (10.8 um apart), 0.12 um M5 straps 2.16 um apart, and a
single-track M7 strap every 1.344 um, which is 12.5 ohm per um.

The partitions lose most of theirs on their own M6 pins and on M7. The solver hangs a partition's
load on one node joined to the middle of each pin shape, so each pin's 3.3 mA runs along the
0.288 um pin to its middle, fed by the few M7 straps near it. The partition cannot change, but
more M7 straps near the middle of every pin shorten that path.

VDD at the bank macros reads 13 mV more than VSS. The two feed rows nearest the strip, at
y = 24.4 and 68.9 um, lie 2.6 and 2.8 um from the nearest VDD M8 strap but 0.5 and 0.3 um from a
VSS one, so the VDD current runs along the thin M9 strap before it reaches M8. The vias matter
little. Each of V6, V7 and V8 taken as ideal gains about 1 mV, and V6 is already within a
nanometre of the deck's closest cut pitch.

Attempts
--------

Attempt 1 gives each partition and each bank macro a grid of its own with an M7 strap pair in
every group of free tracks (one in three stays reserved), and gives the bank macros M5 straps of
0.216 um every 1.08 um and M6 straps of 0.288 um every 2.7 um.

Attempt 2 added M8 straps of 0.96 um every 2.96 um to attempt 1. It met the limit but was set
aside, since the deck wants 1 um between M8 edges longer than 1 um (M8.S.8), and these stood
0.52 um apart.

Attempt 3 keeps attempt 1 and sets M8 to 1.44 um straps 1.0 um apart, at 4.943 um, a ninth of
the feed rows' spacing, with a VSS and VDD pair straddling each row. It also lengthens every M7
strap end inside the die by 50 nm (see the next section).

========== ========================================= ========================== ======== ==========
Grid       VDD                                       VSS                        Overflow Bank cut
========== ========================================= ========================== ======== ==========
d3255db    4.33%, 30.3 mV at u_bank2.u_ram_low       2.62%, 18.4 mV at u_port0  0        35.2%
Attempt 1  2.22%, 15.5 mV at bank_rd_data[454]       1.99%, 13.9 mV at u_port0  0        35.1%
Attempt 2  1.73%, 12.1 mV at u_port0                 1.52%, 10.6 mV at u_port0  0        35.1%
Attempt 3  1.38%, 9.7 mV at u_bank1.u_ram_low        1.26%, 8.8 mV at u_port0   0        35.2%
========== ========================================= ========================== ======== ==========

Overflow is the placed stage's global route of every net, and the bank cut is its worst cut
(limit 70%). Attempt 3's lines::

   place: WNS -0.5 ps (target -47), TNS -0.9 ps, 18999 cells (RVT 16304, LVT 2683, SLVT 12 = 0.1%)
   busroute: placed, overflow 0 (limit 20), worst bank cut 35.2% (limit 70.0%)
   VDD Worstcase IR drop: 9.66e-03 V  Percentage drop  : 1.38 %
   VSS Worstcase IR drop: 8.82e-03 V  Percentage drop  : 1.26 %

The bus route of the floorplan stage runs before the grid and reads as before
(``busroute: floorplan, overflow 5 (limit 20), worst bank cut 51.8% (limit 70.0%)``). The global
route uses 15.18% of the resources against 15.03%, and its demand on M7 is 0.04%. ``make
power-sources`` on attempt 3's grid writes the same 32 points a net as the committed sources
file, since M9 did not change. With the partition's 0.69%, the stacked drop stays within the 1%
and 2% shares.

Design rules
------------

Every M6 to M7 connection keeps ``-cut_pitch pdn(cut_m6_m7)`` and M8 to M9 keeps
``pdn(cut_m8_m9)``. The new V4, V5 and V7 arrays take pdngen's spacing from the LEF (34, 34 and
46 nm), which meets the deck's 33, 33 and 45 nm. A scratch check of attempt 3's grid found no cut
pair under the deck's spacing on V4 to V8, no supply wires on M5 to M8 closer than their rules,
every M7 strap centred on a free track, and 1.0 um between M8 straps.

Where a block grid ends an M7 strap inside an M8 strap of the same net, pdngen fills the overlap
with V7 cuts to within 0 to 3 nm of the strap's end, against the 11 nm of V7.M7.EN.1. Attempt 3
without the stubs had 3,237 such ends, and its first build was stopped. With the stubs every M7
end stands at least 50 nm past its last cut.

Not checked
-----------

The solver's result depends on how it places its nodes at the V8 arrays. The same grid with
1.40 or 1.42 um M8 reads 1.84% and 1.66%, with a third fewer joins between M8 and M9 nodes. The
command uses the same solver on the same shapes, so attempt 3's figure should carry over, but
that is the margin to keep in mind. The tree, routing, the ECO rounds, the kit's DRC deck and
sign-off were not run on the new grid. Nor was the project's own ``ir_drop`` check. The cells'
power on the placed top is an estimate, as described above. HEAD has moved past d3255db in files
outside the grid since these runs.
