# Revision B sources

ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_STAMP   := $(ECO_BUILD)/src.stamp
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS  := $(shell find rtl tb -type f)

.PHONY: eco-src

eco-src: $(ECO_STAMP)

# Copy the frozen sources and apply every patch in name order. A patch that
# needs fuzz or finds a hunk already applied fails the target.
$(ECO_STAMP): $(ECO_PATCHES) $(ECO_INPUTS)
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@set -e; for patch_file in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch_file"; \
	    patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(ECO_SRC) < $$patch_file; \
	done
	touch $@
