# Back end: clock trees, routing, final database, layout and sign-off
# Included by the Makefile, whose content stamps each stage uses as well.

KLAYOUT := klayout -zz

# the project's own checks, as targets of their makefile, run before the sign-off tool
OWN_CHECKS := checks
OWN_CHECKS_MAKEFILE := flow/checks.mk

.PHONY: cts route droute eco markers finish gds signoff signoff-base clean_back

cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
droute: $(BUILD)/droute/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
markers: $(BUILD)/markers/$(DESIGN).odb
finish: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/cts/inputs.md5: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,flow/cts.tcl flow/tree_tuning.tcl flow/buffer_chains.tcl flow/rc.tcl $(COMMON) $(SDC) $<)

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.md5
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/cts.log flow/cts.tcl

$(BUILD)/route/inputs.md5: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,flow/route.tcl flow/buffer_chains.tcl flow/rc.tcl $(COMMON) $(SDC) $<)

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.md5
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/route.log flow/route.tcl

# The DEF, both netlists and the SPEF are written with the final database.
$(BUILD)/droute/inputs.md5: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call stamp,flow/droute.tcl $(COMMON) $(SDC) $<)

# The detailed router gives the same result only at the same thread count, so
# the routing stages run at a fixed one.
ROUTE_THREADS := 7

$(BUILD)/droute/$(DESIGN).odb: $(BUILD)/droute/inputs.md5
	mkdir -p $(@D)
	THREADS=$(ROUTE_THREADS) $(OPENROAD:$(THREADS)=$(ROUTE_THREADS)) -log $(@D)/droute.log flow/droute.tcl

# ECO_INPUTS names a revision's own ECO settings (the final revision's and the
# speed grade's); it is empty for the base.
$(BUILD)/eco/inputs.md5: $(BUILD)/droute/$(DESIGN).odb FORCE
	$(call stamp,flow/eco.tcl flow/buffer_chains.tcl flow/extract.tcl flow/rc.tcl scripts/scale_spef.py $(ECO_INPUTS) $(COMMON) $(SDC) $<)

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.md5
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/extract.log flow/extract.tcl
	THREADS=$(ROUTE_THREADS) $(OPENROAD:$(THREADS)=$(ROUTE_THREADS)) -log $(@D)/eco.log flow/eco.tcl

# nets that the ECO left with a router marker, routed again (flow/markers.tcl)
# and, with ROUTED_HOLD_MARGIN (the grade's routed hold settings, HOLD_INPUTS), hold mended on the
# parasitics of that routed database, extracted in a session of their own
# (flow/extract.tcl, reading a link to it) (flow/hold_eco.tcl)
$(BUILD)/markers/inputs.md5: $(BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,flow/markers.tcl flow/hold_eco.tcl flow/extract.tcl scripts/scale_spef.py $(HOLD_INPUTS) $(COMMON) $(SDC) $<)

$(BUILD)/markers/$(DESIGN).odb: $(BUILD)/markers/inputs.md5
	mkdir -p $(@D)
	THREADS=$(ROUTE_THREADS) $(OPENROAD:$(THREADS)=$(ROUTE_THREADS)) -log $(@D)/markers.log flow/markers.tcl
	if [ -n "$$ROUTED_HOLD_MARGIN" ]; then \
	  rm -rf $(@D)/hold && mkdir -p $(@D)/hold/routed && ln -s ../../$(DESIGN).odb $(@D)/hold/routed/$(DESIGN).odb && \
	  BUILD=$(@D)/hold EXTRACT_STAGE=routed $(OPENROAD) -log $(@D)/hold/extract.log flow/extract.tcl && \
	  THREADS=$(ROUTE_THREADS) $(OPENROAD:$(THREADS)=$(ROUTE_THREADS)) -log $(@D)/hold.log flow/hold_eco.tcl; \
	fi

$(BUILD)/final/inputs.md5: $(BUILD)/markers/$(DESIGN).odb FORCE
	$(call stamp,flow/finish.tcl scripts/scale_spef.py $(COMMON) $(SDC) $<)

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.md5
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/finish.log flow/finish.tcl

$(BUILD)/final/$(DESIGN).gds: scripts/stream_gds.py $(BUILD)/final/$(DESIGN).odb
	$(KLAYOUT) -r scripts/stream_gds.py -rd design=$(DESIGN) -rd def_file=$(BUILD)/final/$(DESIGN).def -rd gds_file=$@ \
	  > $(@D)/stream.log 2>&1 || (tail -20 $(@D)/stream.log; exit 1)
	tail -3 $(@D)/stream.log

# Both revisions and the speed grade: `make -j2 signoff` builds and signs them
# off two at a time, since each back end runs 7 threads.
signoff: signoff-base signoff-final signoff-48k

signoff-base: $(BUILD)/final/$(DESIGN).gds $(BUILD)/synth/$(DESIGN).v
	$(foreach check,$(OWN_CHECKS),$(MAKE) -f $(OWN_CHECKS_MAKEFILE) BUILD=$(BUILD) $(check) &&) true
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS)

clean_back:
	rm -rf $(BUILD)/cts $(BUILD)/route $(BUILD)/droute $(BUILD)/eco $(BUILD)/markers $(BUILD)/final $(BUILD)/views
