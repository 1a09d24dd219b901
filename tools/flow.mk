# synthesis and equivalence, included by the top Makefile

SYNTH ?= gatesyn
EQCHECK ?= eqcheck
PNR ?= laypnr
PNR_FLAGS ?= -no_init -no_splash -exit
PNR_HOOKS ?= tools/pnr_hooks
PYTHON ?= python3

REVISION ?= base
BUILD_DIR ?= build/harpy_tfm/$(REVISION)
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/harpy_tfm.v
EQCHECK_DIR := $(BUILD_DIR)/eqcheck

# the RTL file list is design.json's "files", in its order
DESIGN_JSON ?= design.json
RTL_FILES := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIBS := $(BUILD_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
             $(BUILD_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

.PHONY: synth sram-libs prove-synth prove-place prove-final

sram-libs: $(SRAM_LIBS)

$(SRAM_LIBS) &: constraints/sram_liberty.py
	$(PYTHON) constraints/sram_liberty.py $(BUILD_DIR)/lib --kit $(SRAM_KIT)

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl constraints/func.sdc constraints/common.tcl constraints/grades.tcl $(DESIGN_JSON) $(RTL_FILES)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	@# a constraint line that gatesyn cannot run is only a warning to it (SDC-002), which would leave
	@# the netlist built for the wrong clock; the one expected line is the clock-gate filter of synth.tcl
	@if grep 'SDC-002' $(SYNTH_DIR)/synth.log | grep -v 'tools/synth.tcl:60:'; then \
	  echo "synth: constraint lines that gatesyn did not run"; rm -f $@; exit 1; fi

# proof of the synthesized netlist, before scan
prove-synth: $(SYNTH_NETLIST)
	$(PYTHON) tools/eqcheck_job.py --gatesyn $(SYNTH) --eqcheck $(EQCHECK) \
	  --netlist $(SYNTH_NETLIST) --hints $(SYNTH_DIR)/hints --out $(EQCHECK_DIR)/synth $(RTL_FILES)

# proof of the placed netlist, with its scan chains held in functional mode
PLACED_NETLIST := $(BUILD_DIR)/place/harpy_tfm.v

prove-place: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(PYTHON) tools/eqcheck_job.py --gatesyn $(SYNTH) --eqcheck $(EQCHECK) --scan \
	  --netlist $(PLACED_NETLIST) --hints $(SYNTH_DIR)/hints --out $(EQCHECK_DIR)/place $(RTL_FILES)


# proof of the routed netlist, with its scan chains held in functional mode
FINAL_NETLIST := $(BUILD_DIR)/final/harpy_tfm.v

# the hints come from the synthesis whose registers the layout holds: the revision's own, which
# revision m1's layout does not run, or the released one where a change is made on a released layout
FINAL_HINTS ?= $(SYNTH_DIR)/hints
prove-final: $(FINAL_NETLIST) $(SYNTH_NETLIST)
	$(PYTHON) tools/eqcheck_job.py --gatesyn $(SYNTH) --eqcheck $(EQCHECK) --scan \
	  --netlist $(FINAL_NETLIST) --hints $(FINAL_HINTS) --out $(EQCHECK_DIR)/final $(RTL_FILES)

# proofs that the mutation run's survivors change nothing at the ports; the
# control mutant must come out different, or the proofs prove nothing
MUTANT_PROOFS := control 15 18 101
MUTANT_PROOF_DIR := $(EQCHECK_DIR)/mutants

.PHONY: mutant-proofs
mutant-proofs:
	@status=0; \
	for mutant in $(MUTANT_PROOFS); do \
	  $(PYTHON) tools/mutant_proof.py $$mutant --gatesyn $(SYNTH) --eqcheck $(EQCHECK) \
	    --out $(MUTANT_PROOF_DIR) --files $(RTL_FILES) || { echo "mutant $$mutant: FAIL"; status=1; }; \
	done; \
	$(PYTHON) tools/mutant_proof.py 101 --units --gatesyn $(SYNTH) --eqcheck $(EQCHECK) \
	  --out $(MUTANT_PROOF_DIR) --files $(RTL_FILES) || { echo "mutant 101, units: FAIL"; status=1; }; \
	exit $$status
