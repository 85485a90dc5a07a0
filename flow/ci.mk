# Landing checks: the README's test command is `make -j2 ci`, whose two
# jobs run the function checks beside the flow; each sign-off run has its own
# output folder

CONFIG := signoff/$(DESIGN).toml

.PHONY: ci ci-function ci-early ci-final ci-final-function ci-final-early ci-48k ci-48k-function ci-48k-early \
  ci-r2 ci-final-r2 ci-48k-r2 ci-final-r3

ci: ci-function place ci-early check-floorplan ci-final ci-48k ci-r2 ci-final-r3

# the floorplan check reads the placed database
check-floorplan: place

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

ci-early: place
	signoff run $(CONFIG) --out $(BUILD)/signoff/$(DESIGN).early --early $(BUILD)/place/$(DESIGN).odb

# final revision: its bench on the patched copy, and its constraints on the
# synthesized netlist, since CI does not place it
ci-final: ci-final-function ci-final-early

ci-final-function: final-source
	signoff run $(FINAL_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN)_final --only lock,design,bench

ci-final-early: final-synth
	signoff run $(FINAL_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN)_final.early --early $(FINAL_BUILD)/synth/$(DESIGN).v

# speed grade: the final revision's bench at the grade's clk period, and the
# grade's constraints on its synthesized netlist
ci-48k: ci-48k-function ci-48k-early

ci-48k-function: grade-source
	signoff run $(GRADE_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN)_48k --only lock,design,bench

ci-48k-early: grade-synth
	signoff run $(GRADE_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN)_48k.early --early $(GRADE_BUILD)/synth/$(DESIGN).v

# revisions 2: the patched bench with the status runs, at each one's clk
# period, on its patched copy
ci-r2: ci-final-r2 ci-48k-r2

ci-final-r2: final-r2-source
	signoff run $(R2_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN)_final_r2 --only lock,design,bench

ci-48k-r2: grade-r2-source
	signoff run $(GRADE_R2_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN)_48k_r2 --only lock,design,bench

# revision 3: the patched bench with the ramp_done run, on its patched copy
ci-final-r3: final-r3-source
	signoff run $(R3_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN)_final_r3 --only lock,design,bench
