# Revision 2 of the final revision and of the speed grade: the crossfade status
# bit (STATUS bit 5, RAMP) and INFO at revision 2, as a functional ECO on each
# one's released routed database (Release 1.2)
#
# The sources are the final revision's with eco/ramp_status.patch on top
# (scripts/r2_apply.sh); the grade's revision 2 is that copy made into the
# grade by scripts/grade_apply.sh, as the grade is made from the final
# revision. The released base, final revision and grade never read this file.

R2_BUILD := $(BUILD)/final_r2
R2_SOURCE := $(R2_BUILD)/source
R2_CONFIG := signoff/$(DESIGN)_final_r2.toml
GRADE_R2_BUILD := $(BUILD)/48k_r2
GRADE_R2_SOURCE := $(GRADE_R2_BUILD)/source
GRADE_R2_CONFIG := signoff/$(DESIGN)_48k_r2.toml

.PHONY: final-r2-source grade-r2-source

final-r2-source: $(R2_SOURCE)/$(DESIGN)_final.json
grade-r2-source: $(GRADE_R2_SOURCE)/$(DESIGN)_48k.json

# patched copies
R2_INPUTS := eco/crossfade.patch eco/ramp_status.patch eco/lock_frame_r2.patch scripts/r2_apply.sh \
  $(sort $(shell find rtl tb model tests doc design.json -type f ! -name '*.pyc'))

$(R2_BUILD)/source.md5: FORCE
	$(call stamp,$(R2_INPUTS))

$(R2_SOURCE)/$(DESIGN)_final.json: $(R2_BUILD)/source.md5
	sh scripts/r2_apply.sh $(R2_SOURCE) > $(R2_BUILD)/source.log 2>&1 || (cat $(R2_BUILD)/source.log; exit 1)

$(GRADE_R2_BUILD)/source.md5: $(R2_SOURCE)/$(DESIGN)_final.json FORCE
	$(call stamp,$(GRADE_INPUTS) $(R2_BUILD)/source.md5)

$(GRADE_R2_SOURCE)/$(DESIGN)_48k.json: $(GRADE_R2_BUILD)/source.md5
	sh scripts/grade_apply.sh $(R2_SOURCE) $(GRADE_R2_SOURCE) > $(GRADE_R2_BUILD)/source.log 2>&1 || (cat $(GRADE_R2_BUILD)/source.log; exit 1)

# Each revision 2 starts from its released routed database. The ECO stage
# reads the released database, netlist and parasitics, which the released
# revision's own stage make writes.
R2_THREADS := 7
R2_OPENROAD := openroad -no_init -no_splash -threads $(R2_THREADS) -exit
R2_ECO_INPUTS := flow/ramp_eco.tcl scripts/ramp_eco.py scripts/netsim.py flow/openroad.tcl flow/settings.tcl flow/r2_settings.mk
include flow/r2_settings.mk

.PHONY: final-r2 grade-r2 final-r2-synth grade-r2-synth signoff-final-r2 signoff-48k-r2 clean-r2

final-r2: $(R2_BUILD)/final/$(DESIGN).gds $(R2_BUILD)/final/eco.png
grade-r2: $(GRADE_R2_BUILD)/final/$(DESIGN).gds $(GRADE_R2_BUILD)/final/eco.png
final-r2-synth: $(R2_BUILD)/synth/$(DESIGN).v
grade-r2-synth: $(GRADE_R2_BUILD)/synth/$(DESIGN).v

# synthesis of the patched RTL, the reference of the ECO and of equivalence
$(R2_BUILD)/synth/inputs.md5: $(R2_SOURCE)/$(DESIGN)_final.json FORCE
	$(call stamp,flow/synth.tcl flow/settings.tcl $(R2_SOURCE)/rtl/*.sv)

$(R2_BUILD)/synth/$(DESIGN).v: $(R2_BUILD)/synth/inputs.md5
	mkdir -p $(@D)
	BUILD=$(R2_BUILD) RTL_DIR=$(R2_SOURCE)/rtl $(YOSYS) -l $(@D)/synth.log -c flow/synth.tcl

$(GRADE_R2_BUILD)/synth/inputs.md5: $(GRADE_R2_SOURCE)/$(DESIGN)_48k.json FORCE
	$(call stamp,flow/synth.tcl flow/settings.tcl flow/48k_settings.mk $(GRADE_R2_SOURCE)/rtl/*.sv)

$(GRADE_R2_BUILD)/synth/$(DESIGN).v: $(GRADE_R2_BUILD)/synth/inputs.md5
	mkdir -p $(@D)
	$(GRADE_SYNTH) BUILD=$(GRADE_R2_BUILD) RTL_DIR=$(GRADE_R2_SOURCE)/rtl $(YOSYS) -l $(@D)/synth.log -c flow/synth.tcl

R2_ECO_ENV := BUILD=$(R2_BUILD) THREADS=$(R2_THREADS) RELEASED_DB=$(FINAL_BUILD)/final/$(DESIGN).odb \
  RELEASED_DIR=$(FINAL_BUILD)/final ECO_PLAN=$(R2_BUILD)/eco/plan.tcl \
  REFERENCE_NETLIST=$(R2_BUILD)/synth/$(DESIGN).v $(R2_ECO_SETTINGS)
GRADE_R2_ECO_ENV := BUILD=$(GRADE_R2_BUILD) THREADS=$(R2_THREADS) RELEASED_DB=$(GRADE_BUILD)/final/$(DESIGN).odb \
  RELEASED_DIR=$(GRADE_BUILD)/final ECO_PLAN=$(GRADE_R2_BUILD)/eco/plan.tcl \
  REFERENCE_NETLIST=$(GRADE_R2_BUILD)/synth/$(DESIGN).v FUNC_SDC=constraints/48k/func.sdc $(GRADE_R2_ECO_SETTINGS)

$(R2_BUILD)/eco/inputs.md5: $(R2_BUILD)/synth/$(DESIGN).v $(FINAL_BUILD)/final/$(DESIGN).odb FORCE
	$(call stamp,$(R2_ECO_INPUTS) $(SDC) $(FINAL_BUILD)/final/$(DESIGN).odb $(FINAL_BUILD)/final/$(DESIGN).v $(FINAL_BUILD)/final/slow.spef $(FINAL_BUILD)/final/fast.spef $<)

$(R2_BUILD)/eco/$(DESIGN).odb: $(R2_BUILD)/eco/inputs.md5
	mkdir -p $(@D)
	python3 scripts/ramp_eco.py plan $(FINAL_BUILD)/final/$(DESIGN).v $(R2_BUILD)/synth/$(DESIGN).v $(@D)/plan.tcl $(@D)/plan.rpt
	$(R2_ECO_ENV) $(R2_OPENROAD) -log $(@D)/eco.log flow/ramp_eco.tcl

$(GRADE_R2_BUILD)/eco/inputs.md5: $(GRADE_R2_BUILD)/synth/$(DESIGN).v $(GRADE_BUILD)/final/$(DESIGN).odb FORCE
	$(call stamp,$(R2_ECO_INPUTS) $(GRADE_SDC_FILES) $(GRADE_BUILD)/final/$(DESIGN).odb $(GRADE_BUILD)/final/$(DESIGN).v $(GRADE_BUILD)/final/slow.spef $(GRADE_BUILD)/final/fast.spef $<)

$(GRADE_R2_BUILD)/eco/$(DESIGN).odb: $(GRADE_R2_BUILD)/eco/inputs.md5
	mkdir -p $(@D)
	python3 scripts/ramp_eco.py plan $(GRADE_BUILD)/final/$(DESIGN).v $(GRADE_R2_BUILD)/synth/$(DESIGN).v $(@D)/plan.tcl $(@D)/plan.rpt
	$(GRADE_R2_ECO_ENV) $(R2_OPENROAD) -log $(@D)/eco.log flow/ramp_eco.tcl

# markers stage, as for the released revisions (the ECO stage itself fails on
# a router marker, so this passes its database on unchanged)
$(R2_BUILD)/markers/inputs.md5: $(R2_BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,flow/markers.tcl $(COMMON) $(SDC) $<)

$(R2_BUILD)/markers/$(DESIGN).odb: $(R2_BUILD)/markers/inputs.md5
	mkdir -p $(@D)
	BUILD=$(R2_BUILD) THREADS=$(R2_THREADS) $(R2_OPENROAD) -log $(@D)/markers.log flow/markers.tcl

$(GRADE_R2_BUILD)/markers/inputs.md5: $(GRADE_R2_BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,flow/markers.tcl $(COMMON) $(GRADE_SDC_FILES) $<)

$(GRADE_R2_BUILD)/markers/$(DESIGN).odb: $(GRADE_R2_BUILD)/markers/inputs.md5
	mkdir -p $(@D)
	BUILD=$(GRADE_R2_BUILD) THREADS=$(R2_THREADS) FUNC_SDC=constraints/48k/func.sdc $(R2_OPENROAD) -log $(@D)/markers.log flow/markers.tcl

# final database, parasitics and layout, as for the released revisions
$(R2_BUILD)/final/inputs.md5: $(R2_BUILD)/markers/$(DESIGN).odb FORCE
	$(call stamp,flow/finish.tcl scripts/scale_spef.py $(COMMON) $(SDC) $<)

$(R2_BUILD)/final/$(DESIGN).odb: $(R2_BUILD)/final/inputs.md5
	mkdir -p $(@D)
	BUILD=$(R2_BUILD) THREADS=$(R2_THREADS) $(R2_OPENROAD) -log $(@D)/finish.log flow/finish.tcl

$(GRADE_R2_BUILD)/final/inputs.md5: $(GRADE_R2_BUILD)/markers/$(DESIGN).odb FORCE
	$(call stamp,flow/finish.tcl scripts/scale_spef.py $(COMMON) $(GRADE_SDC_FILES) $<)

$(GRADE_R2_BUILD)/final/$(DESIGN).odb: $(GRADE_R2_BUILD)/final/inputs.md5
	mkdir -p $(@D)
	BUILD=$(GRADE_R2_BUILD) THREADS=$(R2_THREADS) FUNC_SDC=constraints/48k/func.sdc $(R2_OPENROAD) -log $(@D)/finish.log flow/finish.tcl

$(R2_BUILD)/final/$(DESIGN).gds $(GRADE_R2_BUILD)/final/$(DESIGN).gds: %/final/$(DESIGN).gds: scripts/stream_gds.py %/final/$(DESIGN).odb
	$(KLAYOUT) -r scripts/stream_gds.py -rd design=$(DESIGN) -rd def_file=$*/final/$(DESIGN).def -rd gds_file=$@ \
	  > $*/final/stream.log 2>&1 || (tail -20 $*/final/stream.log; exit 1)
	tail -3 $*/final/stream.log

# picture of the layout around the new gates and flops
$(R2_BUILD)/final/eco.png $(GRADE_R2_BUILD)/final/eco.png: %/final/eco.png: flow/ramp_picture.tcl scripts/eco_picture.py %/final/$(DESIGN).gds
	BUILD=$* $(R2_OPENROAD) -log $*/final/picture.log flow/ramp_picture.tcl
	$(KLAYOUT) -r scripts/eco_picture.py -rd gds=$*/final/$(DESIGN).gds -rd cells=$*/final/new_cells.txt -rd picture=$@ \
	  > $*/final/picture_klayout.log 2>&1 || (tail -20 $*/final/picture_klayout.log; exit 1)

clean-r2:
	rm -rf $(R2_BUILD) $(GRADE_R2_BUILD)

# views, committed under views/final_r2 and views/48k_r2
.PHONY: views-final-r2 views-48k-r2 committed-views-r2
views-final-r2: $(call small_views,final_r2) $(call large_views,final_r2)
views-48k-r2: $(call small_views,48k_r2) $(call large_views,48k_r2)
$(eval $(call revision_views,final_r2,$(R2_BUILD),VIEW_FUNC_EXTRA_SDC=constraints/final/reset_bound.sdc))
$(eval $(call revision_views,48k_r2,$(GRADE_R2_BUILD),FUNC_SDC=constraints/48k/func.sdc))
committed-views-r2: committed-views-final_r2 committed-views-48k_r2

# sign-off
# The project's checks read the ECO's final database in place of the placed
# and clock tree databases, which a revision 2 does not have, and its scan
# netlist is written from that database.
R2_CHECKS := BUILD=$(R2_BUILD) PLACE_DB=$(R2_BUILD)/final/$(DESIGN).odb CTS_DB=$(R2_BUILD)/final/$(DESIGN).odb \
  SYNTH_NETLIST=$(R2_BUILD)/synth/$(DESIGN).v SCAN_NETLIST=$(R2_BUILD)/checks/$(DESIGN)_place.v \
  UTILIZATION_MIN=54 UTILIZATION_MAX=56 PLACE_UTILIZATION_MIN=48 PLACE_UTILIZATION_MAX=56
GRADE_R2_CHECKS := BUILD=$(GRADE_R2_BUILD) FUNC_SDC=constraints/48k/func.sdc PLACE_DB=$(GRADE_R2_BUILD)/final/$(DESIGN).odb \
  CTS_DB=$(GRADE_R2_BUILD)/final/$(DESIGN).odb SYNTH_NETLIST=$(GRADE_R2_BUILD)/synth/$(DESIGN).v \
  SCAN_NETLIST=$(GRADE_R2_BUILD)/checks/$(DESIGN)_place.v \
  UTILIZATION_MIN=0 UTILIZATION_MAX=56 PLACE_UTILIZATION_MIN=48 PLACE_UTILIZATION_MAX=56

signoff-final-r2: final-r2 views-final-r2 $(BUILD)/final/$(DESIGN).gds
	$(foreach check,$(OWN_CHECKS),$(MAKE) -f $(OWN_CHECKS_MAKEFILE) $(R2_CHECKS) $(check) &&) true
	$(MAKE) -f $(OWN_CHECKS_MAKEFILE) BUILD=$(BUILD) BASE_DB=$(BUILD)/final/$(DESIGN).odb \
	  FINAL_DB=$(R2_BUILD)/final/$(DESIGN).odb CHECKS=$(R2_BUILD)/checks check-frozen
	signoff run $(R2_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN)_final_r2 $(SIGNOFF_FLAGS)

signoff-48k-r2: grade-r2 views-48k-r2 $(BUILD)/final/$(DESIGN).gds
	$(foreach check,$(OWN_CHECKS),$(MAKE) -f $(OWN_CHECKS_MAKEFILE) $(GRADE_R2_CHECKS) $(check) &&) true
	$(MAKE) -f $(OWN_CHECKS_MAKEFILE) BUILD=$(BUILD) BASE_DB=$(BUILD)/final/$(DESIGN).odb \
	  FINAL_DB=$(GRADE_R2_BUILD)/final/$(DESIGN).odb CHECKS=$(GRADE_R2_BUILD)/checks check-frozen
	signoff run $(GRADE_R2_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN)_48k_r2 $(SIGNOFF_FLAGS)

# `make -j2 signoff` signs off the two revisions 2 as well.
signoff: signoff-final-r2 signoff-48k-r2
