# functional ECO 1 of the top: per-stream error counts, on the routed top of release 1.1
ECO_NAME := eco1
ECO_OUT := build/ibc_top_$(ECO_NAME)
ECO_SRC := $(ECO_OUT)/src
ECO_PATCH := eco/error_count.patch

.PHONY: rtl-files
rtl-files:
	echo $(RTL_FILES)

# The patched copy of the checkout. Its design description names the copy's files from the
# project's root, so that sign-off judges the patched RTL and bench from here.
.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(ECO_SRC)
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 scripts/eco_design.py --src $(ECO_SRC) design.json > $(ECO_OUT)/design.json

# the copy's top, synthesized with the script and settings of the top
.PHONY: eco-synth
eco-synth: eco-src
	files="$$($(SUBMAKE) -s -C $(ECO_SRC) rtl-files LEVEL=ibc_top)"
	$(SUBMAKE) synth LEVEL=ibc_top OUT=$(ECO_OUT) RTL_FILES="$$(for file in $$files; do printf '%s ' $(ECO_SRC)/$$file; done)"
