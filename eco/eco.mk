# Change 1 of release 1.1: LOCK_LOST set only for enabled links

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))

.PHONY: eco1-src

eco1-src: $(ECO1_SRC)/applied

# Copy the frozen RTL, model and testbench and apply the change to the copy
$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --fuzz=0 < $$patch || exit 1; \
	done
	touch $@
