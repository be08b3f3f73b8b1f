# Murcia-LBS

Murcia-LBS is a four-port load-balanced fabric sequencer for one plane of a
switch chip, on ASAP7 at a 1.0625 GHz core clock. Each port partition
(`lbs_port`, placed four times) queues the 64-byte cells from its MAC by
destination and spreads them over four middle banks in the top
(`murcia_lbs`), which deliver to the destination partition, where every
source's cells are put back in order. The specification is
[doc/plan.rst](doc/plan.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/murcia_lbs_route.png" width="420" alt="routed murcia_lbs">

Routed `murcia_lbs`: the four partitions in a row along the north edge, the
bank strip with its eight macros along the south edge.

## Targets and results

Both levels are routed, repaired by the scripted ECO in both modes and
streamed to GDS, and `signoff run` has been run on each. The figures come from
the layouts built at commit 5a861fd (the partition's runs R3, E3 and F2) and
ee734b7 to 4c6e16c (the top's runs C4, TR3 and TF3 on the partition's views),
from the sign-off runs S3 (commit d538583) and TS3 (commit 4c6e16c) of
[runs/lbs_port_route.rst](runs/lbs_port_route.rst) and
[runs/murcia_lbs_route.rst](runs/murcia_lbs_route.rst), and from the
project's own checks on those layouts (`make checks`, with hold_buffers and
flat_timing as of c50f585, which times the registers behind clock gates in
shift mode). Timing is on extracted
parasitics with 5% OCV. The macro's figures rest on its typical view (scaled
by 1.5 at SS), so they are estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Egress rate at full admissible load | at least 126.7 Gb/s | 127.86 Gb/s (lowest port) | bench `test=workload`, S3, TS3 |
| Second review's traffic mix | at least 126.7 Gb/s | 127.97 Gb/s | bench `test=mix` |
| Setup at SS (extracted) | 0 or better | `lbs_port` +15.8 ps; `murcia_lbs` +20.2 ps | S3, TS3 |
| Hold at SS, TT and FF, functional mode | 0 or better | `lbs_port` +2.5 / +6.0 / +1.8 ps; `murcia_lbs` +8.4 / +6.6 / -0.7 ps (2 macro inputs at FF) | S3, TS3 |
| Hold at SS, TT and FF, shift mode | 0 or better | `lbs_port` -71.0 / -36.7 / -20.8 ps (12 to 37 port-clock flops behind clock gates); `murcia_lbs` +8.4 / +6.6 / -0.7 ps | S3, TS3 |
| Flat timing of the hierarchy | 0 or better | functional setup -10.25 ps at SS (each partition copy's tx port path), hold -0.71 ps at FF | `make check-flat_timing` |
| Hold buffers | under 8% of standard-cell area | 6.60% (`lbs_port`), 5.06% (`murcia_lbs`) | `make check-hold_buffers` |
| Hold by level, mode and corner (own check) | 0 or better | `lbs_port` func +2.5 / +6.0 / +1.8 ps, shift -75.1 / -40.6 / -23.2 ps; `murcia_lbs` func +8.4 / +6.6 / -0.7 ps, shift +8.4 / +6.6 / -0.7 ps (SS / TT / FF) | `make check-hold_buffers` |
| core_clk skew in a partition | 80 ps | 28.6 ps at SS | `make check-clock_tree` |
| core_clk skew across the hierarchy | 100 ps | 66.5 ps at SS, 48.3 at TT, 44.5 at FF | `make check-clock_tree` |
| Insertion delay in a partition | 350 ps | 293.8 ps at SS | `make check-clock_tree` |
| Insertion delay from the root | 595 ps | 533.7 ps at SS | `make check-clock_tree` |
| Clock-pin slew at TT | 60 ps | 22.9 ps (`lbs_port`), 30.0 ps (`murcia_lbs`) | S3, TS3 |
| Port registers near the mean arrival | 5% of the period | 12.0 ps (core_clk) and 10.9 ps (port_clk) at SS in `lbs_port`, against 47.1 and 50.0 ps | S3 |
| Slew at every pin | Liberty and SDC limits (320 ps) | `lbs_port` clean; `murcia_lbs` 3 pins at up to 332 ps at SS | S3, TS3 |
| SLVT share | at most 32% | 0.25% at both levels | `make check-slvt_share` |
| Starting utilization of the partition | 54% | 54.02% (core 93.20 x 89.10 um) | `make check-floorplan_targets` |
| Channels between partitions | at most 12 um | 6.012 um | `make check-floorplan_targets` |
| Routing | no overflow, no violation | 0 overflow, 0 router violations at both levels; the top routes M2 to M7 with a third of M7 reserved | R3, TR3, S3, TS3 |
| DRC and LVS | no class beyond a stock block's | clean at both levels | S3, TS3 |
| Static IR drop, own check at 1.5 mW a macro | 1% in a partition, 2% at the top | 0.75% and 0.78% in the partition, 1.56% and 1.71% at the top (vectorless) | `make check-ir_drop` |
| Static IR drop, sign-off | 1% in a partition, 2% at the top | 0.65% and 0.67% in the partition; 4.30% and 2.62% at the top, where each macro draws its view's power plus 1.5 mW | S3, TS3 |
| Power at TT on the workload | | 39.69 mW a partition, 235.4 mW in all | S3, TS3 |
| Cells | about 20,000 per partition, 15,000 of the top's own | 17,576 and 14,249 logic cells; 84,553 over all levels | S3, TS3 |
| Coverage | 90% of lines and branches | 99.8% and 99.5% (`lbs_port`), 99.8% and 99.6% (`murcia_lbs`) | S3, TS3 |
| Mutants | 85% of 30, 70% of 20 in control | `lbs_port` 29 and 17; `murcia_lbs` 30 and 19 | S3, TS3 |

## Status

The design is not signed off. `signoff run` ends in OPEN at the partition
(S3, the shift-mode hold alone) and in FAIL at the top (TS3); every miss
stands in [signoff/pending](signoff/pending) with its figure.

RTL freeze: the RTL is frozen as it stands at 6631ab6. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit
message (the design plan, section RTL freeze).

Closed:

- Specification, interface notes and review table, Murphi models and the
  reference model (`make model`), full RTL of both levels at plan size
  (`FIFO_DEPTH` 12), the top-level bench (12 runs) and extra bench (8 runs),
  and the FIFO unit test.
- Constraints of both levels and modes, and the flow of both levels from
  synthesis to GDS: scan, clock trees (the top's balanced against the
  partition's insertion delay at TT), global route with no overflow, detailed
  route with no router violation, the routed ECO in both modes, fill, netlist,
  SPEF and GDS, and hand-off views (`make handoff`).
- Sign-off at the partition: every check but the shift-mode hold passes,
  parasitics, power and IR drop included, now that the flops at output ports
  no longer share their names with the ports' nets.
- Sign-off at the top: DRC, LVS, routing, parasitics, power, clocks,
  equivalence, crossings, bench, gate simulation, coverage and mutants pass.
- The project's own checks, each seen to fail on its bad case
  (`make checks-selftest`): hold-buffer area and worst hold, SLVT share, clock
  skew and insertion per level and across the hierarchy, floorplan targets,
  flat timing, SPEF annotation and IR drop, besides the four-state simulation
  (`make xcheck`) and the scan shift simulation (`make scan-shift`), which both
  pass. Clock tree, SLVT share, floorplan targets, SPEF annotation and IR drop
  pass.
- Coverage in CI at both levels.

Open:

- Shift-mode hold at the partition, -71.0 ps at SS on the port-clock chains'
  first flops. They sit behind clock gates, and the flow's shift sessions
  hold `scan_en` at 1 on the port, where OpenSTA passes no edge through a
  gate, so no flow stage times them. The own checks now move that hold onto
  the scan flops' own SE pins and read -75.1 ps there. The same change in the
  ECO found -76.1 ps on a copy of F2 and added 152 buffers. It needs a change
  of `flow/eco.tcl`, which the clock tree stage reads too, and a rebuild of
  both levels. In the flat hierarchy the same flops read +31.3 ps, since the
  top's scan inputs count from its own, later mean.
- The top's hold at two macro inputs (-0.7 ps at FF) and three pins over the
  slew limit (332 ps against 320 ps), after the ECO rounds.
- The top's shift constraints give the partitions' port_clk pins their
  source latency on the pins, which the sign-off's SDC check refuses. A clock
  of its own at those pins, carrying the latency, is still to be tried. The
  shift ECO also reads the constraints before the parasitics, so that latency
  is taken without wires and it repairs up to 11 ps of output hold at the tx
  pins that sign-off does not see.
- Sign-off's IR drop at the top, 4.30% at a bank macro: the command adds the
  locked 1.5 mW to each macro's own view power, about 7.4 mW a macro in all,
  and has no way to take the specification's 1.5 mW a macro as the whole. The
  pending row is marked as the command's, and the own check `ir_drop`, which
  takes 1.5 mW a macro, stands in and passes (1.56% and 1.71%).
- Flat functional setup -10.25 ps at each partition copy's tx port path.
- Depth 6 of the FIFO holds 0.749 of line rate, as the plan predicts. It is
  not the chosen depth.
- Mutants that no run catches: at the partition, a VOQ state's commit term and
  the partial-frame round-robin mask (both change only an order that the
  interface leaves free), and two that the bench argues equivalent at the
  top's pins (the credit manager's reserve pick and the resequencer's
  first-take write); at the top, the credit manager's lend pick.
- The locked planned sizes (40,000 and 30,000 cells) are twice the
  specification's, which makes the size bar looser than intended.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command; only
`SIGNOFF PASS` is signed off), Verilator 5, Yosys with read_slang, OpenROAD,
KLayout, rumur (Debian package, for `make model` only), Python 3 and GNU make.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Test command

    make ci

`.ci/run` installs what it uses and runs that command. It builds and checks
the RTL and the bench at both levels with mutants and coverage, runs the flow
of `lbs_port` through global and detailed placement, holds the placed
partition to its floorplan and scan targets, and runs `signoff run --early` on
the placed partition and on the synthesized top. `make signoff` builds both
levels to GDS and runs the sign-off command and every own check; it takes
hours and stays outside CI. [DEVELOPERS.md](DEVELOPERS.md) says how to set up
the build folder and run single stages.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the macro and of the kit cells that the wrappers instantiate |
| `tb/` | the top-level testbench and its test plan |
| `tests/` | unit tests, the FIFO unit test, flow checks and their bad inputs (`tests/cases/`) |
| `model/` | Murphi models and the transaction-level reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by stage, and their make rules |
| `checks/` | the project's own sign-off checks |
| `designs/`, `signoff/` | the sign-off configuration of each level and the locked limits |
| `runs/` | the table of runs, run records, layout pictures and recorded sign-off figures |
| `doc/` | specification, interface notes and review table |
