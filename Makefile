DESIGN := harpy_tfm
REVISION ?= base
THREADS := 8
BUILD_DIR ?= build/$(DESIGN)/$(REVISION)
BUILD := $(BUILD_DIR)

FLOW_MK ?= tools/flow.mk
include $(FLOW_MK)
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

STAGES := floorplan macros pins pdn place
INPUTS_floorplan := flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl $(NETLIST) $(SRAM_LIBS)
INPUTS_macros := flow/settings.tcl flow/regions.tcl flow/macros.tcl $(BUILD)/floorplan/$(DESIGN).odb
INPUTS_pins := flow/settings.tcl flow/regions.tcl flow/pins.tcl $(BUILD)/macros/$(DESIGN).odb
INPUTS_pdn := flow/settings.tcl flow/pdn.tcl $(BUILD)/pins/$(DESIGN).odb
INPUTS_place := flow/settings.tcl flow/regions.tcl flow/place.tcl $(BUILD)/pdn/$(DESIGN).odb $(SDC) constraints/common.tcl $(SRAM_LIBS)

STAGE_ENV = FLOW_OUT=$(BUILD) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(SDC) FLOW_THREADS=$(THREADS)

# synth and the SRAM timing views come from the tools include
.PHONY: floorplan place check-floorplan picture FORCE

floorplan: $(BUILD)/pdn/$(DESIGN).odb

place: $(BUILD)/place/$(DESIGN).odb $(BUILD)/place/place.png

picture: $(BUILD)/place/place.png

check-floorplan: $(BUILD)/place/$(DESIGN).odb
	$(PYTHON) flow/check_floorplan.py --build $(BUILD) --settings flow/settings.tcl

# a stage runs again only when the content of one of its inputs has changed
$(BUILD)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach stage,$(STAGES),$(eval $(BUILD)/stamps/$(stage).sha256: | $(INPUTS_$(stage))))
$(foreach stage,$(STAGES),$(eval $(BUILD)/$(stage)/$(DESIGN).odb: $(BUILD)/stamps/$(stage).sha256))
$(BUILD)/%/$(DESIGN).odb:
	@mkdir -p $(BUILD)/logs $(@D)
	$(STAGE_ENV) $(PNR) $(PNR_FLAGS) flow/$*.tcl < /dev/null > $(BUILD)/logs/$*.log 2>&1 || { tail -20 $(BUILD)/logs/$*.log; rm -f $@; exit 1; }
	@grep -E '^(outline|channels|planned|macro|pins|timing|density):' $(BUILD)/logs/$*.log || true

$(BUILD)/place/place.png: $(BUILD)/place/$(DESIGN).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_OUT=$(BUILD) FLOW_STAGE=place FLOW_LEFS="$(PICTURE_LEFS)" \
	  $(PICTURE) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	@test -s $@
