# Working on Murcia-LBS

## Build folder

Every make target writes under `build/`. Make it a link to a folder under
`/var/cache` before the first build, and never commit it:

    mkdir -p /var/cache/murcia-build
    ln -s /var/cache/murcia-build build

A clean checkout without the link builds into a plain `build/` folder, which
is what CI does.

## Stages and re-runs

Each flow stage is a make target (`synth-lbs_port` to `final-lbs_port`,
`abstract-lbs_port`, `synth-murcia_lbs` to `final-murcia_lbs`) and saves its
database in the level's build folder. A stage keeps a `.sum` file with the
checksums of its inputs and the settings of its own stage in
`flow/LEVEL.cfg.tcl`, and runs again only when that content changes, never
for a time stamp alone. Editing one stage's settings therefore sends only that
stage and the ones after it round again.

The top is built from the partition's views in `build/lbs_port_views`, which
`abstract-lbs_port` writes from the finished partition, one OpenROAD session
for the LEF and one for each corner's Liberty, with the partition's register
latency for each corner beside them. `make ci` needs only timing views for the
top's early run, so it writes views of the placed partition with ideal clocks
and synthesizes the top under `build/ci`, and leaves the finished views alone.

## Threads

The thread count of every stage is fixed in `flow/flow.mk` and `flow/top.mk`,
so that a stage repeats exactly. The partition takes eight threads in every
stage. The top takes four up to placement and eight from its clock tree on.

## ECO

The scripted ECO (`8_eco`, `make eco-lbs_port` and `make eco-murcia_lbs`) runs
on the routed database, functional mode first and then shift mode, one mode a
session, and a second stage, `8_2_eco`, runs another round on its result (both
modes at the partition, the functional mode at the top). The finish stage of
each level takes the last result. A mode that needs no change leaves the
routing as it is.

The partition's tree stage moves every register that the tree builder hung on
a net one level above the leaves onto the nearest leaf buffer's net
(`flow/clock_leaves.tcl`) before its timing repair. At the top, a last stage,
`8_3_eco`, takes out hold buffers that put a MAC input past the partition's
40 ps on the top's side (`flow/eco_port_budget.tcl`), and the ECO rounds alone
(`ECO_MODE` set) time the partitions' arcs with a late derate of 1.06, the
boundary gap that flat timing showed; sign-off, the hand-off SDC and the other
stages never see it (`flow/murcia_lbs.cfg.tcl`).

In shift mode the top clocks each partition's `port_clk` pin at the arrival at
its `core_clk` pin plus the port registers' insertion from there, which the
abstract stage writes to `build/lbs_port_views/lbs_port_shift_clock.rpt` for
each corner.

## Sign-off

`make signoff` builds both levels to GDS and the hand-off views
(`build/handoff`), runs `signoff run` for `lbs_port` and then `murcia_lbs`, and
runs the project's own checks (`make checks`, `make checks-selftest`,
`make xcheck`, `make scan-shift`). It takes hours. A sign-off run of a level on
its own, while working:

    signoff run signoff/lbs_port.toml -j 8 --out build/signoff/lbs_port

Give each `--only` run its own `--out`, since a run empties its folder, and
record a run that moves the main figures with `--record`, committing
`runs/signoff.csv`.

Note that `make -n` runs every recipe line that calls `$(MAKE)`, so the
sign-off target calls a script instead.
