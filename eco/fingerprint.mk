# Base layout fingerprint

BASE_FINGERPRINT ?= signoff/base_layout.fingerprint
FINGERPRINT = $(PYTHON) scripts/def_fingerprint.py
FINGERPRINT_CASE ?= $(BUILD)/fingerprint_case

.PHONY: base-fingerprint base-fingerprint-test base-fingerprint-write

# The final DEF is no prerequisite of these targets, so that a check never starts the flow.
# A missing DEF fails the check instead.

# Check the final layout against the taped-out base
base-fingerprint:
	$(FINGERPRINT) check --def $(FLOW_RESULTS)/6_final.def --fingerprint $(BASE_FINGERPRINT)

# Show the check failing on a base with one standard cell moved by one site (54 units in x)
base-fingerprint-test:
	@rm -rf $(FINGERPRINT_CASE)
	@mkdir -p $(FINGERPRINT_CASE)
	@test -f $(FLOW_RESULTS)/6_final.def || { echo "fingerprint test: no final DEF at $(FLOW_RESULTS)"; exit 1; }
	@awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && moved == "" && $$1 == "-" && $$3 ~ /_ASAP7_75t_/ && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ { \
			for (field = 4; field < NF; field++) if ($$field == "(") { $$(field + 1) += 54; moved = $$2; break } } \
		{ print } \
		END { print moved > "$(FINGERPRINT_CASE)/moved" }' $(FLOW_RESULTS)/6_final.def > $(FINGERPRINT_CASE)/6_final.def
	@name=$$(cat $(FINGERPRINT_CASE)/moved); test -n "$$name" || { echo "fingerprint test: no standard cell to move"; exit 1; }; \
	echo "fingerprint test: moved $$name by one site"; \
	if $(FINGERPRINT) check --def $(FINGERPRINT_CASE)/6_final.def --fingerprint $(BASE_FINGERPRINT) \
		> $(FINGERPRINT_CASE)/check.log 2>&1; then cat $(FINGERPRINT_CASE)/check.log; \
		echo "fingerprint passed a base with a moved cell"; exit 1; fi; \
	grep -q "^fingerprint: FAIL" $(FINGERPRINT_CASE)/check.log && grep -qF -- "    $$name " $(FINGERPRINT_CASE)/check.log || { \
		tail -20 $(FINGERPRINT_CASE)/check.log; echo "fingerprint check missed the moved cell $$name"; exit 1; }; \
	grep -v "match$$" $(FINGERPRINT_CASE)/check.log
	@echo "fingerprint fails on a base with one cell moved, as it should"

# Write the fingerprint again from the final layout, for a new base release
BASE_LABEL ?= $(error give BASE_LABEL, the release with its commit and run)
base-fingerprint-write:
	$(FINGERPRINT) write --def $(FLOW_RESULTS)/6_final.def --out $(BASE_FINGERPRINT) --label "$(BASE_LABEL)"

# Released layouts with their nets and wires, so that a changed stage or script can't rebuild another layout: the
# revision on the base, and the 16-entry derivative of release 1.4
REVISION_FINGERPRINT ?= signoff/$(RELEASE_ECO_NAME)_layout.fingerprint
W16_FINGERPRINT ?= signoff/pbu_w16_layout.fingerprint
W16_RESULTS = $(FLOW_BUILD)/results/asap7/pbu/w16

.PHONY: revision-fingerprint revision-fingerprint-test revision-fingerprint-write w16-fingerprint w16-fingerprint-test \
	w16-fingerprint-write layout-fingerprint layout-fingerprint-test

revision-fingerprint revision-fingerprint-test: revision-%:
	$(MAKE) --no-print-directory layout-$* LAYOUT_RESULTS=$(RELEASE_ECO_RESULTS) LAYOUT_FINGERPRINT=$(REVISION_FINGERPRINT) \
		LAYOUT_CASE=$(BUILD)/fingerprint_case_$(RELEASE_ECO_NAME)

w16-fingerprint w16-fingerprint-test: w16-%:
	$(MAKE) --no-print-directory layout-$* LAYOUT_RESULTS=$(W16_RESULTS) LAYOUT_FINGERPRINT=$(W16_FINGERPRINT) \
		LAYOUT_CASE=$(BUILD)/fingerprint_case_w16

# Check a layout against the released one
layout-fingerprint:
	$(FINGERPRINT) check --def $(LAYOUT_RESULTS)/6_final.def --fingerprint $(LAYOUT_FINGERPRINT)

# Show the check failing on the layout with one wire of one signal net moved by one unit in y
layout-fingerprint-test:
	@rm -rf $(LAYOUT_CASE)
	@mkdir -p $(LAYOUT_CASE)
	@test -f $(LAYOUT_RESULTS)/6_final.def || { echo "fingerprint test: no final DEF at $(LAYOUT_RESULTS)"; exit 1; }
	@awk '/^NETS / { inside = 1 } /^END NETS/ { inside = 0 } \
		inside && $$1 == "-" { net = $$2 } \
		inside && moved == "" && net != "" && $$1 == "NEW" && $$3 == "(" && $$6 == ")" && $$5 ~ /^[0-9]+$$/ { \
			$$5 += 1; moved = net } \
		{ print } \
		END { print moved > "$(LAYOUT_CASE)/moved" }' $(LAYOUT_RESULTS)/6_final.def \
		> $(LAYOUT_CASE)/6_final.def
	@name=$$(cat $(LAYOUT_CASE)/moved); test -n "$$name" || { echo "fingerprint test: no wire to move"; exit 1; }; \
	echo "fingerprint test: moved a wire of $$name by one unit"; \
	if $(FINGERPRINT) check --def $(LAYOUT_CASE)/6_final.def --fingerprint $(LAYOUT_FINGERPRINT) \
		> $(LAYOUT_CASE)/check.log 2>&1; then cat $(LAYOUT_CASE)/check.log; \
		echo "fingerprint passed a layout with a moved wire"; exit 1; fi; \
	grep -q "^fingerprint: FAIL, nets of" $(LAYOUT_CASE)/check.log && \
		grep -qF -- "    $$name " $(LAYOUT_CASE)/check.log || { \
		tail -20 $(LAYOUT_CASE)/check.log; echo "fingerprint check missed the moved wire of $$name"; exit 1; }; \
	grep -v "match$$" $(LAYOUT_CASE)/check.log
	@echo "fingerprint fails on a layout with one wire moved, as it should"

# Write a released layout's fingerprint again, only for a new release of that layout
REVISION_LABEL ?= $(error give REVISION_LABEL, the release with its commit and run)
revision-fingerprint-write:
	$(FINGERPRINT) write --def $(RELEASE_ECO_RESULTS)/6_final.def --out $(REVISION_FINGERPRINT) --label "$(REVISION_LABEL)" --nets

W16_LABEL ?= $(error give W16_LABEL, the release with its commit and run)
w16-fingerprint-write:
	$(FINGERPRINT) write --def $(W16_RESULTS)/6_final.def --out $(W16_FINGERPRINT) --label "$(W16_LABEL)" --nets
