LEVEL ?= engine
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS_engine := 7
THREADS_top := 8

# DETAILED ROUTE
# Detailed routing gets more threads than the other stages, since it is most
# of each level's run, and the levels are routed one after the other. The
# engine's route peaked at about 36 GB on fourteen threads with the old
# floorplan's overflow.
ROUTE_THREADS_engine := 14
ROUTE_THREADS_top := 14
ROUTE_ROUNDS_engine := 40
ROUTE_ROUNDS_top := 40
SLANG_ARGS ?=

export PLATFORM_DIR SLANG_ARGS
export FLOW_DIR := flow
export SDC_DIR := flow/constraints
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

COMMON_RTL := rtl/common/ldpc_pkg.sv rtl/common/ldpc_sync.sv rtl/common/ldpc_clock_gate.sv
ENGINE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/engine/*.sv))
TOP_RTL := $(ENGINE_RTL) $(sort $(wildcard rtl/top/*.sv))

# LEVELS
TOP_engine := ldpc_engine
TOP_top := ldpc_decoder
RTL_engine := $(ENGINE_RTL)
RTL_top := $(TOP_RTL)
BLACKBOXES_engine := fakeregfile_128x64
BLACKBOXES_top := fakeregfile_128x64 ldpc_engine
TOP_LAYER_engine := M5
TOP_LAYER_top := M7
SCAN_CHAINS_engine := 7
SCAN_CHAINS_top := 28
BLOCK_VIEWS_engine :=
BLOCK_VIEWS_top := build/engine/ldpc_engine.lef
BLOCK_LIBS_engine :=
BLOCK_LIBS_top := build/engine/ldpc_engine_SS.lib
EARLY_INPUT_engine := place.odb
EARLY_INPUT_top := synth.v

B := build/$(LEVEL)
export OUT_DIR := $(B)
export TOP := $(TOP_$(LEVEL))
export RTL_FILES := $(RTL_$(LEVEL))
export BLACKBOXES := $(BLACKBOXES_$(LEVEL))
export TOP_LAYER := $(TOP_LAYER_$(LEVEL))
export SCAN_CHAINS := $(SCAN_CHAINS_$(LEVEL))
export THREADS := $(THREADS_$(LEVEL))
ROUTE_THREADS := $(ROUTE_THREADS_$(LEVEL))
export ROUTE_ROUNDS := $(ROUTE_ROUNDS_$(LEVEL))
export BLOCK_LIBS := $(BLOCK_LIBS_$(LEVEL))
MODES := func shift bist
SDC := $(foreach mode,$(MODES),$(SDC_DIR)/$(TOP)_$(mode).sdc)

OPENROAD := openroad -no_init -exit
TIMED = /usr/bin/time -f "$(1) %e s" -a -o $(abspath $(B))/runtime.txt

.PHONY: rc-fit synth floorplan pdn place resize cts grt route eco trim final abstract views handoff route-check early ci ci-verify ci-verify-engine ci-verify-top ci-layout ci-place check-constraints check-floorplan clean FORCE
synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
pdn: $(B)/pdn.odb
place: $(B)/place.odb

# STAMPS
# Each stage leaves its checkpoint in build/LEVEL/ beside a stamp, which is
# rewritten only when the hash of the stage's inputs and settings moves, so
# a stage reruns when its inputs' content changes and not on a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(B)/synth.stamp: $(RTL_FILES) flow/synth.tcl flow/abc_delay.script FORCE
	$(call stamp,$(TOP) $(BLACKBOXES) $(SLANG_ARGS))
$(B)/floorplan.stamp: $(B)/synth.v $(BLOCK_VIEWS_$(LEVEL)) flow/floorplan_$(LEVEL).tcl flow/platform.tcl flow/scan.tcl FORCE
	$(call stamp,$(LEVEL))
$(B)/pdn.stamp: $(B)/floorplan.odb flow/pdn_$(LEVEL).tcl FORCE
	$(call stamp,$(LEVEL))
$(B)/place.stamp: $(B)/pdn.odb $(SDC) $(BLOCK_LIBS) flow/place.tcl flow/report_place.tcl flow/scan.tcl flow/platform.tcl flow/rc.tcl FORCE
	$(call stamp,$(LEVEL) $(THREADS) $(SCAN_CHAINS))
$(B)/resize.stamp: $(B)/place.odb flow/resize.tcl flow/platform.tcl flow/rc.tcl flow/report_place.tcl FORCE
	$(call stamp,$(LEVEL) $(THREADS))
$(B)/cts.stamp: $(B)/resize.odb flow/cts.tcl flow/cts_ring.tcl flow/scan.tcl flow/platform.tcl flow/rc.tcl flow/report_place.tcl FORCE
	$(call stamp,$(LEVEL) $(THREADS))
$(B)/grt.stamp: $(B)/cts.odb flow/grt.tcl flow/platform.tcl flow/rc.tcl FORCE
	$(call stamp,$(LEVEL) $(THREADS))
$(B)/route.stamp: $(B)/grt.odb flow/route.tcl flow/platform.tcl FORCE
	$(call stamp,$(LEVEL) $(ROUTE_THREADS) $(ROUTE_ROUNDS))
$(B)/eco.stamp: $(B)/route.odb flow/eco.tcl flow/swaps.tcl flow/extract.tcl flow/platform.tcl flow/rc.tcl $(SDC) $(BLOCK_LIBS) FORCE
	$(call stamp,$(LEVEL) $(ROUTE_THREADS))
$(B)/trim.stamp: $(B)/eco.odb flow/trim.tcl flow/swaps.tcl flow/slew.tcl flow/extract.tcl flow/platform.tcl flow/rc.tcl $(SDC) $(BLOCK_LIBS) FORCE
	$(call stamp,$(LEVEL) $(THREADS))
$(B)/final.stamp: $(B)/trim.odb flow/final.tcl flow/platform.tcl flow/rc.tcl $(BLOCK_GDS_$(LEVEL)) FORCE
	$(call stamp,$(LEVEL) $(THREADS))

# STAGES
$(B)/synth.v: $(B)/synth.stamp
	$(call TIMED,synth) yosys -q -l $(B)/synth.log -c flow/synth.tcl > /dev/null

$(B)/floorplan.odb: $(B)/floorplan.stamp
	$(call TIMED,floorplan) $(OPENROAD) flow/floorplan_$(LEVEL).tcl > $(B)/floorplan.log 2>&1 || { tail -20 $(B)/floorplan.log; exit 1; }

$(B)/pdn.odb: $(B)/pdn.stamp
	$(call TIMED,pdn) $(OPENROAD) flow/pdn_$(LEVEL).tcl > $(B)/pdn.log 2>&1 || { tail -20 $(B)/pdn.log; exit 1; }

$(B)/place.odb: $(B)/place.stamp
	$(call TIMED,place) $(OPENROAD) flow/place.tcl > $(B)/place.log 2>&1 || { tail -20 $(B)/place.log; exit 1; }
	for mode in func bist; do \
	  MODE=$$mode $(call TIMED,report_$$mode) $(OPENROAD) flow/report_place.tcl > $(B)/report_$$mode.log 2>&1 || { tail -20 $(B)/report_$$mode.log; exit 1; }; \
	done
	cat $(B)/place_func.rpt $(B)/place_bist.rpt

# PLACEMENT REPAIR, CLOCK TREE AND ROUTING
# Each stage reads the previous checkpoint and reports slack at its end.
resize: $(B)/resize.odb
cts: $(B)/cts.odb
grt: $(B)/grt.odb
route: $(B)/route.odb
eco: $(B)/eco.odb
trim: $(B)/trim.odb
final: $(B)/final.gds

$(B)/resize.odb: $(B)/resize.stamp
	$(call TIMED,resize) $(OPENROAD) flow/resize.tcl > $(B)/resize.log 2>&1 || { tail -20 $(B)/resize.log; exit 1; }
	for mode in func bist; do \
	  STAGE=resize MODE=$$mode $(OPENROAD) flow/report_place.tcl > $(B)/report_resize_$$mode.log 2>&1 || { tail -20 $(B)/report_resize_$$mode.log; exit 1; }; \
	done
	cat $(B)/resize_func.rpt $(B)/resize_bist.rpt

$(B)/cts.odb: $(B)/cts.stamp
	$(call TIMED,cts) $(OPENROAD) flow/cts.tcl > $(B)/cts.log 2>&1 || { tail -20 $(B)/cts.log; exit 1; }
	for mode in func bist; do \
	  STAGE=cts MODE=$$mode $(OPENROAD) flow/report_place.tcl > $(B)/report_cts_$$mode.log 2>&1 || { tail -20 $(B)/report_cts_$$mode.log; exit 1; }; \
	done
	cat $(B)/cts_func.rpt $(B)/cts_bist.rpt

$(B)/grt.odb: $(B)/grt.stamp
	$(call TIMED,grt) $(OPENROAD) flow/grt.tcl > $(B)/grt.log 2>&1 || { tail -20 $(B)/grt.log; exit 1; }

$(B)/route.odb: $(B)/route.stamp
	$(call TIMED,route) env THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/route.tcl > $(B)/route.log 2>&1 || { tail -20 $(B)/route.log; exit 1; }

# The ECO stage repairs slew, hold and setup on the extracted routed
# database and reroutes what it changed, with the routed cells locked; the
# final stage reads its database. Its detailed route gets the route stage's
# threads.
$(B)/eco.odb: $(B)/eco.stamp
	$(call TIMED,eco) env THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco.tcl > $(B)/eco.log 2>&1 || { tail -20 $(B)/eco.log; exit 1; }

# The trim stage repeats the ECO's setup and hold swaps on the ECO's
# routed database, extracted afresh, since the ECO's reroute moves the
# slack that its swaps were judged on. It moves no wire.
$(B)/trim.odb: $(B)/trim.stamp
	$(call TIMED,trim) $(OPENROAD) flow/trim.tcl > $(B)/trim.log 2>&1 || { tail -20 $(B)/trim.log; exit 1; }

$(B)/final.odb: $(B)/final.stamp
	$(call TIMED,final) $(OPENROAD) flow/final.tcl > $(B)/final.log 2>&1 || { tail -20 $(B)/final.log; exit 1; }

# GDS
# KLayout streams the routed DEF with the cells' layouts and the block
# layouts of the level. The memories have no layout, so their cells stay
# empty, which GDS_ALLOW_EMPTY lets through.
KLAYOUT_SCRIPTS := /opt/orfs/flow/util
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BLOCK_GDS_engine :=
BLOCK_GDS_top := build/engine/final.gds

$(B)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(KLAYOUT_SCRIPTS)/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(BLOCK_VIEWS_$(LEVEL)) \
	  --reference-dir $(B) --map-files $(wildcard $(PLATFORM_DIR)/*map)

# The router's ext-0 stubs are split into paths of their own first, since
# KLayout's DEF reader joins them into the wire before and drops a few nm of
# metal that the database has.
$(B)/final.gds: $(B)/final.odb $(B)/klayout.lyt $(BLOCK_GDS_$(LEVEL)) flow/def_stubs.py
	python3 flow/def_stubs.py $(B)/final.def $(B)/final_stream.def
	cd $(B) && GDS_ALLOW_EMPTY='fakeregfile.*' $(call TIMED,gds) klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=final_stream.def -rd in_files="$(CELL_GDS) $(abspath $(BLOCK_GDS_$(LEVEL)))" \
	  -rd seal_file="" -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(KLAYOUT_SCRIPTS)/def2stream.py > gds.log 2>&1 || { tail -20 gds.log; exit 1; }

# ENGINE VIEWS
# The top reads the engine's abstract, which the engine's own level builds.
abstract: $(B)/$(TOP).lef

VIEW_STAGE ?= final
export VIEW_STAGE

$(B)/$(TOP).lef: $(B)/$(VIEW_STAGE).odb flow/abstract.tcl
	$(OPENROAD) flow/abstract.tcl > $(B)/abstract.log 2>&1 || { tail -20 $(B)/abstract.log; exit 1; }

# A timing view for each corner, each written in a session of its own, since
# with several corners loaded the fast view takes the slow delays.
CORNERS := SS TT FF
views: $(B)/$(TOP).lef $(foreach corner,$(CORNERS),$(B)/$(TOP)_$(corner).lib)

$(B)/$(TOP)_%.lib: $(B)/$(VIEW_STAGE).odb flow/timing_model.tcl $(SDC_DIR)/$(TOP)_func.sdc
	CORNER=$* $(OPENROAD) flow/timing_model.tcl > $(B)/timing_model_$*.log 2>&1 || { tail -20 $(B)/timing_model_$*.log; exit 1; }

ifeq ($(LEVEL),top)
build/engine/ldpc_engine.lef build/engine/ldpc_engine_SS.lib: FORCE
	$(MAKE) LEVEL=engine views
endif

# HAND-OFF
# Chip integration's views of both levels, one folder for each design, with
# a manifest written last. The target reads the final files of each level
# and never makes them, so a missing one stops it before anything is
# written. Every run writes the folder afresh.
HANDOFF_ENGINE ?= build/engine
HANDOFF_TOP ?= build/top
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_FINAL := final.odb final.gds final.v final_pg.v final.spef
HANDOFF_INPUTS := $(foreach dir,$(HANDOFF_ENGINE) $(HANDOFF_TOP),$(addprefix $(dir)/,$(HANDOFF_FINAL))) $(HANDOFF_ENGINE)/ldpc_engine.lef
HANDOFF_TIMED = /usr/bin/time -f "$(1) %e s" -a -o $(HANDOFF_WORK)/runtime.txt

# Views of one level: its final folder, its design and its blocks' slow
# Liberty. The extraction rules of the kit have no corners, so each corner's
# SPEF is the same file.
define handoff_level
	mkdir -p $(HANDOFF_DIR)/$(2) $(HANDOFF_WORK)/$(2)
	cp $(1)/final.gds $(HANDOFF_DIR)/$(2)/$(2).gds
	cp $(1)/final.v $(HANDOFF_DIR)/$(2)/$(2).v
	cp $(1)/final_pg.v $(HANDOFF_DIR)/$(2)/$(2)_pg.v
	for corner in $(CORNERS); do \
	  cp $(1)/final.spef $(HANDOFF_DIR)/$(2)/$(2)_$$corner.spef; \
	done
	for corner in $(CORNERS); do \
	  log=$(HANDOFF_WORK)/$(2)/timing_model_$$corner.log; \
	  env OUT_DIR=$(1) VIEW_DIR=$(HANDOFF_WORK)/$(2) VIEW_STAGE=final TOP=$(2) CORNER=$$corner BLOCK_LIBS="$(3)" THREADS=$(HANDOFF_THREADS) \
	    $(call HANDOFF_TIMED,$(2)_lib_$$corner) $(OPENROAD) flow/timing_model.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  cp $(HANDOFF_WORK)/$(2)/$(2)_$$corner.lib $(HANDOFF_DIR)/$(2)/; \
	done
	for mode in $(MODES); do \
	  log=$(HANDOFF_WORK)/$(2)/sdc_$$mode.log; \
	  env HANDOFF_INPUT=$(1) HANDOFF_SDC=$(HANDOFF_DIR)/$(2)/$(2)_$$mode.sdc TOP=$(2) MODE=$$mode BLOCK_LIBS="$(3)" THREADS=$(HANDOFF_THREADS) \
	    $(call HANDOFF_TIMED,$(2)_sdc_$$mode) $(OPENROAD) flow/handoff/resolve_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
endef

handoff:
	@missing=""; \
	for file in $(HANDOFF_INPUTS); do test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "handoff: missing$$missing"; \
	  echo "handoff: build them with 'make LEVEL=engine final views' and 'make LEVEL=top final'"; \
	  exit 1; \
	fi
	rm -rf $(HANDOFF_DIR)/ldpc_engine $(HANDOFF_DIR)/ldpc_decoder $(HANDOFF_DIR)/README.txt $(HANDOFF_DIR)/MANIFEST.tsv $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp flow/handoff/README.txt $(HANDOFF_DIR)/README.txt
	$(call handoff_level,$(HANDOFF_ENGINE),ldpc_engine,)
	cp $(HANDOFF_ENGINE)/ldpc_engine.lef $(HANDOFF_DIR)/ldpc_engine/
	$(call handoff_level,$(HANDOFF_TOP),ldpc_decoder,$(HANDOFF_DIR)/ldpc_engine/ldpc_engine_SS.lib)
	env HANDOFF_INPUT=$(HANDOFF_TOP) HANDOFF_LEF=$(HANDOFF_DIR)/ldpc_decoder/ldpc_decoder.lef \
	  $(OPENROAD) flow/handoff/top_abstract.tcl > $(HANDOFF_WORK)/ldpc_decoder/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/ldpc_decoder/abstract.log; exit 1; }
	$(MAKE) engine-context CONTEXT_DIR=$(HANDOFF_WORK)/context CONTEXT_TOP=$(HANDOFF_TOP)
	cp $(HANDOFF_WORK)/context/ldpc_engine_context_*.sdc $(HANDOFF_WORK)/context/engine_budgets.csv $(HANDOFF_DIR)/ldpc_engine/
	python3 flow/handoff/manifest.py $(HANDOFF_DIR)

# ROUTING CHECK
# A global route of the placed engine, with its congestion report and map.
# The map needs a GUI session, which xvfb-run (Debian's xvfb) provides.
route-check: $(B)/place.odb
	$(call TIMED,route_check) xvfb-run -a openroad -no_init -gui flow/route_check.tcl > $(B)/route_check.log 2>&1 || { tail -20 $(B)/route_check.log; exit 1; }

# WIRE RC FIT
# flow/rc.tcl is generated: per-layer wire RC fitted to sign-off's
# extraction of the routed engine. It is regenerated by hand after a
# sign-off run, not on every build, since every stage reads it.
rc-fit: build/engine/route.odb build/signoff/ldpc_engine/parasitics/SS.spef
	ROUTED_DB=build/engine/route.odb WIRE_TABLE=build/engine/rc_wires.tsv $(OPENROAD) flow/metrics/rc_fit.tcl > build/engine/rc_fit.log 2>&1 || { tail -20 build/engine/rc_fit.log; exit 1; }
	python3 flow/metrics/rc_fit.py build/engine/rc_wires.tsv build/signoff/ldpc_engine/parasitics/SS.spef $(PLATFORM_DIR)/setRC.tcl flow/rc.tcl

# CHECKS
CHECK_STAGE ?= place
check-floorplan: $(B)/$(CHECK_STAGE).odb
	openroad -python -exit flow/check_floorplan.py $(B)/$(CHECK_STAGE).odb $(LEVEL)

# The engine through global placement, held to its constraints and layout.
ci-place:
	$(MAKE) LEVEL=engine resize
	$(MAKE) LEVEL=engine check-constraints
	$(MAKE) LEVEL=engine check-floorplan CHECK_STAGE=resize

check-constraints: $(B)/place.odb
	for mode in $(MODES); do \
	  log=$(B)/check_constraints_$$mode.log; \
	  MODE=$$mode $(OPENROAD) flow/check_constraints.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	  if sed -n '/^SDC BEGIN/,/^SDC END/p' $$log | grep -E 'WARNING|ERROR'; then echo "$$mode: the SDC warns"; exit 1; fi; \
	  tail -1 $$log; \
	done

# Sign-off's early checks of constraints and taps, on the placed engine and
# on the top's netlist.
early: $(B)/$(EARLY_INPUT_$(LEVEL))
	signoff run signoff/$(TOP).toml --early $(B)/$(EARLY_INPUT_$(LEVEL))

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each
# (the engine first, since the top's levels check reads its verdict), and
# the project's own checks of what the command does not measure, run side
# by side as memory allows (flow/signoff.sh). SIGNOFF_ARGS goes to both
# sign-off runs: --release by default; 'make signoff SIGNOFF_ARGS=' lets
# open items read OPEN. The summary is build/signoff_make/steps.txt.
SIGNOFF_ARGS ?= --release
SIGNOFF_JOBS ?= 8
.PHONY: signoff
signoff:
	MAKE="$(MAKE)" SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) flow/signoff.sh

# CONTINUOUS INTEGRATION
# Verification and layout run side by side: the sign-off command on the
# sources of each level (the top's, with its mutants, is the longest), and
# the engine through global placement with the constraint, floorplan and
# early checks of both levels.
ci:
	$(MAKE) -j3 ci-verify-engine ci-verify-top ci-layout

ci-verify: ci-verify-engine ci-verify-top

ci-verify-engine:
	python3 model/test_model.py
	$(MAKE) four-state
	$(MAKE) scan-in-proof-selftest
	signoff run signoff/ldpc_engine.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/engine

ci-verify-top:
	signoff run signoff/ldpc_decoder.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/top

ci-layout: ci-place
	$(MAKE) LEVEL=engine early
	$(MAKE) LEVEL=top synth
	$(MAKE) LEVEL=top early
	! openroad -python -exit flow/check_floorplan.py build/engine/place.odb engine --perturb macro > build/engine/check_floorplan_perturbed.log 2>&1
	grep -q "FAIL     floorplan-engine-macros" build/engine/check_floorplan_perturbed.log

# Only the flow's own files: build/ is shared scratch space.
clean:
	cd $(B) && rm -f *.stamp synth.v synth.log synth_*.txt abc.constr *.odb *.def *.log *.rpt *.png runtime.txt $(TOP).lef

FORCE:

include tests/tests.mk
include flow/metrics/metrics.mk
