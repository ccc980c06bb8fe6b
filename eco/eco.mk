# Damped-feedback ECO revision

# The base files stay as they are, so that make rebuilds the base revision. Each part
# of the ECO is a patch applied to a fresh copy under build/eco.
ECO_DIR := build/eco
ECO_PARTS := rtl model tb
ECO_CONFIG := signoff/corvo_jd_eco.toml
ECO_DESIGN := designs/corvo_jd_eco.json
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-sources $(addprefix eco-,$(ECO_PARTS)) eco-model-test eco-synth ci-eco ci-eco-function

eco-sources: $(addprefix eco-,$(ECO_PARTS))

# copy a part and apply its patch; a hunk that does not apply stops the build
$(addprefix eco-,$(ECO_PARTS)): eco-%:
	rm -rf $(ECO_DIR)/$*
	mkdir -p $(ECO_DIR)
	cp -r $* $(ECO_DIR)/$*
	patch -p1 -s -d $(ECO_DIR) --no-backup-if-mismatch -r - < eco/$*.patch
	@echo "eco: $(ECO_DIR)/$* patched with eco/$*.patch"

eco-model-test: eco-model
	$(PYTHON) $(ECO_DIR)/model/test_model.py

# synthesis of the ECO revision's RTL in its own build folder
eco-synth: eco-rtl
	$(MAKE) BUILD_DIR=$(ECO_DIR)/flow RTL_FILES="$(ECO_RTL_FILES)" $(ECO_DIR)/flow/1_synth.v

# continuous integration of the ECO revision
ci-eco: eco-model-test
	$(MAKE) eco-rtl eco-tb
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j $(NUM_THREADS) --out build/signoff/ci_eco

ci-eco-function: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only mutants,coverage -j $(NUM_THREADS) --out build/signoff/ci_eco_function
