# Hapuku-DSP implementation flow

DESIGN := hapuku_dsp
BUILD ?= build
THREADS ?= 8

export BUILD THREADS

# the placement picture is drawn without a display
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS := yosys -q

RTL := $(wildcard rtl/*.sv)
SDC := $(wildcard constraints/*.sdc constraints/common/*.sdc)
COMMON := flow/settings.tcl flow/openroad.tcl

.PHONY: all synth floorplan pdn scan place clean

all: place

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
scan: $(BUILD)/scan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/synth/$(DESIGN).v: flow/synth.tcl flow/settings.tcl $(RTL)
	mkdir -p $(@D)
	$(YOSYS) -l $(@D)/synth.log -c flow/synth.tcl

$(BUILD)/floorplan/$(DESIGN).odb: flow/floorplan.tcl $(COMMON) $(SDC) $(BUILD)/synth/$(DESIGN).v
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl

$(BUILD)/pdn/$(DESIGN).odb: flow/pdn.tcl $(COMMON) $(BUILD)/floorplan/$(DESIGN).odb
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl

$(BUILD)/scan/$(DESIGN).odb: flow/scan.tcl scripts/scan_chains.tcl $(COMMON) $(BUILD)/pdn/$(DESIGN).odb
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/scan.log flow/scan.tcl

$(BUILD)/place/$(DESIGN).odb: flow/place.tcl $(COMMON) $(SDC) $(BUILD)/scan/$(DESIGN).odb
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/place.log flow/place.tcl

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place
