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

The partition was built again at 1f9953b (run F4 of
[runs/lbs_port_route.rst](runs/lbs_port_route.rst)) and signed off in run S7
(commit cec7eb7, `SIGNOFF PASS`). The top was built on F4's views from the
same commit (runs C5, TR4 and TF4 of
[runs/murcia_lbs_route.rst](runs/murcia_lbs_route.rst)) and its sign-off run
TS4 is from commit 85ae780. The project's own checks ran on F4 and TF4
(`make checks`, at 85ae780). Timing is on extracted parasitics with 5% OCV.
The macro's figures rest on its typical view (scaled by 1.5 at SS), so they
are estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Egress rate at full admissible load | at least 126.7 Gb/s | 127.86 Gb/s (lowest port) | bench `test=workload`, S7, TS4 |
| Second review's traffic mix | at least 126.7 Gb/s | 127.97 Gb/s | bench `test=mix`, S7 |
| Setup at SS (extracted) | 0 or better | `lbs_port` +14.3 ps (`tx_data_q[121]`); `murcia_lbs` +1.0 ps at the output `scan_out[15]`, +58.7 ps among its registers | S7, TS4 |
| Hold at SS, TT and FF, functional mode | 0 or better | `lbs_port` +16.6 / +7.7 / +3.9 ps; `murcia_lbs` +10.6 / +9.5 / +5.1 ps | S7, TS4 |
| Hold at SS, TT and FF, shift mode | 0 or better | `lbs_port` +22.0 / +12.8 / +4.7 ps, with the registers behind clock gates timed; `murcia_lbs` +10.6 / +9.5 / +5.1 ps | S7, TS4 |
| Flat timing of the hierarchy | 0 or better | functional setup +12.74 ps at SS; hold -1.55 ps at FF in both modes at `u_regs.rb_rdata_q[30]`, a path from `u_port0` | `make check-flat_timing` on F4 and TF4 |
| Hold buffers | under 8% of standard-cell area | 7.41% (`lbs_port`), 3.49% (`murcia_lbs`) | `make check-hold_buffers` on F4 and TF4 |
| core_clk skew in a partition | 80 ps | 81.1 ps at SS (one register on a level-four tree buffer), 58.0 at TT, 45.3 at FF | `make check-clock_tree` on F4 |
| core_clk skew across the hierarchy | 100 ps | 85.5 ps at SS, 59.2 at TT, 43.8 at FF | `make check-clock_tree` on F4 and TF4 |
| Insertion delay in a partition | 350 ps | 309.8 ps at SS | `make check-clock_tree` on F4 |
| Insertion delay from the root | 595 ps | 525.0 ps at SS | `make check-clock_tree` on F4 and TF4 |
| Clock-pin slew at TT | 60 ps | 20.4 ps (`lbs_port`), 33.4 ps (`murcia_lbs`) | S7, TS4 |
| Slew at every pin | Liberty and SDC limits (320 ps) | at most 287 ps (`lbs_port`, FF) and 288 ps (`murcia_lbs`, SS) | S7, TS4 |
| SLVT share | at most 32% | 0.32% (`lbs_port`), 0.21% (`murcia_lbs`) | `make check-slvt_share` on F4 and TF4 |
| Starting utilization of the partition | 54% | 54.02% (core 93.20 x 89.10 um) | `make check-floorplan_targets` |
| Channels between partitions | at most 12 um | 6.012 um | `make check-floorplan_targets` |
| Routing | no overflow, no violation | 0 overflow, 0 router violations at both levels; the top routes M2 to M7 with a third of M7 reserved | F4, TR4, S7, TS4 |
| DRC and LVS | no class beyond a stock block's | clean at both levels | S7, TS4 |
| Static IR drop, own check at 1.5 mW a macro | 1% in a partition, 2% at the top | 0.72% and 0.81% in the partition, 1.59% and 1.74% at the top (vectorless) | `make check-ir_drop` on F4 and TF4 |
| Static IR drop, sign-off | 1% in a partition, 2% at the top | 0.66% and 0.69% in the partition (S7); 4.29% and 2.62% at the top, where each macro draws its view's power plus 1.5 mW (TS4) | S7, TS4 |
| Power at TT on the workload | | 39.71 mW a partition, 235.3 mW in all | S7, TS4 |
| Cells | about 20,000 per partition, 15,000 of the top's own | 17,576 and 14,249 logic cells; 84,553 over all levels | S7, TS4 |
| Coverage | 90% of lines and branches | 99.8% and 99.5% (`lbs_port`), 99.8% and 99.6% (`murcia_lbs`) | S7, TS4 |
| Mutants | 85% of 30, 70% of 20 in control | `lbs_port` 29 and 19; `murcia_lbs` 30 and 20 | S7, TS4 |

## Status

The partition is signed off: `signoff run` ends in `SIGNOFF PASS` on F4
(S7). The top is not signed off: its run TS4 ends in OPEN, with every check
passing except IR drop, whose pending row is marked as the command's (see
below). Every miss stands in [signoff/pending](signoff/pending) with its
figure.

RTL freeze: the RTL is frozen as it stands at 6631ab6. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit
message (the design plan, section RTL freeze).

Closed:

- Specification, interface notes and review table, Murphi models and the
  reference model (`make model`), full RTL of both levels at plan size
  (`FIFO_DEPTH` 12), the top-level bench (12 runs) and extra bench (11 runs),
  and the FIFO unit test.
- Constraints of both levels and modes, and the flow of both levels from
  synthesis to GDS: scan, clock trees (the top's balanced against the
  partition's insertion delay at TT), global route with no overflow, detailed
  route with no router violation, the routed ECO in both modes with slew
  repair first and a second functional round, fill, netlist, SPEF and GDS,
  and hand-off views (`make handoff`), each of the partition's timing views
  written in a session with one corner.
- Sign-off of the partition (S7): setup at the `tx_data_q` port paths (-2.6 ps
  in S5, +14.3 ps now, since the slew repair's clone split the `tx_ready`
  fan-out) and slew at FF (332 ps on one net in S5, 287 ps now).
- Sign-off at the top: every check of TS4 but IR drop passes, the hold at the
  macro inputs and the slew misses of TS3 among them, and the shift
  constraints' `scan_clk_port` passes the SDC check.
- The project's own checks, each seen to fail on its bad case
  (`make checks-selftest`): hold-buffer area and worst hold, SLVT share, clock
  skew and insertion per level and across the hierarchy, floorplan targets,
  flat timing, SPEF annotation and IR drop, besides the four-state simulation
  (`make xcheck`) and the scan shift simulation (`make scan-shift`), which both
  pass on F4 and the top placed on its views.
- Coverage in CI at both levels, and mutants: the run `lend_turn` of the
  extra bench now catches the credit manager's lend order (mutant 90).

Open:

- Sign-off's IR drop at the top, 4.29% at a bank macro: the command adds the
  locked 1.5 mW to each macro's own view power, about 7.4 mW a macro in all,
  and has no way to take the specification's 1.5 mW a macro as the whole.
  Tried again with signoff 1.6d on TF4, with the same result. The pending row
  is marked as the command's, and the own check `ir_drop`, which takes 1.5 mW
  a macro, stands in and passes (1.59% and 1.74%).
- core_clk skew of 81.1 ps at SS in the partition against 80 ps, from one
  register (`u_reseq.u_cell_buffer.slot_state[4]`) that the tree builder hung
  on a level-four buffer; without it the spread is about 59 ps. Moving it to a
  leaf is a change to the tree stage, which sends both levels back through
  routing.
- Flat hold of -1.55 ps at FF (TNS -3.99 ps) at `u_regs.rb_rdata_q[30]`, from
  `u_port0/rb_rdata_q[30]` through an inverter and the port buffer. The top,
  timed through the partition's view, reads the path above +5.1 ps, and its
  ECO keeps no extra hold margin on paths that start inside a partition.
- The top's worst setup at SS is +1.0 ps, at the output `scan_out[15]`
  from `u_port0`: met, with no margin.
- The flow's routing stage repairs timing ahead of its incremental global
  route, so the nets it changes keep old guides. The ECO works round the
  resizer's stop on them (RSZ-0074); the routing stage itself is unchanged,
  since the change would send both levels back through routing.
- Depth 6 of the FIFO holds 0.749 of line rate, as the plan predicts. It is
  not the chosen depth.
- Mutants that no run catches at the partition: two that are argued
  equivalent at the top's pins (the credit manager's reserve pick, since at
  most one source is ever below its reserve, and the resequencer's first-take
  write, since the top holds `fab_rx_hdr` over a cell's four beats).
- The `order_full` run catches mutant 99 only at some seeds (seed 1, which
  sign-off uses, and 6 of seeds 2 to 9), and the bounds of `partial_turn` (at
  most 8 of 16 later cells may pass the lone cell) and `lend_turn` are partly
  judgements.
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
