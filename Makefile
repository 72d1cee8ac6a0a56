# Levice-IDU build

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := synth

export DESIGN_NAME := idu
export PROJECT_ROOT := $(CURDIR)

# Revision: base, final from eco/final.patch on a copy of the RTL, eco1, a
# metal-only change of the final revision's layout with eco/eco1.patch on its RTL, or
# fast, the eco1 RTL with the timing changes of eco/fast.patch laid out at 869 ps, or
# compact, the eco1 RTL laid out again in a smaller outline.
# Without a revision, make signoff signs off all five.
SIGNOFF_BOTH := $(if $(filter undefined,$(origin REVISION)),1)
REVISION ?= base
ifneq ($(filter final eco1 fast compact,$(REVISION)),)
BUILD := build/revision-$(REVISION)
RTL_DIR := $(BUILD)/rtl
else
BUILD := build
RTL_DIR := rtl
endif

include tools/tools.mk
export SYNTH_THREADS

# Functional clock period in ps, read by the functional SDC
export IDU_PERIOD_PS := $(if $(filter fast,$(REVISION)),869,952)

# Scan chains stitched by location at placement, or again by clock leaf once the
# tree is built (fast and compact parts)
export IDU_SCAN_ORDER := $(if $(filter fast compact,$(REVISION)),clock,place)

# Flow timing with scan_en free, or split into the functional mode with scan_en held
# low and a shift hold pass of its own (fast and compact parts)
export IDU_FLOW_MODES := $(if $(filter fast compact,$(REVISION)),split,free)

# Hold repair on the extracted routes pads every end short of its margin and keeps
# more in hand, or pads only the ends that miss (fast and compact parts)
export IDU_HOLD_PADDING := $(if $(filter fast compact,$(REVISION)),missed,kept)

# The repair after the tree may place the cells again where that shortens the wires,
# or not (fast and compact parts), which keeps the spares and port registers where
# placement put them
export IDU_PLACE_AGAIN := $(if $(filter fast compact,$(REVISION)),no,yes)

# Layout settings of the compact part, read after flow/settings.tcl by its revision alone
export IDU_LAYOUT_SETTINGS := $(if $(filter compact,$(REVISION)),$(CURDIR)/flow/compact.tcl)

# ASAP7 views, LVT first so that flops and clock gates are LVT. The SLVT set has
# no sequential library, so SLVT is used for logic and buffers alone. The macro's
# only Liberty is typical and goes last in every corner.
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
export MACRO_LIB := $(LIB_DIR)/fakeram_32x46.lib
export MACRO_LEF := $(LEF_DIR)/fakeram_32x46.lef
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
corner_libs = \
  $(LIB_DIR)/asap7sc7p5t_AO_LVT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_LVT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_SLVT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_SLVT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_$(1)_nldm_211120.lib.gz \
  $(MACRO_LIB)
export SLOW_LIB_FILES := $(strip $(call corner_libs,SS))
export FAST_LIB_FILES := $(strip $(call corner_libs,FF))
export TYPICAL_LIB_FILES := $(strip $(call corner_libs,TT))

# Cells barred from synthesis and repair: the fractional drives (x1p, xp), which
# crowd their pins, flops that have no scan twin (DFFHQx4, falling-edge, set and
# reset), latches, the scan flops that the scan step swaps in itself, and FAx1,
# the only full adder, whose slow outputs set the worst paths and which repair
# cannot upsize
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* FAx1*

# Sources and constraints
RTL_FILES := $(patsubst rtl/%,$(RTL_DIR)/%,rtl/idu_pkg.sv $(filter-out rtl/idu_pkg.sv,$(sort $(wildcard rtl/*.sv))))
export FLOW_SDC := $(CURDIR)/constraints/idu_flow.sdc
export FUNC_SDC := $(CURDIR)/constraints/idu_func.sdc
export SHIFT_SDC := $(CURDIR)/constraints/idu_shift.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl
LEF_FILES := $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) $(PLATFORM_DIR)/setRC.tcl
SYNTH_KIT := $(SLOW_LIB_FILES) $(LEF_FILES)
LAYOUT_KIT := $(sort $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES)) $(LEF_FILES)
SETTINGS := $(PLATFORM_DIR) $(DONT_USE_CELLS) $(IDU_PERIOD_PS) $(IDU_SCAN_ORDER) $(IDU_FLOW_MODES) $(IDU_HOLD_PADDING) $(IDU_PLACE_AGAIN)
ifeq ($(REVISION),compact)
SETTINGS += $(IDU_LAYOUT_SETTINGS)
endif

# Run a stage when the hash of its inputs, command and settings differs from its
# stamp: $(1) stage, $(2) input files, $(3) command, $(4) files it must write,
# $(5) the tool's version. File dates are never compared, and FORCE=1 runs the
# stage regardless.
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@sums=$$(sha256sum $(2)); \
	hash=$$(printf '%s\n' "$$sums" '$(3)' '$(5)' '$(SETTINGS)' | sha256sum | cut -c1-64); \
	stamp=$(BUILD)/$(1)/inputs.sha256; \
	if [ -z "$(FORCE)" ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] && ls $(4) > /dev/null 2>&1; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): running, log in $(BUILD)/$(1)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! ( $(3) ) 2>&1 | tee $(BUILD)/$(1)/$(1).log | { grep --line-buffered -E '^$(1):|ERROR' || true; }; then \
	    echo "$(1): failed"; \
	    exit 1; \
	  fi; \
	  for file in $(4); do \
	    if [ ! -s $$file ]; then echo "$(1): $$file was not written"; exit 1; fi; \
	  done; \
	  echo $$hash > $$stamp; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Synthesis
SYNTH_OUTPUTS := $(BUILD)/synth/idu.v $(BUILD)/synth/reports/summary.txt $(BUILD)/synth/reports/units.txt
.PHONY: synth final-rtl
synth: $(if $(filter final eco1 fast compact,$(REVISION)),final-rtl)
	$(call run_stage,synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(SYNTH_KIT),export SYNTH_OUT=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/idu_flow.sdc; $(SYNTH),$(SYNTH_OUTPUTS),$(SYNTH_VERSION))
	@cat $(BUILD)/synth/reports/summary.txt $(BUILD)/synth/reports/units.txt

# Layout stages, each reading the database of the one before
STAGES := floorplan macros pdn pins place cts grt route recover eco final
PREVIOUS_floorplan := synth
PREVIOUS_macros := floorplan
PREVIOUS_pins := pdn
PREVIOUS_pdn := macros
PREVIOUS_place := pins
PREVIOUS_cts := place
PREVIOUS_route := grt
PREVIOUS_recover := route
PREVIOUS_final := route

# Eco1 is a metal-only change of the final revision's routed layout (the start): its
# flow builds the start, runs the change on it and writes the views from the result
ECO_START := build/revision-final/final
ifeq ($(REVISION),eco1)
PREVIOUS_eco := start-layout
PREVIOUS_final := eco
STAGE_IN_eco := $(CURDIR)/$(ECO_START)
INPUT_eco := $(ECO_START)/idu.odb $(ECO_START)/idu.def eco/eco1.changes eco/eco1.start scripts/base_layers.py
ENV_eco := ECO_CHANGES=$(CURDIR)/eco/eco1.changes ECO_START_HASH=$(CURDIR)/eco/eco1.start
endif

# The fast part gives spare setup slack back to power on the routed layout
ifeq ($(REVISION),fast)
PREVIOUS_final := recover
endif

# The final stage runs the abstract's pin openings from scripts/
INPUT_final = $(BUILD)/$(PREVIOUS_final)/idu.odb scripts/abstract_pins.py scripts/handoff_checks.py scripts/layout_files.py

# Route globally after the clock tree, or after placement with GRT_FROM=place
GRT_FROM ?= cts
PREVIOUS_grt := $(GRT_FROM)
INPUT_floorplan := $(BUILD)/synth/idu.v
STAGE_SCRIPTS := $(addprefix flow/,$(addsuffix .tcl,$(STAGES)))
# Files that the stage scripts source or run, hashed with every stage
FLOW_SHARED = $(addprefix flow/,common.tcl settings.tcl route_settings.tcl clock_report.tcl picture.tcl \
  port_registers.tcl spares.tcl scan_order.tcl timing_model.tcl gds_merge.py unit_map.py congestion_map.py) \
  $(LAYOUT_HOOKS) $(if $(IDU_LAYOUT_SETTINGS),flow/compact.tcl)

define layout_stage
.PHONY: $(1)
$(1): $(PREVIOUS_$(1))
	@if [ ! -f flow/$(1).tcl ]; then echo "$(1): missing flow/$(1).tcl"; exit 1; fi
	$$(call run_stage,$(1),flow/$(1).tcl $$(FLOW_SHARED) $(SDC_FILES) $(LAYOUT_KIT) $(or $(INPUT_$(1)),$(BUILD)/$(PREVIOUS_$(1))/idu.odb),env STAGE=$(1) STAGE_IN=$(or $(STAGE_IN_$(1)),$(CURDIR)/$(BUILD)/$(PREVIOUS_$(1))) STAGE_OUT=$(CURDIR)/$(BUILD)/$(1) SYNTH_NETLIST=$(CURDIR)/$(BUILD)/synth/idu.v NUM_CORES=$(NUM_CORES) $(ENV_$(1)) $(PNR) flow/$(1).tcl,$(BUILD)/$(1)/idu.odb $(BUILD)/$(1)/idu.def,$(PNR_VERSION))
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

.PHONY: clean
clean:
	rm -rf $(BUILD)/synth $(addprefix $(BUILD)/,$(STAGES)) $(addprefix $(BUILD)/,$(CHECK_FOLDERS))

# Reports of the last stage that has a database: constraints, slack at both corners,
# placement, supply pins, routes and the netlist
LAST_STAGE := $(lastword $(foreach stage,$(STAGES),$(if $(wildcard $(BUILD)/$(stage)/idu.odb),$(stage))))
REPORT_FILES := $(addprefix $(BUILD)/reports/reports/,stage.rpt slack.rpt placement.rpt supply.rpt routing.rpt) $(BUILD)/reports/idu.v

.PHONY: reports
reports:
	@if [ -z "$(LAST_STAGE)" ]; then echo "reports: no layout stage has a database yet"; exit 1; fi
	$(call run_stage,reports,flow/reports.tcl $(FLOW_SHARED) $(SDC_FILES) $(LAYOUT_KIT) $(BUILD)/$(LAST_STAGE)/idu.odb,env STAGE=reports STAGE_IN=$(CURDIR)/$(BUILD)/$(LAST_STAGE) STAGE_OUT=$(CURDIR)/$(BUILD)/reports NUM_CORES=$(NUM_CORES) $(PNR) flow/reports.tcl,$(REPORT_FILES),$(PNR_VERSION))

# Netlist that the checks below take unless NETLIST is given: the final or routed one,
# else the one that make reports writes from the last placed database, else the
# synthesized one
ifneq ($(NETLIST),)
CHECK_NETLIST := $(NETLIST)
else ifneq ($(wildcard $(BUILD)/final/idu.v),)
CHECK_NETLIST := $(BUILD)/final/idu.v
else ifneq ($(wildcard $(BUILD)/route/idu.v),)
CHECK_NETLIST := $(BUILD)/route/idu.v
else ifneq ($(LAST_STAGE),)
CHECK_NETLIST := $(BUILD)/reports/idu.v
LAYOUT_NETLIST := reports
else
CHECK_NETLIST := $(BUILD)/synth/idu.v
endif
DESIGN_FILE := $(if $(filter base,$(REVISION)),design.json,designs/idu-$(REVISION).json)
CHECK_FOLDERS := reports equivalence four-state scan-shift

# Equivalence of that netlist with the RTL
.PHONY: equivalence
# Eco1's proof finds its relation at 6 threads and runs out of its budget at 4, so it
# never gets fewer than 6
EQUIVALENCE_CORES = $(if $(filter eco1,$(REVISION)),$(shell echo $$(( $(NUM_CORES) > 6 ? $(NUM_CORES) : 6 ))),$(NUM_CORES))
equivalence: $(LAYOUT_NETLIST)
	@DESIGN_FILE=$(DESIGN_FILE) RTL_FILES="$(RTL_FILES)" SYNTH_STAGES=$(BUILD)/synth/stages \
	  EQUIV_THREADS=$(EQUIVALENCE_CORES) $(EQUIVALENCE) $(CHECK_NETLIST) $(BUILD)/equivalence

# Four-state simulation of the RTL, or of a netlist when NETLIST is given
.PHONY: four-state
four-state:
	@scripts/four_state.sh $(if $(NETLIST),--netlist $(NETLIST)) --rtl "$(RTL_FILES)" --out $(BUILD)/four-state

# Scan shift through every chain of a netlist with chains
.PHONY: scan-shift
scan-shift: $(LAYOUT_NETLIST)
	@scripts/scan_shift.sh --netlist $(CHECK_NETLIST) --out $(BUILD)/scan-shift

# Floorplan and scan targets of the placed design. Eco1 has no placement of its own:
# its cells stand where the final revision placed them.
PLACED_DEF := $(if $(filter eco1,$(REVISION)),build/revision-final/place/idu.def,$(BUILD)/place/idu.def)
.PHONY: check-floorplan
check-floorplan:
	@python3 scripts/check_floorplan.py --revision $(REVISION) --routed $(BUILD)/final/idu.def $(PLACED_DEF)

# The floorplan check failing on a copy of the compact placement without the rows above
# the die's middle, which leaves half the rows that its settings set and its cells far
# over their utilization window
FLOORPLAN_FAILS_OUT := build/floorplan-fails
.PHONY: check-floorplan-fails
check-floorplan-fails:
	@mkdir -p $(FLOORPLAN_FAILS_OUT)
	@awk '$$1 == "DIEAREA" { middle = ($$4 + $$8) / 2 } $$1 == "ROW" && $$5 >= middle { next } { print }' \
	  build/revision-compact/place/idu.def > $(FLOORPLAN_FAILS_OUT)/half_rows.def
	@status=0; \
	python3 scripts/check_floorplan.py --revision compact --settings flow/settings.tcl --settings flow/compact.tcl \
	  --routed $(FLOORPLAN_FAILS_OUT)/half_rows.def $(FLOORPLAN_FAILS_OUT)/half_rows.def \
	  > $(FLOORPLAN_FAILS_OUT)/check.log 2>&1 || status=$$?; \
	grep -E '^floorplan: (FAIL +(outline|utilization)|(PASS|OPEN|FAIL) \()' $(FLOORPLAN_FAILS_OUT)/check.log || true; \
	if [ $$status -eq 1 ] && grep -q '^floorplan: FAIL     outline ' $(FLOORPLAN_FAILS_OUT)/check.log \
	  && grep -q '^floorplan: FAIL     utilization .* for the compact revision)' $(FLOORPLAN_FAILS_OUT)/check.log; then \
	  echo "check-floorplan-fails: the check failed on the outline and the utilization window, as it must"; \
	else \
	  echo "check-floorplan-fails: FAILED, the check did not fail on both, log in $(FLOORPLAN_FAILS_OUT)/check.log"; exit 1; \
	fi

# ECO 1's own targets: base layers unchanged, spare cells used, nets and layers changed
.PHONY: eco-targets
eco-targets:
	@python3 scripts/eco_report.py $(ECO_START)/idu.def build/revision-eco1/final/idu.def --expect eco/eco1.start

# Flow reports against signoff/pending
.PHONY: check-reports
check-reports: reports
	@python3 scripts/check_flow_reports.py --revision $(REVISION) --build $(BUILD)

# SLVT share of the cells
# SLVT share of the cells, and for the fast revision their count, at most the
# release 1.2 layout's
SLVT_MAX_CELLS := $(if $(filter fast,$(REVISION)),7983)
.PHONY: slvt-share
slvt-share:
	@python3 scripts/slvt_share.py $(CHECK_NETLIST) $(if $(SLVT_MAX_CELLS),--max-cells $(SLVT_MAX_CELLS))

# Final revision's RTL: the base RTL with eco/final.patch applied to a copy, for eco1
# eco/eco1.patch after it (also for compact), and for fast eco/fast.patch after both
REVISION_PATCHES := eco/final.patch $(if $(filter eco1 fast compact,$(REVISION)),eco/eco1.patch) \
  $(if $(filter fast,$(REVISION)),eco/fast.patch)
# The copy is made apart and takes the place of the old one only where they differ, so
# that a check reading an unchanged copy beside a later step of the same revision (CI
# runs them side by side) never finds it missing.
final-rtl:
	@mkdir -p $(BUILD)
	@work=$$(mktemp -d $(BUILD)/rtl-copy.XXXXXX) && cp -r rtl $$work/rtl && \
	for patch in $(REVISION_PATCHES); do patch -s -p1 -d $$work < $$patch || { rm -rf $$work; exit 1; }; done; \
	if diff -rq $$work/rtl $(BUILD)/rtl > /dev/null 2>&1; then \
	  echo "final-rtl: $(BUILD)/rtl already holds the RTL with $(REVISION_PATCHES) applied"; \
	else \
	  rm -rf $(BUILD)/rtl && mv -T $$work/rtl $(BUILD)/rtl && \
	  echo "final-rtl: $(REVISION_PATCHES) applied to a copy in $(BUILD)/rtl"; \
	fi; \
	status=$$?; rm -rf $$work; exit $$status

# Equivalence of the fast RTL with the eco1 RTL, register for register. FAST_PATCH
# names another patch of timing changes in place of eco/fast.patch.
FAST_PATCH ?= eco/fast.patch
FAST_EQUIV_OUT ?= build/fast-rtl-equiv
# Seconds for the whole proof: its failing case took 404 s in one CI run and ran out of
# 600 s in another, with the machine loaded
FAST_EQUIV_BUDGET ?= 1200
fast_equiv_rtl = $(patsubst rtl/%,$(FAST_EQUIV_OUT)/$(1)/rtl/%,rtl/idu_pkg.sv $(filter-out rtl/idu_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: fast-rtl-equiv
fast-rtl-equiv:
	@$(MAKE) --no-print-directory final-rtl REVISION=eco1 BUILD=$(FAST_EQUIV_OUT)/eco1
	@$(MAKE) --no-print-directory final-rtl REVISION=eco1 BUILD=$(FAST_EQUIV_OUT)/fast
	@patch -s -p1 -d $(FAST_EQUIV_OUT)/fast < $(FAST_PATCH)
	@echo "fast-rtl-equiv: $(FAST_PATCH) applied to the eco1 RTL in $(FAST_EQUIV_OUT)/fast/rtl"
	@DESIGN_FILE=designs/idu-fast.json REFERENCE_RTL_FILES="$(call fast_equiv_rtl,eco1)" \
	  RTL_FILES="$(call fast_equiv_rtl,fast)" EQUIV_THREADS=$(NUM_CORES) EQUIV_BUDGET_S=$(FAST_EQUIV_BUDGET) \
	  $(RTL_EQUIVALENCE) $(FAST_EQUIV_OUT)/proof

# The full-window case of CTRL bit 4, which stands beside the locked eco1 cases, on the
# revision's RTL (eco1 or fast; it fails on the final RTL, which has no bit 4)
WINDOW_RUN := +cases=tests/cases/eco1-window +test=full_window

.PHONY: bench-window
bench-window: final-rtl
	scripts/run_bench.sh --design $(DESIGN_FILE) --run "$(WINDOW_RUN)"

# The instruction-format case of renaming on the revision's RTL (base, final or eco1),
# or with FORMATS_PATCH applied to the copy as well
FORMATS_PATCH ?=
FORMATS_OUT ?= build/bench-formats/$(REVISION)
FORMATS_PATCHES := $(if $(filter-out base,$(REVISION)),$(REVISION_PATCHES)) $(FORMATS_PATCH)

.PHONY: bench-formats
bench-formats:
	@rm -rf $(FORMATS_OUT) && mkdir -p $(FORMATS_OUT) && cp -r rtl $(FORMATS_OUT)/rtl
	@for patch in $(FORMATS_PATCHES); do patch -s -p1 -d $(FORMATS_OUT) < $$patch || exit 1; done
	@echo "bench-formats: $(or $(strip $(FORMATS_PATCHES)),no patch) applied to a copy in $(FORMATS_OUT)/rtl"
	@ls $(FORMATS_OUT)/rtl/idu_pkg.sv > $(FORMATS_OUT)/rtl.f && ls $(FORMATS_OUT)/rtl/*.sv | grep -v '/idu_pkg.sv$$' >> $(FORMATS_OUT)/rtl.f
	BENCH_BUILD=$(FORMATS_OUT)/bench scripts/run_bench.sh --revision final $(FORMATS_OUT)/rtl.f --cases tests/cases/$(REVISION) --run "+test=formats"

# Reference model self-test and the generated test cases
.PHONY: model-test cases cases-check
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# Proofs that mutants of tests/formal/mutants.json change no output from reset on,
# in base, final and eco1 (the fast RTL is proved equal to eco1's): every survivor, or the mutants named in MUTANTS.
# Each proof runs one search at a time (1 or 4 threads); MUTANT_JOBS proofs run side by side
MUTANTS ?=
MUTANT_JOBS ?= 3
.PHONY: mutant-proof
mutant-proof:
	python3 scripts/mutant_proof.py --out $(BUILD)/mutant-proof --jobs $(MUTANT_JOBS) $(addprefix --mutant ,$(MUTANTS))

cases:
	python3 model/gen_cases.py

# Regenerate the cases into a scratch folder and compare them with the committed ones
cases-check:
	rm -rf $(BUILD)/cases-check
	python3 model/gen_cases.py --out $(BUILD)/cases-check
	diff -r tests/cases $(BUILD)/cases-check
	@echo "cases-check: committed cases equal the model's"

# The whole flow at full size, from synthesis to the hand-off views and GDS. For eco1,
# the start's flow, the synthesis of the eco1 RTL (the reference of equivalence), the
# change and the views.
.PHONY: flow start-layout
flow: $(if $(filter eco1,$(REVISION)),synth) final

start-layout:
	$(MAKE) flow REVISION=final NUM_CORES=$(NUM_CORES)

# Sign-off. Without REVISION, every revision from synthesis to GDS (the base, then the
# final, eco1 and fast revisions in the same outline, and the compact part in its own),
# the sign-off command and the own checks of each, the outline and pin comparison, the
# released layouts against their hashes and the hand-off views of each, with one
# verdict line for each revision. scripts/signoff_all.sh runs the flows side by side and
# then the sign-off runs in lanes beside the hand-off checks (RELEASE_* settings), and
# writes each phase's time, processor use and peak memory to build/signoff/phases.tsv.
# With REVISION=, that revision alone. SIGNOFF_RECORD=1 writes the run's figures to
# runs/signoff.csv, SIGNOFF_RELEASE=1 adds the sign-off command's release bars, and
# SIGNOFF_CORES= gives the sign-off command its thread count.
SIGNOFF_OUT := build/signoff/idu-$(REVISION)
SIGNOFF_DEFINES := $(if $(filter-out base,$(REVISION)),-D revision=$(REVISION) -D design=designs/idu-$(REVISION).json -D build=$(BUILD))
SIGNOFF_CONFIG := $(if $(filter-out base,$(REVISION)),signoff/idu-$(REVISION).toml,signoff/idu.toml)
REVISIONS := base final eco1 fast compact
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
SIGNOFF_CORES ?=
SIGNOFF_FLAGS := $(if $(SIGNOFF_RECORD),--record) $(if $(SIGNOFF_RELEASE),--release) $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

.PHONY: signoff signoff-revision base-flow own-checks
ifeq ($(SIGNOFF_BOTH),1)
signoff:
	@SIGNOFF_RELEASE="$(SIGNOFF_RELEASE)" SIGNOFF_RECORD="$(SIGNOFF_RECORD)" RELEASED_REVISIONS="$(RELEASED_REVISIONS)" \
	  scripts/signoff_all.sh
else
signoff: signoff-revision
endif

# The final revision's sign-off holds its pins and outline to the base's layout
base-flow:
	$(MAKE) flow REVISION=base NUM_CORES=$(NUM_CORES)

signoff-revision: $(if $(filter-out base,$(REVISION)),base-flow) flow
	@mkdir -p build/signoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/idu-$(REVISION).log || status=1; \
	$(MAKE) --no-print-directory own-checks REVISION=$(REVISION) NUM_CORES=$(NUM_CORES) 2>&1 | tee build/signoff/own-checks-$(REVISION).log || status=1; \
	echo "signoff: $(REVISION) $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# The project's own checks of the routed layout, each printing its figure
OWN_CHECKS := check-reports check-floorplan slvt-share equivalence four-state four-state-netlist scan-shift clock-report \
  $(if $(filter eco1,$(REVISION)),eco-targets) $(if $(filter fast,$(REVISION)),delay-cells)
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check REVISION=$(REVISION) NUM_CORES=$(NUM_CORES) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAILED:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

.PHONY: four-state-netlist clock-report
four-state-netlist:
	@scripts/four_state.sh --netlist $(BUILD)/final/idu.v --rtl "$(RTL_FILES)" --out $(BUILD)/four-state-netlist

# Insertion delay, skew and the macros' lead at every corner, from the last stage
clock-report:
	@cat $(BUILD)/final/reports/clock.rpt
	@grep -q '^result: every limit met' $(BUILD)/final/reports/clock.rpt

# Worst slack through the port registers of each interface, at SS on the routed layout
PORT_SLACK_FROM ?= $(BUILD)/final
.PHONY: port-slack
port-slack:
	@mkdir -p $(BUILD)/port-slack
	@env STAGE=port-slack STAGE_IN=$(abspath $(PORT_SLACK_FROM)) STAGE_OUT=$(abspath $(BUILD)/port-slack) \
	  NUM_CORES=$(NUM_CORES) $(PNR) flow/port_slack.tcl > $(BUILD)/port-slack/port-slack.log
	@cat $(BUILD)/port-slack/port_slack.rpt

# ECO 1's plan on the start: the base-layer hash of the start and the change file,
# both committed, and a check of the changed netlist against the eco1 RTL
.PHONY: eco-plan
eco-plan:
	$(MAKE) final-rtl REVISION=eco1
	python3 scripts/base_layers.py $(ECO_START)/idu.def --write eco/eco1.start
	python3 scripts/eco_plan.py --rtl-dir build/revision-final/rtl --netlist $(ECO_START)/idu.v \
	  --def $(ECO_START)/idu.def --out eco/eco1.changes --work build/eco-plan --check-rtl build/revision-eco1/rtl

# Worst setup slack at SS through the nets where ECO 1 reads the A-type eligibility,
# on a routed final layout (ELIGIBILITY_FROM, the final revision's by default)
ELIGIBILITY_FROM ?= build/revision-final/final
ELIGIBILITY_OUT ?= build/eligibility-slack
.PHONY: eligibility-slack
eligibility-slack:
	@mkdir -p $(ELIGIBILITY_OUT)
	python3 scripts/eco_plan.py --rtl-dir build/revision-final/rtl --netlist $(ELIGIBILITY_FROM)/idu.v \
	  --def $(ELIGIBILITY_FROM)/idu.def --out /dev/null --work $(ELIGIBILITY_OUT) \
	  --eligibility $(ELIGIBILITY_OUT)/nets.txt
	@env STAGE=eligibility STAGE_IN=$(abspath $(ELIGIBILITY_FROM)) STAGE_OUT=$(abspath $(ELIGIBILITY_OUT)) \
	  ELIGIBILITY_NETS=$(abspath $(ELIGIBILITY_OUT))/nets.txt NUM_CORES=$(NUM_CORES) \
	  $(PNR) flow/eligibility_slack.tcl > $(ELIGIBILITY_OUT)/eligibility.log
	@cat $(ELIGIBILITY_OUT)/eligibility_slack.rpt

# Base-layer hashes of the released layouts in released/ (base, final and fast from
# release 1.3, compact from release 1.4), and the check of the rebuilt layouts against
# them, with the final layout also against eco1's start. REVISION= checks one, and
# RELEASED_BUILD names another build folder. make release-hashes REVISION=<name> writes
# the hash of that one revision's build and of no other.
RELEASED_REVISIONS := base final fast compact
RELEASED_BUILD ?= build
RELEASED_CHECK := $(if $(filter file,$(origin REVISION)),$(RELEASED_REVISIONS),$(REVISION))
released_def = $(RELEASED_BUILD)/$(if $(filter-out base,$(1)),revision-$(1)/)final/idu.def
RELEASED_HASHES := $(foreach revision,$(RELEASED_CHECK),$(revision):released/$(revision).layers:$(call released_def,$(revision)) \
  $(if $(filter final,$(revision)),final:eco/eco1.start:$(call released_def,final)))

.PHONY: release-hashes released-layouts
release-hashes:
	@if [ "$(origin REVISION)" != "command line" ] || [ -z "$(filter $(REVISION),$(RELEASED_REVISIONS))" ]; then \
	  echo "release-hashes: name one revision of $(RELEASED_REVISIONS), as make release-hashes REVISION=fast"; exit 1; \
	fi
	@mkdir -p released
	python3 scripts/base_layers.py $(call released_def,$(REVISION)) --write released/$(REVISION).layers

released-layouts:
	@failed=0; \
	for entry in $(RELEASED_HASHES); do \
	  IFS=: read -r revision hashes layout <<< "$$entry"; \
	  output=$$(python3 scripts/base_layers.py $$layout --expect $$hashes) && verdict=passed || { verdict=FAILED; failed=1; }; \
	  summary=$$(head -n 1 <<< "$$output" | sed 's/^base layers: //'); \
	  reason=$$(tail -n +2 <<< "$$output" | sed -n 's/^base layers: FAIL, //p'); \
	  echo "released-layouts: $$revision $$verdict against $$hashes: $$summary$${reason:+; $$reason}"; \
	done; \
	exit $$failed

# Every revision in one outline with the same pins as the base, or one with REVISION=
.PHONY: same-outline
SAME_OUTLINE_REVISIONS := $(if $(filter file,$(origin REVISION)),final eco1 fast,$(REVISION))
same-outline:
	@for revision in $(SAME_OUTLINE_REVISIONS); do \
	  echo "same-outline: $$revision against the base"; \
	  python3 scripts/same_outline.py build/final/idu.def build/revision-$$revision/final/idu.def --revision $$revision || exit 1; \
	done

# Hand-off views of every revision, or of one with REVISION=, collected from the final
# stage into handoff/<revision>/ beside the base's build folder and checked. BUILD may
# name any revision's build folder, because each later revision's is revision-<name>
# inside the base's.
HANDOFF_ROOT := $(patsubst %/revision-compact,%,$(patsubst %/revision-fast,%,$(patsubst %/revision-eco1,%,$(patsubst %/revision-final,%,$(BUILD)))))
HANDOFF_OUT := $(HANDOFF_ROOT)/handoff/$(REVISION)
HANDOFF_REVISIONS := $(if $(filter file,$(origin REVISION)),$(REVISIONS),$(REVISION))
HANDOFF_SOURCES := $(addprefix $(BUILD)/final/,idu.odb idu.gds idu.lef idu.v idu.spef idu.sdc \
  idu_slow.lib idu_typical.lib idu_fast.lib reports/idu_model.sdc)
STA ?= sta

.PHONY: handoff handoff-revision
handoff:
	@failed=""; \
	for revision in $(HANDOFF_REVISIONS); do \
	  build=$(HANDOFF_ROOT); [ $$revision = base ] || build=$$build/revision-$$revision; \
	  $(MAKE) --no-print-directory handoff-revision REVISION=$$revision BUILD=$$build NUM_CORES=$(NUM_CORES) \
	    || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: FAILED:$$failed"; exit 1; fi; \
	echo "handoff: views of $(HANDOFF_REVISIONS) in $(HANDOFF_ROOT)/handoff"

handoff-revision:
	@for file in $(HANDOFF_SOURCES); do \
	  if [ ! -s $$file ]; then echo "handoff: $$file is missing, run make flow REVISION=$(REVISION) first"; exit 1; fi; \
	done
	$(call run_stage,handoff-sdc,flow/handoff_sdc.tcl $(FLOW_SHARED) $(SDC_FILES) $(LAYOUT_KIT) $(BUILD)/final/idu.odb,env STAGE=handoff-sdc STAGE_IN=$(abspath $(BUILD)/final) STAGE_OUT=$(abspath $(BUILD)/handoff-sdc) HANDOFF_MODE=shift HANDOFF_SDC=$(SHIFT_SDC) NUM_CORES=$(NUM_CORES) $(PNR) flow/handoff_sdc.tcl,$(BUILD)/handoff-sdc/idu_shift.sdc,$(PNR_VERSION))
	@python3 scripts/handoff_views.py collect --revision $(REVISION) --build $(BUILD) --out $(HANDOFF_OUT)
	@python3 scripts/handoff_views.py check --revision $(REVISION) --build $(BUILD) --sta "$(STA)" $(HANDOFF_OUT)
	@python3 scripts/check_timing_models.py --revision $(REVISION) --views $(HANDOFF_OUT) \
	  --out $(BUILD)/handoff-check --sta "$(STA)" --threads $(NUM_CORES)
	@$(MAKE) --no-print-directory top-route REVISION=$(REVISION) BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) \
	  TOP_ROUTE_LEF=$(HANDOFF_OUT)/idu.lef

# Chip-level route from the top's edge to every signal pin of the hand-off abstract.
# TOP_ROUTE_LEF names another abstract.
TOP_ROUTE_LEF ?= $(BUILD)/final/idu.lef
TOP_ROUTE_OUT ?= $(BUILD)/top-route

.PHONY: top-route
top-route:
	@if [ ! -s $(TOP_ROUTE_LEF) ]; then echo "top-route: $(TOP_ROUTE_LEF) is missing, run make flow REVISION=$(REVISION) first"; exit 1; fi
	@mkdir -p $(TOP_ROUTE_OUT)
	@env STAGE=top-route STAGE_IN=$(abspath $(dir $(TOP_ROUTE_LEF))) BLOCK_LEF=$(abspath $(TOP_ROUTE_LEF)) \
	  STAGE_OUT=$(abspath $(TOP_ROUTE_OUT)) NUM_CORES=$(NUM_CORES) $(PNR) flow/top_route.tcl 2>&1 \
	  | tee $(TOP_ROUTE_OUT)/top-route.log | grep -E '^top-route|ERROR|^Error'

# Worst setup paths of each class at SS and worst hold paths at FF, timed again on the
# sign-off command's own routed netlist, SDC, parasitics and Liberty views. SIGNOFF_OUT
# names another sign-off folder.
PATH_CLASSES_OUT := build/path-classes/$(REVISION)
PATH_NETLIST = $(SIGNOFF_OUT)/layout/final.v

.PHONY: path-classes
path-classes:
	@rm -rf $(PATH_CLASSES_OUT)
	@mkdir -p $(PATH_CLASSES_OUT)
	@echo "path-classes: timing $(SIGNOFF_OUT) at SS and FF, logs in $(PATH_CLASSES_OUT)"
	@status=0; \
	env CORNER=SS LIB_FILES="$(SLOW_LIB_FILES)" SIGNOFF_OUT=$(SIGNOFF_OUT) NETLIST=$(PATH_NETLIST) OUT_DIR=$(PATH_CLASSES_OUT) \
	  sta -no_splash -exit flow/path_classes.tcl > $(PATH_CLASSES_OUT)/SS.log 2>&1 & slow=$$!; \
	env CORNER=FF LIB_FILES="$(FAST_LIB_FILES)" SIGNOFF_OUT=$(SIGNOFF_OUT) NETLIST=$(PATH_NETLIST) OUT_DIR=$(PATH_CLASSES_OUT) \
	  sta -no_splash -exit flow/path_classes.tcl > $(PATH_CLASSES_OUT)/FF.log 2>&1 & fast=$$!; \
	wait $$slow || status=1; \
	wait $$fast || status=1; \
	grep -h -e '^path-classes' -e '^Error' $(PATH_CLASSES_OUT)/SS.log $(PATH_CLASSES_OUT)/FF.log || true; \
	if [ $$status -ne 0 ]; then echo "path-classes: FAILED"; exit 1; fi
	@python3 scripts/path_classes.py --revision $(REVISION) --signoff $(SIGNOFF_OUT) --paths $(PATH_CLASSES_OUT) \
	  --macro $(basename $(notdir $(MACRO_LIB))) --out $(PATH_CLASSES_OUT)/paths.rst

# Endpoints under WORK_LIST_SLACK ps at SS on one stage's database (placement unless
# WORK_LIST_STAGE names another), grouped by class with the worst path of each measured
WORK_LIST_STAGE ?= place
WORK_LIST_SLACK ?= 0
WORK_LIST_OUT := build/work-list/$(REVISION)-$(WORK_LIST_STAGE)

.PHONY: work-list
work-list:
	@mkdir -p $(WORK_LIST_OUT)
	@env STAGE=work-list STAGE_IN=$(abspath $(BUILD)/$(WORK_LIST_STAGE)) STAGE_OUT=$(abspath $(WORK_LIST_OUT)) \
	  WORK_LIST_SLACK=$(WORK_LIST_SLACK) NUM_CORES=$(NUM_CORES) $(PNR) flow/work_list.tcl > $(WORK_LIST_OUT)/work-list.log
	@grep '^work-list' $(WORK_LIST_OUT)/work-list.log
	@python3 scripts/work_list.py $(WORK_LIST_OUT) --def $(BUILD)/$(WORK_LIST_STAGE)/idu.def \
	  --title "Endpoints under $(WORK_LIST_SLACK) ps at SS, $(REVISION) revision, $(WORK_LIST_STAGE) database" \
	  --out $(WORK_LIST_OUT)/work_list.rst

# Share of the routing tracks left in the crossbar and load-return bands after detailed
# routing, and a picture of the routed track use. ROUTED_DEF names another layout.
ROUTED_DEF ?= $(BUILD)/final/idu.def

.PHONY: routing-margin
routing-margin:
	@python3 scripts/routing_margin.py --revision $(REVISION) --def $(ROUTED_DEF) --out build/routing-margin/$(REVISION)

# Power and area audit of a layout: power by class, unit and threshold voltage from
# the sign-off command's power check, every delay cell with the endpoint that it pads,
# every flop by its clock gate, and the clock arrival of each gate group. The power
# check runs on AUDIT_BUILD unless AUDIT_POWER_FROM names a sign-off folder that holds
# its tables. The design file is copied with its RTL taken from AUDIT_BUILD, because
# the revision's own lists the RTL of $(BUILD).
AUDIT_BUILD ?= $(BUILD)
AUDIT_OUT ?= build/power-audit/$(REVISION)
AUDIT_POWER_FROM ?=
AUDIT_PATHS ?= runs/paths-1.2-$(REVISION).rst
AUDIT_SIGNOFF = $(or $(AUDIT_POWER_FROM),$(AUDIT_OUT)/signoff)
AUDIT_TIMING = $(AUDIT_OUT)/timing
AUDIT_SCRIPT = python3 scripts/power_audit.py

# Time one mode at one corner on the routed database: $(1) mode, $(2) corner, $(3) SDC,
# $(4) Liberty files, $(5) folder of the tables
audit_timing = env AUDIT_MODE=$(1) AUDIT_CORNER=$(2) AUDIT_SDC=$(3) AUDIT_LIBS="$(4)" \
  AUDIT_DB=$(AUDIT_BUILD)/final/idu.odb AUDIT_SPEF=$(AUDIT_BUILD)/final/idu.spef AUDIT_OUT=$(5) \
  NUM_CORES=$(NUM_CORES) $(PNR) flow/power_audit.tcl > $(5)/$(1)_$(2).log 2>&1 \
  || { grep -h -e '^power-audit' -e 'rror' $(5)/$(1)_$(2).log; exit 1; }; \
  grep -h '^power-audit' $(5)/$(1)_$(2).log

.PHONY: power-audit power-audit-power power-audit-timing delay-cells power-audit-fails
# Time both modes at FF, and func at SS and TT, for the delay cells and clock arrivals
define power_audit_timing
	@mkdir -p $(AUDIT_TIMING)
	@$(call audit_timing,func,FF,$(FUNC_SDC),$(FAST_LIB_FILES),$(AUDIT_TIMING))
	@$(call audit_timing,shift,FF,$(SHIFT_SDC),$(FAST_LIB_FILES),$(AUDIT_TIMING))
	@$(call audit_timing,func,SS,$(FUNC_SDC),$(SLOW_LIB_FILES),$(AUDIT_TIMING))
	@$(call audit_timing,func,TT,$(FUNC_SDC),$(TYPICAL_LIB_FILES),$(AUDIT_TIMING))
endef

power-audit: power-audit-power
	$(power_audit_timing)
	@$(AUDIT_SCRIPT) delay-cells --timing $(AUDIT_TIMING) --netlist $(AUDIT_BUILD)/final/idu.v \
	  --table $(AUDIT_SIGNOFF)/power/instances.tsv --out $(AUDIT_OUT)
	@$(AUDIT_SCRIPT) gates --timing $(AUDIT_TIMING) --table $(AUDIT_SIGNOFF)/power/instances.tsv \
	  --activity $(AUDIT_SIGNOFF)/activity/activity.tcl --netlist $(AUDIT_BUILD)/final/idu.v \
	  --period-ps $(IDU_PERIOD_PS) --out $(AUDIT_OUT)
	@$(AUDIT_SCRIPT) skew --timing $(AUDIT_TIMING) $(if $(wildcard $(AUDIT_PATHS)),--paths $(AUDIT_PATHS)) \
	  --out $(AUDIT_OUT)
	@cat $(addprefix $(AUDIT_OUT)/,power.rst delay_cells.rst gates.rst skew.rst) > $(AUDIT_OUT)/tables.rst
	@echo "power-audit: tables in $(AUDIT_OUT)/tables.rst, every instance in the .tsv files beside it"

power-audit-power:
	@mkdir -p $(AUDIT_OUT)
	@if [ -z "$(AUDIT_POWER_FROM)" ]; then \
	  if [ "$(REVISION)" = base ]; then echo "power-audit: the base's sign-off configuration names no build folder"; exit 1; fi; \
	  sed 's#"$(BUILD)/rtl/#"$(AUDIT_BUILD)/rtl/#' $(DESIGN_FILE) > $(AUDIT_OUT)/design.json; \
	  echo "power-audit: power of $(AUDIT_BUILD) on the workload, log in $(AUDIT_OUT)/signoff.log"; \
	  signoff run $(SIGNOFF_CONFIG) -D revision=$(REVISION) -D design=$(AUDIT_OUT)/design.json \
	    -D build=$(AUDIT_BUILD) --only power -j $(NUM_CORES) --out $(AUDIT_OUT)/signoff > $(AUDIT_OUT)/signoff.log 2>&1 || true; \
	  grep -E '^(PASS|FAIL) +power|^figures|^SIGNOFF' $(AUDIT_OUT)/signoff.log || true; \
	  grep -qE '^PASS +power' $(AUDIT_OUT)/signoff.log || { echo "power-audit: the power check failed"; exit 1; }; \
	fi
	@$(AUDIT_SCRIPT) power --table $(AUDIT_SIGNOFF)/power/instances.tsv --netlist $(AUDIT_BUILD)/final/idu.v \
	  --report $(AUDIT_SIGNOFF)/report.json --out $(AUDIT_OUT)

power-audit-timing:
	$(power_audit_timing)

# Delay cells of the routed layout, each with the endpoint that it pads, held to the
# revision's bound (the fast revision's at most 4,500)
DELAY_CELL_BOUND := $(if $(filter fast,$(REVISION)),4500)
DELAY_CELLS_OUT := build/delay-cells/$(REVISION)

delay-cells:
	@mkdir -p $(DELAY_CELLS_OUT)
	@$(call audit_timing,func,FF,$(FUNC_SDC),$(FAST_LIB_FILES),$(DELAY_CELLS_OUT))
	@$(call audit_timing,shift,FF,$(SHIFT_SDC),$(FAST_LIB_FILES),$(DELAY_CELLS_OUT))
	@$(AUDIT_SCRIPT) delay-cells --timing $(DELAY_CELLS_OUT) --netlist $(AUDIT_BUILD)/final/idu.v \
	  $(if $(DELAY_CELL_BOUND),--max-cells $(DELAY_CELL_BOUND)) --out $(DELAY_CELLS_OUT)

# The audit's checks failing on bad inputs: a delay cell that pads nothing, a missing
# SPEF, an instance of no class, a missing power table, and an SLVT count over its bound
AUDIT_FAILS_OUT := build/power-audit/fails
audit_fails_timing = env AUDIT_MODE=$(1) AUDIT_CORNER=FF AUDIT_SDC=tests/audit/two_flops.sdc AUDIT_LIBS="$(FAST_LIB_FILES)" \
  AUDIT_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" AUDIT_NETLIST=tests/audit/dangling_delay.v AUDIT_SPEF=$(2) \
  AUDIT_OUT=$(AUDIT_FAILS_OUT) NUM_CORES=1 $(PNR) flow/power_audit.tcl > $(AUDIT_FAILS_OUT)/$(3).log 2>&1

power-audit-fails:
	@rm -rf $(AUDIT_FAILS_OUT)
	@mkdir -p $(AUDIT_FAILS_OUT)
	@$(call audit_fails_timing,func,tests/audit/dangling_delay.spef,func)
	@$(call audit_fails_timing,shift,tests/audit/dangling_delay.spef,shift)
	@! $(AUDIT_SCRIPT) delay-cells --timing $(AUDIT_FAILS_OUT) --out $(AUDIT_FAILS_OUT) \
	  | tee $(AUDIT_FAILS_OUT)/delay-cells.log
	@grep -q '^power audit: FAIL, 1 of 2 delay cells pad no endpoint that can be classified, such as hold1' \
	  $(AUDIT_FAILS_OUT)/delay-cells.log
	@! $(call audit_fails_timing,func,tests/audit/missing.spef,missing)
	@grep -h '^power-audit' $(AUDIT_FAILS_OUT)/missing.log
	@grep -q '^power-audit:func:FF: FAIL, missing tests/audit/missing.spef' $(AUDIT_FAILS_OUT)/missing.log
	@! $(AUDIT_SCRIPT) power --table tests/audit/latch_power.tsv --netlist tests/audit/dangling_delay.v \
	  --out $(AUDIT_FAILS_OUT) | tee $(AUDIT_FAILS_OUT)/power.log
	@grep -q '^power audit: FAIL, 1 instance falls in no class, such as hold_latch' $(AUDIT_FAILS_OUT)/power.log
	@! $(AUDIT_SCRIPT) power --table tests/audit/missing.tsv --netlist tests/audit/dangling_delay.v \
	  --out $(AUDIT_FAILS_OUT) | tee $(AUDIT_FAILS_OUT)/table.log
	@grep -q '^power audit: FAIL, no table tests/audit/missing.tsv' $(AUDIT_FAILS_OUT)/table.log
	@! python3 scripts/slvt_share.py tests/audit/slvt_count.v --max-cells 2 | tee $(AUDIT_FAILS_OUT)/slvt.log
	@grep -q '^slvt share: FAIL, 3 SLVT cells, above the bound of 2' $(AUDIT_FAILS_OUT)/slvt.log
	@echo "power-audit-fails: every check failed on its bad input"

# Workload activity of the synthesized netlist over the testbench's measure windows,
# and the power of a stage on it at TT
POWER_STAGE ?= cts
POWER_MIN_ANNOTATED ?= 0.5
POWER_ACTIVITY ?= $(BUILD)/power-activity/activity.saif
POWER_SCOPE := idu_tb/dut
WORKLOAD_CASES := tests/cases/$(if $(filter eco1 fast,$(REVISION)),eco1,$(REVISION))
WORKLOAD_TEST := workload4
ACTIVITY_INPUTS := $(BUILD)/synth/idu.v $(RTL_DIR)/idu_pkg.sv tb/idu_tb.sv tb/models/fakeram_32x46.sv \
  $(WORKLOAD_CASES)/$(WORKLOAD_TEST).cyc $(WORKLOAD_CASES)/$(WORKLOAD_TEST).ops scripts/cell_models.py \
  tools/workload_activity.sh tools/workload_saif.py
power_report_env = env STAGE=$(1) STAGE_IN=$(CURDIR)/$(BUILD)/$(POWER_STAGE) STAGE_OUT=$(CURDIR)/$(2) \
  POWER_ACTIVITY=$(abspath $(3)) POWER_ACTIVITY_SCOPE=$(POWER_SCOPE) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
  NUM_CORES=$(NUM_CORES)

.PHONY: workload-activity power-report power-report-bad
workload-activity:
	@if [ ! -s $(BUILD)/synth/idu.v ]; then echo "power-activity: no netlist $(BUILD)/synth/idu.v"; exit 1; fi
	$(call run_stage,power-activity,$(ACTIVITY_INPUTS),env STAGE=power-activity NUM_CORES=$(NUM_CORES) $(WORKLOAD_ACTIVITY) --netlist $(BUILD)/synth/idu.v --package $(RTL_DIR)/idu_pkg.sv --cases $(WORKLOAD_CASES) --test $(WORKLOAD_TEST) --period-ps $(IDU_PERIOD_PS) --out $(BUILD)/power-activity,$(BUILD)/power-activity/activity.saif,$(ACTIVITY_VERSION))

power-report: $(if $(filter $(BUILD)/power-activity/activity.saif,$(POWER_ACTIVITY)),workload-activity)
	@if [ ! -s $(BUILD)/$(POWER_STAGE)/idu.odb ]; then echo "power-$(POWER_STAGE): no database $(BUILD)/$(POWER_STAGE)/idu.odb"; exit 1; fi
	$(call run_stage,power-$(POWER_STAGE),flow/power_report.tcl $(FLOW_SHARED) $(SDC_FILES) $(TYPICAL_LIB_FILES) $(LEF_FILES) $(BUILD)/$(POWER_STAGE)/idu.odb $(wildcard $(BUILD)/$(POWER_STAGE)/idu.spef) $(POWER_ACTIVITY),$(call power_report_env,power-$(POWER_STAGE),$(BUILD)/power-$(POWER_STAGE),$(POWER_ACTIVITY)) $(PNR) flow/power_report.tcl,$(BUILD)/power-$(POWER_STAGE)/power.rpt,$(PNR_VERSION))

# The power report must stop on a missing activity file and on one that annotates too
# few pins (tests/power/ports_only.saif names the design's ports alone)
POWER_BAD_INPUTS := tests/power/ports_only.saif tests/power/no_such_file.saif
power-report-bad:
	@if [ ! -s $(BUILD)/$(POWER_STAGE)/idu.odb ]; then echo "power-bad: no database $(BUILD)/$(POWER_STAGE)/idu.odb"; exit 1; fi
	@for activity in $(POWER_BAD_INPUTS); do \
	  out=$(BUILD)/power-bad/$$(basename $$activity .saif); \
	  mkdir -p $$out; \
	  if $(call power_report_env,power-bad,$$out,$$activity) $(PNR) flow/power_report.tcl > $$out/power-bad.log 2>&1; then \
	    echo "power-bad: FAIL, the report passed on $$activity"; exit 1; \
	  fi; \
	  reason=$$(grep -m1 -oE 'ERROR (no activity file|[0-9.]+% of the pins have an activity).*' $$out/power-bad.log); \
	  if [ -z "$$reason" ]; then echo "power-bad: FAIL, the report on $$activity stopped for another reason, see $$out/power-bad.log"; exit 1; fi; \
	  echo "power-bad: refused $$activity: $$reason"; \
	done

# Clock tree audit of a routed layout: the tree by level and part, every gate against
# its flops, the repair buffers by path class and skew, the hold ends between the two
# margins and the levers' estimates, on the power table of a sign-off folder.
# TREE_AUDIT_POWER names the flow's power report of the same layout for the correlation.
TREE_AUDIT_BUILD ?= $(BUILD)
TREE_AUDIT_SIGNOFF ?= build/signoff/idu-$(REVISION)
TREE_AUDIT_OUT ?= build/tree-audit/$(REVISION)
TREE_AUDIT_POWER ?=
TREE_AUDIT_RUN ?= the $(REVISION) layout of $(TREE_AUDIT_BUILD)
TREE_AUDIT_TABLES ?= runs/$(REVISION)-tree-audit-tables.rst
TREE_AUDIT_MARGINS := --margin-ps 4 --new-margin-ps 7

# Read the routed database at one corner: $(1) corner, $(2) Liberty files
tree_audit_session = env TREE_CORNER=$(1) TREE_LIBS="$(2)" TREE_DB=$(TREE_AUDIT_BUILD)/final/idu.odb \
  TREE_SPEF=$(TREE_AUDIT_BUILD)/final/idu.spef TREE_SDC=$(FUNC_SDC) TREE_OUT=$(TREE_AUDIT_OUT) TREE_HOLD_LIST_PS=7 \
  NUM_CORES=$(NUM_CORES) $(PNR) flow/tree_audit.tcl > $(TREE_AUDIT_OUT)/$(1).log 2>&1 \
  || { grep -h -e '^tree-audit' -e 'rror' $(TREE_AUDIT_OUT)/$(1).log; exit 1; }; \
  grep -h '^tree-audit' $(TREE_AUDIT_OUT)/$(1).log

.PHONY: tree-audit tree-audit-fails
tree-audit:
	@mkdir -p $(TREE_AUDIT_OUT)
	@$(call tree_audit_session,TT,$(TYPICAL_LIB_FILES))
	@$(call tree_audit_session,SS,$(SLOW_LIB_FILES))
	@$(call tree_audit_session,FF,$(FAST_LIB_FILES))
	@python3 scripts/tree_audit.py --tables $(TREE_AUDIT_OUT) --power $(TREE_AUDIT_SIGNOFF)/power/instances.tsv \
	  --activity $(TREE_AUDIT_SIGNOFF)/activity/activity.tcl --report $(TREE_AUDIT_SIGNOFF)/report.json \
	  $(if $(TREE_AUDIT_POWER),--flow-power $(TREE_AUDIT_POWER)) $(TREE_AUDIT_MARGINS) --run "$(TREE_AUDIT_RUN)" \
	  --out $(TREE_AUDIT_TABLES)

# The audit failing on bad inputs: a net table with a short line, and a missing database
TREE_AUDIT_FAILS_OUT := build/tree-audit/fails
tree-audit-fails:
	@rm -rf $(TREE_AUDIT_FAILS_OUT)
	@mkdir -p $(TREE_AUDIT_FAILS_OUT)
	@! python3 scripts/tree_audit.py --tables tests/audit/tree_unread --power tests/audit/missing.tsv \
	  --activity tests/audit/missing.tcl --report tests/audit/missing.json --run "a bad input" \
	  --out $(TREE_AUDIT_FAILS_OUT)/tables.rst | tee $(TREE_AUDIT_FAILS_OUT)/unread.log
	@grep -q '^tree audit: FAIL, tests/audit/tree_unread/tree_nets.tsv line 3 is not read' $(TREE_AUDIT_FAILS_OUT)/unread.log
	@! env TREE_CORNER=TT TREE_LIBS="$(TYPICAL_LIB_FILES)" TREE_DB=tests/audit/missing.odb \
	  TREE_SPEF=$(TREE_AUDIT_BUILD)/final/idu.spef TREE_SDC=$(FUNC_SDC) TREE_OUT=$(TREE_AUDIT_FAILS_OUT) TREE_HOLD_LIST_PS=7 \
	  NUM_CORES=1 $(PNR) flow/tree_audit.tcl > $(TREE_AUDIT_FAILS_OUT)/missing.log 2>&1
	@grep -h '^tree-audit' $(TREE_AUDIT_FAILS_OUT)/missing.log
	@grep -q '^tree-audit:TT: FAIL, missing tests/audit/missing.odb' $(TREE_AUDIT_FAILS_OUT)/missing.log
	@echo "tree-audit-fails: the audit failed on each bad input"

# Continuous integration: the README's test command
.PHONY: ci
ci:
	scripts/ci.sh
