# Landing checks: the README's test command is `make ci`

CONFIG := signoff/$(DESIGN).toml

.PHONY: ci ci-function ci-early

ci: ci-function place ci-early check-floorplan

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

ci-early: place
	signoff run $(CONFIG) --early $(BUILD)/place/$(DESIGN).odb
