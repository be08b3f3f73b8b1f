# Murcia-LBS build, test and sign-off

SHELL       := /bin/bash
export TMPDIR := /tmp
THREADS     ?= 8
BUILD       := build

.PHONY: all ci bench fifo-test spef-test unit model lint xcheck scan-shift signoff-function signoff-early \
        signoff clean

all: ci

# FUNCTION
bench:
	tb/run_bench.sh

fifo-test:
	tests/fifo/run.sh

# The flat SPEF join of the flat timing check, on a small top and partition.
spef-test:
	BUILD=$(BUILD) tests/spef/run.sh

unit:
	tests/unit/run.sh

model:
	$(MAKE) -C model all

# Scan shift through every chain of both finished levels. Each chain is also held to the chain
# table of Murcia-LBS integration, Scan, and to the order in the stitched database. Outside CI.
scan-shift: final-lbs_port final-murcia_lbs
	tests/scan/run.sh

# four-state simulation: no control output unknown after reset
xcheck:
	tests/xcheck/run.sh

# Waived: the ICG model's latch, signals and parameters left unused on purpose (scan_in before
# stitching, the FIFOs' unused status outputs) and the file names of the cell models.
LINT = verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-LATCH -Wno-PINCONNECTEMPTY \
	  -Isim --top-module murcia_lbs $(shell python3 -c 'import json;print(" ".join(json.load(open("$(1)"))["files"]))') \
	  sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v sim/INVx2_ASAP7_75t_R.v sim/AO22x1_ASAP7_75t_R.v

lint:
	$(call LINT,designs/murcia_lbs.json)

# SIGN-OFF GROUPS USED IN CI
# Each run gets its own folder, since a run empties the one it writes.
signoff-function:
	signoff run signoff/lbs_port.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci_lbs_port_function
	signoff run signoff/murcia_lbs.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci_murcia_lbs_function

# The top's early run reads the partition's views from TOP_VIEWS, which CI points at its own.
signoff-early: place-lbs_port synth-murcia_lbs
	signoff run signoff/lbs_port.toml --early $(BUILD)/lbs_port/5_place.odb -j $(THREADS) --out $(BUILD)/signoff/ci_lbs_port_early
	signoff run signoff/murcia_lbs.toml --early $(TOP)/1_synth.v -D views=$(TOP_VIEWS) -j $(THREADS) \
	    --out $(BUILD)/signoff/ci_murcia_lbs_early

# The top's early run needs only the partition's timing views, so CI makes them from the placed
# partition with ideal clocks instead of taking the partition through routing, in folders of its
# own so that the finished views and the top built from them stay as they are.
ci: lint unit fifo-test spef-test xcheck signoff-function gpl-lbs_port check-floorplan
	$(MAKE) signoff-early ABSTRACT_SOURCE=$(BUILD)/lbs_port/5_place.odb ABSTRACT_CLOCKS=ideal ABSTRACT_SPEF= \
	    TOP=$(BUILD)/ci/murcia_lbs TOP_VIEWS=$(BUILD)/ci/lbs_port_views

# FULL SIGN-OFF
# Both levels from the sources to GDS and hand-off views, the sign-off command at each level and
# the project's own checks. It takes hours, so it stays outside CI.
signoff:
	THREADS=$(THREADS) BUILD=$(BUILD) SIGNOFF_RECORD=$(SIGNOFF_RECORD) SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) flow/signoff_all.sh

clean:
	rm -rf $(BUILD)/*

include flow/flow.mk
include flow/top.mk
include flow/handoff.mk
include checks/checks.mk
