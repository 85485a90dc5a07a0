# Final revision (crossfades), from the base's grid database in its own build folder

FINAL_BUILD := $(BUILD)/crossfade
FINAL_SOURCE := $(FINAL_BUILD)/source
FINAL_CONFIG := signoff/$(DESIGN)_final.toml
BASE_GRID := $(BUILD)/pdn/$(DESIGN).odb

# Every stage of the final revision, the router's included, runs at this
# count, so that its results repeat exactly. Seven threads leave room for the
# base's back end beside it.
FINAL_THREADS := 7
FINAL_OPENROAD := openroad -no_init -no_splash -threads $(FINAL_THREADS) -exit
FINAL_ENV := BUILD=$(FINAL_BUILD) THREADS=$(FINAL_THREADS) BASE_GRID_DB=$(BASE_GRID)

# The base's own stage rules build scan to GDS in the final's folder. The start
# database is made by the rules below, so the stage make must never remake it
# (-o), and its stamp hashes it like any other stage output. Five settings
# differ from the base: a higher placement density, a soft blockage in strip
# A's lower channel, tie cells shared by nearby loads, clock gates grouped at
# most two on a leaf of the top tree, and the tree's tuning (clock port buffer,
# delay chains trimmed), in the placement and clock tree scripts (runs 114
# and 115).
# The routed ECO's own settings are hashed by the ECO stage alone.
FINAL_TUNING := PLACE_DENSITY=0.76 CHANNEL_BLOCKAGE=1 TIE_SHARING=1 TREE_MACRO_CLUSTERS=2 TREE_TUNING=1
include flow/final_eco.mk
FINAL_MAKE := $(FINAL_TUNING) $(FINAL_ECO) $(MAKE) BUILD=$(FINAL_BUILD) THREADS=$(FINAL_THREADS) ROUTE_THREADS=$(FINAL_THREADS) \
  ECO_INPUTS=flow/final_eco.mk -o $(FINAL_BUILD)/pdn/$(DESIGN).odb
FINAL_STAGES := scan place cts route droute eco markers finish gds

# routed 55% +-1, so 48% to 56% at placement (see checks.mk)
FINAL_CHECKS := BUILD=$(FINAL_BUILD) UTILIZATION_MIN=54 UTILIZATION_MAX=56 \
  PLACE_UTILIZATION_MIN=48 PLACE_UTILIZATION_MAX=56

.PHONY: final final-source final-synth final-start $(addprefix final-,$(FINAL_STAGES)) signoff-final clean-final

final: final-gds

final-source: $(FINAL_SOURCE)/$(DESIGN)_final.json
final-synth: $(FINAL_BUILD)/synth/$(DESIGN).v
final-start: $(FINAL_BUILD)/pdn/$(DESIGN).odb

# patched copy
FINAL_INPUTS := eco/crossfade.patch scripts/eco_apply.sh \
  $(sort $(shell find rtl tb model tests doc design.json -type f ! -name '*.pyc'))

$(FINAL_BUILD)/source.md5: FORCE
	$(call stamp,$(FINAL_INPUTS))

$(FINAL_SOURCE)/$(DESIGN)_final.json: $(FINAL_BUILD)/source.md5
	sh scripts/eco_apply.sh $(FINAL_SOURCE) > $(FINAL_BUILD)/source.log 2>&1 || (cat $(FINAL_BUILD)/source.log; exit 1)

# synthesis
# The glob is left to the shell, since the copy may not exist when make reads
# this file.
$(FINAL_BUILD)/synth/inputs.md5: $(FINAL_SOURCE)/$(DESIGN)_final.json FORCE
	$(call stamp,flow/synth.tcl flow/settings.tcl $(FINAL_SOURCE)/rtl/*.sv)

$(FINAL_BUILD)/synth/$(DESIGN).v: $(FINAL_BUILD)/synth/inputs.md5
	mkdir -p $(@D)
	BUILD=$(FINAL_BUILD) RTL_DIR=$(FINAL_SOURCE)/rtl $(YOSYS) -l $(@D)/synth.log -c flow/synth.tcl

# start from the base's floorplan and grid
$(FINAL_BUILD)/pdn/inputs.md5: $(FINAL_BUILD)/synth/$(DESIGN).v $(BASE_GRID) FORCE
	$(call stamp,flow/import_floorplan.tcl flow/import.tcl flow/import_check.tcl $(COMMON) $(FINAL_BUILD)/synth/$(DESIGN).v $(BASE_GRID))

$(FINAL_BUILD)/pdn/$(DESIGN).odb: $(FINAL_BUILD)/pdn/inputs.md5
	mkdir -p $(@D)
	$(FINAL_ENV) $(FINAL_OPENROAD) -log $(@D)/import_floorplan.log flow/import_floorplan.tcl
	$(FINAL_ENV) $(FINAL_OPENROAD) -log $(@D)/import.log flow/import.tcl
	$(FINAL_ENV) $(FINAL_OPENROAD) -log $(@D)/import_check.log flow/import_check.tcl

# scan to GDS
$(addprefix final-,$(FINAL_STAGES)): final-%: final-start
	$(FINAL_MAKE) $*

# The views and the frozen check read the final database and layout, which the
# stage make above builds. Both hang on its last stage only, so that a parallel
# make never runs two stage makes in the same folder.
$(FINAL_BUILD)/final/$(DESIGN).odb $(FINAL_BUILD)/final/$(DESIGN).gds: final-gds ;

# sign-off of the final revision
signoff-final: final-gds $(BUILD)/final/$(DESIGN).gds
	$(foreach check,$(OWN_CHECKS),$(MAKE) -f $(OWN_CHECKS_MAKEFILE) $(FINAL_CHECKS) $(check) &&) true
	$(MAKE) -f $(OWN_CHECKS_MAKEFILE) BUILD=$(BUILD) BASE_DB=$(BUILD)/final/$(DESIGN).odb \
	  FINAL_DB=$(FINAL_BUILD)/final/$(DESIGN).odb check-frozen
	signoff run $(FINAL_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN)_final $(SIGNOFF_FLAGS)

clean-final:
	rm -rf $(FINAL_BUILD)
