# legrandite-pwr: test blocks, full-size chains and checks

SHELL := /bin/bash
BUILD := build
NUM_CORES ?= $(shell nproc)
PYTHON ?= python3
CASES := tests/cases

# the platform's list, and the largest flip-flop, which the mapper otherwise takes for every register;
# the platform's config overwrites this list unless it comes from the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# one flow run per block; its stages keep their databases
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(BUILD)/$(1)/case/flow/$(1).mk) \
	WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"
RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

.PHONY: test unit bench-mini bench-full help
help:
	@echo "make test                 unit tests, benches and the reduced block in CI"
	@echo "make BLOCK-STAGE          BLOCK: imgpipe or imgpipe_mini;"
	@echo "                          STAGE: synth floorplan place cts grt route final start signoff-start"

# copy the block's case into the build tree, changing only what changed
.PHONY: %-sources
%-sources:
	@$(PYTHON) scripts/sync_tree.py $(CASES)/imgpipe $(BUILD)/$*/case $(call RESULTS,$*)

# flow stages
%-synth: %-sources
	$(call FLOW,$*) synth
%-floorplan: %-synth
	$(call FLOW,$*) floorplan
%-place: %-floorplan
	$(call FLOW,$*) place
%-cts: %-place
	$(call FLOW,$*) cts
%-grt: %-cts
	$(call FLOW,$*) grt
%-route: %-grt
	$(call FLOW,$*) route
%-final: %-route
	$(call FLOW,$*) finish

# the frozen start: the flow's final database and netlist, and parasitics extracted the way sign-off does
# The flow merges the GDS again on every call, with a new date inside, so the GDS is copied only with a
# changed database.
START_FILES := 6_final.odb 6_final.v 6_final.def 6_final.sdc
# NOFLOW=1 takes the start as it stands, for steps that run beside each other once it is built
# ALONE=1 runs a step without the steps before it, for a chain that has run them already
%-start: $(if $(NOFLOW),%-sources,%-final)
	@mkdir -p $(BUILD)/$*/start
	@if ! cmp -s $(call RESULTS,$*)/6_final.odb $(BUILD)/$*/start/6_final.odb || [ ! -f $(BUILD)/$*/start/6_final.gds ]; then \
	  cp $(call RESULTS,$*)/6_final.gds $(BUILD)/$*/start/6_final.gds; \
	fi
	@for file in $(START_FILES); do \
	  cmp -s $(call RESULTS,$*)/$$file $(BUILD)/$*/start/$$file || cp $(call RESULTS,$*)/$$file $(BUILD)/$*/start/$$file; \
	done
	@if [ ! -f $(BUILD)/$*/start/SS.spef ] || [ $(BUILD)/$*/start/6_final.odb -nt $(BUILD)/$*/start/SS.spef ]; then \
	  $(PYTHON) scripts/extract_start.py $(CASES)/imgpipe/pass/$*.toml $(BUILD)/$*/start/6_final.odb $(BUILD)/$*/start; \
	fi

# the start judged by sign-off in a fresh process
%-signoff-start: %-start
	signoff run signoff/$*.toml $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(if $(RECORD),--record) \
	  --out $(BUILD)/signoff/$*-start

# the tool's own reading of the start
%-check: %-start
	bin/legrandite check $(CASES)/imgpipe/pass/$*.toml --out $(BUILD)/$*/check

# tests run in CI
.PHONY: frozen unit unit-block bench ci-block faults test-route test-rounds
# Parts side by side, each a make of its own: the flow's own Makefile races under -j (2_1_floorplan.sdc
# has no rule of its own), and it merges the GDS again on every call, so only one part runs the flow.
test:
	$(MAKE) frozen unit
	$(PYTHON) scripts/side_by_side.py bench="$(MAKE) bench" flow="$(MAKE) imgpipe_mini-start"
	$(PYTHON) scripts/side_by_side.py block="$(MAKE) unit-block NOFLOW=1 BLOCK_TESTS='block and not route'" \
	  route="$(MAKE) test-route NOFLOW=1" rounds="$(MAKE) test-rounds NOFLOW=1" ci="$(MAKE) ci-block NOFLOW=1" \
	  faults="$(MAKE) faults NOFLOW=1"

# the full-size image pipeline's sources and flow settings against their manifest
frozen:
	$(PYTHON) scripts/freeze.py $(CASES)/imgpipe/frozen.sha256 --check
unit:
	$(PYTHON) -m pytest -v -m "not block" tests/unit
BLOCK_TESTS ?= block
unit-block: imgpipe_mini-start
	$(PYTHON) -m pytest -v -m "$(BLOCK_TESTS)" tests/unit

# the tests with an ECO route alone; the routed rounds, the longest, run beside the others
test-route: imgpipe_mini-start
	$(PYTHON) -m pytest -v -m route tests/unit --ignore tests/unit/test_rounds_block.py
test-rounds: imgpipe_mini-start
	$(PYTHON) -m pytest -v -m route tests/unit/test_rounds_block.py
faults: imgpipe_mini-start
	$(PYTHON) tests/faults/run.py
bench:
	BENCH_BUILD_DIR=$(BUILD)/bench bash $(CASES)/imgpipe/bench/run.sh

# the tool's start figures against the start's sign-off run, within 1 ps
%-correlate:
	$(PYTHON) -m legrandite.correlate $(CASES)/imgpipe/pass/$*.toml $(BUILD)/signoff/$*-start --out $(BUILD)/$*/correlate

# reroute noise on the nets that the best physical candidates touch, three unedited reroutes
%-noise: $(if $(ALONE),%-start,%-check)
	bin/legrandite noise $(CASES)/imgpipe/pass/$*.toml --nets $(BUILD)/$*/check/physical_nets.txt \
	  --out $(abspath $(BUILD)/$*/noise)

# one pass of the tool on the start, with its routed rounds; ROUTE=0 gives the Vt stage alone. GUARD_PS
# gives a physical guard in place of the noise run's, so that the pass need not wait for it; the noise
# run on the largest round must then measure no more than GUARD_PS. GUARD_REPORT names another noise
# report as the guard, for the one rerun that a larger loss on the largest round calls for. RESULT
# names the pass's folder, so that a Vt-only pass can stand beside the routed one.
ROUTE ?= 1
RESULT ?= result
GUARD_PS ?=
GUARD_REPORT ?= $(BUILD)/$*/noise/noise.txt
NOISE_ARGS = $(if $(GUARD_PS),--guard $(GUARD_PS),--noise $(GUARD_REPORT))
RECOVER_ARGS ?= $(if $(filter 1,$(ROUTE)),$(NOISE_ARGS),--no-route)
%-recover: %-start $(if $(ALONE),,$(if $(filter 1,$(ROUTE)),$(if $(GUARD_PS),%-check,%-noise)))
	bin/legrandite recover $(CASES)/imgpipe/pass/$*.toml --out $(abspath $(BUILD)/$*/$(RESULT)) $(RECOVER_ARGS)

# the nets of the pass's largest round rerouted unedited from the start, three times; its slack loss
# must not exceed the guard that the pass used
%-noise-round:
	bin/legrandite noise $(CASES)/imgpipe/pass/$*.toml --nets $(BUILD)/$*/$(RESULT)/largest_round_nets.txt \
	  --out $(abspath $(BUILD)/$*/noise-round)

# the pass's own rerouted nets, the union of its rounds, rerouted unedited from the start, three times;
# this run sets only the wirelength limit
%-noise-pass:
	bin/legrandite noise $(CASES)/imgpipe/pass/$*.toml --nets $(BUILD)/$*/$(RESULT)/rerouted_nets.txt \
	  --out $(abspath $(BUILD)/$*/noise-pass)

# the result's GDS, streamed from its DEF as the flow does
%-result-gds: $(if $(ALONE),,%-recover)
	$(PYTHON) scripts/stream_gds.py $(BUILD)/$*/$(RESULT)/result.def $(BUILD)/$*/$(RESULT)/result.gds

# the result judged by sign-off in a fresh process, against the start; every check but record, which
# compares a run's figures with those recorded for its name, and a result has none
RESULT_CHECKS := lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults
SIGNOFF_ONLY ?=
%-signoff-result: %-result-gds
	$(PYTHON) scripts/result_signoff.py signoff/$*.toml --odb $(BUILD)/$*/$(RESULT)/result.odb \
	  --gds $(BUILD)/$*/$(RESULT)/result.gds --out $(BUILD)/$*/$(RESULT)/$*-result.toml
	signoff run $(BUILD)/$*/$(RESULT)/$*-result.toml --only $(or $(SIGNOFF_ONLY),$(RESULT_CHECKS)) \
	  --out $(BUILD)/signoff/$*-$(RESULT)

# the flow's KLayout deck over the whole die of the start and of the result, one after the other
# because each takes the whole machine's threads
%-deck:
	$(PYTHON) scripts/deck_die.py --gds $(BUILD)/$*/start/6_final.gds --out $(abspath $(BUILD)/deck/$*-start) \
	  --threads $(NUM_CORES)
	$(PYTHON) scripts/deck_die.py --gds $(BUILD)/$*/$(RESULT)/result.gds --out $(abspath $(BUILD)/deck/$*-$(RESULT)) \
	  --threads $(NUM_CORES)

# the four bars; DECK=1 judges the deck bar on the whole-die runs in place of sign-off's sampled windows
NOISE_REPORT ?= $(BUILD)/$*/noise/noise.txt
DECK ?=
%-judge:
	$(PYTHON) -m legrandite.judge $(BUILD)/signoff/$*-start $(BUILD)/signoff/$*-$(RESULT) \
	  --config $(CASES)/imgpipe/pass/$*.toml --changes $(BUILD)/$*/$(RESULT)/changes.tcl \
	  $(if $(filter 1,$(ROUTE)),--noise $(NOISE_REPORT)) \
	  $(if $(filter 1,$(DECK)),--deck-start $(BUILD)/deck/$*-start --deck-result $(BUILD)/deck/$*-$(RESULT))

# the reduced block end to end: flow, a Vt-only pass, sign-off of start and result, the bars;
# the physical stage stays out until its ECO route is faster

CI_CHECKS := design,structure,equiv,frozen,crossings,placement,macros,grid,routing,power,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
ci-block:
	$(MAKE) imgpipe_mini-signoff-start SIGNOFF_ONLY=$(CI_CHECKS)
	$(MAKE) imgpipe_mini-signoff-result SIGNOFF_ONLY=$(CI_CHECKS) ROUTE=0
	$(MAKE) imgpipe_mini-judge ROUTE=0

# the release chain from an empty build tree: the start from RTL, its sign-off and clock shares, the noise
# run, the pass with the guard's check on its largest round, a Vt-only pass beside it, the noise run on
# the pass's own nets, the result's sign-off, the whole-die deck and the bars; record in BLOCK/release/
%-release:
	$(PYTHON) scripts/release.py $* --build $(BUILD)
