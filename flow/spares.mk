# Final revision 2 with spare-cell clusters, the tapeout database
# (hapuku_dsp_final_r2_spares)
#
# Starts from revision 2's routed database. The stage adds the clusters in
# free sites (flow/spares.tcl), routes only their tie nets with every other
# net held (flow/hold_route.tcl), splices those routes into the patched DEF
# and reads it back (flow/def_import.tcl).

SPARES_BUILD := $(BUILD)/final_r2_spares
SPARES_CONFIG := signoff/$(DESIGN)_final_r2_spares.toml
SPARES_START := $(R2_BUILD)/final/$(DESIGN).odb
SPARES_THREADS := 7
SPARES_OPENROAD := openroad -no_init -no_splash -threads $(SPARES_THREADS) -exit
SPARES_ENV := BUILD=$(SPARES_BUILD) THREADS=$(SPARES_THREADS) START_DB=$(SPARES_START)
SPARES_ECO := $(SPARES_BUILD)/eco
SPARES_FINAL := $(SPARES_BUILD)/final

.PHONY: final-r2-spares views-final-r2-spares signoff-final-r2-spares clean-r2-spares

final-r2-spares: $(SPARES_FINAL)/$(DESIGN).gds $(SPARES_FINAL)/spread.rpt $(SPARES_FINAL)/spares.png

$(SPARES_ECO)/inputs.md5: $(SPARES_START) FORCE
	$(call stamp,flow/spares.tcl flow/hold_route.tcl flow/def_import.tcl scripts/def_splice.py $(COMMON) $(SPARES_START))

$(SPARES_ECO)/$(DESIGN).odb: $(SPARES_ECO)/inputs.md5
	mkdir -p $(@D)
	$(SPARES_ENV) $(SPARES_OPENROAD) -log $(@D)/spares.log flow/spares.tcl
	$(SPARES_ENV) ROUTE_DIR=$(@D)/route ROUTE_DEF=$(@D)/patched.def ROUTE_NETS=$(@D)/route_nets.txt \
	  $(SPARES_OPENROAD) -log $(@D)/route.log flow/hold_route.tcl
	python3 scripts/def_splice.py $(@D)/patched.def $(@D)/route/routed.def $(@D)/route_nets.txt $(@D)/spliced.def
	$(SPARES_ENV) SPLICED_DEF=$(@D)/spliced.def ROUTE_NETS=$(@D)/route_nets.txt \
	  $(SPARES_OPENROAD) -log $(@D)/import.log flow/def_import.tcl

# final database, parasitics and layout, as for revision 2
$(SPARES_FINAL)/inputs.md5: $(SPARES_ECO)/$(DESIGN).odb FORCE
	$(call stamp,flow/finish.tcl scripts/scale_spef.py $(COMMON) $(SDC) $<)

$(SPARES_FINAL)/$(DESIGN).odb: $(SPARES_FINAL)/inputs.md5
	mkdir -p $(@D)
	BUILD=$(SPARES_BUILD) THREADS=$(SPARES_THREADS) $(SPARES_OPENROAD) -log $(@D)/finish.log flow/finish.tcl

$(SPARES_FINAL)/$(DESIGN).gds: scripts/stream_gds.py $(SPARES_FINAL)/$(DESIGN).odb
	$(KLAYOUT) -r scripts/stream_gds.py -rd design=$(DESIGN) -rd def_file=$(SPARES_FINAL)/$(DESIGN).def -rd gds_file=$@ \
	  > $(SPARES_FINAL)/stream.log 2>&1 || (tail -20 $(SPARES_FINAL)/stream.log; exit 1)
	tail -3 $(SPARES_FINAL)/stream.log

# spread of the clusters and the picture that marks them
$(SPARES_FINAL)/spread.rpt: scripts/spare_spread.tcl $(SPARES_FINAL)/$(DESIGN).odb
	DATABASE=$(SPARES_FINAL)/$(DESIGN).odb SPARE_BOXES=$(SPARES_FINAL)/clusters.txt \
	  $(SPARES_OPENROAD) scripts/spare_spread.tcl > $@.new || (cat $@.new; exit 1)
	mv $@.new $@
	tail -1 $@

$(SPARES_FINAL)/spares.png: scripts/spare_picture.py $(SPARES_FINAL)/$(DESIGN).gds $(SPARES_FINAL)/spread.rpt
	$(KLAYOUT) -r scripts/spare_picture.py -rd gds=$(SPARES_FINAL)/$(DESIGN).gds -rd clusters=$(SPARES_FINAL)/clusters.txt \
	  -rd picture=$@ > $(SPARES_FINAL)/picture.log 2>&1 || (tail -20 $(SPARES_FINAL)/picture.log; exit 1)

clean-r2-spares:
	rm -rf $(SPARES_BUILD)

# views, committed under views/final_r2_spares
views-final-r2-spares: $(call small_views,final_r2_spares) $(call large_views,final_r2_spares)
$(eval $(call revision_views,final_r2_spares,$(SPARES_BUILD),VIEW_FUNC_EXTRA_SDC=constraints/final/reset_bound.sdc))

# sign-off
# As for revision 2, the project's checks read the final database in place of
# the placed and clock tree ones. The spread check runs ahead of the sign-off
# tool, which does not know the clusters.
SPARES_CHECKS := BUILD=$(SPARES_BUILD) PLACE_DB=$(SPARES_FINAL)/$(DESIGN).odb CTS_DB=$(SPARES_FINAL)/$(DESIGN).odb \
  SYNTH_NETLIST=$(R2_BUILD)/synth/$(DESIGN).v SCAN_NETLIST=$(SPARES_BUILD)/checks/$(DESIGN)_place.v \
  UTILIZATION_MIN=54 UTILIZATION_MAX=56 PLACE_UTILIZATION_MIN=48 PLACE_UTILIZATION_MAX=56

signoff-final-r2-spares: final-r2-spares views-final-r2-spares $(BUILD)/final/$(DESIGN).gds
	$(foreach check,$(OWN_CHECKS),$(MAKE) -f $(OWN_CHECKS_MAKEFILE) $(SPARES_CHECKS) $(check) &&) true
	$(MAKE) -f $(OWN_CHECKS_MAKEFILE) BUILD=$(BUILD) BASE_DB=$(BUILD)/final/$(DESIGN).odb \
	  FINAL_DB=$(SPARES_FINAL)/$(DESIGN).odb CHECKS=$(SPARES_BUILD)/checks check-frozen
	DATABASE=$(SPARES_FINAL)/$(DESIGN).odb openroad -no_init -no_splash -exit scripts/spare_spread.tcl
	signoff run $(SPARES_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN)_final_r2_spares
