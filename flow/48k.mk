# 48 kHz-family speed grade: the final revision (crossfades) at 147.456 MHz,
# from the base's grid database in its own build folder, in the base's slot
#
# The grade is the final revision's patched copy with eco/48k.patch on top
# (scripts/grade_apply.sh), through the base's stage
# scripts with its own functional constraints (constraints/48k/func.sdc) and
# settings. The base and the final revision never read this file's settings.

GRADE_BUILD := $(BUILD)/48k
GRADE_SOURCE := $(GRADE_BUILD)/source
GRADE_CONFIG := signoff/$(DESIGN)_48k.toml
GRADE_SDC_FILES := $(sort $(wildcard constraints/48k/*.sdc) $(wildcard constraints/common/*.sdc))

# Every stage runs at this count, the router's included, so that its results
# repeat exactly; with seven threads it runs beside one of the other two.
GRADE_THREADS := 7
GRADE_OPENROAD := openroad -no_init -no_splash -threads $(GRADE_THREADS) -exit
GRADE_ENV := BUILD=$(GRADE_BUILD) THREADS=$(GRADE_THREADS) BASE_GRID_DB=$(BASE_GRID) FUNC_SDC=constraints/48k/func.sdc

# The grade's stage settings live in their own file, which joins the common
# inputs of every stage's content stamp, since they reach the stage scripts
# only through the environment.
# The routed ECO's own settings are hashed by the ECO stage alone.
include flow/48k_settings.mk
include flow/48k_eco.mk
# The routed hold settings are hashed by the markers stage alone.
include flow/48k_hold.mk
GRADE_MAKE := $(GRADE_TUNING) $(GRADE_ECO) $(GRADE_HOLD) FUNC_SDC=constraints/48k/func.sdc $(MAKE) BUILD=$(GRADE_BUILD) \
  THREADS=$(GRADE_THREADS) ROUTE_THREADS=$(GRADE_THREADS) SDC="$(GRADE_SDC_FILES)" \
  COMMON="$(COMMON) flow/48k_settings.mk" ECO_INPUTS=flow/48k_eco.mk HOLD_INPUTS=flow/48k_hold.mk \
  -o $(GRADE_BUILD)/pdn/$(DESIGN).odb
GRADE_STAGES := scan place cts route droute eco markers finish gds

# at most 56% of the free core once routed (as the final revision), and the
# final revision's placement bounds
GRADE_CHECKS := BUILD=$(GRADE_BUILD) FUNC_SDC=constraints/48k/func.sdc UTILIZATION_MIN=0 UTILIZATION_MAX=56 \
  PLACE_UTILIZATION_MIN=48 PLACE_UTILIZATION_MAX=56

.PHONY: grade grade-source grade-synth grade-start $(addprefix grade-,$(GRADE_STAGES)) signoff-48k clean-48k

grade: grade-gds

grade-source: $(GRADE_SOURCE)/$(DESIGN)_48k.json
grade-synth: $(GRADE_BUILD)/synth/$(DESIGN).v
grade-start: $(GRADE_BUILD)/pdn/$(DESIGN).odb

# patched copy, from the final revision's
GRADE_INPUTS := scripts/grade_apply.sh eco/48k.patch

$(GRADE_BUILD)/source.md5: $(FINAL_SOURCE)/$(DESIGN)_final.json FORCE
	$(call stamp,$(GRADE_INPUTS) $(FINAL_BUILD)/source.md5)

$(GRADE_SOURCE)/$(DESIGN)_48k.json: $(GRADE_BUILD)/source.md5
	sh scripts/grade_apply.sh $(FINAL_SOURCE) $(GRADE_SOURCE) > $(GRADE_BUILD)/source.log 2>&1 || (cat $(GRADE_BUILD)/source.log; exit 1)

# synthesis
$(GRADE_BUILD)/synth/inputs.md5: $(GRADE_SOURCE)/$(DESIGN)_48k.json FORCE
	$(call stamp,flow/synth.tcl flow/settings.tcl flow/48k_settings.mk $(GRADE_SOURCE)/rtl/*.sv)

$(GRADE_BUILD)/synth/$(DESIGN).v: $(GRADE_BUILD)/synth/inputs.md5
	mkdir -p $(@D)
	$(GRADE_SYNTH) BUILD=$(GRADE_BUILD) RTL_DIR=$(GRADE_SOURCE)/rtl $(YOSYS) -l $(@D)/synth.log -c flow/synth.tcl

# start from the base's floorplan and grid
$(GRADE_BUILD)/pdn/inputs.md5: $(GRADE_BUILD)/synth/$(DESIGN).v $(BASE_GRID) FORCE
	$(call stamp,flow/import_floorplan.tcl flow/import.tcl flow/import_check.tcl $(COMMON) $(GRADE_SDC_FILES) $(GRADE_BUILD)/synth/$(DESIGN).v $(BASE_GRID))

$(GRADE_BUILD)/pdn/$(DESIGN).odb: $(GRADE_BUILD)/pdn/inputs.md5
	mkdir -p $(@D)
	$(GRADE_ENV) $(GRADE_OPENROAD) -log $(@D)/import_floorplan.log flow/import_floorplan.tcl
	$(GRADE_ENV) $(GRADE_OPENROAD) -log $(@D)/import.log flow/import.tcl
	$(GRADE_ENV) $(GRADE_OPENROAD) -log $(@D)/import_check.log flow/import_check.tcl

# scan to GDS
$(addprefix grade-,$(GRADE_STAGES)): grade-%: grade-start
	$(GRADE_MAKE) $*

$(GRADE_BUILD)/final/$(DESIGN).odb $(GRADE_BUILD)/final/$(DESIGN).gds: grade-gds ;

# sign-off of the grade
signoff-48k: grade-gds $(BUILD)/final/$(DESIGN).gds
	$(foreach check,$(OWN_CHECKS),$(MAKE) -f $(OWN_CHECKS_MAKEFILE) $(GRADE_CHECKS) $(check) &&) true
	$(MAKE) -f $(OWN_CHECKS_MAKEFILE) BUILD=$(BUILD) BASE_DB=$(BUILD)/final/$(DESIGN).odb \
	  FINAL_DB=$(GRADE_BUILD)/final/$(DESIGN).odb CHECKS=$(GRADE_BUILD)/checks check-frozen
	signoff run $(GRADE_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN)_48k $(SIGNOFF_FLAGS)

clean-48k:
	rm -rf $(GRADE_BUILD)
