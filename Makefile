# Hapuku-DSP implementation flow

DESIGN := hapuku_dsp
BUILD ?= build
# The placer and the router give the same result only at the same thread
# count, so every stage runs at a fixed one, and two revisions fit side by side.
THREADS := 7

export BUILD THREADS

# Tie cells are shared by nearby loads (flow/tie_sharing.tcl), as in the
# final revision and the grade: with a tie cell for each constant pin the
# base's routed utilization was 52.14% (run 144), over its 51% +-1.
export TIE_SHARING := 1

# the placement picture is drawn without a display
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS := yosys -q

RTL := $(sort $(wildcard rtl/*.sv))
# The flow times the functional mode only; the shift mode is for sign-off.
SDC := constraints/func.sdc $(sort $(wildcard constraints/common/*.sdc))
COMMON := flow/settings.tcl flow/openroad.tcl

# Content stamps
# A stage depends on a stamp that holds the hash of its inputs, and the stamp
# is rewritten only when that hash changes. A new checkout gives every file a
# new date while the build area under /var/cache survives, so dates alone would
# rerun the whole flow. Each stamp also hashes the previous stage's output, and
# its rule runs after that stage is up to date. Only contents are hashed, not
# paths, so that the same build area serves any BUILD spelling.
define stamp
	@mkdir -p $(@D)
	@md5sum $(1) | cut -d ' ' -f 1 | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: all synth floorplan pdn scan place clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
scan: $(BUILD)/scan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb

FORCE:

$(BUILD)/synth/inputs.md5: FORCE
	$(call stamp,flow/synth.tcl flow/settings.tcl $(RTL))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.md5
	mkdir -p $(@D)
	$(YOSYS) -l $(@D)/synth.log -c flow/synth.tcl

$(BUILD)/floorplan/inputs.md5: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,flow/floorplan.tcl $(COMMON) $(SDC) $<)

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.md5
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl

$(BUILD)/pdn/inputs.md5: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,flow/pdn.tcl $(COMMON) $<)

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.md5
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl

$(BUILD)/scan/inputs.md5: $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call stamp,flow/scan.tcl scripts/scan_chains.tcl $(COMMON) $(SDC) $<)

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.md5
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/scan.log flow/scan.tcl

$(BUILD)/place/inputs.md5: $(BUILD)/scan/$(DESIGN).odb FORCE
	$(call stamp,flow/place.tcl flow/tie_sharing.tcl flow/channel_blockage.tcl flow/reset_tree.tcl $(COMMON) $(SDC) $<)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.md5
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/place.log flow/place.tcl

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place

# clock tree to layout
-include flow/back.mk
-include flow/checks.mk
-include flow/final.mk
-include flow/48k.mk
-include flow/views.mk
-include flow/r2.mk
-include flow/spares.mk
-include flow/r3.mk
include flow/ci.mk
