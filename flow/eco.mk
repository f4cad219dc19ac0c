# RELEASE 1.2: A METAL-ONLY ECO ON RELEASE 1.1
# rtl/ and tb/ stay those of release 1.1. The patches in eco/ are applied to a copy of the sources, which is
# synthesized for equivalence only; the layout change is a scripted stage on 1.1's final database.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(sort $(wildcard rtl/*.sv rtl/*.svh tb/*.sv tb/cells/*.v model/*.py)) design.json

.PHONY: eco-src eco-synth

ECO_SRC_KEY := $(call stage_key,$(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_design.py,$(ECO_SOURCES) $(ECO_PATCHES))

# The copy: rtl, tb, model and design.json, patched, with design.json's paths pointing into the copy.
eco-src: $(ECO_SRC)/.key.$(ECO_SRC_KEY)

$(ECO_SRC)/.key.$(ECO_SRC_KEY): | build
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) <$$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC)
	touch $@

# Own mutants on the lines that the patches change, each to be caught by the bench runs aimed at it.
.PHONY: eco-mutants
ECO_MUTANTS = $(ECO_DIR)/mutants
eco-mutants: eco-src
	python3 tests/eco_mutants.py --src $(ECO_SRC) --work $(ECO_MUTANTS)
