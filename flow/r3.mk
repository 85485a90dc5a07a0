# Final revision 3: the crossfade-done flag (STATUS bit 6, RAMP_DONE) and INFO
# at revision 3, as a metal-only ECO on the tapeout database (the final
# revision 2 with spare cells, flow/spares.mk)
#
# The sources are revision 2's with eco/ramp_done.patch on top
# (scripts/r3_apply.sh). No cell is added, removed, moved or resized: the
# change rewires spare cells, and only the nets whose pins changed are routed,
# every other net held.

R3_BUILD := $(BUILD)/final_r3
R3_SOURCE := $(R3_BUILD)/source
R3_CONFIG := signoff/$(DESIGN)_final_r3.toml
R3_THREADS := 7
R3_OPENROAD := openroad -no_init -no_splash -threads $(R3_THREADS) -exit

.PHONY: final-r3 final-r3-source final-r3-synth signoff-final-r3 clean-r3 views-final-r3

final-r3: $(R3_BUILD)/final/$(DESIGN).gds $(R3_BUILD)/final/masks.rpt $(R3_BUILD)/final/eco.png
final-r3-source: $(R3_SOURCE)/$(DESIGN)_final.json
final-r3-synth: $(R3_BUILD)/synth/$(DESIGN).v

# patched copy
R3_INPUTS := eco/crossfade.patch eco/ramp_status.patch eco/ramp_done.patch eco/lock_frame_r3.patch scripts/r3_apply.sh \
  $(sort $(shell find rtl tb model tests doc design.json -type f ! -name '*.pyc'))

$(R3_BUILD)/source.md5: FORCE
	$(call stamp,$(R3_INPUTS))

$(R3_SOURCE)/$(DESIGN)_final.json: $(R3_BUILD)/source.md5
	sh scripts/r3_apply.sh $(R3_SOURCE) > $(R3_BUILD)/source.log 2>&1 || (cat $(R3_BUILD)/source.log; exit 1)

# synthesis of the patched RTL, the reference of the ECO and of equivalence
$(R3_BUILD)/synth/inputs.md5: $(R3_SOURCE)/$(DESIGN)_final.json FORCE
	$(call stamp,flow/synth.tcl flow/settings.tcl $(R3_SOURCE)/rtl/*.sv)

$(R3_BUILD)/synth/$(DESIGN).v: $(R3_BUILD)/synth/inputs.md5
	mkdir -p $(@D)
	BUILD=$(R3_BUILD) RTL_DIR=$(R3_SOURCE)/rtl $(YOSYS) -l $(@D)/synth.log -c flow/synth.tcl

# rewiring
# ECO_TAP_SLACK  least setup slack at a tapped net's driver in the stage's own
#                timing, which reads about 0.28 ns below sign-off's
# ECO_HOLD_FLOOR fast-corner hold at the used flop below which its data input
#                takes a spare delay cell
# ECO_AVOID      nets never tapped: the STATUS write decode _08409_, whose
#                reroute among held neighbours left spacing markers at its
#                pins in three attempts (run 142)
R3_ECO_SETTINGS := ECO_TAP_SLACK=0.3 ECO_HOLD_FLOOR=0.05 ECO_AVOID=_08409_
R3_ECO_INPUTS := flow/done_eco.tcl scripts/done_eco.py scripts/ramp_eco.py scripts/netsim.py scripts/def_layers.py \
  flow/openroad.tcl flow/settings.tcl flow/r3.mk
R3_ECO_ENV := BUILD=$(R3_BUILD) THREADS=$(R3_THREADS) TAPEOUT_DB=$(SPARES_BUILD)/final/$(DESIGN).odb \
  TAPEOUT_DIR=$(SPARES_BUILD)/final ECO_PLAN=$(R3_BUILD)/eco/plan.tcl \
  REFERENCE_NETLIST=$(R3_BUILD)/synth/$(DESIGN).v $(R3_ECO_SETTINGS)

$(R3_BUILD)/eco/inputs.md5: $(R3_BUILD)/synth/$(DESIGN).v $(SPARES_BUILD)/final/$(DESIGN).odb FORCE
	$(call stamp,$(R3_ECO_INPUTS) $(SDC) $(SPARES_BUILD)/final/$(DESIGN).odb $(SPARES_BUILD)/final/$(DESIGN).v \
	  $(SPARES_BUILD)/final/slow.spef $(SPARES_BUILD)/final/fast.spef $(SPARES_BUILD)/final/$(DESIGN).def $<)

$(R3_BUILD)/eco/patched.def: $(R3_BUILD)/eco/inputs.md5
	mkdir -p $(@D)
	$(R3_ECO_SETTINGS) python3 scripts/done_eco.py plan $(SPARES_BUILD)/final/$(DESIGN).v $(R3_BUILD)/synth/$(DESIGN).v \
	  $(SPARES_BUILD)/final/$(DESIGN).def $(@D)/plan.tcl $(@D)/plan.rpt
	$(R3_ECO_ENV) $(R3_OPENROAD) -log $(@D)/eco.log flow/done_eco.tcl

clean-r3:
	rm -rf $(R3_BUILD)


# routing of the changed nets, every other net held, and the database read
# back from the spliced DEF
$(R3_BUILD)/eco/$(DESIGN).odb: $(R3_BUILD)/eco/patched.def flow/hold_route.tcl flow/def_import.tcl scripts/def_splice.py
	$(R3_ECO_ENV) ROUTE_DIR=$(@D)/route ROUTE_DEF=$(@D)/patched.def ROUTE_NETS=$(@D)/route_nets.txt \
	  $(R3_OPENROAD) -log $(@D)/route.log flow/hold_route.tcl
	python3 scripts/def_splice.py $(@D)/patched.def $(@D)/route/routed.def $(@D)/route_nets.txt $(@D)/spliced.def
	$(R3_ECO_ENV) START_DB=$(SPARES_FINAL)/$(DESIGN).odb SPLICED_DEF=$(@D)/spliced.def ROUTE_NETS=$(@D)/route_nets.txt \
	  METAL_ONLY=1 $(R3_OPENROAD) -log $(@D)/import.log flow/def_import.tcl

# final database, parasitics and layout, as for revision 2
$(R3_BUILD)/final/inputs.md5: $(R3_BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,flow/finish.tcl scripts/scale_spef.py $(COMMON) $(SDC) $<)

$(R3_BUILD)/final/$(DESIGN).odb: $(R3_BUILD)/final/inputs.md5
	mkdir -p $(@D)
	BUILD=$(R3_BUILD) THREADS=$(R3_THREADS) $(R3_OPENROAD) -log $(@D)/finish.log flow/finish.tcl

$(R3_BUILD)/final/$(DESIGN).gds: scripts/stream_gds.py $(R3_BUILD)/final/$(DESIGN).odb
	$(KLAYOUT) -r scripts/stream_gds.py -rd design=$(DESIGN) -rd def_file=$(R3_BUILD)/final/$(DESIGN).def -rd gds_file=$@ \
	  > $(R3_BUILD)/final/stream.log 2>&1 || (tail -20 $(R3_BUILD)/final/stream.log; exit 1)
	tail -3 $(R3_BUILD)/final/stream.log

# masks made again, against the tapeout GDS; Metal5 and Via4 are held too
$(R3_BUILD)/final/masks.rpt: scripts/mask_list.py $(SPARES_FINAL)/$(DESIGN).gds $(R3_BUILD)/final/$(DESIGN).gds
	$(PYTHON_EXE) scripts/mask_list.py --hold Metal5,Via4 $(SPARES_FINAL)/$(DESIGN).gds $(R3_BUILD)/final/$(DESIGN).gds $@

# picture of the rewired area
$(R3_BUILD)/final/eco.png: scripts/eco_picture.py $(R3_BUILD)/final/$(DESIGN).gds
	sed 's/ .*//' $(R3_BUILD)/eco/spares_used.rpt > $(R3_BUILD)/final/new_cells.txt
	$(KLAYOUT) -r scripts/eco_picture.py -rd gds=$(R3_BUILD)/final/$(DESIGN).gds -rd cells=$(R3_BUILD)/final/new_cells.txt -rd picture=$@ \
	  > $(R3_BUILD)/final/picture_klayout.log 2>&1 || (tail -20 $(R3_BUILD)/final/picture_klayout.log; exit 1)

# views, committed under views/final_r3
views-final-r3: $(call small_views,final_r3) $(call large_views,final_r3)
$(eval $(call revision_views,final_r3,$(R3_BUILD),VIEW_FUNC_EXTRA_SDC=constraints/final/reset_bound.sdc))

# sign-off
# The used spare flop must be on a chain (SCAN_REQUIRED_FLOPS).
R3_CHECKS = BUILD=$(R3_BUILD) PLACE_DB=$(R3_BUILD)/final/$(DESIGN).odb CTS_DB=$(R3_BUILD)/final/$(DESIGN).odb \
  SYNTH_NETLIST=$(R3_BUILD)/synth/$(DESIGN).v SCAN_NETLIST=$(R3_BUILD)/checks/$(DESIGN)_place.v \
  UTILIZATION_MIN=54 UTILIZATION_MAX=56 PLACE_UTILIZATION_MIN=48 PLACE_UTILIZATION_MAX=56 \
  SCAN_REQUIRED_FLOPS="$(shell cat $(R3_BUILD)/eco/used_flop.txt 2>/dev/null)"

signoff-final-r3: final-r3 views-final-r3 $(BUILD)/final/$(DESIGN).gds
	test -s $(R3_BUILD)/eco/used_flop.txt
	$(foreach check,$(OWN_CHECKS),$(MAKE) -f $(OWN_CHECKS_MAKEFILE) $(R3_CHECKS) $(check) &&) true
	$(MAKE) -f $(OWN_CHECKS_MAKEFILE) BUILD=$(BUILD) BASE_DB=$(BUILD)/final/$(DESIGN).odb \
	  FINAL_DB=$(R3_BUILD)/final/$(DESIGN).odb CHECKS=$(R3_BUILD)/checks check-frozen
	DATABASE=$(R3_BUILD)/final/$(DESIGN).odb openroad -no_init -no_splash -exit scripts/spare_spread.tcl
	signoff run $(R3_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN)_final_r3

# The spares stage and this metal-only stage last ran on the layouts of commit
# 7bcc2a7 and are not part of `make signoff`: the final revision 2 has been laid
# out again since, and neither has been redone on it.
