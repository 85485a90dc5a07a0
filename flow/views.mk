# Hand-off views of both revisions and the speed grade, and the pin order table
# Included by the Makefile, whose content stamps the views use as well.

VIEWS := $(BUILD)/views
# the final revision's build folder
FINAL_BUILD ?= $(BUILD)/crossfade
GRADE_BUILD ?= $(BUILD)/48k

VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_INPUTS := flow/views.tcl $(COMMON) constraints/func.sdc constraints/shift.sdc $(sort $(wildcard constraints/common/*.sdc) $(wildcard constraints/final/*.sdc) $(wildcard constraints/48k/*.sdc))

# LEF, Liberty and SDC are committed under views/, the rest is only built.
small_views = $(VIEWS)/$(1)/$(DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(DESIGN)_$(mode).sdc)
large_views = $(VIEWS)/$(1)/$(DESIGN).gds $(VIEWS)/$(1)/$(DESIGN).v $(VIEWS)/$(1)/$(DESIGN).power.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(DESIGN)_$(corner).spef)

.PHONY: views views-base views-final views-48k committed-views committed-views-base committed-views-final committed-views-48k pin-order

views: views-base views-final views-48k
views-base: $(call small_views,base) $(call large_views,base)
views-final: $(call small_views,final) $(call large_views,final)
views-48k: $(call small_views,48k) $(call large_views,48k)

# Sign-off compares the committed views with the built ones, so it needs them first.
signoff-base: views-base
signoff-final: views-final
signoff-48k: views-48k

# Rules for one revision: $(1) its name, $(2) its build folder, $(3) settings
# for its views
define revision_views
$(VIEWS)/$(1)/inputs.md5: $(2)/final/$(DESIGN).odb FORCE
	$$(call stamp,$(VIEW_INPUTS) $$<)

$(VIEWS)/$(1)/$(DESIGN).lef: $(VIEWS)/$(1)/inputs.md5
	BUILD=$(2) VIEW=lef VIEW_REVISION=$(1) VIEW_DIR=$$(@D) $$(OPENROAD) -log $$(@D)/lef.log flow/views.tcl

$(VIEWS)/$(1)/$(DESIGN)_%.sdc: $(VIEWS)/$(1)/inputs.md5
	BUILD=$(2) $(3) VIEW=sdc VIEW_MODE=$$* VIEW_REVISION=$(1) VIEW_DIR=$$(@D) $$(OPENROAD) -log $$(@D)/sdc_$$*.log flow/views.tcl

# the functional SDC without drivers, for the timing models
$(VIEWS)/$(1)/model_func.sdc: $(VIEWS)/$(1)/$(DESIGN)_func.sdc
	grep -v '^set_driving_cell' $$< > $$@

$(VIEWS)/$(1)/$(DESIGN)_%.lib: $(VIEWS)/$(1)/model_func.sdc
	BUILD=$(2) VIEW=liberty VIEW_CORNER=$$* VIEW_REVISION=$(1) VIEW_DIR=$$(@D) $$(OPENROAD) -log $$(@D)/lib_$$*.log flow/views.tcl

$(VIEWS)/$(1)/$(DESIGN).gds: $(2)/final/$(DESIGN).gds
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(DESIGN).v: $(VIEWS)/$(1)/inputs.md5
	cp $(2)/final/$(DESIGN).v $$@

$(VIEWS)/$(1)/$(DESIGN).power.v: $(VIEWS)/$(1)/inputs.md5
	cp $(2)/final/$(DESIGN).power.v $$@

$(VIEWS)/$(1)/$(DESIGN)_slow.spef: $(VIEWS)/$(1)/inputs.md5
	cp $(2)/final/slow.spef $$@

$(VIEWS)/$(1)/$(DESIGN)_typical.spef: $(VIEWS)/$(1)/inputs.md5
	cp $(2)/final/$(DESIGN).spef $$@

$(VIEWS)/$(1)/$(DESIGN)_fast.spef: $(VIEWS)/$(1)/inputs.md5
	cp $(2)/final/fast.spef $$@

committed-views-$(1): $(call small_views,$(1))
	mkdir -p views/$(1)
	cp $$^ views/$(1)/
endef

# The functional SDC of the base and the final revision adds the corrected
# reset crossing bound.
$(eval $(call revision_views,base,$(BUILD),VIEW_FUNC_EXTRA_SDC=constraints/final/reset_bound.sdc))
$(eval $(call revision_views,final,$(FINAL_BUILD),VIEW_FUNC_EXTRA_SDC=constraints/final/reset_bound.sdc))
# The speed grade reads its own functional constraints, which hold its reset
# crossing bound.
$(eval $(call revision_views,48k,$(GRADE_BUILD),FUNC_SDC=constraints/48k/func.sdc))

# copies of the small views for committing
committed-views: committed-views-base committed-views-final committed-views-48k

pin-order: $(BUILD)/final/$(DESIGN).odb
	DATABASE=$< TABLE=doc/pin_order.csv $(OPENROAD) scripts/pin_order.tcl
