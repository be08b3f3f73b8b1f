# Murcia-LBS

Murcia-LBS is a four-port load-balanced fabric sequencer for one plane of a
switch chip, on ASAP7 at a 1.0625 GHz core clock. Each port partition
(`lbs_port`, placed four times) queues the 64-byte cells from its MAC by
destination and spreads them over four middle banks in the top
(`murcia_lbs`), which deliver to the destination partition, where every
source's cells are put back in order. The specification is
[doc/plan.rst](doc/plan.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and what the chip needs at
each level's boundary is in
[Murcia-LBS integration notes](doc/integration.rst).

<img src="runs/murcia_lbs_route.png" width="420" alt="routed murcia_lbs">

Routed `murcia_lbs` of run TF7, the last top that reached GDS: the four
partitions in a row along the north edge, the bank strip with its eight
macros along the south edge.

## Release 1.0

Release 1.0 is not made. The partition passes the release bars: run RL1,
`signoff run signoff/lbs_port.toml --release` at 39a1067 on the layout of the
clean run CR1, ends in `SIGNOFF PASS lbs_port: 29 passed`. The top is not
signed off. In CR1, one `make signoff` from a clean checkout of 8f35daa, the
top stopped at its budget stage: the shift-mode hold repair had buffered every
MAC input for functional checks at the partitions' view pins that shift mode
never uses, and 1,063 hold buffers put those inputs past the top's 40 ps. The
top's shift constraints now cut those checks (be68336), which took the tree
stage's shift repair from 802 cells to 3 on CR1's database and left no hold
buffer on a MAC input after routing (run TF8). The top has yet to be finished
and signed off with it, and the release waits for that run
([runs/clean_run.rst](runs/clean_run.rst)).

## Targets and results

The partition's figures are from CR1 ([runs/clean_run.rst](runs/clean_run.rst))
and its sign-off run CS1 (`--record`, at fb9bcc9, whose bench holds all 23
tests). The top's figures are from the last top that was signed off, TF7 on
the earlier partition F5, with sign-off run TS7
([runs/murcia_lbs_route.rst](runs/murcia_lbs_route.rst)), and the project's
own checks ran on F5 and TF7 at 77ada28; CR1 did not reach them. Timing is on
extracted parasitics with 5% OCV. The macro's figures rest on its typical view
(scaled by 1.5 at SS), so they are estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Egress rate at full admissible load | at least 126.7 Gb/s | 127.86 Gb/s (lowest port) | bench `test=workload`, CS1, TS7 |
| Second review's traffic mix | at least 126.7 Gb/s | 127.97 Gb/s | bench `test=mix`, CS1, TS7 |
| Setup at SS (extracted) | 0 or better | `lbs_port` +14.6 ps (`tx_side_q[7]` from `tx_ready`); `murcia_lbs` +7.7 ps | CS1, TS7 |
| Hold at SS, TT and FF, functional mode | 0 or better | `lbs_port` +15.4 / +9.1 / +5.0 ps; `murcia_lbs` +12.5 / +10.9 / +5.0 ps | CS1, TS7 |
| Hold at SS, TT and FF, shift mode | 0 or better | `lbs_port` +21.6 / +13.2 / +5.0 ps, the registers behind clock gates timed and the deselected D checks cut; `murcia_lbs` +11.3 / +10.9 / +5.0 ps | CS1, TS7 |
| Flat timing of the hierarchy (one joined SPEF) | 0 or better | setup +3.93 ps at SS; hold +12.51 / +9.97 / +4.90 ps functional and +8.44 / +10.37 / +5.03 ps in shift mode at SS / TT / FF | `make check-flat_timing` on F5 and TF7 |
| Hold buffers | under 8% of standard-cell area | 5.93% (`lbs_port`, 267.6 of 4,512.2 um2); 2.81% (`murcia_lbs`, 1,449 buffers) | CR1's finish stage; `make check-hold_buffers` on TF7 |
| core_clk skew in a partition | 80 ps | 46.3 ps at SS, 34.3 at TT, 27.5 at FF | CR1's finish stage |
| core_clk skew across the hierarchy | 100 ps | 66.1 ps at SS, 41.8 at TT | `make check-clock_tree` on F5 and TF7 |
| Insertion delay in a partition | 350 ps | 308.6 ps at SS | CR1's finish stage |
| Insertion delay from the root | 595 ps | 538.6 ps at SS | `make check-clock_tree` on F5 and TF7 |
| SLVT share | at most 32% | 0.28% (`lbs_port`), 0.17% (`murcia_lbs`) | CR1's finish stage; `make check-slvt_share` on TF7 |
| Starting utilization of the partition | 54% | 54.02% (core 93.20 x 89.10 um) | CR1's floorplan stage |
| Die area | at most 8,710 and 73,900 um2 | 8,702.9 and 73,872.8 um2 | CS1, TS7 |
| Channels between partitions | at most 12 um | 6.012 um | `make check-floorplan_targets` |
| Routing | no overflow, no violation | 0 overflow, 0 router violations at both levels; the top routes M2 to M7 with a third of M7 reserved | CR1, CS1, TF7, TS7 |
| DRC and LVS | no class beyond a stock block's | clean at both levels | CS1, TS7 |
| Static IR drop, own check at 1.5 mW a macro | 1% in a partition, 2% at the top | 0.72% and 0.81% in the partition, 1.59% and 1.74% at the top (vectorless) | `make check-ir_drop` on F5 and TF7 |
| Static IR drop, sign-off | 1% in a partition, 2% at the top | 0.66% and 0.69% in the partition (CS1); 4.30% and 2.62% at the top on the earlier grid (TS7); the reworked grid reads 1.38% and 1.26% at the command's charge on the placed top | CS1, TS7, [runs/murcia_lbs_ir.rst](runs/murcia_lbs_ir.rst) |
| Power at TT on the workload | | 39.52 mW a partition (CS1), 235.4 mW in all (TS7) | CS1, TS7 |
| Cells | about 20,000 per partition, 15,000 of the top's own | 17,576 and 14,249 logic cells | CS1, TS6 |
| Coverage | 90% of lines and branches | 99.8% and 99.5% (`lbs_port`), 99.8% and 99.6% (`murcia_lbs`) | CS1; the top's `--only design,bench,mutants,coverage` run with the 23-test bench |
| Mutants | 85% of 30, 70% of 20 in control | `lbs_port` 29 and 19; `murcia_lbs` 30 and 20, with the main bench alone | CS1; the same run at the top |

## Status

The partition is signed off on CR1's layout: CS1 ends in `SIGNOFF PASS`, and
the release run RL1 too. CR1's own sign-off run of the partition, inside
`make signoff`, failed only the record check, because its figures had moved
from the recorded S8; `make signoff SIGNOFF_RECORD=1` now records them. The
top is not signed off, as above. Every miss stands in
[signoff/pending](signoff/pending) with its figure.

RTL freeze: the RTL is frozen as it stands at 6631ab6. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit
message (the design plan, section RTL freeze).

Closed:

- Specification, interface notes, review table and integration notes
  ([doc/integration.rst](doc/integration.rst)), Murphi models and the
  reference model (`make model`), full RTL of both levels at plan size
  (`FIFO_DEPTH` 12), the top-level bench (23 tests in its 12 sign-off runs,
  which the release counts alone), and the FIFO unit test.
- Constraints of both levels and modes, and the flow of both levels from
  synthesis to GDS: scan, clock trees (the partition's registers above the
  leaves moved onto leaf nets in the tree stage, the top's tree balanced
  against the partition's insertion delay at TT), global route with no
  overflow and its repairs inside the incremental global route, detailed route
  with no router violation, the routed ECO in both modes, fill, netlist, SPEF
  and GDS. The hand-off (`make handoff`) writes each timing view and each
  mode's SDC at each corner in a session of its own; `make handoff-check`
  reads every LEF and Liberty view back in OpenROAD and OpenSTA and fails on
  its bad case; `make hold-account` gives the hold buffers by class.
- The partition from a clean checkout in one pass (CR1, 1 hour 55 minutes),
  signed off (CS1) and through the release bars (RL1).
- Shift mode: `scan_clk_port` carries the partitions' port registers' real
  clock at the top. Both levels' shift SDCs cut the D checks of the stitched
  scan flops, which the scan mux deselects, and the top also cuts the checks
  at the partition pins that lead only to such D pins (the design plan,
  section Clocks, modes and resets).
- Flat timing passed on F5 and TF7: the top's port budgets count from the
  top's own registers' mean, in the plan, the SDC and the flat check alike.
- The top's ECO-only margins are gone (the real port clock, and the views'
  check arcs measured again with the derates).
- The project's own checks, each seen to fail on its bad case
  (`make checks-selftest`), besides the four-state simulation (`make xcheck`,
  which passed in CR1) and the scan shift simulation (`make scan-shift`),
  which passed on F5 and the top placed on F5's views (C6, ae525cb).

Open:

- The top on CR1's partition with the shift-mode cut. Run TF8 (be68336)
  routed it with no hold buffer on a MAC input, 2.86% of hold buffers and
  +17.9 ps of setup at SS, and was in its ECO stage at this commit. Then its
  sign-off, the own checks on both levels, one clean
  `make signoff SIGNOFF_RECORD=1` and the release runs at one commit.
- Each routed ECO round runs the detailed router's passes over the whole block
  however few nets it changed (9 to 25 minutes a round at twelve threads), so
  a clean run of both levels takes about four hours on this machine.
- Sign-off's IR drop at the top until a top routed on the reworked grid is
  signed off.
- The partition's views see a sharp edge at every pin, which leaves paths out
  of a partition about 3.5 ps better at SS than flat timing reads them. The
  top's own hand-off views keep `write_timing_model`'s plain check values.
- CI's early run of the top does not judge the partition's paths: CI writes
  the placed partition's views to `build/ci/lbs_port_views`, while the top's
  sign-off configuration names `build/lbs_port_views` (a note in the run, not
  a failure).
- Depth 6 of the FIFO holds 0.749 of line rate, as the plan predicts. It is
  not the chosen depth.
- Mutants that no run catches at the partition: two that are argued
  equivalent at the top's pins (the credit manager's reserve pick, since at
  most one source is ever below its reserve, and the resequencer's first-take
  write, since the top holds `fab_rx_hdr` over a cell's four beats).
- The `order_full` test catches mutant 99 only at some seeds (alone at seed 1,
  which sign-off uses, and 6 of seeds 2 to 9, and at seed 1 after `order` in
  sign-off's run `order,order_full`), and the bounds of `partial_turn` (at
  most 8 of 16 later cells may pass the lone cell) and `lend_turn` are partly
  judgements.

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
| `doc/` | specification, interface notes, review table and integration notes |
