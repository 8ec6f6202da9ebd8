# Release 1.4 ECO: a copy of the sources with eco/patches applied, and its synthesis

ECO_HOME = $(CURDIR)/build/eco
ECO_SOURCE = $(ECO_HOME)/src
ECO_PATCHES = $(sort $(wildcard $(CURDIR)/eco/patches/*.patch))
# The committed files that the copy takes, so that files which checks write under tests/ while the copy is in use
# (in make signoff, beside the ECO) never make it out of date
ECO_INPUTS = $(shell git ls-files -- design.json Makefile rtl tb model doc tests flow signoff views)
ECO_FLOW_VARIANT = eco
ECO_SYNTH_NETLIST = $(ECO_SOURCE)/build/flow/results/ihp-sg13g2/purcell_edp/$(ECO_FLOW_VARIANT)/1_2_yosys.v

.PHONY: eco-source eco-synth eco-unit eco-function

eco-source: $(ECO_HOME)/source.stamp

# The copy keeps its own build folder, so that its synthesis and sign-off runs survive a refresh of the sources.
# A hunk that does not apply exactly (no fuzz) stops the build.
$(ECO_HOME)/source.stamp: $(ECO_PATCHES) $(ECO_INPUTS)
	$(if $(strip $(ECO_INPUTS)),,$(error eco-source: git lists no committed files))
	rm -f $@
	mkdir -p $(ECO_SOURCE)
	find $(ECO_SOURCE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	tar -C $(CURDIR) --exclude=./build --exclude=./.git --exclude=__pycache__ --exclude='*.pyc' -cf - . \
	  | tar -C $(ECO_SOURCE) -xf -
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$(basename $$patch)"; \
	  patch -d $(ECO_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched RTL with the base flow's own settings (flow/config.mk of the copy), under its own
# variant; the netlist is files.synth of the ECO's sign-off
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_HOME)/source.stamp
	$(MAKE) -C $(ECO_SOURCE) synth FLOW_VARIANT=$(ECO_FLOW_VARIANT)

# Unit bench of the counters, and its run on the saturation mutant
eco-unit: $(ECO_HOME)/source.stamp
	$(MAKE) -C $(ECO_SOURCE)/tests/unit/counters all mutant

# Sign-off's function checks on the patched copy
eco-function: $(ECO_HOME)/source.stamp
	cd $(ECO_SOURCE) && signoff run signoff/purcell_edp.toml --only lock,design,bench,coverage \
	  --out build/signoff/function
