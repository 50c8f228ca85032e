# METRICS
# The project's own figures for the targets that sign-off doesn't measure.
# Each script writes 'name value' lines to a report in build/metrics/ and
# fails when a target is missed. They read the databases of one stage and
# never rebuild them, so a missing database fails the script.
METRICS_STAGE ?= place
METRICS_DIR := build/metrics
METRICS_THREADS ?= 4
METRICS_TIMED = /usr/bin/time -f "$(1) %e s" -a -o $(METRICS_DIR)/runtime.txt

.PHONY: metrics scan-enable flat-timing flat-netlists ir-bist unit-cells pin-order doc-figures

metrics:
	@mkdir -p $(METRICS_DIR)
	@rm -f $(METRICS_DIR)/$(LEVEL)_$(METRICS_STAGE).rpt
	LEVEL=$(LEVEL) METRICS_DB=$(B)/$(METRICS_STAGE).odb METRICS_ENGINE_DB=build/engine/$(METRICS_STAGE).odb \
	METRICS_SPEF=$(if $(filter final,$(METRICS_STAGE)),$(B)/final.spef,none) \
	METRICS_REPORT=$(METRICS_DIR)/$(LEVEL)_$(METRICS_STAGE).rpt \
	$(call METRICS_TIMED,metrics_$(LEVEL)_$(METRICS_STAGE)) $(OPENROAD) -threads $(METRICS_THREADS) flow/metrics/metrics.tcl \
	  > $(METRICS_DIR)/$(LEVEL)_$(METRICS_STAGE).log 2>&1; status=$$?; \
	cat $(METRICS_DIR)/$(LEVEL)_$(METRICS_STAGE).rpt; grep -E '^(MISS|Error)' $(METRICS_DIR)/$(LEVEL)_$(METRICS_STAGE).log; exit $$status

# FLAT TIMING
# Both levels' netlists in sta, the engine linked four times, one session for
# each mode and corner. FLAT_STAGE=place times the placed databases with
# parasitics estimated from placement and ideal clocks, until the final
# netlists and SPEF exist. Sign-off's own views can be named instead, with
# {CORNER} (SS, FF) or {corner} (slow, fast) in a SPEF path.
FLAT_STAGE ?= final
ifeq ($(FLAT_STAGE),place)
FLAT_TOP_NETLIST ?= $(METRICS_DIR)/top_place.v
FLAT_ENGINE_NETLIST ?= $(METRICS_DIR)/engine_place.v
FLAT_TOP_SPEF ?= $(METRICS_DIR)/top_place.spef
FLAT_ENGINE_SPEF ?= $(METRICS_DIR)/engine_place.spef
FLAT_CLOCKS ?= ideal
FLAT_NETLISTS := flat-netlists
else
FLAT_TOP_NETLIST ?= build/top/final.v
FLAT_ENGINE_NETLIST ?= build/engine/final.v
FLAT_TOP_SPEF ?= build/top/final.spef
FLAT_ENGINE_SPEF ?= build/engine/final.spef
FLAT_CLOCKS ?= propagated
FLAT_NETLISTS :=
endif
FLAT_SESSIONS := $(foreach mode,func bist shift,$(foreach corner,SS FF,flat-timing-$(mode)-$(corner)))

# Every session runs to its end, and the target fails afterwards if any of
# them failed or left no status.
flat-timing: $(FLAT_SESSIONS)
	@for session in $(FLAT_SESSIONS:flat-timing-%=%); do \
	  test "$$(cat $(METRICS_DIR)/flat_$$session.status 2>/dev/null)" = 0 || { echo "flat timing $$session failed"; failed=1; }; \
	done; test -z "$$failed"

flat-timing-%: $(FLAT_NETLISTS)
	@mkdir -p $(METRICS_DIR)
	@rm -f $(METRICS_DIR)/flat_$*.status $(METRICS_DIR)/flat_$*.rpt
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
	FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' FLAT_ENGINE_SPEF='$(FLAT_ENGINE_SPEF)' FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_REPORT=$(METRICS_DIR)/flat_$*.rpt \
	$(call METRICS_TIMED,flat_$*) sta -no_init -exit flow/metrics/flat_timing.tcl \
	  > $(METRICS_DIR)/flat_$*.log 2>&1; echo $$? > $(METRICS_DIR)/flat_$*.status; \
	cat $(METRICS_DIR)/flat_$*.rpt; grep -E '^(MISS|Error)' $(METRICS_DIR)/flat_$*.log; true

# SCAN ENABLE
# Each level's final netlist and extraction in its shift SDC, one session for
# each corner: every scan flop's SE pin (and at the top each engine's
# scan_en) must be timed from scan_en, without a miss.
SCAN_ENABLE_SDC_DIR ?= $(SDC_DIR)
SCAN_ENABLE_SESSIONS := $(foreach level,engine top,$(foreach corner,SS FF,scan-enable-$(level)-$(corner)))

scan-enable: $(SCAN_ENABLE_SESSIONS)
	@for session in $(SCAN_ENABLE_SESSIONS:scan-enable-%=%); do \
	  test "$$(cat $(METRICS_DIR)/scan_enable_$$session.status 2>/dev/null)" = 0 || { echo "scan enable $$session failed"; failed=1; }; \
	done; test -z "$$failed"

scan-enable-%:
	@mkdir -p $(METRICS_DIR)
	@rm -f $(METRICS_DIR)/scan_enable_$*.status $(METRICS_DIR)/scan_enable_$*.rpt
	LEVEL=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC_DIR)/$(TOP_$(word 1,$(subst -, ,$*)))_shift.sdc \
	SCAN_ENABLE_REPORT=$(METRICS_DIR)/scan_enable_$*.rpt \
	$(call METRICS_TIMED,scan_enable_$*) sta -no_init -exit flow/metrics/scan_enable.tcl \
	  > $(METRICS_DIR)/scan_enable_$*.log 2>&1; echo $$? > $(METRICS_DIR)/scan_enable_$*.status; \
	cat $(METRICS_DIR)/scan_enable_$*.rpt; grep -E '^(MISS|Error)' $(METRICS_DIR)/scan_enable_$*.log; true

flat-netlists: flat-netlist-engine flat-netlist-top

flat-netlist-%:
	@mkdir -p $(METRICS_DIR)
	NETLIST_DB=build/$*/place.odb NETLIST=$(METRICS_DIR)/$*_place.v NETLIST_SPEF=$(METRICS_DIR)/$*_place.spef \
	BLOCK_LIBS="$(BLOCK_LIBS_$*)" $(OPENROAD) flow/metrics/write_netlist.tcl > $(METRICS_DIR)/netlist_$*.log 2>&1 \
	  || { tail -5 $(METRICS_DIR)/netlist_$*.log; exit 1; }

# IR DROP BY MODE
# The engine first, whose logic power and drop the top's analysis takes up.
ir-bist:
	@mkdir -p $(METRICS_DIR)
	@rm -f $(METRICS_DIR)/ir_engine_$(METRICS_STAGE).rpt $(METRICS_DIR)/ir_top_$(METRICS_STAGE).rpt
	LEVEL=engine TOP=ldpc_engine IR_DB=build/engine/$(METRICS_STAGE).odb IR_THREADS=$(METRICS_THREADS) \
	IR_REPORT=$(METRICS_DIR)/ir_engine_$(METRICS_STAGE).rpt \
	$(call METRICS_TIMED,ir_engine_$(METRICS_STAGE)) $(OPENROAD) flow/metrics/ir_bist.tcl \
	  > $(METRICS_DIR)/ir_engine_$(METRICS_STAGE).log 2>&1; engine=$$?; \
	LEVEL=top TOP=ldpc_decoder IR_DB=build/top/$(METRICS_STAGE).odb IR_THREADS=$(METRICS_THREADS) \
	IR_ENGINE_REPORT=$(METRICS_DIR)/ir_engine_$(METRICS_STAGE).rpt IR_REPORT=$(METRICS_DIR)/ir_top_$(METRICS_STAGE).rpt \
	$(call METRICS_TIMED,ir_top_$(METRICS_STAGE)) $(OPENROAD) flow/metrics/ir_bist.tcl \
	  > $(METRICS_DIR)/ir_top_$(METRICS_STAGE).log 2>&1; top=$$?; \
	grep -hE '^(MISS|Error)' $(METRICS_DIR)/ir_engine_$(METRICS_STAGE).log $(METRICS_DIR)/ir_top_$(METRICS_STAGE).log; \
	cat $(METRICS_DIR)/ir_engine_$(METRICS_STAGE).rpt $(METRICS_DIR)/ir_top_$(METRICS_STAGE).rpt; \
	test $$engine -eq 0 -a $$top -eq 0

# CELLS BY UNIT
# Generic gates and flops of each unit of the level, from a synthesis that
# keeps the hierarchy.
unit-cells:
	@mkdir -p $(METRICS_DIR)
	UNIT_REPORT=$(METRICS_DIR)/unit_cells_$(LEVEL).txt \
	$(call METRICS_TIMED,unit_cells_$(LEVEL)) yosys -q -l $(METRICS_DIR)/unit_cells_$(LEVEL).log -c flow/metrics/unit_cells.tcl > /dev/null
	sed -n '/design hierarchy/,$$p' $(METRICS_DIR)/unit_cells_$(LEVEL).txt | grep -vE 'ldpc_(sram_128x64|sync|gf_mul_const|clock_gate)'

# PIN ORDER
# Listings for chip integration from both levels' final DEF. The script
# writes a listing only when every PIN entry parses, so a failed run leaves
# the previous listing in place.
PIN_ORDER_ENGINE_DEF ?= build/engine/final.def
PIN_ORDER_TOP_DEF ?= build/top/final.def
PIN_ORDER_DIR ?= doc/pins
PIN_ORDER_RUN ?= clean_signoff

pin-order:
	@mkdir -p $(PIN_ORDER_DIR)
	python3 flow/metrics/pin_order.py engine $(PIN_ORDER_ENGINE_DEF) $(PIN_ORDER_DIR)/ldpc_engine_pins.rst \
	  --top-def $(PIN_ORDER_TOP_DEF) --run '$(PIN_ORDER_RUN)'
	python3 flow/metrics/pin_order.py top $(PIN_ORDER_TOP_DEF) $(PIN_ORDER_DIR)/ldpc_decoder_pins.rst \
	  --run '$(PIN_ORDER_RUN)'

# INTEGRATION FIGURES
# The integration notes' generated tables (doc/generated), from the sign-off
# reports, budgets, IR and scan reports of a build that ran 'make signoff'.
# FIGURES_RUN names the run in each table's header.
FIGURES_BUILD ?= build
FIGURES_DIR ?= doc/generated
FIGURES_RUN ?= $(PIN_ORDER_RUN)
.PHONY: doc-figures
doc-figures:
	@mkdir -p $(FIGURES_DIR)
	python3 flow/handoff/figures.py $(FIGURES_BUILD) '$(FIGURES_RUN)' $(FIGURES_DIR)

# ENGINE CONTEXT
# The engines' port budgets as the routed top times them, one session for
# each mode and corner, and the engine's context SDC for each mode.
CONTEXT_DIR ?= $(METRICS_DIR)
CONTEXT_TOP ?= build/top
.PHONY: engine-context
engine-context:
	@mkdir -p $(CONTEXT_DIR)
	for mode in func bist shift; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner CONTEXT_DB=$(CONTEXT_TOP)/final.odb CONTEXT_SPEF=$(CONTEXT_TOP)/final.spef \
	  BLOCK_LIBS="$(BLOCK_LIBS_top)" CONTEXT_REPORT=$(CONTEXT_DIR)/engine_context_$${mode}_$$corner.txt \
	  $(OPENROAD) flow/metrics/engine_context.tcl > $(CONTEXT_DIR)/engine_context_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(CONTEXT_DIR)/engine_context_$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 flow/metrics/engine_context.py $(CONTEXT_DIR) $(CONTEXT_DIR)
