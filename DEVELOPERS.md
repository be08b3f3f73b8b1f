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
so that a stage repeats exactly. The partition takes eight threads up to
placement and twelve from its clock tree on; the top takes four up to placement
and twelve from its clock tree on. One level's routing stages run alone on the
fifteen cores, with at most the other level's four-thread sign-off beside them.
The abstract stage runs its four sessions side by side at four threads each.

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
40 ps on the top's side (`flow/eco_port_budget.tcl`).

The abstract stage writes beside the partition's views, for each corner, the
port registers' shift-mode insertion from the `core_clk` pin
(`lbs_port_shift_clock.rpt`), from which the top's shift SDC clocks
`scan_clk_port`, and the outputs' early-to-late ratio
(`lbs_port_CORNER_early.rpt`), which the top's constraints take as the early
derate on the partitions. It also measures every setup and hold value of the
partition's inputs again with the derates, which takes about four minutes a
corner. The top's SDCs read these files from `VIEWS_DIR`, and at sign-off from
the configuration's `views` folder, `build/lbs_port_views` unless the run is
given another with `-D views=` (CI's early run of the top gives its own).

A stage's `.sum` records its inputs by their paths under the build folder, so
`BUILD` pointed at another folder sends every stage round again.

## Sign-off

`make signoff` builds both levels to GDS and the hand-off views
(`build/handoff`), runs `signoff run` for both levels and the project's own
checks (`make checks`, `make checks-selftest`, `make xcheck`,
`make scan-shift` on both levels' final databases, `make handoff-check`,
`make mac-hold` and `make hold-account`). The four-state check and the
partition's sign-off run beside the top's flow, and the top's sign-off run
beside the own checks and the scan shift, each with its log in `build/logs`.
A run took 4 hours 55 minutes in CR3. After a change that moves
the sign-off figures, `make signoff SIGNOFF_RECORD=1` records them in
`runs/signoff.csv`, which is then committed; without it the record check
compares the runs with that file and fails on a moved figure.
`make signoff SIGNOFF_RELEASE=1` makes both sign-off runs release runs
(`--release`) against the committed figures, so that one clean run at the
release commit gives the release's SIGNOFF lines. A sign-off run
of a level on its own, while working:

    signoff run signoff/lbs_port.toml -j 8 --out build/signoff/lbs_port

Give each `--only` run its own `--out`, since a run empties its folder, and
record a run that moves the main figures with `--record`, committing
`runs/signoff.csv`.

Note that `make -n` runs every recipe line that calls `$(MAKE)`, so the
sign-off target calls a script instead.

## ECO atomic_read (outside the build)

The ECO `atomic_read` (clear-on-read aliases of the counters, register map
revision 2) is written against release 1.0's routed top and its `lbs_regs`.
Release 1.0.1 replaced that `lbs_regs`, so the patch no longer applies, and
neither `make ci` nor `make signoff` runs the ECO. Its files stay in the tree
(`eco/`, `flow/eco_atomic_read.tcl`, `designs/murcia_lbs_atomic_read.json`,
`signoff/murcia_lbs_atomic_read.toml`), but the Makefile includes its rules
only at commit ef09596 and before, where they run as below.

At ef09596, `make atomic_read-sources`
applies `eco/atomic_read.patch` to a copy of the RTL and the testbench in
`build/atomic_read`, and `make eco-atomic_read` writes the ECO top to
`build/murcia_lbs_atomic_read` in the form of `build/murcia_lbs`. The
partition's databases and views are those of release 1.0.

The own checks of the 1.0 top have targets for the ECO top, which read its
files and write to folders of their own:

| Target | Check | Output |
|---|---|---|
| `checks-atomic_read` | the checks of `make checks` but `floorplan_targets` (one alone with `check-atomic_read-NAME`) | `build/checks/atomic_read` |
| `xcheck-atomic_read` | four-state simulation of the patched RTL, with the ID of revision 2 | `build/xcheck/atomic_read` |
| `scan-shift-atomic_read` | scan shift of the top's chains in its `6_final.odb` | `build/scan/atomic_read` |
| `hold-account-atomic_read` | hold-buffer account against the run in `build/signoff/murcia_lbs_atomic_read` | `build/handoff/hold_account_murcia_lbs_atomic_read.rpt` |
| `mac-hold-atomic_read` | hold buffers on the MAC inputs (`mac-hold` on the 1.0 top) | `build/handoff/mac_hold_murcia_lbs_atomic_read.log` |
| `handoff-murcia_lbs_atomic_read` | hand-off views, under the top's file names | `build/handoff/murcia_lbs_atomic_read` |

`make handoff-check-atomic_read` reads the ECO top's views back, in sessions of
their own because they name the same macro and libraries as the 1.0 top's;
`make handoff-check` reads release 1.0's alone. The ECO
top's folder is the make variable `ECO_AR_TOP`, which can point the targets at
another build. The ECO top's sign-off run:

    signoff run signoff/murcia_lbs_atomic_read.toml -j 8 --out build/signoff/murcia_lbs_atomic_read
