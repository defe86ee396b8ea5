# Release 1.1: the frozen sources with the patches of eco/eco1 in a copy,
# which the ECO's design files and benches read.

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_INPUTS := $(shell find rtl tb tests scripts -type f -not -name '*.pyc' 2>/dev/null)

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/.patched
$(ECO1_SRC)/.patched: $(ECO1_PATCHES) $(ECO1_INPUTS) eco/apply.sh
	eco/apply.sh $(ECO1_SRC) $(ECO1_PATCHES)
	touch $@
