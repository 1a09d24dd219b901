DESIGN := harpy_tfm
REVISION ?= base
# the speed grade, whose core period and port budgets the constraints take from constraints/grades.tcl:
# 100 for cw100, 80 for the revisions base, m1 and cw; every step that reads the constraints gets it
GRADE_100_REVISIONS := cw100
export HARPY_GRADE := $(if $(filter $(GRADE_100_REVISIONS),$(REVISION)),100,80)
THREADS := 8
BUILD_DIR ?= build/$(DESIGN)/$(REVISION)
BUILD := $(BUILD_DIR)

# a revision other than base is built from a patched copy of the sources, written before the
# file list is read
ifneq ($(REVISION),base)
REVISION_SOURCE := $(shell $(or $(PYTHON),python3) flow/revision_source.py --revision $(REVISION) --out $(BUILD_DIR) >&2; echo $$?)
ifneq ($(REVISION_SOURCE),0)
$(error the sources of revision $(REVISION) could not be written)
endif
DESIGN_JSON ?= $(BUILD_DIR)/design.json
REVISION_SRC := $(BUILD_DIR)/src/
endif

FLOW_MK ?= tools/flow.mk
include $(FLOW_MK)
SIM_MK ?= tools/sim.mk
include $(SIM_MK)
ifeq ($(strip $(PNR)),)
$(error $(FLOW_MK) sets no PNR command for the layout stages)
endif

NETLIST ?= $(SYNTH_NETLIST)
SDC ?= constraints/func.sdc
PYTHON ?= python3
PICTURE ?= openroad

SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
PICTURE_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

# options that only the layout tool takes stand in its own folder
HOOK_DIR ?= $(PNR_HOOKS)
HOOKS := $(wildcard $(HOOK_DIR)/*.tcl)

INPUTS_floorplan := flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl $(NETLIST) $(SRAM_LIBS)
ifeq ($(REVISION),base)
STAGES := floorplan macros pins pdn place cts route eco final
INPUTS_macros := flow/settings.tcl flow/regions.tcl flow/macros.tcl $(BUILD)/floorplan/$(DESIGN).odb
INPUTS_pins := flow/settings.tcl flow/regions.tcl flow/pins.tcl $(BUILD)/macros/$(DESIGN).odb
INPUTS_pdn := flow/settings.tcl flow/pdn.tcl flow/supplies.tcl $(BUILD)/pins/$(DESIGN).odb
# the stage where the macros and their keep-outs first stand
MACRO_STAGE := macros
else ifeq ($(REVISION),m1)
# A change in metal starts from the base revision's routed database: spare cells and tie outputs are
# wired by its mapping and only the touched nets are routed again. The final stage reports it as it
# does the other revisions.
BASE_BUILD ?= $(dir $(BUILD_DIR))base
STAGES := eco final
SCRIPT_eco := flow/metal_eco.tcl
ECO_MAPPING := eco/m1/mapping.tsv
INPUTS_eco := flow/settings.tcl flow/corners.tcl flow/metal_eco.tcl flow/metal_eco_route.tcl $(ECO_MAPPING) $(BASE_BUILD)/final/$(DESIGN).odb \
  $(SDC) constraints/common.tcl constraints/grades.tcl $(SRAM_LIBS)
# the floorplan, the chains and the spare plan are the base's
FLOORPLAN_BUILD := $(BASE_BUILD)
SCAN_CHAINS := $(BASE_BUILD)/scan/chains.tsv
MACRO_STAGE := macros
else
# Another revision starts from the base revision's saved database after its
# power grid: outline, rows, tracks, pins, macros, blockages, taps and grid
# are read into its own netlist, and the stage fails unless all of them equal
# the base's.
BASE_BUILD ?= $(dir $(BUILD_DIR))base
STAGES := floorplan pdn place cts route eco final
SCRIPT_pdn := flow/from_base.tcl
INPUTS_pdn := flow/settings.tcl flow/from_base.tcl flow/supplies.tcl flow/regions.tcl $(BUILD)/floorplan/$(DESIGN).odb $(BASE_BUILD)/pdn/$(DESIGN).def
MACRO_STAGE := pdn
endif

# The change of the gather loader that followed release 1.5 is made on each revision's released routed
# database (specification, Layout of a change after a release): the release's commit is unpacked into a
# folder of its own, whose make builds the released layouts, and the logic in front of the loader's
# registers is taken from the new netlist. m1 keeps its change in metal, on the changed base.
RELEASED_COMMIT := 937530a
RELEASED_ROOT := build/released
RELEASED_BASE := $(RELEASED_ROOT)/build/$(DESIGN)/base
CHANGE_REVISIONS := base cw cw100
CHANGE_UNIT := u_gather_load
# FROM_RTL=1 lays the RTL out from its netlist as before the change, as the checks of every landing do
ifeq ($(FROM_RTL),1)
else ifneq ($(filter $(REVISION),$(CHANGE_REVISIONS)),)
RELEASED_BUILD := $(RELEASED_ROOT)/build/$(DESIGN)/$(REVISION)
STAGES := cones eco final
SCRIPT_cones := flow/change_cones.tcl
SCRIPT_eco := flow/change_eco.tcl
INPUTS_cones := flow/settings.tcl flow/fan_in.tcl flow/change_cones.tcl $(NETLIST) $(SRAM_LIBS)
INPUTS_eco := flow/settings.tcl flow/corners.tcl flow/fan_in.tcl flow/change_eco.tcl flow/clock_arrivals.tcl $(BUILD)/cones/$(DESIGN).odb \
  $(RELEASED_BUILD)/final/$(DESIGN).odb $(SDC) constraints/common.tcl constraints/grades.tcl $(SRAM_LIBS) $(HOOKS)
# the floorplan, the chains and the spare plan are those of the released layout
FLOORPLAN_BUILD := $(RELEASED_BUILD)
SCAN_CHAINS := $(RELEASED_BUILD)/scan/chains.tsv
SCAN_NETLIST := $(RELEASED_BUILD)/place/$(DESIGN).v
FINAL_HINTS := $(RELEASED_BUILD)/synth/hints
else ifeq ($(REVISION),m1)
FLOORPLAN_BUILD := $(RELEASED_BASE)
SCAN_CHAINS := $(RELEASED_BASE)/scan/chains.tsv
endif

INPUTS_place := flow/settings.tcl flow/regions.tcl flow/place.tcl flow/reset_tree.tcl flow/scan_stitch.tcl flow/spares.tcl $(BUILD)/pdn/$(DESIGN).odb $(SDC) constraints/common.tcl constraints/grades.tcl $(SRAM_LIBS) $(HOOKS)
INPUTS_cts := flow/settings.tcl flow/regions.tcl flow/corners.tcl flow/cts.tcl $(BUILD)/place/$(DESIGN).odb $(SDC) constraints/common.tcl constraints/grades.tcl $(SRAM_LIBS) $(HOOKS)
INPUTS_route := flow/settings.tcl flow/corners.tcl flow/route.tcl $(BUILD)/cts/$(DESIGN).odb $(SDC) constraints/common.tcl constraints/grades.tcl $(SRAM_LIBS) $(HOOKS)
INPUTS_eco ?= flow/settings.tcl flow/corners.tcl flow/eco.tcl flow/spares.tcl flow/bank_spares.tcl $(if $(SLEW_EXTRACTOR),flow/slew_spef.tcl flow/reset_port.tcl) $(BUILD)/route/$(DESIGN).odb $(SDC) constraints/common.tcl constraints/grades.tcl $(SRAM_LIBS) $(HOOKS)
INPUTS_final := flow/settings.tcl flow/corners.tcl flow/final.tcl $(BUILD)/eco/$(DESIGN).odb $(SDC) constraints/common.tcl constraints/grades.tcl $(SRAM_LIBS) $(HOOKS)

# cw100's ECO stage reads long-wire slew on the sign-off's extractor (flow/eco.tcl)
SLEW_EXTRACTOR := $(if $(filter cw100,$(REVISION)),openroad)
STAGE_ENV = FLOW_OUT=$(BUILD) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(SDC) FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(HOOK_DIR) \
  $(if $(BASE_BUILD),FLOW_BASE=$(BASE_BUILD)) $(if $(ECO_MAPPING),FLOW_ECO_MAPPING=$(ECO_MAPPING)) \
  $(if $(SLEW_EXTRACTOR),FLOW_SLEW_EXTRACTOR=$(SLEW_EXTRACTOR)) \
  $(if $(RELEASED_BUILD),FLOW_RELEASED=$(RELEASED_BUILD) FLOW_CHANGE_UNIT=$(CHANGE_UNIT))
FLOORPLAN_BUILD ?= $(BUILD)

# GDS merge, with the KLayout module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
GDS_LYT := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
GDS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# synth and the SRAM timing views come from the tools include
.PHONY: floorplan place cts route eco final gds layout check-floorplan picture FORCE

floorplan: $(BUILD)/pdn/$(DESIGN).odb

place: $(BUILD)/place/$(DESIGN).odb $(BUILD)/place/place.png

picture: $(BUILD)/place/place.png

cts: $(BUILD)/cts/$(DESIGN).odb

route: $(BUILD)/route/$(DESIGN).odb $(BUILD)/route/route.png

eco: $(BUILD)/eco/$(DESIGN).odb

final: $(BUILD)/final/$(DESIGN).odb

gds: $(BUILD)/final/$(DESIGN).gds

layout: $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/final.png

check-floorplan: $(FLOORPLAN_BUILD)/place/$(DESIGN).odb
	$(PYTHON) flow/check_floorplan.py --build $(FLOORPLAN_BUILD) --settings flow/settings.tcl --revision $(REVISION) \
	  --macro-stage $(MACRO_STAGE)

# the floorplan check fails on bad copies of the placed layout that it reads
.PHONY: test-check-floorplan
test-check-floorplan: $(FLOORPLAN_BUILD)/place/$(DESIGN).odb
	FLOW_BUILD=$(FLOORPLAN_BUILD) $(PYTHON) -m unittest -v tests.test_check_floorplan

$(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).def: $(BUILD)/final/$(DESIGN).odb
	@test -s $@

# the routed layout against the frozen outline, the aspect ratio, the pin sides and the chains
.PHONY: check-routed
check-routed: $(BUILD)/final/$(DESIGN).odb
	$(PYTHON) flow/check_floorplan.py --build $(FLOORPLAN_BUILD) --settings flow/settings.tcl --revision $(REVISION) \
	  --macro-stage $(MACRO_STAGE) --placed $(BUILD)/final/$(DESIGN).def --routed \
	  --spares $(FLOORPLAN_BUILD)/eco/spares.tsv

# a stage runs again only when the content of one of its inputs has changed
$(BUILD)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach stage,$(STAGES),$(eval $(BUILD)/stamps/$(stage).sha256: | $(INPUTS_$(stage))))
$(foreach stage,$(STAGES),$(eval $(BUILD)/$(stage)/$(DESIGN).odb: $(BUILD)/stamps/$(stage).sha256))
$(BUILD)/%/$(DESIGN).odb:
	@mkdir -p $(BUILD)/logs $(@D)
	$(STAGE_ENV) $(PNR) $(PNR_FLAGS) $(or $(SCRIPT_$*),flow/$*.tcl) < /dev/null > $(BUILD)/logs/$*.log 2>&1 || { tail -20 $(BUILD)/logs/$*.log; rm -f $@; exit 1; }
	@grep -E '^(outline|channels|planned|macro|pins|from_base|scan|timing|electrical|density|guide|area|cts|reset|route|eco):' $(BUILD)/logs/$*.log || true

# the released layouts, built or found up to date by the release's own make
$(RELEASED_ROOT)/Makefile:
	rm -rf $(RELEASED_ROOT)
	mkdir -p $(RELEASED_ROOT)
	git archive $(RELEASED_COMMIT) | tar -x -C $(RELEASED_ROOT)

$(RELEASED_ROOT)/build/$(DESIGN)/%/final/$(DESIGN).odb: $(RELEASED_ROOT)/Makefile FORCE
	$(MAKE) --no-print-directory -C $(RELEASED_ROOT) layout REVISION=$*

# their placements alone, which the floorplan checks read
$(RELEASED_ROOT)/build/$(DESIGN)/%/place/$(DESIGN).odb $(RELEASED_ROOT)/build/$(DESIGN)/%/scan/chains.tsv \
  $(RELEASED_ROOT)/build/$(DESIGN)/%/place/$(DESIGN).v $(RELEASED_ROOT)/build/$(DESIGN)/%/pdn/$(DESIGN).odb: \
  $(RELEASED_ROOT)/Makefile FORCE
	$(MAKE) --no-print-directory -C $(RELEASED_ROOT) build/$(DESIGN)/$*/place/$(DESIGN).odb REVISION=$*

ifeq ($(REVISION),m1)
# the base's routed database, built or found up to date by the base's own rules
$(BASE_BUILD)/final/$(DESIGN).odb: FORCE
	$(MAKE) --no-print-directory layout REVISION=base BUILD_DIR=$(BASE_BUILD)
else ifneq ($(REVISION),base)
# the base's database, built or found up to date by the base's own rules
$(BASE_BUILD)/pdn/$(DESIGN).def: FORCE
	$(MAKE) --no-print-directory floorplan REVISION=base BUILD_DIR=$(BASE_BUILD)

# that start fails on a base database with a macro that the netlist lacks
.PHONY: test-from-base
test-from-base: $(FLOORPLAN_BUILD)/pdn/$(DESIGN).odb
	FLOW_BUILD=$(FLOORPLAN_BUILD) FLOW_BASE_BUILD=$(dir $(FLOORPLAN_BUILD))base STAGE_SESSION="$(PNR) $(PNR_FLAGS)" \
	  $(PYTHON) -m unittest -v tests.test_from_base
endif

PICTURES := $(BUILD)/place/place.png $(BUILD)/route/route.png $(BUILD)/final/final.png
$(foreach picture,$(PICTURES),$(eval $(picture): $(dir $(picture))$(DESIGN).odb flow/picture.tcl))
$(PICTURES):
	QT_QPA_PLATFORM=offscreen FLOW_OUT=$(BUILD) FLOW_STAGE=$(notdir $(@D)) FLOW_LEFS="$(PICTURE_LEFS)" \
	  $(PICTURE) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture_$(notdir $(@D)).log 2>&1
	@test -s $@

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(BUILD)/final/$(DESIGN).def --lyt $(GDS_LYT) \
	  $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	  --top $(DESIGN) --out $@ > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(BUILD)/logs/gds.log

# hand-off views of the revision, from its final database
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
INPUTS_views := flow/settings.tcl flow/corners.tcl flow/view_corners.tcl flow/views.tcl flow/views_sdc.tcl \
  flow/views_timing.tcl $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).gds \
  constraints/func.sdc constraints/shift.sdc constraints/common.tcl constraints/grades.tcl $(SRAM_LIBS)

# $(call view_session,SCRIPT,LOG,VARIABLES)
view_session = $(STAGE_ENV) $(3) $(PNR) $(PNR_FLAGS) flow/$(1).tcl < /dev/null > $(BUILD)/logs/$(2).log 2>&1 \
  || { tail -20 $(BUILD)/logs/$(2).log; exit 1; }

.PHONY: views check-views
views: $(VIEWS)/SHA256SUMS

$(BUILD)/stamps/views.sha256: | $(INPUTS_views)
$(VIEWS)/SHA256SUMS: $(BUILD)/stamps/views.sha256
	rm -rf $(VIEWS) $(BUILD)/views_work
	mkdir -p $(BUILD)/logs $(VIEWS)
	$(call view_session,views,views)
	@grep '^views:' $(BUILD)/logs/views.log
	$(foreach mode,$(VIEW_MODES),$(call view_session,views_sdc,views_sdc_$(mode),VIEWS_MODE=$(mode));)
	$(foreach corner,$(VIEW_CORNERS),$(call view_session,views_timing,views_timing_$(corner),VIEWS_CORNER=$(corner));)
	@cat $(foreach corner,$(VIEW_CORNERS),$(BUILD)/logs/views_timing_$(corner).log) | grep '^views:'
	cp $(BUILD)/final/$(DESIGN).gds $(VIEWS)/$(DESIGN).gds
	cd $(VIEWS) && find . -type f ! -name 'SHA256SUMS*' | LC_ALL=C sort | xargs sha256sum > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

# every view read back once: the abstract in a fresh session, the timing models, the parasitics and the pin order
check-views: $(VIEWS)/SHA256SUMS flow/check_views.py flow/views_lef.tcl
	$(PYTHON) flow/check_views.py --views $(VIEWS) --def $(BUILD)/final/$(DESIGN).def \
	  --session "$(STAGE_ENV) $(PNR) $(PNR_FLAGS)"

# the views check on good views, on a moved pin and on a missing timing model
# the routed mode of the floorplan check fails on bad routed layouts of the base revision
.PHONY: test-check-routed
test-check-routed: $(BUILD)/final/$(DESIGN).def
	FLOW_BUILD=$(FLOORPLAN_BUILD) FLOW_ROUTED=$(BUILD)/final/$(DESIGN).def $(PYTHON) -m unittest -v tests.test_check_routed

.PHONY: test-check-views
test-check-views: $(VIEWS)/SHA256SUMS flow/check_views.py flow/views_lef.tcl tests/test_check_views.py
	FLOW_BUILD=$(BUILD) VIEWS_SESSION="$(STAGE_ENV) $(PNR) $(PNR_FLAGS)" $(PYTHON) -m unittest -v tests.test_check_views

# clock insertion, spread and slew of both clocks and the core reset's insertion, at each corner
.PHONY: clock-report
clock-report: $(BUILD)/final/$(DESIGN).odb
	@for corner in ss ff; do \
	  REPORT_STAGE=final REPORT_CORNER=$$corner $(STAGE_ENV) $(PNR) $(PNR_FLAGS) flow/clock_report.tcl \
	    < /dev/null > $(BUILD)/logs/clock_report_$$corner.log 2>&1 || { tail -20 $(BUILD)/logs/clock_report_$$corner.log; exit 1; }; \
	  grep -E '^(clock|reset):' $(BUILD)/logs/clock_report_$$corner.log; \
	done

# scan shift through every chain of the stitched netlist, then of a copy with one chain broken,
# which must fail
SCAN_NETLIST ?= $(BUILD)/place/$(DESIGN).v
SCAN_CHAINS ?= $(BUILD)/scan/chains.tsv
SCAN_SIM_DIR := $(BUILD)/scan-sim
SCAN_SIM_FILES := rtl/tfm_pkg.sv tests/scan/tb_scan.sv tests/scan/sram_stubs.sv

.PHONY: scan-sim xcheck

$(BUILD)/place/$(DESIGN).v $(BUILD)/scan/chains.tsv: $(BUILD)/place/$(DESIGN).odb
	@test -s $@

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_FILES) tests/scan/break_chain.py
	@mkdir -p $(SCAN_SIM_DIR)
	$(call gate_sim,tb_scan,$(SCAN_SIM_FILES) $(SCAN_NETLIST),+chains=$(SCAN_CHAINS),$(SCAN_SIM_DIR)/shift.log) \
	  || { tail -20 $(SCAN_SIM_DIR)/shift.log; exit 1; }
	@grep '^scan:' $(SCAN_SIM_DIR)/shift.log
	@for mode in swap cut; do \
	  $(PYTHON) tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_DIR)/broken_$$mode.v --mode $$mode || exit 1; \
	  if $(call gate_sim,tb_scan,$(SCAN_SIM_FILES) $(SCAN_SIM_DIR)/broken_$$mode.v,+chains=$(SCAN_CHAINS),$(SCAN_SIM_DIR)/broken_$$mode.log); then \
	    echo "scan: the netlist with a $$mode chain passed"; exit 1; fi; \
	  grep -E '^scan: chain 0, .* [1-9][0-9]* wrong' $(SCAN_SIM_DIR)/broken_$$mode.log || exit 1; \
	done

# no control output unknown after both resets, and a copy of the RTL without the reset of hresp
# must fail
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_MUTANT := $(XCHECK_DIR)/tfm_regs.sv

xcheck: $(RTL_FILES) tests/xcheck/tb_xcheck.sv tests/xcheck/drop_reset.py
	@mkdir -p $(XCHECK_DIR)
	$(call rtl_sim,tb_xcheck,$(RTL_FILES) tests/xcheck/tb_xcheck.sv,,$(XCHECK_DIR)/rtl.log) \
	  || { tail -20 $(XCHECK_DIR)/rtl.log; exit 1; }
	@grep '^xcheck:' $(XCHECK_DIR)/rtl.log
	$(PYTHON) tests/xcheck/drop_reset.py $(REVISION_SRC)rtl/tfm_regs.sv $(XCHECK_MUTANT) --signal hresp
	@if $(call rtl_sim,tb_xcheck,$(patsubst $(REVISION_SRC)rtl/tfm_regs.sv,$(XCHECK_MUTANT),$(RTL_FILES)) tests/xcheck/tb_xcheck.sv,,$(XCHECK_DIR)/mutant.log); then \
	  echo "xcheck: the RTL without the reset of hresp passed"; exit 1; fi
	@grep -E '^xcheck: hresp is x' $(XCHECK_DIR)/mutant.log | head -3
	@grep -q '^xcheck: hresp is x' $(XCHECK_DIR)/mutant.log

# scan shift through every chain of the routed netlist
.PHONY: scan-sim-routed
scan-sim-routed: $(BUILD)/final/$(DESIGN).odb
	$(MAKE) scan-sim SCAN_NETLIST=$(BUILD)/final/$(DESIGN).v SCAN_SIM_DIR=$(BUILD)/scan-sim-routed

# model checks that mutants 15, 18 and 101 change nothing at the ports, with
# the facts they rest on and a control job for each method, which must fail;
# one solver at a time, on one processor
MODEL_CHECK_CPU ?= 0
.PHONY: mutant-model-check
mutant-model-check:
	$(PYTHON) tests/mutants/prove.py --out $(BUILD_DIR)/model-check --rtl $(REVISION_SRC)rtl --cpu $(MODEL_CHECK_CPU)

# the workload's tile period against the specification's throughput limit
.PHONY: throughput
throughput: $(RTL_FILES) $(DESIGN_JSON)
	$(PYTHON) tests/throughput/check_throughput.py --build $(BUILD)/throughput --design $(DESIGN_JSON) \
	  --top $(REVISION_SRC)rtl/harpy_tfm.sv

# the gather_saturated run of the revision's testbench, which reads its case from the project root:
# 65,664 gather errors must hold GATHER_ERRORS at 0xFFFF and set GATHER_ERROR
# cw100 has cw's function, so it runs cw's cases, at the core period of its design file
CASE_REVISION := $(if $(filter cw100,$(REVISION)),cw,$(REVISION))
SATURATED_CASE := tests/cases/$(CASE_REVISION)/saturated
SATURATED_DIR := $(BUILD)/saturated
bench_field = $(shell $(PYTHON) -c 'import json,sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; \
  print(value if isinstance(value, str) else " ".join(value))' $(DESIGN_JSON) $(1))
CORE_PERIOD := $(shell $(PYTHON) -c 'import json,sys; print([clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] \
  if clock["port"] == "core_clk"][0])' $(DESIGN_JSON))

# The SRAMs are the unit tests' stand-ins, because the kit's models print every access, which over
# 46 million core cycles would fill tens of gigabytes of log.
.PHONY: gather-saturated
gather-saturated: $(RTL_FILES) $(DESIGN_JSON)
	@for file in params config events expect; do \
	  test -s $(SATURATED_CASE)/$$file.hex || { echo "gather-saturated: $(SATURATED_CASE)/$$file.hex is missing"; exit 1; }; \
	done
	@mkdir -p $(SATURATED_DIR)
	$(call bench_sim,$(call bench_field,top),$(REVISION_SRC)tests/units/sram_models.sv $(RTL_FILES) $(call bench_field,files), \
	  +test=gather_saturated +watchdog_us=800000 +period_ns=$(CORE_PERIOD),$(SATURATED_DIR)/run.log) || { tail -20 $(SATURATED_DIR)/run.log; exit 1; }
	@grep -E '^saturated count:|ERROR|^BENCH' $(SATURATED_DIR)/run.log | head -20
	@grep -qx 'BENCH PASS' $(SATURATED_DIR)/run.log && ! grep -q 'BENCH FAIL' $(SATURATED_DIR)/run.log

# runs of the revision's testbench with the core period 3 ps short of its own, so that the phase
# between the core and fabric clocks drifts through every value; at cw100's 2:1 ratio the sign-off's
# runs keep one phase each
DRIFT_DIR := $(BUILD)/drift
DRIFT_PERIOD := $(shell $(PYTHON) -c 'import sys; print(round(float(sys.argv[1]) - 0.003, 3))' $(CORE_PERIOD))
DRIFT_RUNS := handshake:41 reset_both:43 reset_core:45 reset_fabric:47 abort:49 gather_irq:51
.PHONY: bench-drift
bench-drift: $(RTL_FILES) $(DESIGN_JSON)
	@mkdir -p $(DRIFT_DIR)
	@status=0; for run in $(DRIFT_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  $(call bench_sim,$(call bench_field,top),$(REVISION_SRC)tests/units/sram_models.sv $(RTL_FILES) $(call bench_field,files), \
	    +test=$$test +seed=$$seed +watchdog_us=40000 +period_ns=$(DRIFT_PERIOD),$(DRIFT_DIR)/$$test.log) || status=1; \
	  grep -qx 'BENCH PASS' $(DRIFT_DIR)/$$test.log && ! grep -q 'BENCH FAIL' $(DRIFT_DIR)/$$test.log || status=1; \
	  echo "bench-drift: $$test, seed $$seed, core period $(DRIFT_PERIOD) ns: $$(grep -m1 "^BENCH" $(DRIFT_DIR)/$$test.log)"; \
	done; exit $$status

# every stage to GDS, the whole sign-off and the project's own checks; each stage restarts only
# when the content of its inputs has changed, and every check runs even when one before it fails
# the coherence-weighting revision has a configuration of its own, with its frozen table
SIGNOFF_CONFIG := signoff/$(DESIGN)$(if $(filter-out base,$(REVISION)),_$(REVISION)).toml
SIGNOFF_JOBS ?= 12
# --release applies the release bars to each revision's run
SIGNOFF_FLAGS ?=
OWN_CHECKS := xcheck check-floorplan check-routed scan-sim-routed prove-final throughput check-views \
  mutant-model-check
.PHONY: signoff signoff-revision own-checks

# a change in metal against the layout that it starts from: layers whose shapes changed, and a
# failure if a cell instance or a layer below the routing differs; it must fail on the base against cw
.PHONY: compare-layers test-compare-layers
compare-layers: $(BUILD)/final/$(DESIGN).gds
	$(KLAYOUT_PYTHON) flow/compare_layers.py $(BASE_BUILD)/final/$(DESIGN).gds $< > $(BUILD)/logs/compare_layers.log 2>&1 \
	  || { tail -12 $(BUILD)/logs/compare_layers.log; exit 1; }
	@grep '^compare: layer\|^PASS' $(BUILD)/logs/compare_layers.log

test-compare-layers:
	@if $(KLAYOUT_PYTHON) flow/compare_layers.py build/$(DESIGN)/base/final/$(DESIGN).gds build/$(DESIGN)/cw/final/$(DESIGN).gds \
	  > build/$(DESIGN)/compare_base_cw.log 2>&1; then echo "compare: base against cw passed"; exit 1; fi
	@grep '^FAIL' build/$(DESIGN)/compare_base_cw.log

# the four revisions, one whole sign-off at a time; a failure of one does not stop the next, and
# m1 follows the base, whose routed database it starts from
signoff:
	@status=0; \
	$(MAKE) signoff-revision REVISION=base || status=1; \
	$(MAKE) signoff-revision REVISION=m1 || status=1; \
	$(MAKE) signoff-revision REVISION=cw || status=1; \
	$(MAKE) signoff-revision REVISION=cw100 || status=1; \
	exit $$status

# the frozen checks of the revisions changed on their released databases compare with the released base
ifneq ($(filter $(REVISION),$(CHANGE_REVISIONS)),)
signoff-revision: $(RELEASED_BASE)/final/$(DESIGN).odb
endif

signoff-revision: layout
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/logs/signoff.log 2>&1 || status=1; \
	tail -3 $(BUILD)/logs/signoff.log; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

ifeq ($(REVISION),m1)
# the sign-off's size, equivalence and gate-level checks read m1's own synthesized netlist, which its
# layout, made on the base's database, does not need (a clean clone's make signoff stopped there)
signoff-revision: $(SYNTH_NETLIST)
OWN_CHECKS := xcheck check-routed scan-sim-routed prove-final throughput check-views mutant-model-check compare-layers \
  gather-saturated
else ifneq ($(REVISION),base)
OWN_CHECKS += units-revision test-from-base gather-saturated $(if $(filter cw100,$(REVISION)),bench-drift power-breakdown \
  test-power-breakdown port-use memory-clocks)
else
OWN_CHECKS += test-check-routed test-check-views
endif

own-checks: $(OWN_CHECKS)

# cw100's power by class from its sign-off folder, the breakdown's own check against a broken copy of
# that folder, the use of each macro port in the workload on the RTL, and its memory clocks around
# a reset; a revision changed on its released layout takes the stages before the change from the release
POWER_SIGNOFF := build/signoff/$(DESIGN)_$(REVISION)
.PHONY: power-breakdown test-power-breakdown port-use memory-clocks
power-breakdown:
	@mkdir -p $(BUILD)/power
	$(PYTHON) flow/power_breakdown.py --signoff $(POWER_SIGNOFF) --build $(BUILD) --work $(BUILD)/power/facts \
	  $(if $(RELEASED_BUILD),--released $(RELEASED_BUILD)) --output $(BUILD)/power/breakdown.rst > $(BUILD)/power/breakdown.log 2>&1 || { tail -20 $(BUILD)/power/breakdown.log; exit 1; }
	@echo "power-breakdown: $(BUILD)/power/breakdown.rst"

test-power-breakdown:
	$(PYTHON) tests/test_power_breakdown.py $(POWER_SIGNOFF) $(BUILD) $(RELEASED_BUILD)

memory-clocks: $(RTL_FILES) $(DESIGN_JSON)
	cd $(BUILD_DIR)/src && BUILD_DIR=$(abspath $(BUILD))/memory_clocks sh tests/power/run_memory_clocks.sh

port-use: $(RTL_FILES) $(DESIGN_JSON)
	$(PYTHON) tests/power/run_port_use.py --src $(BUILD_DIR)/src --build $(BUILD)/port_use \
	  $(if $(wildcard $(POWER_SIGNOFF)/activity/activity.tcl),--activity $(POWER_SIGNOFF)/activity/activity.tcl)

# the checks of every landing, as the README's test command
.PHONY: ci test
ci test:
	$(PYTHON) tests/ci.py

# unit tests of a patched revision, on its copy of the sources; cw100 also runs the solver's, whose lane
# it changes, and the test of its memory clock gates
.PHONY: units-revision
units-revision:
	@test "$(REVISION)" != base || { echo "units-revision: give REVISION=cw"; exit 1; }
	BUILD_DIR=$(abspath $(BUILD_DIR))/units/weight sh $(BUILD_DIR)/src/tests/units/run_weight.sh
	BUILD_DIR=$(abspath $(BUILD_DIR))/units/datapath sh $(BUILD_DIR)/src/tests/units/run_datapath.sh
	$(if $(filter cw100,$(REVISION)),cd $(BUILD_DIR)/src && PYTHONPATH=$(abspath model) BUILD_DIR=$(abspath $(BUILD_DIR))/units/lane sh tests/lane/run_lane.sh)
	$(if $(filter cw100,$(REVISION)),BUILD_DIR=$(abspath $(BUILD_DIR))/units/sram_gate sh $(BUILD_DIR)/src/tests/units/run_sram_gate.sh)
